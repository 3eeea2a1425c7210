# Functional ECO on the routed release

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] figures.tcl]
set_thread_count $thread_count
set start_db [setting_from_env START_DB ""]
set eco_edits [setting_from_env ECO_EDITS ""]
set report_dir $run_dir/reports
file mkdir $report_dir

proc eco_fail {message} {
  puts "eco: FAIL $message"
  exit 1
}

# Print and keep the run time of each step
set step_times {}
set step_start [clock milliseconds]
proc step_done {step} {
  set now [clock milliseconds]
  set seconds [expr {($now - $::step_start) / 1000.0}]
  lappend ::step_times $step $seconds
  puts [format "eco: %s done in %.1f s" $step $seconds]
  set ::step_start $now
}

foreach {name value} [list START_DB $start_db ECO_EDITS $eco_edits] {
  if {$value eq "" || ![file readable $value]} {
    eco_fail "$name must name a readable file, not '$value'"
  }
}

# Read both corners and the released design
define_corners slow fast
foreach liberty $liberty_files {
  read_liberty -corner slow $liberty
}
foreach liberty $fast_liberty_files {
  read_liberty -corner fast $liberty
}
read_db $start_db
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
set_global_routing_layer_adjustment $macro_crossing_layer $macro_crossing_adjustment

# Time the scan links for hold, as in the clock stage
unset_case_analysis [get_ports $scan_enable_port]

# Note every cell, the pins of every net and its wire
# A net's pins carry their cell's master, so that a resized cell counts as a change of pins.
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc wire_data {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set data {}
  for {set index 0} {$index < [$wire count]} {incr index} {
    lappend data [$wire getOpcode $index] [$wire getData $index]
  }
  return $data
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}
set pins_before [dict create]
set wires_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
    dict set wires_before [$net getName] [wire_data $net]
  }
}
puts "eco: [dict size $cells_before] cells and [dict size $pins_before] signal nets noted"
step_done read

# Take out the fill and open the global routes for edits
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
report_stage_figures eco_start
set setup_start [worst_slack -max]
set hold_start [worst_slack -min]
step_done start_routes

# Read the edits
foreach list_name {eco_remove_cells eco_add_nets eco_add_cells eco_disconnect eco_connect} {
  unset -nocomplain $list_name
}
if {[catch {source $eco_edits} message]} {
  eco_fail "$eco_edits does not read: $message"
}
foreach list_name {eco_remove_cells eco_add_nets eco_add_cells eco_disconnect eco_connect} {
  if {![info exists $list_name]} {
    eco_fail "$eco_edits sets no $list_name"
  }
  puts "eco: $list_name holds [llength [set $list_name]] entries"
}

# Resolve every name before the first change
# Instance names in the database escape their brackets. The edits may give them either way, and
# new cells take the escaped form of the released ones.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}
proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [escaped $name]]
  }
  return $inst
}
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [escaped $name]]
  }
  return $net
}
proc find_pin {inst pin} {
  if {[[$inst getMaster] findMTerm $pin] eq "NULL"} {
    return NULL
  }
  return [$inst findITerm $pin]
}

set faults {}
set removed_names [dict create]
foreach name $eco_remove_cells {
  set inst [find_instance $name]
  if {$inst eq "NULL"} {
    lappend faults "cell to remove $name is not in the design"
  } else {
    dict set removed_names [$inst getName] 1
  }
}
set new_net_names [dict create]
foreach name $eco_add_nets {
  if {[find_net $name] ne "NULL" || [dict exists $new_net_names $name]} {
    lappend faults "new net $name is in the design already"
  }
  dict set new_net_names $name 1
}
set new_cell_masters [dict create]
foreach entry $eco_add_cells {
  lassign $entry name master_name
  if {[llength $entry] != 2} {
    lappend faults "new cell entry '$entry' is not {name master}"
    continue
  }
  if {[find_instance $name] ne "NULL" || [dict exists $new_cell_masters [escaped $name]]} {
    lappend faults "new cell $name is in the design already"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    lappend faults "new cell $name has no master $master_name"
  }
  dict set new_cell_masters [escaped $name] $master
}
foreach entry $eco_disconnect {
  lassign $entry name pin
  set inst [find_instance $name]
  if {[llength $entry] != 2 || $inst eq "NULL" || [find_pin $inst $pin] eq "NULL"} {
    lappend faults "pin to disconnect '$entry' does not resolve"
  }
}
foreach entry $eco_connect {
  lassign $entry name pin net_name
  if {[llength $entry] != 3} {
    lappend faults "connection '$entry' is not {instance pin net}"
    continue
  }
  if {[dict exists $new_cell_masters [escaped $name]]} {
    set master [dict get $new_cell_masters [escaped $name]]
    if {$master ne "NULL" && [$master findMTerm $pin] eq "NULL"} {
      lappend faults "connection '$entry' names no pin of [$master getName]"
    }
  } else {
    set inst [find_instance $name]
    if {$inst eq "NULL" || [find_pin $inst $pin] eq "NULL"} {
      lappend faults "connection '$entry' names no pin in the design"
    } elseif {[dict exists $removed_names [$inst getName]]} {
      lappend faults "connection '$entry' is on a cell to remove"
    }
  }
  if {![dict exists $new_net_names $net_name] && [find_net $net_name] eq "NULL"} {
    lappend faults "connection '$entry' names no net in the design or the new ones"
  }
}
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "eco: $fault"
  }
  eco_fail "[llength $faults] names in $eco_edits do not resolve"
}
puts "eco: every name in the edits resolves"

# Take the rewired pins off their nets
set touched_nets [dict create]
set touched_cells [dict create]
set disconnected 0
foreach entry $eco_disconnect {
  lassign $entry name pin
  set inst [find_instance $name]
  set iterm [find_pin $inst $pin]
  dict set touched_cells [$inst getName] 1
  if {[$iterm getNet] eq "NULL"} {
    puts "eco: $name/$pin is on no net already"
    continue
  }
  dict set touched_nets [[$iterm getNet] getName] 1
  $iterm disconnect
  incr disconnected
}
puts "eco: $disconnected pins disconnected"

# Delete the dead cells
foreach name [dict keys $removed_names] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
}
puts "eco: [dict size $removed_names] cells removed"

# Create the nets and cells
foreach name [dict keys $new_net_names] {
  odb::dbNet_create $block $name
  dict set touched_nets $name 1
}
puts "eco: [dict size $new_net_names] nets created"
set new_cells {}
foreach name [dict keys $new_cell_masters] {
  set inst [odb::dbInst_create $block [dict get $new_cell_masters $name] $name]
  if {$inst eq "NULL"} {
    eco_fail "cell $name could not be created"
  }
  lappend new_cells $inst
}
puts "eco: [llength $new_cells] cells created"

# Connect the new cells and the rewired pins
set connected 0
set patch_pins {}
foreach entry $eco_connect {
  lassign $entry name pin net_name
  set inst [find_instance $name]
  set iterm [find_pin $inst $pin]
  set net [find_net $net_name]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    if {[$old_net getName] eq [$net getName]} {
      continue
    }
    puts "eco: $name/$pin moves from [$old_net getName] to [$net getName]"
    dict set touched_nets [$old_net getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched_nets [$net getName] 1
  if {[dict exists $cells_before [$inst getName]]} {
    dict set touched_cells [$inst getName] 1
    if {[$iterm isInputSignal]} {
      lappend patch_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  incr connected
}
puts "eco: $connected pins connected"

# Destroy the nets that the edits left without pins
set destroyed 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
    dict unset touched_nets $name
    incr destroyed
  }
}
puts "eco: $destroyed nets left without pins destroyed"

# Join the supplies of the new cells
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect

# Check that every touched net has one driver and every new input a net
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal]} {
      lappend faults "input [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    lappend faults "net $name has $drivers drivers"
  }
}
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "eco: $fault"
  }
  eco_fail "[llength $faults] faults in the edited netlist"
}
puts "eco: [dict size $touched_nets] nets touched, each with one driver"

# Time the rewired pins of released cells as the patch's own ends
proc patch_slack {delay} {
  if {[llength $::patch_pins] == 0} {
    return NA
  }
  set slack NA
  foreach path [find_timing_paths -to [get_pins $::patch_pins] -path_delay $delay -sort_by_slack -group_path_count 1] {
    set path_slack [get_property $path slack]
    if {$slack eq "NA" || $path_slack < $slack} {
      set slack $path_slack
    }
  }
  return [format %.1f $slack]
}
proc report_patch_slack {stage} {
  set setup [patch_slack max]
  set hold [patch_slack min]
  puts "eco: $stage slack at the [llength $::patch_pins] rewired pins: setup $setup ps, hold $hold ps"
  return [list $setup $hold]
}
step_done edits

# Place each new cell at the mean of the placed cells it joins
# Nets of more than eco_fanout_limit pins pull a cell to the middle of their spread, so they count
# only for a cell that has no smaller net. A new cell that joins only new cells waits for a later pass.
set eco_fanout_limit 16
set core [$block getCoreArea]
set unplaced $new_cells
for {set pass 1} {$pass <= 8 && [llength $unplaced] > 0} {incr pass} {
  set waiting {}
  foreach inst $unplaced {
    set near [dict create]
    set far [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set small [expr {[$net getITermCount] + [$net getBTermCount] <= $eco_fanout_limit}]
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [$other_inst isPlaced]} {
          set box [$other_inst getBBox]
          set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
          if {$small} {
            dict set near [$other_inst getName] $point
          } else {
            dict set far [$other_inst getName] $point
          }
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$small} {
          dict set near [$bterm getName] $point
        } else {
          dict set far [$bterm getName] $point
        }
      }
    }
    set points [expr {[dict size $near] > 0 ? [dict values $near] : [dict values $far]}]
    if {[llength $points] == 0} {
      lappend waiting $inst
      continue
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set master [$inst getMaster]
    set x [expr {round($x / [llength $points] - [$master getWidth] / 2.0)}]
    set y [expr {round($y / [llength $points] - [$master getHeight] / 2.0)}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts "eco: placement pass $pass placed [expr {[llength $unplaced] - [llength $waiting]}] cells"
  set unplaced $waiting
}
if {[llength $unplaced] > 0} {
  eco_fail "[llength $unplaced] new cells join no placed cell, such as [[lindex $unplaced 0] getName]"
}

# Legalize the new cells with every released cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] released cells locked"
detailed_placement

# Route the edited nets globally for the estimates
# Only nets without a detailed wire are routed again at the end of an incremental session.
proc destroy_changed_wires {} {
  set changed {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [net_pins $net]} {
      lappend changed $name
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  return $changed
}
set changed_nets [destroy_changed_wires]
puts "eco: [llength $changed_nets] nets with changed pins lose their wires"
global_route -end_incremental
step_done place

# Keep the repair to the patch
# Released cells and nets that the edits do not touch are marked dont_touch. Clock nets stay
# marked even where a new flop joins them, so that the repair leaves the built tree alone.
set marked_cells 0
set marked_nets 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && ![dict exists $touched_cells $name]} {
    $inst setDoNotTouch 1
    incr marked_cells
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getSigType] eq "CLOCK" || ![dict exists $touched_nets [$net getName]]} {
    $net setDoNotTouch 1
    incr marked_nets
  }
}
puts "eco: $marked_cells cells and $marked_nets nets marked dont_touch"

estimate_parasitics -global_routing
report_stage_figures eco_edits
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set patch_before [report_patch_slack edited]

# Repair the patch on the global routes
global_route -start_incremental
repair_design
if {[worst_slack -max] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
if {[worst_slack -min] < $eco_hold_margin} {
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
  set_dont_use $hold_cells
}

# Undo a resize of a released cell that no longer fits its place
# Such a cell keeps its origin, so a wider master reaches into the sites to its right.
set reverted 0
foreach name [dict keys $touched_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set master_before [lindex [dict get $cells_before $name] 0]
  if {[[$inst getMaster] getName] eq $master_before} {
    continue
  }
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    if {$other eq $inst || ![dict exists $cells_before [$other getName]]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
        [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      puts "eco: $name goes back to $master_before, since [[$inst getMaster] getName] overlaps [$other getName]"
      $inst swapMaster [[ord::get_db] findMaster $master_before]
      incr reverted
      break
    }
  }
}
puts "eco: $reverted resized released cells put back"

# Legalize the repair's cells, then free the released ones again
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
step_done repair

# Check that no released cell moved
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 1] ne [$inst getLocation]} {
    lappend moved $name
  }
}
puts "eco: [llength $moved] released cells moved"
if {[llength $moved] > 0} {
  foreach name [lrange $moved 0 19] {
    puts "eco: $name moved from [lindex [dict get $cells_before $name] 1]"
  }
  eco_fail "[llength $moved] released cells moved"
}

# Destroy the wires of every net whose pins changed
set changed_nets [destroy_changed_wires]
set channel [open $report_dir/eco_changed_nets.txt w]
puts $channel [join [lsort $changed_nets] "\n"]
close $channel
puts "eco: [llength $changed_nets] nets with changed pins lose their wires"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
estimate_parasitics -global_routing
report_stage_figures eco_repair
set setup_after [worst_slack -max]
set hold_after [worst_slack -min]
set patch_after [report_patch_slack repaired]
step_done global_route

# Route the changed nets in detail
# A pin that the router finds no access to (DRT-1231) can sit on a net that was not touched. Such
# nets lose their wires too and the route runs once more.
proc message_nets {message} {
  set nets [dict create]
  foreach word [regexp -all -inline {[^\s,;:'"()]+} $message] {
    set word [string trimright $word .]
    set net [find_net $word]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
      continue
    }
    set split [string last / $word]
    if {$split > 0} {
      set inst [find_instance [string range $word 0 [expr {$split - 1}]]]
      if {$inst ne "NULL"} {
        set iterm [find_pin $inst [string range $word [expr {$split + 1}] end]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          dict set nets [[$iterm getNet] getName] [$iterm getNet]
        }
      }
    }
  }
  return [dict values $nets]
}
set access_nets {}
if {[catch {detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1} message]} {
  if {![string match *DRT-1231* $message]} {
    eco_fail "detailed routing stopped: $message"
  }
  set access_nets [message_nets $message]
  if {[llength $access_nets] == 0} {
    eco_fail "detailed routing stopped with DRT-1231 on no net that could be found: $message"
  }
  foreach net $access_nets {
    puts "eco: [$net getName] loses its wire for pin access"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
}
proc router_violations {report_file} {
  set channel [open $report_file]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  puts "eco: $count router violations"
  return $count
}
set violations [router_violations $report_dir/eco_drc.rpt]
step_done detailed_route

# Check and repair antennas
set antenna_layers 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_layers
  }
}
if {$antenna_layers == 0} {
  puts "eco: no layer of the technology has antenna rules, so the antenna check has nothing to judge"
}
set antenna_violations [check_antennas -report_file $report_dir/eco_antennas.rpt]
set antenna_cells 0
if {$antenna_violations > 0} {
  set cells_before_antennas [llength [$block getInsts]]
  repair_antennas
  set antenna_cells [expr {[llength [$block getInsts]] - $cells_before_antennas}]
  if {$antenna_cells > 0} {
    foreach inst $locked {
      $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    detailed_route -output_drc $report_dir/eco_antenna_drc.rpt -verbose 1
    set violations [router_violations $report_dir/eco_antenna_drc.rpt]
  }
  set antenna_violations [check_antennas -report_file $report_dir/eco_antennas_repaired.rpt]
}
puts "eco: $antenna_violations antenna violations left, $antenna_cells cells added for them"
step_done antennas

# Fill the rows and join the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net $power_net -error_file $report_dir/final_${power_net}.rpt
check_power_grid -net $ground_net -error_file $report_dir/final_${ground_net}.rpt
step_done fill

# Lift the dont_touch marks and write the result
# The spare cells and their tie nets keep theirs, so that later repair leaves the ties whole.
foreach inst [$block getInsts] {
  if {[string first $spare_prefix [$inst getName]] != 0} {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[string first $spare_prefix [$net getName]] != 0} {
    $net setDoNotTouch 0
  }
}
write_db $run_dir/final.odb
write_def $run_dir/final.def

# Extract and report the patched design
extract_parasitics -ext_model_file $extraction_rules
write_spef $run_dir/final.spef
read_spef $run_dir/final.spef
report_stage_figures final
set patch_final [report_patch_slack final]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_limits.rpt
step_done final

# Count what changed against the release
set added {}
set resized {}
set repair_resized 0
set after [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  dict set after $name 1
  if {![dict exists $cells_before $name]} {
    lappend added $name
    if {[dict exists $new_cell_masters $name] && [[dict get $new_cell_masters $name] getName] ne $master_name} {
      incr repair_resized
    }
  } elseif {[lindex [dict get $cells_before $name] 0] ne $master_name} {
    lappend resized "$name [lindex [dict get $cells_before $name] 0] $master_name"
  }
}
set removed {}
foreach name [dict keys $cells_before] {
  if {![dict exists $after $name]} {
    lappend removed $name
  }
}
set rerouted [dict create]
foreach name $changed_nets {
  dict set rerouted $name 1
}
set rewired {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && [dict exists $wires_before $name] && ![dict exists $rerouted $name] &&
      [dict get $wires_before $name] ne [wire_data $net]} {
    lappend rewired $name
  }
}
set channel [open $report_dir/eco_neighbour_nets.txt w]
puts $channel [join [lsort $rewired] "\n"]
close $channel

set summary [open $report_dir/eco_summary.txt w]
puts $summary "released cells removed             [llength $removed]"
puts $summary "released cells resized             [llength $resized]"
puts $summary "released cells moved               [llength $moved]"
puts $summary "cells added                        [llength $added]"
puts $summary "new cells resized by the repair    $repair_resized"
puts $summary "nets with changed pins, rerouted   [llength $changed_nets]"
puts $summary "nets rerouted for pin access       [llength $access_nets]"
puts $summary "other nets whose wires moved       [llength $rewired]"
puts $summary "router violations                  $violations"
puts $summary "antenna violations                 $antenna_violations"
puts $summary ""
puts $summary [format "%-28s %9s %9s %9s %9s" "worst slack (ps)" start edited repaired final]
puts $summary [format "%-28s %9.1f %9.1f %9.1f %9.1f" setup $setup_start $setup_before $setup_after [worst_slack -max]]
puts $summary [format "%-28s %9.1f %9.1f %9.1f %9.1f" hold $hold_start $hold_before $hold_after [worst_slack -min]]
puts $summary [format "%-28s %9s %9s %9s %9s" "setup at the rewired pins" - {*}[lmap pair [list $patch_before $patch_after $patch_final] {lindex $pair 0}]]
puts $summary [format "%-28s %9s %9s %9s %9s" "hold at the rewired pins" - {*}[lmap pair [list $patch_before $patch_after $patch_final] {lindex $pair 1}]]
puts $summary [format "%-28s %9.1f" "final setup at slow" [worst_slack -max -scene slow]]
puts $summary [format "%-28s %9.1f" "final hold at fast" [worst_slack -min -scene fast]]
puts $summary ""
foreach {step seconds} $step_times {
  puts $summary [format "step %-16s %6.1f s" $step $seconds]
}
puts $summary ""
foreach name [lsort $added] {
  puts $summary "added $name"
}
foreach name [lsort $removed] {
  puts $summary "removed $name"
}
foreach line [lsort $resized] {
  puts $summary "resized $line"
}
close $summary
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved"
puts "eco: [llength $changed_nets] nets rerouted for changed pins, [llength $rewired] other nets with moved wires"
puts "eco: $report_dir/eco_summary.txt"
