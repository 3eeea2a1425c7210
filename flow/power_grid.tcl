# Power grid definition

# Connect the supply pins
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Build the core grid
# The mesh lies on M8 and M9 alone. The M2 rails reach M9 through narrow via stacks,
# because M9 is the first grid layer that crosses them.
define_pdn_grid -name core -voltage_domains CORE -pins [lindex $grid_layers end]
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# Centre the M8 straps between two rails
# A wider strap, or one over a rail, blocks the stacks of the rails beside it.
set m8_offset [expr {($m8_offset_rows + 0.5) * $row_height}]
set m8_spacing [expr {$m8_pitch / 2 - $m8_width}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset \
  -spacing $m8_spacing
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns $stack_columns -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Join the SRAM supply pins
# Their pins are horizontal M4 bars. The M9 pitch is short enough that straps of
# both nets cross every macro and every channel between macros.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid sram -layers {M4 M9} -max_columns $stack_columns -cut_pitch $stack_cut_pitch
