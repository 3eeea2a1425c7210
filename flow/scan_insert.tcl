# Scan flop swap

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $run_dir/pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]

# Find the synchronizer wrappers
# Both wrappers hold a register named first_stage, so every flop that shares the
# hierarchy prefix of one belongs to a synchronizer and stays off the chains.
set sync_prefixes [dict create]
set sync_pattern [format {^(.+[./])%s(\\?\[|\$)} $sync_first_stage]
foreach inst [$block getInsts] {
  if {[regexp $sync_pattern [$inst getName] -> prefix]} {
    dict set sync_prefixes $prefix 1
  }
}
puts "scan: [dict size $sync_prefixes] synchronizers: [join [dict keys $sync_prefixes] {, }]"

proc under_synchronizer {name prefixes} {
  foreach prefix [dict keys $prefixes] {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

# Collect the flops to swap
set swaps {}
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([^_]+)(_.*)$} $master_name -> base suffix]} {
    continue
  }
  if {![dict exists $scan_swap_map $base]} {
    if {[string match DFF* $base]} {
      if {![under_synchronizer [$inst getName] $sync_prefixes]} {
        puts "scan: [$inst getName] ($master_name) has no scan twin and stays off the chains"
      }
      incr kept
    }
    continue
  }
  if {[under_synchronizer [$inst getName] $sync_prefixes]} {
    incr kept
    continue
  }
  lappend swaps $inst [$db findMaster [dict get $scan_swap_map $base]$suffix]
}

# Swap each flop for its scan twin
# The library cannot swap masters with more pins, so each flop is rebuilt under its
# own name. Both cells drive QN from D, so the function is unchanged.
set scan_enable_net [$block findNet $scan_enable_port]
foreach {inst twin} $swaps {
  set name [$inst getName]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  $scan_flop setOrient $orientation
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus $status
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
}
puts "scan: [expr {[llength $swaps] / 2}] flops swapped, $kept flops kept"

# Open the leaf clock gates in shift
# Synthesis ties the test enable of the gates it infers low, which would stop the
# clock of their flops while the chains shift.
set opened 0
foreach inst [$block getInsts] {
  if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq "NULL"} {
    $test_enable connect $scan_enable_net
    incr opened
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match $tie_low_pattern [[[$iterm getInst] getMaster] getName]]} {
      $test_enable disconnect
      $test_enable connect $scan_enable_net
      incr opened
      break
    }
  }
}
puts "scan: $opened clock gates take scan_enable"

write_db $run_dir/scan_insert.odb
write_def $run_dir/scan_insert.def
