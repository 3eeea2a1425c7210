# Placement repair

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] figures.tcl]
set_thread_count $thread_count

foreach liberty $liberty_files {
  read_liberty $liberty
}
read_db $run_dir/place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
report_stage_figures placed

# Buffer every signal port
# Each port meets one buffer beside its pin, so the block shows a known load and drive. The
# buffering command passes over inputs under case analysis, so scan_mode gets its own.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port $case_analysis_ports {
  insert_buffer -net $port -buffer_cell $port_buffer -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}
detailed_placement

# Repair slew, capacitance and fanout in LVT
# Buffers and resized drivers need no speed of their own, so SLVT is barred here
# and freed again for the setup repair below.
set_dont_use $slvt_cells
repair_design -slew_margin $place_slew_margin -cap_margin $place_cap_margin
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Repair setup at the slow corner
# The scan-in buffers and their nets are held, since the clock tree stage finds each chain's head
# by their names when it orders the chains again, and setup repair may remove a buffer.
set scan_in_buffers [get_cells scan_in_buffer_*]
set scan_in_nets [get_nets scan_in_buffered_*]
set_dont_touch $scan_in_buffers
set_dont_touch $scan_in_nets
repair_timing -setup -setup_margin $place_setup_margin
unset_dont_touch $scan_in_buffers
unset_dont_touch $scan_in_nets

# Legalize the new and resized cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_figures place_repair

write_db $run_dir/place_repair.odb
write_def $run_dir/place_repair.def

# Report the paths left
set report_dir $run_dir/reports
report_checks -path_delay max -group_path_count $report_path_count -endpoint_path_count 1 \
  -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $report_dir/place_repair_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_repair_limits.rpt
