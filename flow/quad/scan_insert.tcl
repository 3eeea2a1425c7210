# Quad scan flop swap

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $run_dir/pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]

# Sort the top's flops into swaps and flops kept off the chains
# The slices' control flops reset asynchronously, so that symbol_ready falls as rst_n asserts,
# and the kit has no scan flop with a reset. The synchronizer's two flops stay off as at the block.
set swaps {}
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp $register_pattern [$master getName]]} {
    continue
  }
  set name [$inst getName]
  regexp {^([^_]+)(_.*)$} [$master getName] -> base suffix
  if {[string first $scan_sync_prefix $name] == 0} {
    lappend kept [list $name [$master getName] "reset synchronizer"]
  } elseif {[$master findMTerm RESETN] ne "NULL" || [$master findMTerm SETN] ne "NULL"} {
    lappend kept [list $name [$master getName] "asynchronous reset, and the kit has no scan flop with a reset"]
  } elseif {[dict exists $scan_swap_map $base]} {
    lappend swaps $inst [$db findMaster [dict get $scan_swap_map $base]$suffix]
  } else {
    error "scan: $name ([$master getName]) has no scan twin and no reason to stay off the chains"
  }
}
foreach entry [lsort -index 0 $kept] {
  lassign $entry name master reason
  puts "scan: kept off the chains: $name ($master), $reason"
}

# Swap each flop for its scan twin
# A master with more pins cannot be swapped in place, so each flop is rebuilt under its own name.
# Both cells drive QN from D while scan_enable is low.
set scan_enable_net [$block findNet $scan_enable_port]
if {$scan_enable_net eq "NULL"} {
  error "scan: no net on port $scan_enable_port"
}
foreach {inst twin} $swaps {
  if {$twin eq "NULL"} {
    error "scan: no scan twin of [[$inst getMaster] getName] in the libraries"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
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
puts "scan: [expr {[llength $swaps] / 2}] flops swapped, [llength $kept] kept off the chains"

write_db $run_dir/scan_insert.odb
write_def $run_dir/scan_insert.def
