# Quad power grid definition

# Connect the supply pins, the slots' too
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Build the grid of the top's own rows
# As in the block: rails on M1 and M2, an M8 strap between every two rails, and M9 straps that
# the rails reach through via stacks.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
set m8_offset [expr {$row_height / 2}]
set m8_spacing [expr {$m8_pitch / 2 - $m8_width}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset \
  -spacing $m8_spacing -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$m9_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns $stack_columns -cut_pitch $stack_cut_pitch \
  -dont_use_vias $stack_excluded_vias
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Keep the core straps off the slots
# Obstructions on M8 and M9 over each slot trim the core straps while the grid is built, and go
# again afterwards, so that the pads can reach the slot's M9 straps. On M8 they reach
# grid_clearance um past the outline, the spacing of wide M8 to the slot's own obstruction. M9
# runs up to the outline, where the slot has no obstruction and its straps stand 4.3 um inside,
# so that every row of the gaps and margins keeps its via stacks up to the slot's edge.
set block [ord::get_db_block]
set grid_obstructions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slot_master} {
    continue
  }
  set box [$inst getBBox]
  foreach layer_name {M8 M9} {
    set clearance [expr {round([dict get $grid_clearance $layer_name] * [$block getDbUnitsPerMicron])}]
    lappend grid_obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
      [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}
