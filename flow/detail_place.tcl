# Detailed placement and timing

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

foreach liberty $liberty_files {
  read_liberty $liberty
}
read_db $run_dir/scan_stitch.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Legalize the cells
detailed_placement
check_placement -verbose

write_db $run_dir/place.odb
write_def $run_dir/place.def

# Report timing with ideal clocks
set report_dir $run_dir/reports
file mkdir $report_dir
estimate_parasitics -placement
report_checks -path_delay max -group_path_count $report_path_count -endpoint_path_count 1 \
  -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $report_dir/place_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/place_hold.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# Estimate routing overflow
global_route -allow_congestion -verbose -congestion_report_file $report_dir/place_congestion.rpt

# Estimate the static drop
# The kit gives M8 and M9 no resistance, which stops the analysis. The grid is fed
# over all its M9 straps, as the block pins will be.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
analyze_power_grid -net $power_net -source_type FULL
analyze_power_grid -net $ground_net -source_type FULL
