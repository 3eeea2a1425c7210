# Quad stage timing by grade and mode

# Print setup and hold of one stage under one SDC at both corners
# The stage's database is timed with ideal clocks before the tree and propagated ones after it,
# on its extracted wires where the stage wrote them and on placement estimates otherwise.
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

define_corners slow fast
foreach liberty $liberty_files {
  read_liberty -corner slow $liberty
}
foreach liberty $fast_liberty_files {
  read_liberty -corner fast $liberty
}
set stage $::env(TIMING_STAGE)
read_db $run_dir/$stage.odb
set ::clock_tree_built [expr {$stage ni {global_place place}}]
read_sdc $sdc_file
source $platform_dir/setRC.tcl
if {[file exists $run_dir/$stage.spef]} {
  read_spef -corner slow $run_dir/$stage.spef
  read_spef -corner fast $run_dir/$stage.spef
  set wires extracted
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  set wires estimated
}
# The lock-up latches borrow time in their transparent half and so read a slack of 0; the worst
# setup at the flops, the slot pins and the ports is printed beside the whole design's.
set ends [concat [all_registers -edge_triggered -data_pins] [all_outputs] \
  [get_pins -quiet -filter "direction == input" u_slot*/*]]
foreach corner {slow fast} {
  with_output_to_variable text {report_checks -path_delay max -corner $corner -to $ends -format end -group_path_count 1}
  set edge_slack ""
  foreach {all value} [regexp -all -inline {\s(-?[\d.]+) \((?:MET|VIOLATED)\)} $text] {
    if {$edge_slack eq "" || $value < $edge_slack} {
      set edge_slack $value
    }
  }
  puts [format "timing: %-8s %-28s %-4s setup WNS %7.1f ps (flops, slot pins, ports %s ps)  TNS %8.1f ps  hold WNS %6.1f ps  (%s)" \
    $stage [file rootname [file tail $sdc_file]] $corner [worst_slack -max -corner $corner] $edge_slack \
    [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner] $wires]
}
