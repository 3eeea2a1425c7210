# Quad clock tree

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. figures.tcl]
source [file join [file dirname [info script]] slot_insertion.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set_thread_count $thread_count

# Read both corners
define_corners slow fast
foreach liberty $liberty_files {
  read_liberty -corner slow $liberty
}
foreach liberty $fast_liberty_files {
  read_liberty -corner fast $liberty
}
read_db $run_dir/place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate clock wires on a mid layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Find the slots by index
set slots [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slot_master} {
    regexp {(\d+)\D*$} [$inst getName] -> index
    dict set slots $index $inst
  }
}

# Take the lock-up latches and the registers off the clock nets
# The tree builder first reaches the slots' clock pins alone, so that the four slots are
# balanced with each other. Every register and latch then hangs on a branch of its own slot's
# leaf: the registers of the slot's ports on the core clock, and each latch on the clock of its
# chain at the slot that it feeds. Each branch is delayed to the slot's internal arrival.
set branches [dict create]
foreach inst [$block getInsts] {
  if {![string match $lockup_latch_pattern [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set slot_pin ""
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getInst] isBlock]} {
      set slot_pin $iterm
    }
  }
  regexp {(\d+)\D*$} [[$slot_pin getInst] getName] -> index
  set port [[$clock_pin getNet] getName]
  dict lappend branches [list $index [expr {$port eq $root_clock_port ? "clk" : "pclk"}]] $clock_pin
  $clock_pin disconnect
}
dict for {index insts} [register_groups] {
  foreach inst $insts {
    set clock_pin [$inst findITerm CLK]
    if {[[$clock_pin getNet] getName] ne $root_clock_port} {
      error "cts: register [$inst getName] is not on $root_clock_port"
    }
    dict lappend branches [list $index clk] $clock_pin
    $clock_pin disconnect
  }
}
dict for {key clock_pins} $branches {
  puts "cts: slot [lindex $key 0] [lindex $key 1] branch of [llength $clock_pins] registers and latches"
}

# Leave the slots alone on the clock ports' nets
# A register that the selection misses would hang on the trunk, some 240 ps ahead of its slot's
# branch at SS, and break hold into the slot.
foreach port [list $root_clock_port pclk] {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      error "cts: [[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName]) is left on $port beside the slots"
    }
  }
}

# Build the trunks to the slots' clock pins
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_slew $clock_max_slew \
  -max_skew $trunk_max_skew

# Root each branch beside its slot's clock pin
# A feeder on the slot's leaf drives the branch root through the delay stages added below.
set root_master [$db findMaster $register_root_buffer]
set branch_nets {}
set branch_feeds [dict create]
dict for {key clock_pins} $branches {
  lassign $key index clock
  set name ${clock}_branch_$index
  set slot [dict get $slots $index]
  set leaf [[$slot findITerm $clock] getNet]
  lassign [[$slot findITerm $clock] getAvgXY] valid pin_x pin_y
  set feed [odb::dbNet_create $block ${name}_feed]
  set net [odb::dbNet_create $block $name]
  $feed setSigType CLOCK
  $net setSigType CLOCK
  set feeder [odb::dbInst_create $block $root_master ${name}_feeder]
  set root [odb::dbInst_create $block $root_master ${name}_root]
  [$feeder findITerm A] connect $leaf
  [$feeder findITerm Y] connect $feed
  [$root findITerm A] connect $feed
  [$root findITerm Y] connect $net
  foreach inst [list $feeder $root] offset {4 6} {
    $inst setLocation [expr {$pin_x - $offset * $units}] $pin_y
    $inst setPlacementStatus PLACED
  }
  foreach clock_pin $clock_pins {
    $clock_pin connect $net
  }
  if {[llength $clock_pins] > 1} {
    lappend branch_nets $name
  }
  dict set branch_feeds $key $feed
}
global_connect

# Build the branch trees
clock_tree_synthesis -clk_nets $branch_nets -buf_list $clock_buffers -max_slew $clock_max_slew \
  -max_skew $register_max_skew

# Delay each branch to its slot's internal arrival
# The slot's registers see the edge the model's mean insertion after its pin. Buffers go into
# each branch until its mean arrival at SS lies within half a stage of that.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
for {set round 1} {$round <= $delay_rounds} {incr round} {
  set changed 0
  dict for {key feed} $branch_feeds {
    lassign $key index clock
    lassign [slot_insertion [dict get $slot_libs slow] $clock] shortest longest inside
    set slot [dict get $slots $index]
    set pin_time [pin_arrival [$slot getName]/$clock slow $clock]
    set times [lmap clock_pin [dict get $branches $key] {
      pin_arrival [[$clock_pin getInst] getName]/CLK slow $clock
    }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set missing [expr {$pin_time + $inside - $mean}]
    set stages [expr {int(round($missing / $delay_stage))}]
    puts [format "cts: round %d, slot %d %s branch %.1f ps after the pin, %.1f ps short, %d stages" \
      $round $index $clock [expr {$mean - $pin_time}] $missing $stages]
    lassign [[$slot findITerm $clock] getAvgXY] valid pin_x pin_y
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -net [$feed getName] -buffer_cell $delay_buffer -buffer_name ${clock}_delay_$index \
        -net_name ${clock}_branch_${index}_feed \
        -location [list [expr {double($pin_x) / $units - 5}] [expr {double($pin_y) / $units}]]
      set feed [[[$block findInst ${clock}_branch_${index}_root] findITerm A] getNet]
      dict set branch_feeds $key $feed
      incr changed
    }
  }
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
}

# Set every clock buffer midway between two via stacks of its rails
# A rail is fed only where a strap's stack reaches it. Beyond the last stack before the core edge
# or a slot, a buffer draws its current along the 18 nm rails from one side, and a BUFx16f 4.7 um
# out read 0.81% of drop against the top's 0.4%. Between stacks a BUFx12f 2.6 um from its VSS
# stacks still read 0.43%. The stacks of the two rails alternate every 2.7 um, so each such cell
# moves along its row to the nearest point midway between two neighbouring stacks, 1.35 um from
# either rail's, with stacks of both rails on both sides.
proc rail_stacks {block net_name} {
  set stacks [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || $via eq ""} {
        set via [$box getTechVia]
      }
      if {[string match "VIA23*" [$via getName]]} {
        dict lappend stacks [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  return $stacks
}

set rail_stacks [dict create]
foreach net_name [list $power_net $ground_net] {
  dict set rail_stacks $net_name [rail_stacks $block $net_name]
}
set core [$block getCoreArea]
set moved 0
set tolerance [expr {round(0.1 * $units)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set drives_clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set drives_clock 1
    }
  }
  if {!$drives_clock} {
    continue
  }
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  set row_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Bound the rail's piece by the core edges and the slots beside the row
  set left [$core xMin]
  set right [$core xMax]
  dict for {index slot} $slots {
    set slot_box [$slot getBBox]
    if {$row_y < [$slot_box yMin] || $row_y > [$slot_box yMax]} {
      continue
    }
    if {[$slot_box xMax] <= $center} {
      set left [expr {max($left, [$slot_box xMax])}]
    } elseif {[$slot_box xMin] >= $center} {
      set right [expr {min($right, [$slot_box xMin])}]
    }
  }

  # Collect both rails' stacks on this piece and the span that both cover
  set low $left
  set high $right
  set all_stacks {}
  foreach net_name [list $power_net $ground_net] {
    set xs {}
    dict for {y columns} [dict get $rail_stacks $net_name] {
      if {$y < [$box yMin] - 20 || $y > [$box yMax] + 20} {
        continue
      }
      foreach x $columns {
        if {$x > $left && $x < $right} {
          lappend xs $x
        }
      }
    }
    if {[llength $xs] < 2} {
      continue
    }
    set xs [lsort -integer -unique $xs]
    set low [expr {max($low, [lindex $xs 0])}]
    set high [expr {min($high, [lindex $xs end])}]
    lappend all_stacks {*}$xs
  }
  if {$low >= $high} {
    continue
  }

  # Pick the nearest midpoint between neighbouring stacks inside the span
  set all_stacks [lsort -integer -unique $all_stacks]
  set target ""
  foreach first [lrange $all_stacks 0 end-1] second [lrange $all_stacks 1 end] {
    set middle [expr {($first + $second) / 2}]
    if {$middle < $low || $middle > $high} {
      continue
    }
    if {$target eq "" || abs($middle - $center) < abs($target - $center)} {
      set target $middle
    }
  }
  if {$target eq "" || abs($target - $center) <= $tolerance} {
    continue
  }
  puts [format "cts: %s moved from %.3f to %.3f um, midway between its rails' stacks" [$inst getName] \
    [expr {double($center) / $units}] [expr {double($target) / $units}]]
  $inst setLocation [expr {$target - $width / 2}] [$box yMin]
  incr moved
}
puts "cts: $moved clock buffers moved midway between their rails' stacks"

# Legalize the tree's cells
detailed_placement
estimate_parasitics -placement
report_stage_figures clock_tree

# Repair setup, then hold at both corners
# The ports count from registers some 600 ps down the tree at SS, so the 5% derates alone part a
# port's launch from its register's capture by about 60 ps, which the hold cells make up.
repair_timing -setup -setup_margin $cts_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $cts_hold_margin -hold_missed_only
set_dont_use $hold_cells

# Pad the removal of the slices' reset
# The hold repair leaves reset removal alone, and the synchronized reset reaches the slices of all
# four slots on their own branches, so hold cells go in after the synchronizer's output until
# every slice flop holds removal_margin at FF. Its recovery has hundreds of ps to spare. The
# margin is wide because sign-off read this removal 45 ps below this stage's estimate on the
# first layout, with 20 ps of that between the flow's extraction and its own.
set reset_pins [all_registers -async_pins]
set reset_driver [[[$block findInst $reset_select_cell] findITerm Y] getNet]
for {set pad 0} {$pad < $removal_rounds} {incr pad} {
  estimate_parasitics -placement
  with_output_to_variable text {report_checks -path_delay min -corner fast -to $reset_pins -format end -group_path_count 1}
  set removal ""
  foreach {all value} [regexp -all -inline {\s(-?[\d.]+) \((?:MET|VIOLATED)\)} $text] {
    if {$removal eq "" || $value < $removal} {
      set removal $value
    }
  }
  puts "cts: reset removal slack $removal ps at FF"
  if {$removal eq "" || $removal >= $removal_margin} {
    break
  }
  insert_buffer -net [$reset_driver getName] -buffer_cell $removal_cell -buffer_name reset_removal_delay \
    -net_name reset_removal
}

# Legalize the new and resized cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_figures cts_repair
report_clock_insertion

write_db $run_dir/cts.odb
write_def $run_dir/cts.def

# Report the paths left
set report_dir $run_dir/reports
report_checks -path_delay max -group_path_count $report_path_count -endpoint_path_count 1 \
  -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count $report_path_count -endpoint_path_count 1 \
  -sort_by_slack -digits 1 > $report_dir/cts_hold.rpt
