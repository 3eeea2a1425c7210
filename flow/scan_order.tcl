# Scan chain order

set block [ord::get_db_block]
set db_units [$block getDbUnitsPerMicron]

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"}]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Walk a clock tree depth first
# Each net places its own flops first, nearest first from the end of the leaf before,
# then its branches, nearest driver first. Leaves under one buffer or one clock gate
# thus follow each other on the chain.
proc visit_clock_net {net} {
  global scan_order scan_point scan_visited clock_gate_pattern
  if {[info exists scan_visited([$net getName])]} {
    return
  }
  set scan_visited([$net getName]) 1
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "CLK" && [is_scan_flop $inst]} {
      lappend flops [list $inst {*}[box_center [$inst getBBox]]]
    } elseif {($pin eq "CLK" && [string match $clock_gate_pattern $master])
              || ($pin eq "A" && [regexp {^(BUF|INV|CKINV)} $master])} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend branches [list [$output getNet] {*}[box_center [$inst getBBox]]]
        }
      }
    }
  }

  set leaf [$net getName]
  while {[llength $flops] > 0} {
    set index [nearest_index $flops $scan_point]
    lassign [lindex $flops $index] inst x y
    set flops [lreplace $flops $index $index]
    lappend scan_order [list $inst $leaf]
    set scan_point [list $x $y]
  }
  while {[llength $branches] > 0} {
    set index [nearest_index $branches $scan_point]
    set branch [lindex $branches $index 0]
    set branches [lreplace $branches $index $index]
    visit_clock_net $branch
  }
}

proc nearest_index {entries point} {
  lassign $point x y
  set best 0
  set best_distance -1
  set index 0
  foreach entry $entries {
    set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Collect the scan flops
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    dict set scan_flops [$inst getName] ""
  }
}

# Order the flops of each clock by the tree
set order_of_clock [dict create]
foreach port [list $scan_apb_clock $scan_core_clock] {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan order: no clock net on port $port"
  }
  set scan_point [box_center [$bterm getBBox]]
  set scan_order {}
  array unset scan_visited
  visit_clock_net [$bterm getNet]
  foreach entry $scan_order {
    set name [[lindex $entry 0] getName]
    if {[dict get $scan_flops $name] ne ""} {
      error "scan order: $name is reached from [dict get $scan_flops $name] and $port"
    }
    dict set scan_flops $name $port
  }
  dict set order_of_clock $port $scan_order
  puts "scan order: [llength $scan_order] scan flops on $port"
}
set lost [dict keys [dict filter $scan_flops value ""]]
if {[llength $lost] > 0} {
  error "scan order: [llength $lost] of [dict size $scan_flops] scan flops are reached from neither clock port,\
    such as [lindex $lost 0]"
}

# Split the core flops into balanced chains
set chains [list [dict get $order_of_clock $scan_apb_clock]]
set core_order [dict get $order_of_clock $scan_core_clock]
set core_chain_count [expr {$scan_chain_count - 1}]
set total [llength $core_order]
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
  set first [expr {$chain * $total / $core_chain_count}]
  set last [expr {($chain + 1) * $total / $core_chain_count - 1}]
  lappend chains [lrange $core_order $first $last]
}

# Find the ends of each chain
# Placement repair buffered every port, so the scan output is traced back through
# buffers that serve it alone. The first buffer of that run takes the new last flop.
# Repair may also have put an inverter pair on the old last flop's output, where it
# fans out to logic, and the run of buffers then ends at the inverter.
# The proc net_driver comes from cts.tcl, which sources this file.
proc load_count {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - ([net_driver $net] ne "" ? 1 : 0)}]
}

set chain_ends {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set in_net [$block findNet "scan_in_buffered_$index"]
  if {$in_net eq "NULL" || [net_driver $in_net] eq "" || [[net_driver $in_net] getName] ne "scan_in_buffer_$index"} {
    error "scan order: scan_in\[$index\] has no net scan_in_buffered_$index from scan_in_buffer_$index"
  }

  set out_bterm [$block findBTerm "scan_out\[$index\]"]
  set out_iterm ""
  set net [expr {$out_bterm eq "NULL" ? "NULL" : [$out_bterm getNet]}]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || ![matches_any [[$driver getMaster] getName] $buffer_patterns]} {
      break
    }
    set input [$driver findITerm A]
    set net [$input getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver [net_driver $net]
    if {($driver ne "" && [is_scan_flop $driver]) || [load_count $net] > 1
        || ($driver ne "" && [regexp {^INV} [[$driver getMaster] getName]])} {
      set out_iterm $input
      break
    }
  }
  if {$out_iterm eq ""} {
    error "scan order: no end found for scan_out\[$index\]"
  }
  lappend chain_ends $in_net $out_iterm
}

# Note the buffers on the old links
set old_buffers [dict create]
foreach name [dict keys $scan_flops] {
  set net [[[$block findInst $name] findITerm SI] getNet]
  while {$net ne "NULL" && [net_driver $net] ne ""} {
    set inst [net_driver $net]
    if {![matches_any [[$inst getMaster] getName] $buffer_patterns] || [dict exists $old_buffers [$inst getName]]} {
      break
    }
    dict set old_buffers [$inst getName] $inst
    set net [[$inst findITerm A] getNet]
  }
}

# Stitch the chains again
proc flop_output {block inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block "[$inst getName]_scan_out"]
  }
  return [$iterm getNet]
}

foreach name [dict keys $scan_flops] {
  [[$block findInst $name] findITerm SI] disconnect
}
set links {}
set total_within 0
set total_across 0
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set chain [lindex $chains $index]
  lassign [lrange $chain_ends [expr {2 * $index}] [expr {2 * $index + 1}]] in_net out_iterm
  set net $in_net
  set previous_leaf ""
  set within 0
  set across 0
  foreach entry $chain {
    lassign $entry inst leaf
    [$inst findITerm SI] connect $net
    lappend links $net [$inst findITerm SI]
    if {$previous_leaf eq $leaf} {
      incr within
    } elseif {$previous_leaf ne ""} {
      incr across
    }
    set net [flop_output $block $inst]
    set previous_leaf $leaf
  }
  $out_iterm disconnect
  $out_iterm connect $net
  lappend links $net $out_iterm
  incr total_within $within
  incr total_across $across
  puts [format "scan order: chain %2d has %4d flops, %4d links within a leaf, %3d across leaves" \
    $index [llength $chain] $within $across]
}
puts "scan order: [dict size $scan_flops] flops on $scan_chain_count chains,\
  $total_within links within a leaf, $total_across across leaves"

# Remove old link buffers left without loads
set removed 0
set pending [dict values $old_buffers]
while {[llength $pending] > 0} {
  set inst [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && [load_count $output] > 0} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
  incr removed
  if {$input ne "NULL" && [load_count $input] == 0 && [net_driver $input] ne ""} {
    set driver [net_driver $input]
    if {[dict exists $old_buffers [$driver getName]] && [lsearch -exact $pending $driver] < 0} {
      lappend pending $driver
    }
  }
}
puts "scan order: $removed old link buffers removed"

# Buffer the long links
# A flop whose link is longer than scan_link_length gets a buffer beside it, so that its
# functional loads do not see the wire. Further buffers split any wire longer than
# scan_link_span, also behind the scan input buffers.
set buffer_master [[ord::get_db] findMaster $scan_buffer]
set added 0
foreach {net load} $links {
  set driver [net_driver $net]
  lassign [box_center [$driver getBBox]] x0 y0
  lassign [box_center [[$load getInst] getBBox]] x1 y1
  set length [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $db_units}]
  set segments [expr {int(ceil($length / $scan_link_span))}]
  set fractions {}
  if {[is_scan_flop $driver] && $length > $scan_link_length} {
    lappend fractions 0.0
  }
  for {set step 1} {$step < $segments} {incr step} {
    lappend fractions [expr {double($step) / $segments}]
  }
  if {[llength $fractions] == 0} {
    continue
  }
  $load disconnect
  foreach fraction $fractions {
    set buffer [odb::dbInst_create $block $buffer_master "scan_link_buffer_$added"]
    set output [odb::dbNet_create $block "scan_link_$added"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    [$buffer findITerm VDD] connect [$block findNet $power_net]
    [$buffer findITerm VSS] connect [$block findNet $ground_net]
    $buffer setLocation [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]
    $buffer setPlacementStatus PLACED
    set net $output
    incr added
  }
  $load connect $net
}
puts "scan order: $added buffers on long links"

# Trace each chain back from its output port
proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

proc check_chains {block chain_count flop_count} {
  global buffer_patterns
  set lengths {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set flops 0
    while {$net ne "NULL" && [input_port $net] eq ""} {
      set driver [net_driver $net]
      if {$driver ne "" && [is_scan_flop $driver] && $flops < $flop_count} {
        incr flops
        set net [[$driver findITerm SI] getNet]
      } elseif {$driver ne "" && [matches_any [[$driver getMaster] getName] $buffer_patterns]} {
        set net [[$driver findITerm A] getNet]
      } else {
        error "scan order: chain $index breaks after $flops flops"
      }
    }
    if {$net eq "NULL" || [input_port $net] ne "scan_in\[$index\]"} {
      error "scan order: chain $index does not start at scan_in\[$index\]"
    }
    lappend lengths $flops
  }
  set on_chains [tcl::mathop::+ {*}$lengths]
  if {$on_chains != $flop_count} {
    error "scan order: $on_chains of $flop_count scan flops are on the chains"
  }
  set shortest [tcl::mathfunc::min {*}[lrange $lengths 1 end]]
  set longest [tcl::mathfunc::max {*}[lrange $lengths 1 end]]
  if {$longest - $shortest > 1} {
    error "scan order: core chains hold $shortest to $longest flops"
  }
  puts "scan order: every chain traced, $shortest to $longest flops on the core chains"
}

check_chains $block $scan_chain_count [dict size $scan_flops]
