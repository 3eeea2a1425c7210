# Clock insertion delay and skew

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count

proc fail {text} {
  puts "clock_tree: FAIL $text"
  exit 1
}

# Check the inputs
if {![info exists ::env(LAYOUT_DEF)]} {
  fail "set LAYOUT_DEF to a routed DEF, and SPEF_FILE to its parasitics"
}
set layout_def $::env(LAYOUT_DEF)
set spef_file [setting_from_env SPEF_FILE ""]
set corner [setting_from_env CLOCK_CORNER slow]
switch $corner {
  slow {set corner_libraries $liberty_files}
  fast {set corner_libraries $fast_liberty_files}
  typical {set corner_libraries $typical_liberty_files}
  default {fail "CLOCK_CORNER is $corner, not slow, fast or typical"}
}
foreach path [list $layout_def $sdc_file {*}$corner_libraries] {
  if {![file isfile $path]} {
    fail "missing file $path"
  }
}
if {$spef_file ne "" && ![file isfile $spef_file]} {
  fail "missing SPEF $spef_file"
}

# Read the corner's libraries and the layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
foreach liberty $corner_libraries {
  read_liberty $liberty
}
puts "clock_tree: reading $layout_def at the $corner corner"
read_def $layout_def

# Read the constraints with the tree in place, so that clocks propagate
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Read the parasitics, or estimate them where none are given
if {$spef_file ne ""} {
  puts "clock_tree: reading $spef_file"
  read_spef $spef_file
} else {
  puts "clock_tree: no SPEF given, so wires are estimated from placement"
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# Collect the arrival at every register clock pin
# Every register here takes the rising edge, so the late rising arrival is the insertion delay.
set failures 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [all_registers -clock $clock -clock_pins]
  if {[llength $pins] == 0} {
    puts "clock_tree: FAIL clock $name reaches no register"
    incr failures
    continue
  }
  set arrivals {}
  set sram_pins {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > 1e20} {
      puts "clock_tree: FAIL no arrival at [get_full_name $pin]"
      incr failures
      continue
    }
    # The SRAM clocks are advanced on purpose and stand apart from the registers' skew
    if {[get_property [$pin instance] ref_name] in $macro_masters} {
      lappend sram_pins [list $arrival [get_full_name $pin]]
      continue
    }
    lappend arrivals $arrival
  }
  foreach sram [lsort -real -index 0 $sram_pins] {
    puts [format "clock_tree: %s: SRAM pin %s at %.1f ps" $name [lindex $sram 1] [lindex $sram 0]]
  }
  if {[llength $arrivals] == 0} {
    continue
  }
  set arrivals [lsort -real $arrivals]
  set low [lindex $arrivals 0]
  set high [lindex $arrivals end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "clock_tree: %s: %d register clock pins, insertion min %.1f ps, max %.1f ps, mean %.1f ps, skew %.1f ps" \
    $name [llength $arrivals] $low $high $mean [expr {$high - $low}]]
}

if {$failures > 0} {
  fail "$failures clocks or pins without an arrival"
}
puts "clock_tree: done"
