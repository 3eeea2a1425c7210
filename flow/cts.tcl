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
report_stage_figures clock_tree

# Repair setup, then hold at both corners
# The delay cells are freed for hold. The platform bars them with every xp size, and
# they mend the scan links with a third fewer cells than buffers do. Only the ends
# that miss are padded, because the routing stages repair what their wires change.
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
