# Metal-only ECO on the routed release

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set start_db [setting_from_env START_DB ""]
set metal_edits [setting_from_env METAL_EDITS ""]
set report_dir $run_dir/reports
file mkdir $report_dir

proc metal_fail {message} {
  puts "metal: FAIL $message"
  exit 1
}

foreach {name value} [list START_DB $start_db METAL_EDITS $metal_edits] {
  if {$value eq "" || ![file readable $value]} {
    metal_fail "$name must name a readable file, not '$value'"
  }
}

# Read the released layout and the edits
read_db $start_db
set block [ord::get_db_block]
foreach list_name {metal_spares metal_new_nets metal_connect metal_nets} {
  unset -nocomplain $list_name
}
if {[catch {source $metal_edits} message]} {
  metal_fail "$metal_edits does not read: $message"
}
foreach list_name {metal_spares metal_new_nets metal_connect metal_nets} {
  if {![info exists $list_name]} {
    metal_fail "$metal_edits sets no $list_name"
  }
  puts "metal: $list_name holds [llength [set $list_name]] entries"
}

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

# Check every name before the first change
# A spare must still sit on its tie net with its outputs open, or an earlier change used it.
set faults {}
foreach name $metal_spares {
  set inst [find_instance $name]
  if {$inst eq "NULL"} {
    lappend faults "spare $name is not in the layout"
    continue
  }
  if {![string match ${spare_prefix}* [$inst getName]]} {
    lappend faults "$name is no spare"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      lappend faults "spare $name drives [$net getName] already"
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match ${spare_prefix}*_tie_lo [$net getName]])} {
      lappend faults "spare $name has input [[$iterm getMTerm] getName] off its tie net"
    }
  }
}
foreach name $metal_new_nets {
  if {[find_net $name] ne "NULL"} {
    lappend faults "new net $name is in the layout already"
  }
}
foreach entry $metal_connect {
  lassign $entry name pin net_name
  set inst [find_instance $name]
  if {[llength $entry] != 3 || $inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    lappend faults "connection '$entry' does not resolve"
  } elseif {[find_net $net_name] eq "NULL" && [lsearch -exact $metal_new_nets $net_name] < 0} {
    lappend faults "connection '$entry' names no net of the layout and no new net"
  }
}
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "metal: $fault"
  }
  metal_fail "[llength $faults] faults in $metal_edits"
}
puts "metal: every name in the edits resolves and every spare is free"

# Note every cell
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Create the new nets
foreach name $metal_new_nets {
  odb::dbNet_create $block $name
}

# Reconnect the spares and the changed register inputs
# Old logic stays where it is. A register input that takes a new net leaves its old net, whose
# driver then keeps fewer loads or none.
set touched [dict create]
foreach entry $metal_connect {
  lassign $entry name pin net_name
  set inst [find_instance $name]
  set iterm [$inst findITerm $pin]
  set net [find_net $net_name]
  set old_net [$iterm getNet]
  $inst setDoNotTouch 0
  if {$old_net ne "NULL"} {
    if {[$old_net getName] eq [$net getName]} {
      continue
    }
    dict set touched [$old_net getName] 1
    $old_net setDoNotTouch 0
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set touched [$net getName] 1
}
puts "metal: [llength $metal_connect] pins connected, [dict size $touched] nets touched"

# Compare the touched nets with the edits' list
foreach name [dict keys $touched] {
  if {[lsearch -exact $metal_nets $name] < 0 && [lsearch -exact $metal_nets [escaped $name]] < 0} {
    lappend faults "net $name changed its pins but is not in metal_nets"
  }
}

# Check one driver on every touched net
foreach name [dict keys $touched] {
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

# Check that no cell changed
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend faults "cell $name was added"
  } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend faults "cell $name changed its master, place or orientation"
  }
}
if {[dict size $cells_before] != [llength [$block getInsts]]} {
  lappend faults "the layout has [llength [$block getInsts]] cells, the release had [dict size $cells_before]"
}
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "metal: $fault"
  }
  metal_fail "[llength $faults] faults in the edited layout"
}

# Destroy the wires of the nets whose pins changed
set destroyed 0
set route_nets {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
  if {[$net getITermCount] + [$net getBTermCount] > 1} {
    lappend route_nets [$net getName]
  } else {
    puts "metal: net $name keeps only its driver and is not routed"
  }
}
puts "metal: wires of $destroyed nets destroyed, [llength $route_nets] nets to route"

# Write the edited layout for the routing session
set handle [open $run_dir/route_nets.txt w]
foreach name [lsort $route_nets] {
  puts $handle $name
}
close $handle
write_def $run_dir/patched.def
puts "metal: patched DEF written"
