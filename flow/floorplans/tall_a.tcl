# Tall outline, candidate A

set floorplan_kind tall

# The die is 1:1.6 and holds the frozen netlist of release 2.0 with its spare and revision cells
# at 54%. scripts/outline.py counts 14,108 um2 of cells at scan area, spare clusters, taps and
# SRAMs, which fill the 126.36 x 207.36 um core to 53.8%. The height is on the 2.16 um grid and
# the width on the site grid, because no width on the 2.16 um grid keeps both the aspect and the
# utilization.
set die_width 135.0
set die_height 216.0
set core_margin 4.32

# Pins by edge
# Each edge takes its groups in the listed order from its west or south end, bus by bus and bit
# by bit, centred at the place given in pin_centers (um along the edge). The south pins enter
# east of the ring block, the symbol group nearest the constellation SRAM. The residual leaves
# over the middle of the logic band. The west group starts just above the ring block, with the
# core clock and reset lowest, so that the clock root sits near half the core height.
set south_pins {symbol_* composite_*}
set north_pins {residual_*}
set west_pins {clk rst_n scan_mode scan_enable scan_in* scan_out* pclk presetn paddr* psel penable
  pwrite pwdata* prdata* pready pslverr irq}
set east_pins {}
set pin_centers {south 72.0 north 81.0 west 144.0}
set pin_reference ""

# Macro places
# The ring block fills the south-west corner in two columns whose pin edges face east: the
# west column into a 10.9 um channel, the east column, with the constellation SRAM under it,
# into the logic band behind the south pins. The tap SRAM and the accumulator SRAMs stand in a
# column on the east edge, pin edges west, with the tap SRAM at half height among them. The
# accumulator SRAMs stand 1.4 um in from the core edge, where two M9 straps of each net cross
# them. The ring and tap pin edges face each other across the 64.9 um logic band.
set macro_places {
  ring          0   4.320   4.320 MY
  ring          2   4.320  49.680 MY
  constellation 0  31.968   4.320 MY
  ring          1  31.968  12.960 MY
  ring          3  31.968  58.320 MY
  accumulator   0 120.960  25.920 R0
  accumulator   1 120.960  56.160 R0
  tap           0 113.616  86.400 R0
  accumulator   2 120.960 131.760 R0
  accumulator   3 120.960 162.000 R0
}
