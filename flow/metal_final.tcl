# Database, parasitics and figures of a metal-only ECO

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] figures.tcl]
set_thread_count $thread_count
set final_def [setting_from_env FINAL_DEF $run_dir/final.def]
set report_dir $run_dir/reports
file mkdir $report_dir

# Read both corners and the spliced layout
define_corners slow fast
foreach liberty $liberty_files {
  read_liberty -corner slow $liberty
}
foreach liberty $fast_liberty_files {
  read_liberty -corner fast $liberty
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $final_def
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# Time the scan links for hold, as in the clock stage
unset_case_analysis [get_ports $scan_enable_port]

# Keep the spares that are left
# The edits cleared the marks of the spares that they used. The others keep theirs, as the
# release had them, so that a later repair leaves them alone.
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  if {![string match ${spare_prefix}* [$inst getName]] || [string match *_flop_* [$inst getName]]} {
    continue
  }
  if {[string match *_tie [$inst getName]]} {
    $inst setDoNotTouch 1
    set tie_net [[$inst findITerm L] getNet]
    if {$tie_net ne "NULL"} {
      $tie_net setDoNotTouch 1
    }
    incr kept
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "metal: $kept unused spare gates and tie cells keep their dont_touch mark"

# Check the supplies and the routing
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
check_antennas -report_file $report_dir/metal_antennas.rpt

write_db $run_dir/final.odb

# Extract and report
extract_parasitics -ext_model_file $extraction_rules
write_spef $run_dir/final.spef
read_spef $run_dir/final.spef
report_stage_figures final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_limits.rpt
