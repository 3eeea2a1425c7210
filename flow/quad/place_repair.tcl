# Quad detailed placement and repair

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. figures.tcl]
set_thread_count $thread_count

foreach liberty $liberty_files {
  read_liberty $liberty
}
read_db $run_dir/scan_stitch.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Legalize the cells
detailed_placement
estimate_parasitics -placement
report_stage_figures placed

# Buffer every signal port
# Each port meets one buffer beside its pin. The buffering command passes over inputs under
# case analysis, so scan_mode and scan_enable get their own.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port $case_analysis_ports {
  insert_buffer -net $port -buffer_cell $port_buffer -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}
detailed_placement

# Keep the port buffers through every later repair
# Repair may otherwise remove a port's buffer to win a few ps, and sign-off wants one at every
# port that switches. Timing-driven placement can already have buffered a port with a larger
# buffer, which the buffering command then passes over, so any lone buffer on a port is kept.
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {[string match BUFx* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr port_buffers
  }
}
puts "place: $port_buffers port buffers kept from repair"

# Repair slew, capacitance and fanout in LVT, then setup at the slow corner
set_dont_use $slvt_cells
repair_design -slew_margin $place_slew_margin -cap_margin $place_cap_margin
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin $place_setup_margin

# Legalize the new and resized cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_figures place_repair

write_db $run_dir/place.odb
write_def $run_dir/place.def

# Report the paths left, the limits and the congestion
set report_dir $run_dir/reports
report_checks -path_delay max -group_path_count $report_path_count -endpoint_path_count 1 \
  -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $report_dir/place_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_limits.rpt
global_route -allow_congestion -verbose -congestion_report_file $report_dir/place_congestion.rpt
