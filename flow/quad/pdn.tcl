# Quad power grid

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $run_dir/floorplan.odb

source [file join [file dirname [info script]] power_grid.tcl]
pdngen -failed_via_report $run_dir/pdn_failed_vias.rpt
foreach obstruction $grid_obstructions {
  odb::dbObstruction_destroy $obstruction
}
source [file join [file dirname [info script]] bump_pads.tcl]

# Check the grid
check_power_grid -net $power_net -error_file $run_dir/pdn_${power_net}.rpt
check_power_grid -net $ground_net -error_file $run_dir/pdn_${ground_net}.rpt

write_db $run_dir/pdn.odb
write_def $run_dir/pdn.def
