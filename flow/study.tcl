# Floorplan study

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

foreach liberty $liberty_files {
  read_liberty $liberty
}
read_db $run_dir/place.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $run_dir/reports
file mkdir $report_dir
set grade_sdcs [list $flow_root/constraints/regnitz_rrg_1300_func.sdc $flow_root/constraints/regnitz_rrg_func.sdc]

proc report_grades {stage sdcs} {
  foreach sdc $sdcs {
    read_sdc $sdc
    if {$stage eq "placement"} {
      estimate_parasitics -placement
    } else {
      estimate_parasitics -global_routing
    }
    set period [get_property [get_clocks clk] period]
    puts [format "study: %-12s at %5.1f ps  setup WNS %7.1f ps  TNS %9.1f ps" $stage $period \
      [expr {[worst_slack -max] * 1.0}] [expr {[total_negative_slack -max] * 1.0}]]
  }
}

# Time the placed design in both grades
report_grades placement $grade_sdcs

# Route globally with the routing stage's adjustments
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
set_global_routing_layer_adjustment $macro_crossing_layer $macro_crossing_adjustment
global_route -allow_congestion -congestion_report_file $report_dir/study_congestion.rpt -verbose
report_grades global_route $grade_sdcs
