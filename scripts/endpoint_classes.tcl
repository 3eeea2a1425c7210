# Setup endpoints by class

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count

proc fail {text} {
  puts "endpoint_classes: FAIL $text"
  exit 1
}

# Check the inputs
foreach name {LAYOUT_DEF SPEF_FILE ENDPOINTS_OUT} {
  if {![info exists ::env($name)]} {
    fail "set LAYOUT_DEF, SPEF_FILE (slow corner) and ENDPOINTS_OUT"
  }
}
foreach path [list $::env(LAYOUT_DEF) $::env(SPEF_FILE) $sdc_file {*}$liberty_files] {
  if {![file isfile $path]} {
    fail "missing file $path"
  }
}

# Read the slow corner, the layout and its parasitics
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
foreach liberty $liberty_files {
  read_liberty $liberty
}
puts "endpoint_classes: reading $::env(LAYOUT_DEF)"
read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# Write each endpoint under the slack limit with its worst path's startpoint
set slack_limit [setting_from_env SLACK_MAX_PS 0]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_limit]
set channel [open $::env(ENDPOINTS_OUT) w]
puts $channel "slack_ps,startpoint,endpoint"
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $channel [format "%.1f,%s,%s" [get_property $path slack] $start $end]
}
close $channel
puts "endpoint_classes: [llength $paths] endpoints under $slack_limit ps in $::env(ENDPOINTS_OUT)"
puts "endpoint_classes: worst slack [format %.1f [worst_slack -max]] ps"
