# Quad scan chains

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] slot_insertion.tcl]
set_thread_count $thread_count

read_db $run_dir/global_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster $scan_buffer]
set power [$block findNet $power_net]
set ground [$block findNet $ground_net]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_um {a b} {
  global units
  return [expr {double(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / $units}]
}

proc add_buffer {name input_net location} {
  global block buffer_master power ground
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set output [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output
  [$buffer findITerm VDD] connect $power
  [$buffer findITerm VSS] connect $ground
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $output
}

# Find the slots
set slots [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slot_master} {
    regexp {(\d+)\D*$} [$inst getName] -> index
    dict set slots $index $inst
  }
}
set slot_indices [lsort -integer [dict keys $slots]]

# Group the top's scan flops by slot
# register_groups gives each register its slot, and the flops kept off the chains have no SI.
set groups [register_groups]
set scan_flop_count 0
set slot_flops [dict create]
foreach index $slot_indices {
  set flops {}
  if {[dict exists $groups $index]} {
    foreach inst [dict get $groups $index] {
      if {[$inst findITerm SI] ne "NULL"} {
        lappend flops $inst
      }
    }
  }
  dict set slot_flops $index $flops
  incr scan_flop_count [llength $flops]
}
puts "scan: $scan_flop_count scan flops of the top on chains $scan_core_chains"

# Share each slot's flops out over the core chains
# Each chain takes the floor of its share, and the chains that take one more rotate from slot to
# slot, so that the top adds the same number of flops to every chain within one.
set chain_count [llength $scan_core_chains]
set rotation 0
set shares [dict create]
foreach index $slot_indices {
  set count [llength [dict get $slot_flops $index]]
  set sizes [dict create]
  foreach chain $scan_core_chains {
    dict set sizes $chain [expr {$count / $chain_count}]
  }
  for {set extra 0} {$extra < $count % $chain_count} {incr extra} {
    dict incr sizes [lindex $scan_core_chains [expr {($rotation + $extra) % $chain_count}]]
  }
  set rotation [expr {($rotation + $count % $chain_count) % $chain_count}]
  dict set shares $index $sizes
}

# Choose the chains that pass south of a slot
# The top's flops of a slot lie in the margin below it (composite, symbol) and above it
# (residual), and a chain must go round the slot to reach the next one anyway. Each chain keeps to
# one margin, so the south takes the chains whose shares add up to its flop count, the lowest
# chains first, since their slot pins lie lowest.
proc south_chains {chains sizes target} {
  set reach [dict create [llength $chains] {0}]
  for {set position [expr {[llength $chains] - 1}]} {$position >= 0} {incr position -1} {
    set size [dict get $sizes [lindex $chains $position]]
    set sums [dict get $reach [expr {$position + 1}]]
    foreach sum $sums {
      lappend sums [expr {$sum + $size}]
    }
    dict set reach $position [lsort -integer -unique $sums]
  }
  set best [lindex [dict get $reach 0] 0]
  foreach sum [dict get $reach 0] {
    if {abs($sum - $target) < abs($best - $target)} {
      set best $sum
    }
  }
  set chosen {}
  set left $best
  for {set position 0} {$position < [llength $chains]} {incr position} {
    set chain [lindex $chains $position]
    set size [dict get $sizes $chain]
    if {$left >= $size && [lsearch -exact -integer [dict get $reach [expr {$position + 1}]] [expr {$left - $size}]] >= 0} {
      lappend chosen $chain
      incr left -$size
    }
  }
  return $chosen
}

proc by_place {a b} {
  lassign [centre [$a getBBox]] ax ay
  lassign [centre [$b getBBox]] bx by
  if {$ax != $bx} {
    return [expr {$ax < $bx ? -1 : 1}]
  }
  if {$ay != $by} {
    return [expr {$ay < $by ? -1 : 1}]
  }
  return [string compare [$a getName] [$b getName]]
}

# Cut each slot's flops into the chains' groups
# The flops follow each other from west to east in each margin, south first, and each chain
# takes the next run of its size.
set chain_groups [dict create]
foreach index $slot_indices {
  set slot [dict get $slots $index]
  lassign [centre [$slot getBBox]] slot_x slot_y
  set south {}
  set north {}
  foreach inst [dict get $slot_flops $index] {
    if {[lindex [centre [$inst getBBox]] 1] < $slot_y} {
      lappend south $inst
    } else {
      lappend north $inst
    }
  }
  set sizes [dict get $shares $index]
  set southward [south_chains $scan_core_chains $sizes [llength $south]]
  set northward {}
  foreach chain $scan_core_chains {
    if {$chain ni $southward} {
      lappend northward $chain
    }
  }
  set sequence [concat [lsort -command by_place $south] [lsort -command by_place $north]]
  set start 0
  set crossing 0
  foreach chain [concat $southward $northward] {
    set size [dict get $sizes $chain]
    set group [lrange $sequence $start [expr {$start + $size - 1}]]
    incr start $size
    set sides [lsort -unique [lmap inst $group {expr {$inst in $south ? "south" : "north"}}]]
    if {[llength $sides] > 1} {
      incr crossing
    }
    dict set chain_groups [list $index $chain] $group
  }
  puts [format "scan: slot %d has %d flops south and %d north, chains %s south and %s north, %d chains on both" \
    $index [llength $south] [llength $north] [join $southward ,] [join $northward ,] $crossing]
}

# Stitch each group after its slot
# The chain leaves the slot's scan_out pin on the net that runs round the slot to the next lock-up
# latch, or to the scan_out port after the last slot. The group goes onto that net: the slot pin
# feeds the first flop, each QN feeds the next SI, and the last flop feeds the latch or port. Every
# flop stays on its own slot's branch of the tree, and the latch still stands where the chain
# crosses to the next slot's branch.
set buffers 0
set removed_buffers 0
set rtl_links {}
foreach key [lsort -index 0 -integer [lsort -index 1 -integer [dict keys $chain_groups]]] {
  lassign $key index chain
  set group [dict get $chain_groups $key]
  if {[llength $group] == 0} {
    continue
  }
  set slot [dict get $slots $index]
  set slot_pin [$slot findITerm "scan_out\[$chain\]"]
  set net [$slot_pin getNet]
  if {$net eq "NULL"} {
    error "scan: [$slot getName]/scan_out\[$chain\] is not connected"
  }

  # Follow the net through the buffers that placement put on it to the latch or port
  set first_net $net
  set old_buffers {}
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    set ports [$net getBTerms]
    if {[llength $loads] + [llength $ports] != 1} {
      error "scan: [$net getName] after [$slot getName] has [llength $loads] cell loads and [llength $ports] ports, not one load"
    }
    if {[llength $ports] == 1} {
      set load [lindex $ports 0]
      set load_place [centre [$load getBBox]]
      break
    }
    set load [lindex $loads 0]
    set load_master [[[$load getInst] getMaster] getName]
    if {[string match $lockup_latch_pattern $load_master]} {
      set load_place [centre [[$load getInst] getBBox]]
      break
    }
    if {![string match BUF* $load_master]} {
      error "scan: [$net getName] after [$slot getName] reaches [[$load getInst] getName] ($load_master)"
    }
    lappend old_buffers [$load getInst]
    set net [[[$load getInst] findITerm Y] getNet]
  }
  $load disconnect
  foreach buffer $old_buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  incr removed_buffers [llength $old_buffers]
  lappend rtl_links $load $first_net

  set link $first_net
  foreach inst $group {
    [$inst findITerm SI] connect $link
    set link [[$inst findITerm QN] getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $link
    }
    set place [centre [$inst getBBox]]
    set next [lindex $group [expr {[lsearch -exact $group $inst] + 1}]]
    set next_place [expr {$next eq "" ? $load_place : [centre [$next getBBox]]}]
    if {[distance_um $place $next_place] > $scan_link_length} {
      set link [add_buffer chain_${chain}_slot_${index}_link_$buffers $link $place]
      incr buffers
    }
  }
  $load connect $link
  puts [format "scan: chain %2d after slot %d takes %d flops, %s to %s" $chain $index [llength $group] \
    [[lindex $group 0] getName] [[lindex $group end] getName]]
}
puts "scan: $buffers link buffers beside the flops, $removed_buffers buffers of the old links removed"

# Build a buffer tree on the scan enable
# Placement sees a constant net and may have buffered it for fanout alone, so those buffers go and
# the tree is built again from the flops' places. The slots' pins stay on the port's net, and the
# flops' enables are cut into groups of scan_enable_fanout by slot and margin, each with a buffer
# at its centre.
set enable_net [$block findNet $scan_enable_port]
set enable_loads [dict create]
set slot_enables {}
set old_buffers {}
set nets [list $enable_net]
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      lappend slot_enables $iterm
      continue
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend nets [[$inst findITerm Y] getNet]
      continue
    }
    if {[[$iterm getMTerm] getName] ne "SE"} {
      error "scan: [$inst getName] takes $scan_enable_port at pin [[$iterm getMTerm] getName]"
    }
    lassign [centre [$inst getBBox]] x y
    set nearest ""
    dict for {index slot} $slots {
      lassign [centre [$slot getBBox]] slot_x slot_y
      set gap [expr {abs($x - $slot_x)}]
      if {$nearest eq "" || $gap < $best_gap} {
        set nearest $index
        set best_gap $gap
        set side [expr {$y < $slot_y ? "south" : "north"}]
      }
    }
    dict lappend enable_loads [list $nearest $side] [list $iterm $x $y]
  }
}
foreach iterm $slot_enables {
  $iterm disconnect
  $iterm connect $enable_net
}
foreach buffer $old_buffers {
  set output [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
set enable_buffers 0
foreach key [lsort [dict keys $enable_loads]] {
  set loads [lsort -integer -index 1 [dict get $enable_loads $key]]
  set parts [expr {([llength $loads] + $scan_enable_fanout - 1) / $scan_enable_fanout}]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * [llength $loads] / $parts}]
    set last [expr {($part + 1) * [llength $loads] / $parts - 1}]
    set members [lrange $loads $first $last]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set count [llength $members]
    set output [add_buffer scan_enable_[lindex $key 1]_[lindex $key 0]_$part $enable_net \
      [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $output
    }
    incr enable_buffers
  }
}
set enable_count [tcl::mathop::+ {*}[lmap loads [dict values $enable_loads] {llength $loads}]]
puts "scan: [llength $old_buffers] buffers taken off $scan_enable_port, $enable_buffers put on it for $enable_count flops"

# Trace every chain back from its output port
# The walk passes buffers, the top's scan flops from QN to SI, lock-up latches and each slot from
# scan_out to scan_in of the same chain, and counts the top's flops.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set traced 0
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops 0
  set passed {}
  for {set step 0} {$net ne "NULL" && $step < 10000} {incr step} {
    set input_ports {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend input_ports [$bterm getName]
      }
    }
    if {[llength $input_ports]} {
      break
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "scan: chain $chain ends at [$net getName], which has no driver"
    }
    set inst [$driver getInst]
    set pin [[$driver getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      if {$pin ne "scan_out\[$chain\]"} {
        error "scan: chain $chain leaves [$inst getName] at $pin"
      }
      lappend passed [$inst getName]
      set net [[$inst findITerm "scan_in\[$chain\]"] getNet]
    } elseif {$pin eq "QN" && [$inst findITerm SI] ne "NULL"} {
      incr flops
      set net [[$inst findITerm SI] getNet]
    } elseif {$pin eq "Q" && [string match $lockup_latch_pattern [[$inst getMaster] getName]]} {
      set net [[$inst findITerm D] getNet]
    } elseif {$pin eq "Y" && [$inst findITerm A] ne "NULL" && [string match BUF* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan: chain $chain passes [$inst getName] at pin $pin"
    }
  }
  if {$net eq "NULL" || $input_ports ne [list "scan_in\[$chain\]"]} {
    error "scan: chain $chain does not start at scan_in\[$chain\]"
  }
  if {[lreverse $passed] ne [lmap index $slot_indices {[dict get $slots $index] getName}]} {
    error "scan: chain $chain passes [join [lreverse $passed] {, }]"
  }
  if {$chain in $scan_core_chains} {
    lappend lengths $flops
  } elseif {$flops > 0} {
    error "scan: chain $chain, which is not a core chain, holds $flops of the top's flops"
  }
  incr traced $flops
}
if {$traced != $scan_flop_count} {
  error "scan: $traced of $scan_flop_count scan flops of the top are on the chains"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} {
  error "scan: the core chains take $shortest to $longest of the top's flops"
}
puts "scan: every chain traced through the slots, $shortest to $longest of the top's flops on each core chain"

write_db $run_dir/scan_stitch.odb
write_def $run_dir/scan_stitch.def
write_verilog $run_dir/scan_stitch.v

# Write a copy for the equivalence check with the chains joined as the RTL joins them
# The RTL runs each chain from a slot's scan_out pin straight to the next lock-up latch, or to the
# scan_out port after the last slot, and the stitching above changes exactly those latch inputs and
# ports. The copy moves them back onto the slot pins and keeps every other connection, the scan
# inputs of the top's flops too, so that the check compares the function with scan_enable low and
# the chains are left to the scan flush.
foreach {load net} $rtl_links {
  $load disconnect
  $load connect $net
}
write_verilog $run_dir/scan_stitch_proof.v
puts "scan: [expr {[llength $rtl_links] / 2}] chain links moved back to the slot pins in the proof copy"
