# Flat timing of the quad row

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count

proc fail {text} {
  puts "flat_timing: FAIL $text"
  exit 1
}

proc format_slack {value} {
  if {![string is double -strict $value] || $value > 1e20} {
    return none
  }
  return [format %.2f $value]
}

# Take the run from the environment
# FLAT_VIEW flat reads both levels' netlists and parasitics. FLAT_VIEW model reads the top alone,
# with the block's timing model, as sign-off times it. FLAT_VIEW netlist writes the top's netlist
# from its final database, since the top's flow writes none.
set view [setting_from_env FLAT_VIEW flat]

if {$view eq "netlist"} {
  foreach name {TOP_DB TOP_NETLIST} {
    if {[setting_from_env $name ""] eq ""} {
      fail "$name is not set"
    }
  }
  if {![file isfile $::env(TOP_DB)]} {
    fail "missing input: $::env(TOP_DB)"
  }
  read_db $::env(TOP_DB)
  file mkdir [file dirname $::env(TOP_NETLIST)]
  write_verilog -remove_cells [concat $tap_master $fill_cells] $::env(TOP_NETLIST)
  puts "flat_timing: netlist of $::env(TOP_DB) written to $::env(TOP_NETLIST)"
  exit 0
}
set mode [setting_from_env FLAT_MODE func]
set corner [setting_from_env FLAT_CORNER slow]
set period [setting_from_env FLAT_PERIOD 833.3]
set top_design [setting_from_env TOP_DESIGN regnitz_rrg_quad]
set slot_count [setting_from_env SLOT_COUNT 4]
set variables {TOP_NETLIST TOP_SPEF TOP_SDC REPORT_FILE}
if {$view eq "flat"} {
  lappend variables BLOCK_NETLIST BLOCK_SPEF
} elseif {$view eq "model"} {
  lappend variables MODEL_LIB
} else {
  fail "FLAT_VIEW is $view, not flat or model"
}
foreach name $variables {
  if {[setting_from_env $name ""] eq ""} {
    fail "$name is not set"
  }
}
switch $corner {
  slow {set corner_libraries $liberty_files}
  fast {set corner_libraries $fast_liberty_files}
  default {fail "FLAT_CORNER is $corner, not slow or fast"}
}
if {$mode ni {func shift}} {
  fail "FLAT_MODE is $mode, not func or shift"
}
set inputs [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(TOP_SDC) {*}$corner_libraries]
if {$view eq "flat"} {
  lappend inputs $::env(BLOCK_NETLIST) $::env(BLOCK_SPEF)
} else {
  lappend inputs $::env(MODEL_LIB)
}
set missing {}
foreach path $inputs {
  if {![file isfile $path]} {
    lappend missing $path
  }
}
if {[llength $missing] > 0} {
  fail "missing inputs: [join $missing {, }]"
}
set run "$view $mode $corner $period"
puts "flat_timing: $run, top $::env(TOP_NETLIST)"
set start [clock milliseconds]

# Read the corner's libraries and the netlists
foreach liberty $corner_libraries {
  read_liberty $liberty
}
if {$view eq "model"} {
  read_liberty $::env(MODEL_LIB)
} else {
  read_verilog $::env(BLOCK_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design $top_design

# Refuse cells that no library describes, other than taps and fill
set boxes {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL" && [get_property $instance ref_name] ni [concat $tap_master $fill_cells]} {
    lappend boxes [get_full_name $instance]
  }
}
if {[llength $boxes] > 0} {
  fail "[llength $boxes] instances without a library cell, such as [lrange $boxes 0 4]"
}

# Find the slots
set block_design [setting_from_env BLOCK_DESIGN regnitz_rrg]
set slots {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $block_design} {
    lappend slots [get_full_name $cell]
  }
}
set slots [lsort -dictionary $slots]
if {[llength $slots] != $slot_count} {
  fail "found [llength $slots] instances of $block_design ($slots), not $slot_count"
}
puts "flat_timing: slots $slots"

# Read the parasitics, each slot's under its instance
if {$view eq "flat"} {
  foreach slot $slots {
    read_spef -path $slot $::env(BLOCK_SPEF)
  }
}
read_spef $::env(TOP_SPEF)

# Check that every loaded net has parasitics
# Outputs that drive nothing (spare cells, unused SRAM bits, half adders' carries) have no net in
# the SPEF and are passed over.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "no count of partially annotated drivers in: $annotation"
}
if {$partial > 0} {
  fail "$partial drivers with partial parasitics"
}
set unloaded 0
set bare {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "unparsed line of the annotation report: $line"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
    incr unloaded
  } else {
    lappend bare $name
  }
}
if {[llength $bare] > 0} {
  fail "[llength $bare] loaded nets without parasitics, driven by [lrange $bare 0 9]"
}
puts "flat_timing: parasitics read, $unloaded unloaded drivers without a net"

# Read the top's constraints
# Their port budgets count from the mean clock arrival at the top's own registers, which they find
# with all_registers. In the flat row that also lists every register inside the slots, so while
# the constraints are read it leaves those out, as the model run leaves out the slots' macro pins.
set ::clock_tree_built 1
if {$view eq "flat"} {
  rename all_registers flat_all_registers
  proc all_registers {args} {
    set kept {}
    foreach object [flat_all_registers {*}$args] {
      if {[lindex [split [get_full_name $object] /] 0] ni $::slots} {
        lappend kept $object
      }
    }
    return $kept
  }
}
read_sdc $::env(TOP_SDC)
if {[info commands mean_clock_arrival] eq ""} {
  fail "$::env(TOP_SDC) loads no mean_clock_arrival, so the port budgets' reference is unknown"
}
set mean_arrivals {}
foreach clock {clk pclk} {
  dict set mean_arrivals $clock [mean_clock_arrival $clock]
}
if {$view eq "flat"} {
  rename all_registers ""
  rename flat_all_registers all_registers
}
set clock_period [get_property [get_clocks clk] period]
if {abs($clock_period - $period) > 0.05} {
  fail "$::env(TOP_SDC) gives clk a period of $clock_period ps, not $period"
}

# Set the sign-off derates
# 5% early and late on every cell and wire, and 10% on the SRAMs inside the slots, whose views
# exist at the typical corner only. The top's constraints set the same 5%.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
if {$view eq "flat"} {
  foreach macro $macro_masters {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
  }
}

# Bound the crossings between clk and pclk
# The block's own constraints treat the two clocks as asynchronous, bounding every crossing by one
# core period of the faster grade and leaving out its hold check. Its synchronizers sit inside
# the slots, so the flat run must keep these bounds, or every crossing is timed as if the two
# clocks were related. The model run takes them too, so that the top's own paths are timed
# alike in both.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 769.2
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 769.2
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Time the whole row
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts "flat_timing: timed in [expr {([clock milliseconds] - $start) / 1000}] s"

# Find the worst endpoint of each slot and of the top's own logic
set worst {}
set endpoint_count 0
foreach pin [::sta::endpoints] {
  incr endpoint_count
  set region top
  regexp {^([^/]+)/} [get_full_name $pin] -> region
  if {$region ni $slots} {
    set region top
  }
  foreach side {max min} {
    set slack [get_property $pin slack_$side]
    if {[format_slack $slack] eq "none"} {
      continue
    }
    if {![dict exists $worst $region $side] || $slack < [dict get $worst $region $side]} {
      dict set worst $region $side $slack
    }
  }
}

# Write the summary and every slot pin's slack
file mkdir [file dirname $::env(REPORT_FILE)]
set report [open $::env(REPORT_FILE) w]
puts $report "run $view $mode $corner $period"
set summary [format "summary setup_wns %s setup_tns %.2f hold_wns %s hold_tns %.2f endpoints %d" \
  [format_slack $setup_wns] $setup_tns [format_slack $hold_wns] $hold_tns $endpoint_count]
puts $report $summary
puts "flat_timing: $run $summary"
dict for {clock arrival} $mean_arrivals {
  puts $report [format "clock %s mean_arrival %.2f" $clock $arrival]
  puts [format "flat_timing: $run port budgets count from a mean %s arrival of %.2f ps" $clock $arrival]
}
foreach region [concat $slots top] {
  set setup none
  set hold none
  if {[dict exists $worst $region max]} {
    set setup [format_slack [dict get $worst $region max]]
  }
  if {[dict exists $worst $region min]} {
    set hold [format_slack [dict get $worst $region min]]
  }
  puts $report "region $region setup_wns $setup hold_wns $hold"
  puts "flat_timing: $run region $region setup WNS $setup hold WNS $hold"
}
set pin_count 0
foreach slot $slots {
  set pins {}
  foreach pin [get_pins $slot/*] {
    lappend pins [list [get_full_name $pin] $pin]
  }
  foreach entry [lsort -dictionary -index 0 $pins] {
    set pin [lindex $entry 1]
    set kind data
    if {$view eq "model" && [get_property $pin is_clock]} {
      set kind clock
    }
    puts $report [format "pin %s %s %s setup %s hold %s" [get_full_name $pin] [get_property $pin direction] $kind \
      [format_slack [get_property $pin slack_max]] [format_slack [get_property $pin slack_min]]]
    incr pin_count
  }
}
puts $report "end"
close $report
puts "flat_timing: $pin_count slot pins written to $::env(REPORT_FILE)"

# Report the paths through named pins
set detail_pins [setting_from_env FLAT_DETAIL_PINS ""]
if {$detail_pins ne ""} {
  set detail_file [file rootname $::env(REPORT_FILE)]_paths.txt
  set channel [open $detail_file w]
  close $channel
  foreach name $detail_pins {
    foreach side {max min} {
      report_checks -path_delay $side -through [get_pins $name] -format full_clock_expanded \
        -fields {slew capacitance} -digits 2 >> $detail_file
    }
  }
  puts "flat_timing: paths through [llength $detail_pins] pins in $detail_file"
}
puts "flat_timing: done in [expr {([clock milliseconds] - $start) / 1000}] s"
