# Scan chains

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $run_dir/global_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set db_units [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster $scan_buffer]

# Find the clock port behind a clock pin
# The walk passes buffers, inverters and clock gates, so gated flops count with
# the clock that feeds their gate.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach name {CLK A} {
      set input [$inst findITerm $name]
      if {$input ne "NULL"} {
        set iterm $input
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

proc location_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort the scan flops by clock
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    error "scan: no clock port found for [$inst getName]"
  }
  dict lappend scan_flops $port $inst
}
foreach port [dict keys $scan_flops] {
  puts "scan: [llength [dict get $scan_flops $port]] scan flops on $port"
}
foreach port [list $scan_apb_clock $scan_core_clock] {
  if {![dict exists $scan_flops $port]} {
    error "scan: no scan flops on $port"
  }
}
if {[dict size $scan_flops] != 2} {
  error "scan: scan flops on clocks other than $scan_apb_clock and $scan_core_clock"
}

# Find the edge of the scan ports
# Positions are taken along that edge and as depth from it, so the chains work out
# from the scan pins on whichever edge they stand.
set die [$block getDieArea]
set scan_pin [[$block findBTerm "scan_in\[0\]"] getBBox]
if {[$scan_pin xMin] <= [$die xMin]} {
  set scan_edge west
} elseif {[$scan_pin xMax] >= [$die xMax]} {
  set scan_edge east
} elseif {[$scan_pin yMin] <= [$die yMin]} {
  set scan_edge south
} else {
  set scan_edge north
}
puts "scan: scan ports on the $scan_edge edge"

proc edge_position {inst} {
  global scan_edge
  lassign [location_of $inst] x y
  switch $scan_edge {
    west {return [list $y $x]}
    east {return [list $y [expr {-$x}]]}
    south {return [list $x $y]}
    default {return [list $x [expr {-$y}]]}
  }
}

# Order a group of flops as a loop from the scan ports' edge
# The first half along the edge runs away from it and the second half comes back,
# so both ends of a chain lie near its ports.
proc order_as_loop {insts} {
  set placed {}
  foreach inst $insts {
    lassign [edge_position $inst] along depth
    lappend placed [list $inst $along $depth]
  }
  set by_along [lsort -integer -index 1 $placed]
  set half [expr {[llength $by_along] / 2}]
  set away [lsort -integer -increasing -index 2 [lrange $by_along 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 2 [lrange $by_along $half end]]
  set order {}
  foreach entry [concat $away $back] {
    lappend order [lindex $entry 0]
  }
  return $order
}

# Split the core flops into balanced strips along the edge
set chains [list [order_as_loop [dict get $scan_flops $scan_apb_clock]]]
set core_flops {}
foreach inst [dict get $scan_flops $scan_core_clock] {
  lappend core_flops [list $inst [lindex [edge_position $inst] 0]]
}
set core_flops [lsort -integer -index 1 $core_flops]
set strip_count [expr {$scan_chain_count - 1}]
set total [llength $core_flops]
for {set strip 0} {$strip < $strip_count} {incr strip} {
  set first [expr {$strip * $total / $strip_count}]
  set last [expr {($strip + 1) * $total / $strip_count - 1}]
  set members {}
  foreach entry [lrange $core_flops $first $last] {
    lappend members [lindex $entry 0]
  }
  lappend chains [order_as_loop $members]
}

# Find the net on a port, making one where the port has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc port_location {block name} {
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_buffer {block master name input_net output_net location} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc output_net {block inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
        $iterm connect $net
      }
      return $net
    }
  }
  error "scan: [$inst getName] has no output"
}

# Stitch the chains
# Each link goes from QN of one flop to SI of the next, so the data inverts at
# every stage. The port buffer of each tied scan output is moved onto its chain.
set tie_nets [dict create]
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set chain [lindex $chains $index]
  set first [lindex $chain 0]
  set last [lindex $chain end]

  set in_name "scan_in\[$index\]"
  set in_net [port_net $block $in_name]
  set link_net [odb::dbNet_create $block "scan_in_buffered_$index"]
  add_buffer $block $buffer_master "scan_in_buffer_$index" $in_net $link_net [port_location $block $in_name]
  [$first findITerm SI] connect $link_net

  set previous $first
  foreach inst [lrange $chain 1 end] {
    [$inst findITerm SI] connect [output_net $block $previous]
    set previous $inst
  }

  set out_name "scan_out\[$index\]"
  set out_net [port_net $block $out_name]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [[$driver getInst] findITerm A] ne "NULL"} {
    set input [[$driver getInst] findITerm A]
    if {[$input getNet] ne "NULL"} {
      dict set tie_nets [[$input getNet] getName] [$input getNet]
      $input disconnect
    }
    $input connect [output_net $block $last]
  } else {
    if {$driver ne ""} {
      $driver disconnect
    }
    add_buffer $block $buffer_master "scan_out_buffer_$index" [output_net $block $last] $out_net \
      [port_location $block $out_name]
  }
  puts [format "scan: chain %2d has %4d flops, %s to %s" $index [llength $chain] \
    [$first getName] [$last getName]]
}

# Remove tie cells left without loads
foreach net [dict values $tie_nets] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}

# Take down the buffers that placement put on the scan enable
# Timing repair sees a constant net and buffers it for fanout alone, so the tree
# is built again below from the flop locations.
proc is_buffer {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set enable_net [$block findNet $scan_enable_port]
set loads {}
set buffers {}
set nets [list $enable_net]
while {[llength $nets] > 0} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst $buffer_patterns]} {
      lappend nets [[$inst findITerm Y] getNet]
      lappend buffers $inst
    } else {
      lappend loads $iterm
    }
  }
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $enable_net
}
foreach buffer $buffers {
  set net [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}
puts "scan: [llength $buffers] buffers taken off the scan enable, [llength $loads] loads"

# Build a buffer tree on the scan enable
# Loads are taken in bands of rows, snaking east and west, and every group of
# scan_enable_fanout loads gets a buffer at its centre.
set band [expr {round(4 * $row_height * $db_units)}]
set level 0
while {[llength $loads] > $scan_enable_fanout} {
  set placed {}
  foreach iterm $loads {
    lassign [location_of [$iterm getInst]] x y
    set row [expr {$y / $band}]
    lappend placed [list $iterm $row [expr {$row % 2 ? -$x : $x}] $x $y]
  }
  set placed [lsort -integer -index 2 $placed]
  set placed [lsort -integer -index 1 $placed]
  set next_loads {}
  for {set start 0} {$start < [llength $placed]} {incr start $scan_enable_fanout} {
    set group [lrange $placed $start [expr {$start + $scan_enable_fanout - 1}]]
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      incr sum_x [lindex $entry 3]
      incr sum_y [lindex $entry 4]
    }
    set count [llength $group]
    set name "scan_enable_buffer_${level}_[llength $next_loads]"
    set net [odb::dbNet_create $block "${name}_net"]
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $net
    }
    set buffer [add_buffer $block $buffer_master $name $enable_net $net \
      [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
    lappend next_loads [$buffer findITerm A]
  }
  puts "scan: scan enable level $level has [llength $next_loads] buffers"
  set loads $next_loads
  incr level
}

# Connect the supplies of the new buffers
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect

write_db $run_dir/scan_stitch.odb
write_def $run_dir/scan_stitch.def
