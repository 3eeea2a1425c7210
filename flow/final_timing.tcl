# Routed timing report

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set mode [string map [list ${design}_ ""] [file rootname [file tail $sdc_file]]]

# Read both corners and the final wires
define_corners slow fast
foreach liberty $liberty_files {
  read_liberty -corner slow $liberty
}
foreach liberty $fast_liberty_files {
  read_liberty -corner fast $liberty
}
read_db $run_dir/final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $run_dir/views/${design}_$corner.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file

# Report setup and hold at both corners
set report_file $run_dir/reports/final_timing_$mode.rpt
set channel [open $report_file w]
foreach corner {slow fast} {
  set setup [worst_slack -max -scene $corner]
  set hold [worst_slack -min -scene $corner]
  set line [format "%-9s %-5s setup WNS %7.1f ps  TNS %8.1f ps  hold WNS %6.1f ps  TNS %8.1f ps" $mode $corner \
    $setup [total_negative_slack -max -scene $corner] $hold [total_negative_slack -min -scene $corner]]
  puts "timing: $line"
  puts $channel $line
}
close $channel
foreach corner {slow fast} {
  report_checks -path_delay max -scene $corner -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 >> $report_file
  report_checks -path_delay min -scene $corner -group_path_count 5 -endpoint_path_count 1 \
    -digits 1 >> $report_file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
puts "timing: $report_file"
