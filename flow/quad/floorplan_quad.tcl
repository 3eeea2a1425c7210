# Quad floorplan: four tall slots in a row

# Slot origins
# The chip places the four instances 160 um apart with a VDD bump at (25, 25) from each
# origin. Every origin stands on the grid nearest its nominal place that the rows (0.054 um
# sites from the core edge, 0.27 um rows), the M4 and M5 tracks (0.048 um) and so the slot's
# pins share: 0.432 um in x and 2.16 um in y, from a core edge on both. The largest miss of the
# bump grid is 0.168 um, small against a 16 um pad.
set slot_nominal_x {25.0 185.0 345.0 505.0}
set slot_step_x 0.432
set slot_y 12.96
set slot_orientation R0

# Die and core
# The south and north margins of 12.96 um hold the slot pins' interface registers and the wires
# that run east and west; the first gap holds the APB decoder, the roots of the clocks and
# resets and the west pins. The east margin closes the core 8 um past the last slot.
set core_margin 2.16
set die_width 650.16
set die_height 241.92

# Pins by edge
# Each slot's composite and symbol pins stand on the south edge straight below that slot's own
# pins, and its residual pins on the north edge straight above them. The west edge takes the
# rest in the block's order.
set slot_south_pins {composite_* symbol_*}
set slot_north_pins {residual_*}
set west_pins {clk rst_n scan_mode scan_enable scan_in* scan_out* pclk presetn paddr* psel penable
  pwrite pwdata* prdata* pready pslverr irq*}
set west_pin_centre 150.0
