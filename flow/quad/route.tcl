# Quad routing

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. figures.tcl]
set_thread_count $thread_count

# Read both corners and the built tree
define_corners slow fast
foreach liberty $liberty_files {
  read_liberty -corner slow $liberty
}
foreach liberty $fast_liberty_files {
  read_liberty -corner fast $liberty
}
read_db $run_dir/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set report_dir $run_dir/reports
file mkdir $report_dir

# Route globally
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_figures global_route

# Repair on the global routes
# Only the cells that change are placed and routed again.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $route_hold_margin -hold_missed_only
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage_figures global_repair

write_db $run_dir/global_route.odb
write_guides $run_dir/global_route.guide

# Route in detail
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
report_router_violations route $report_dir/route_drc.rpt
check_antennas -report_file $report_dir/route_antennas.rpt

write_db $run_dir/route.odb
write_def $run_dir/route.def
