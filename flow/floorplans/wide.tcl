# Wide outline of release 1.3

set floorplan_kind wide

# The outline was fixed at the RTL freeze of release 1.0. The die is 1.6:1, and the core inside
# the same margin on every side holds the frozen netlist at 54%; doc/specification.rst derives both.
set die_width 214.272
set die_height 133.92
set core_margin 4.32

# Pins by edge
# Release 1.3 keeps the pins of 1.2 (and 1.1) where they are, so every pin takes the layer and
# rectangle of the frozen abstract.
set west_pins {composite_* symbol_*}
set east_pins {residual_*}
set north_pins {clk rst_n pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr irq
  scan_mode scan_enable scan_in* scan_out*}
set south_pins {}
set pin_centers {}
set pin_reference $flow_root/views/regnitz_rrg_1_2.lef

# Macro places
# The ring block stands in the west, its two columns back to back: the west column faces the
# symbol intake in a 12.96 um channel at the west edge, the east column faces the window and
# FIR logic. The tap and accumulator SRAMs stand along the south edge, each facing east into a
# 10.8 um channel and onto the back of its neighbour.
set macro_places {
  ring          0  17.280  86.400 R0
  ring          1  36.288  86.400 MY
  ring          2  17.280  41.040 R0
  ring          3  36.288  41.040 MY
  constellation 0  17.280  32.400 R0
  tap           0  63.504   4.320 MY
  accumulator   0  90.720   4.320 MY
  accumulator   1 109.728   4.320 MY
  accumulator   2 128.736   4.320 MY
  accumulator   3 147.744   4.320 MY
}
