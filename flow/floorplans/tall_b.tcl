# Tall outline, candidate B

set floorplan_kind tall

# The die is 1:1.6 and holds the frozen netlist of release 2.0 with its spare and revision cells
# at 54%. scripts/outline.py counts 14,131 um2 of cells at scan area, spare clusters, taps and
# SRAMs, which fill the 126.36 x 207.36 um core to 53.9%. The height is on the 2.16 um grid and
# the width on the site grid, because no width on the 2.16 um grid keeps both the aspect and the
# utilization.
set die_width 135.0
set die_height 216.0
set core_margin 4.32

# Pins by edge
# Every macro stands on the east side, so the south pins enter west of the ring block, the
# symbol group nearest the constellation SRAM, and the residual leaves over the middle of the
# logic area. The west group is that of candidate A.
set south_pins {composite_* symbol_*}
set north_pins {residual_*}
set west_pins {clk rst_n scan_mode scan_enable scan_in* scan_out* pclk presetn paddr* psel penable
  pwrite pwdata* prdata* pready pslverr irq}
set east_pins {}
set pin_centers {south 62.0 north 50.0 west 144.0}
set pin_reference ""

# Macro places
# Every macro stands along the east edge with its pin edge facing west, so the logic fills one
# undivided area of about 85 x 207 um and no two pin edges face each other. The ring block takes
# the south-east corner in two columns, the constellation SRAM under the inner one. The tap SRAM
# and the accumulator SRAMs stand above it, again in two columns. Each outer column faces the
# back of the inner one across at least 10.9 um of logic. Both accumulator columns stand where
# two M9 straps of each net cross them.
set macro_places {
  constellation 0  85.968   4.320 R0
  ring          0  85.968  12.960 R0
  ring          2  85.968  58.320 R0
  ring          1 113.616   4.320 R0
  ring          3 113.616  49.680 R0
  tap           0  91.152 103.680 R0
  accumulator   0  91.152 149.040 R0
  accumulator   1  91.152 179.280 R0
  accumulator   2 120.960  95.040 R0
  accumulator   3 120.960 125.280 R0
}
