# Clock tree

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] figures.tcl]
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
read_db $run_dir/place_repair.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate clock wires on a mid layer
# The platform prices clock wire at 51 ohm/um, where M5 has 19, so a tree sized to the
# stock value is deeper and later than the routed one.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Find the clock root nets
set root_nets {}
foreach port [list $root_clock_port $scan_apb_clock] {
  lappend root_nets [[$block findBTerm $port] getNet]
}
foreach gate $root_gates {
  lappend root_nets [[[$block findInst "$gate.$root_gate_cell"] findITerm GCLK] getNet]
}

# Take the SRAM clock pins off their nets
# The tree builder puts macros on a separate, early branch, which costs the SRAM inputs
# hold buffers. Each pin is hung on a leaf of the register tree after the tree is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch -exact $root_nets $net] >= 0} {
      lappend sram_clock_pins $iterm [$net getName]
      $iterm disconnect
    }
  }
}
puts "cts: [expr {[llength $sram_clock_pins] / 2}] SRAM clock pins taken off the tree"

# Take the SRAM clock gates off their nets too
# A gate that clocks an SRAM stands beside it and is hung on a leaf of its root's tree after
# the tree is built, like an ungated SRAM pin, so the SRAM's edge keeps its time.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![string match $clock_gate_pattern [[$inst getMaster] getName]]
      || [lsearch -exact $root_gates [file rootname [$inst getName]]] >= 0} {
    continue
  }
  set drives_sram 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set drives_sram 1
    }
  }
  if {!$drives_sram} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [lsearch -exact $root_nets $net] < 0} {
    error "cts: SRAM clock gate [$inst getName] is not on a root clock net"
  }
  lappend sram_gates $inst [$net getName]
  $clock_pin disconnect
}
puts "cts: [expr {[llength $sram_gates] / 2}] SRAM clock gates taken off the tree"

# Build the trees
# The root gates stand under the clock pin, so each gated subtree starts at the root
# and is balanced against the free clock branch.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -max_slew $clock_max_slew -max_skew $clock_max_skew

# Walk a tree from its root net
# Returns each net of the tree with its count of inversions from the root. The walk
# passes buffers and inverters and stops at registers, macros and clock gates.
proc tree_nets {root_net} {
  set found [list $root_net 0]
  set pending [list $root_net 0]
  while {[llength $pending] > 0} {
    lassign [lrange $pending end-1 end] net parity
    set pending [lrange $pending 0 end-2]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV)} $master]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set step [expr {[regexp {^(INV|CKINV)} $master] ? 1 : 0}]
          lappend found [$output getNet] [expr {($parity + $step) % 2}]
          lappend pending [$output getNet] [expr {($parity + $step) % 2}]
        }
      }
    }
  }
  return $found
}

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && [regexp {^S?DFF|^SDF} [$master getName]]} {
      return 1
    }
  }
  return 0
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Hang each SRAM on the register tree
# An SRAM clock pin loads 25 fF, as much as 40 flops, so each SRAM gets a buffer of its
# own, sized for one or two clock pins, as a sibling of the nearest leaf buffer of its
# tree. The SRAM then sees the same edge, at about the same time, as the registers of
# that leaf.
proc leaf_parent {root_name pin_x pin_y} {
  set parities [tree_nets [[ord::get_db_block] findNet $root_name]]
  set best ""
  set best_distance 0
  foreach {net parity} $parities {
    if {![drives_registers $net]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      continue
    }
    set parent [[$driver findITerm A] getNet]
    set index [lsearch -exact $parities $parent]
    if {$index < 0 || [lindex $parities [expr {$index + 1}]] != 0} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $parent
      set best_distance $distance
    }
  }
  return $best
}

# Hang each SRAM clock gate one level above the nearest leaf of its root
# The gate drives its SRAM's pin through a buffer of its own, so the SRAM's edge passes two
# stages after the gate, as a register's passes the last tree buffer and its leaf buffer.
# Hung on the leaf's own parent, like an ungated SRAM pin, the gated SRAMs came 20 ps after the
# registers and took 190 more hold buffers at their inputs.
foreach {gate root_name} $sram_gates {
  lassign [[$gate findITerm CLK] getAvgXY] valid gate_x gate_y
  set parent [leaf_parent $root_name $gate_x $gate_y]
  if {$parent eq ""} {
    error "cts: no leaf of $root_name for [$gate getName]"
  }
  set tree_buffer [net_driver $parent]
  if {$tree_buffer ne "" && [regexp {^BUF} [[$tree_buffer getMaster] getName]]} {
    set parent [[$tree_buffer findITerm A] getNet]
  }
  [$gate findITerm CLK] connect $parent
  set gated_net [[$gate findITerm GCLK] getNet]
  foreach iterm [$gated_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend sram_clock_pins $iterm [$gated_net getName]
    }
  }
  puts [format "cts: %s on %s" [$gate getName] [$parent getName]]
}

set sram_groups [dict create]
foreach {iterm root_name} $sram_clock_pins {
  dict lappend sram_groups "[[$iterm getInst] getName] $root_name" $iterm
}
dict for {key iterms} $sram_groups {
  lassign $key macro_name root_name
  lassign [[lindex $iterms 0] getAvgXY] valid pin_x pin_y
  set pins {}
  if {[[lindex $iterms 0] getNet] eq "NULL"} {
    set parent [leaf_parent $root_name $pin_x $pin_y]
    if {$parent eq ""} {
      error "cts: no leaf of $root_name for $macro_name"
    }
    foreach iterm $iterms {
      $iterm connect $parent
    }
  } else {
    set parent [[lindex $iterms 0] getNet]
  }
  foreach iterm $iterms {
    lappend pins "$macro_name/[[$iterm getMTerm] getName]"
  }
  set macro_box [[[lindex $iterms 0] getInst] getBBox]
  set side [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  set x [expr {double($pin_x) / $units + $side * $sram_buffer_offset}]
  set y [expr {double($pin_y) / $units}]
  set buffer_cell [lindex $sram_clock_buffers [expr {[llength $pins] - 1}]]
  insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pins] \
    -location [list $x $y] -buffer_name sram_clock_buffer -net_name sram_clock
  puts [format "cts: %s on a %s from %s, driver at (%.1f, %.1f)" $macro_name \
    $buffer_cell [$parent getName] $x $y]
}

# Give a clock without a tree one buffer
# The tree builder may leave a clock of ten registers or fewer unbuffered, and a
# clock port then drives its registers straight.
foreach port [list $root_clock_port $scan_apb_clock] {
  set net [[$block findBTerm $port] getNet]
  if {[llength [tree_nets $net]] == 2} {
    insert_buffer -net $port -buffer_cell $small_clock_buffer -buffer_name ${port}_root_buffer \
      -net_name ${port}_root
    puts "cts: $port had no tree, one buffer added"
  }
}

# Order the scan chains by clock leaf
source [file join [file dirname [info script]] scan_order.tcl]

# Read the constraints again on the built tree
# The port budgets count from the mean clock arrival at the registers, which exists
# only now.
set ::clock_tree_built 1
read_sdc $sdc_file

# Time the scan links too
# Only the functional constraints are loaded, and they hold scan_enable at 0. Freeing
# it gives the QN to SI links, which have no logic between flops, their hold repair.
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement

# Advance the SRAM clocks
# An SRAM input asks 50 ps of hold, so with its clock pin balanced against the flops that
# launch it, nearly every input took hold cells. Each SRAM gate climbs its branch to the tree
# net that clocks it earlier by the delay that its hold cells added at FF in release 2.0,
# scaled to SS by the tree's own ratio between the corners at the gate. The gate's enable and the SRAM's inputs lose that much
# setup at SS, so the advance stops short of their slack by sram_advance_setup_reserve, and the
# SRAM's outputs gain it.
proc driver_arrival {net scene} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return ""
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] eq $net} {
      return [rising_arrival "[$driver getName]/[[$iterm getMTerm] getName]" $::scan_core_clock $scene]
    }
  }
  return ""
}

proc gated_sram_inputs {gate} {
  set clock_pins {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend clock_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  set inputs {}
  foreach clock_pin $clock_pins {
    set macro [get_cells [file dirname $clock_pin]]
    foreach pin [get_pins -of_objects $macro] {
      if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} {
        continue
      }
      foreach path [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] {
        if {[get_full_name [get_property $path endpoint_clock_pin]] eq [get_full_name [get_pins $clock_pin]]} {
          lappend inputs $pin
        }
      }
    }
  }
  return $inputs
}

report_stage_figures clock_tree

# Repair setup, advance the SRAM clocks, then repair hold at both corners
# The SRAM clocks move after the setup repair, so that their bounds read repaired slack. The
# delay cells are freed for hold. The platform bars them with every xp size, and
# they mend the scan links with a third fewer cells than buffers do. Only the ends
# that miss are padded, because the routing stages repair what their wires change.
repair_timing -setup -setup_margin $cts_setup_margin
# Hang a clock gate on a higher tree net through a buffer beside that net's driver
proc tap_net {clock_pin gate_name net} {
  global sram_advance_tap units
  set driver [net_driver $net]
  lassign [$driver getLocation] x y
  $clock_pin disconnect
  $clock_pin connect $net
  insert_buffer -buffer_cell $sram_advance_tap -load_pins [get_pins $gate_name/CLK] \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name sram_advance_tap -net_name sram_advance_tap
  estimate_parasitics -placement
}

# Read the arrival that a tap on a higher net would give, and take the tap out again
proc tap_arrival {clock_pin gate_name original net} {
  tap_net $clock_pin $gate_name $net
  set arrival [rising_arrival "$gate_name/CLK" $::scan_core_clock slow]
  set tap_output [$clock_pin getNet]
  set buffer [net_driver $tap_output]
  $clock_pin disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $tap_output
  $clock_pin connect $original
  return $arrival
}

set advanced 0
set advance_buffers 0
foreach {gate net_name} $sram_gates {
  set gate_name [$gate getName]
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]

  # Size the advance
  set inputs [gated_sram_inputs $gate]
  if {[llength $inputs] == 0} {
    error "cts: no timed SRAM input behind $gate_name"
  }
  set plain_name [string map {\\ {}} $gate_name]
  if {![dict exists $sram_hold_delay $plain_name]} {
    error "cts: sram_hold_delay has no entry for $plain_name"
  }
  set hold_delay [dict get $sram_hold_delay $plain_name]
  set input_setup 1e9
  foreach pin $inputs {
    set input_setup [expr {min($input_setup, [get_property $pin slack_max])}]
  }
  set enable_setup [get_property [get_pins $gate_name/ENA] slack_max]
  set slow_arrival [rising_arrival "$gate_name/CLK" $scan_core_clock slow]
  set fast_arrival [rising_arrival "$gate_name/CLK" $scan_core_clock fast]
  if {$slow_arrival eq "" || $fast_arrival eq ""} {
    error "cts: no arrival at $gate_name/CLK"
  }
  set ratio [expr {$slow_arrival / $fast_arrival}]
  set asked [expr {$hold_delay * $ratio}]
  set bound [expr {min($input_setup, $enable_setup) - $sram_advance_setup_reserve}]
  set advance [expr {max(0.0, min($asked, $bound))}]
  set target [expr {$slow_arrival - $advance}]

  # Climb the branch to the first net that clocks the gate by its aim
  # The gate takes a higher net through a buffer of its own beside that net's driver, so that
  # its wire loads neither the net nor the registers below it. Each step is measured.
  set best $net
  set arrival $slow_arrival
  set candidate $net
  set reached $slow_arrival
  while {$advance > $sram_advance_overshoot && $reached > $target} {
    set driver [net_driver $candidate]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    set candidate [[$driver findITerm A] getNet]
    if {[net_driver $candidate] eq ""} {
      break
    }
    set reached [tap_arrival $clock_pin $gate_name $net $candidate]
    if {$reached ne "" && abs($reached - $target) < abs($arrival - $target)} {
      set best $candidate
      set arrival $reached
    }
  }
  if {$best ne $net} {
    tap_net $clock_pin $gate_name $best
  }

  # Pad the climb back to the aim with buffers at the gate
  # Each pad takes the cell that lands nearest to the aim, and none that passes it.
  set pads 0
  while {$best ne $net && $arrival < $target - $sram_advance_overshoot && $pads < 4} {
    lassign [$clock_pin getAvgXY] valid x y
    set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    set source [$clock_pin getNet]
    set choice ""
    set choice_arrival $arrival
    foreach cell $sram_advance_buffers {
      insert_buffer -buffer_cell $cell -load_pins [get_pins $gate_name/CLK] -location $location \
        -buffer_name sram_advance_buffer -net_name sram_advance
      estimate_parasitics -placement
      set padded [rising_arrival "$gate_name/CLK" $scan_core_clock slow]
      set buffer [net_driver [$clock_pin getNet]]
      set buffer_net [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $source
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffer_net
      if {$padded <= $target + $sram_advance_overshoot && $padded > $choice_arrival} {
        set choice $cell
        set choice_arrival $padded
      }
    }
    if {$choice eq ""} {
      break
    }
    insert_buffer -buffer_cell $choice -load_pins [get_pins $gate_name/CLK] -location $location \
      -buffer_name sram_advance_buffer -net_name sram_advance
    estimate_parasitics -placement
    set arrival [rising_arrival "$gate_name/CLK" $scan_core_clock slow]
    incr pads
    incr advance_buffers
  }
  if {$best ne $net} {
    incr advanced
  }
  set arrival [rising_arrival "$gate_name/CLK" $scan_core_clock slow]
  puts [format "cts: advance %s: %d inputs, hold cells %.1f ps at FF, ratio %.2f, asked %.1f at SS; setup %.1f at the inputs, %.1f at the enable; aim %.1f, moved %.1f from %s to %s with %d buffers" \
    $gate_name [llength $inputs] $hold_delay $ratio $asked $input_setup $enable_setup $advance \
    [expr {$slow_arrival - $arrival}] [$net getName] [$best getName] $pads]
}
puts "cts: $advanced SRAM clock gates advanced, $advance_buffers buffers to pad them"
repair_timing -setup -setup_margin $cts_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $cts_hold_margin -hold_missed_only
set_dont_use $hold_cells

# Legalize the new and resized cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_figures cts_repair

write_db $run_dir/cts.odb
write_def $run_dir/cts.def

# Report the tree and the paths left
set report_dir $run_dir/reports
report_clock_arrivals $report_dir/cts_clocks.rpt
report_checks -path_delay max -group_path_count $report_path_count -endpoint_path_count 1 \
  -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count $report_path_count -endpoint_path_count 1 \
  -sort_by_slack -digits 1 > $report_dir/cts_hold.rpt

# Report the enable paths of the SRAM clock gates at SS
# A gate closes at the edge at its own clock pin, ahead of its SRAM, so its enable has less
# time than the SRAM's chip enable.
set gate_enables {}
foreach {gate root_name} $sram_gates {
  lappend gate_enables "[$gate getName]/ENA"
}
report_checks -path_delay max -corner slow -to [get_pins $gate_enables] -group_path_count [llength $gate_enables] \
  -endpoint_path_count 1 -format end > $report_dir/cts_sram_gates.rpt
report_checks -path_delay max -corner slow -to [get_pins $gate_enables] -digits 1 >> $report_dir/cts_sram_gates.rpt
