# Regnitz-RRG quad synthesis

set project [file normalize [file join [file dirname [info script]] ..]]
set out_dir [file normalize $::env(SYNTH_DIR)]
file mkdir $out_dir
puts "synth: regnitz_rrg_quad into $out_dir"

# Read the slow corner cells, then the slot's timing model
# Each slot is the hardened block, a cell of its own Liberty, so the block's RTL is not read.
read_liberty $::env(SLOW_CELL_LIBS)
read_liberty $::env(SLOT_LIB)
set_thread_count $::env(SYNTH_THREADS)

# Bar cells as the block does
# The top's flops are not on the chains, but the thin sizes stay barred so that layout repair
# can resize every cell.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_* *xp*_ASAP7_75t_* *x1p*_ASAP7_75t_* ICG*}

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the reset synchronizer whole
# Its border stays, so that no reset logic is folded into the slices' flops and the crossing
# checks find the raw reset only at the synchronizer chain.
set_keep_hierarchy -ports rrg_reset_sync

# Read the RTL and the functional constraints of the faster grade
read_rtl -top regnitz_rrg_quad -ignore_assertions {*}$argv
read_sdc -read_dir /opt/signoff [file join $project constraints regnitz_rrg_quad_1300_func.sdc]

# Keep the lock-up latches and the reset bypass select as instantiated
set_dont_touch [get_cells -hierarchical {*u_latch.u_cell *u_bypass_select *u_mode_invert}]

# Build
puts "synth: building"
synthesize -stages [file join $out_dir stages]

# Write the netlist, the hints and the reference for the equivalence check
set netlist [file join $out_dir regnitz_rrg_quad.v]
write_netlist -flat -paths $netlist
write_hints [file join $out_dir hints]
write_reference -findings [file join $out_dir reference.findings] [file join $out_dir reference.v]

# Write the reports
report_results > [file join $out_dir results.txt]
report_cell_usage > [file join $out_dir cells.txt]
report_checks -path_count 20 > [file join $out_dir paths.txt]

# Count cells, flops, latches and slots
set counts [dict create cells 0 flops 0 latches 0 slots 0 area 0.0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master eq "regnitz_rrg"} {
    dict incr counts slots
    continue
  }
  dict incr counts cells
  if {[regexp {^(DFF|ASYNC_DFF)} $master]} {
    dict incr counts flops
  } elseif {[regexp {^DLL} $master]} {
    dict incr counts latches
  }
  dict set counts area [expr {[dict get $counts area] + [get_property [lindex [get_lib_cells */$master] 0] area]}]
}
set summary [open [file join $out_dir summary.txt] w]
puts $summary [format "worst slack %.1f ps with ideal clocks" [worst_slack]]
puts $summary [format "%d slots, %d cells (%d flops, %d latches), %.1f um2 of cells" [dict get $counts slots] \
  [dict get $counts cells] [dict get $counts flops] [dict get $counts latches] [dict get $counts area]]
close $summary
puts "synth: [dict get $counts slots] slots, [dict get $counts cells] cells"
puts "synth: netlist and reports written"
