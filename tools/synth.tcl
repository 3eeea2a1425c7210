# Regnitz-RRG synthesis

set project [file normalize [file join [file dirname [info script]] ..]]
set out_dir [file normalize $::env(SYNTH_DIR)]
set lanes $::env(RRG_LANES)
file mkdir $out_dir
puts "synth: LANES $lanes into $out_dir"

# Read the slow corner cells, then the SRAM macros
# The first library sets the units (ps, fF). RVT is not read, so every cell is LVT or SLVT.
read_liberty $::env(SLOW_CELL_LIBS)
read_liberty $::env(MACRO_LIBS)
set_thread_count $::env(SYNTH_THREADS)

# Bar cells
# DFFHQx4 has no scan twin, and the scan flops are put in by the layout. The thin xp and x1p
# sizes are barred as the platform bars them, so that repair in layout can resize every cell.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_* *xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*}

# Set the aim and the Vt mix
# Synthesis aims at 90% of the period, so that placement and the clock tree start with some
# slack in hand. SLVT cells count 30% larger than their LVT twins, in place of the default 4%,
# which keeps them to the late paths and far under the 32% share that the specification allows.
set_layout_estimate -figures {leak_price 0.3 aim 0.9}

# Keep registers as written
# Registers keep their RTL names and polarity, and constant or equal ones stay, so that the
# register-by-register checks of sign-off pair every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Infer leaf clock gates from register enables
# A gate needs 16 register bits behind it. Smaller sets gave 2.5 times the gates for more area,
# and every gate is one more branch for the clock tree to balance.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 16

# Group cells by module for the counts only
# The netlist for layout is built flat, which gave 2 to 4% fewer cells and 20 to 30 ps more slack
# than a build with its cells grouped by module. A second build groups them, still optimizing
# across the borders, to count cells by module.
set grouped $::env(SYNTH_GROUPED)
if {$grouped} {
  set_keep_hierarchy -all -across
}

# Keep the synchronizers whole
# Their borders stay, so that no reset or crossing logic is folded into the flops beside them and
# the crossing checks find the raw resets only at the synchronizer chains.
set_keep_hierarchy -ports rrg_reset_sync rrg_sync

# Read the RTL and the functional constraints of the faster grade
read_rtl -top regnitz_rrg -define RRG_LANES=$lanes -ignore_assertions {*}$argv
read_sdc -read_dir /opt/signoff [file join $project constraints regnitz_rrg_1300_func.sdc]

# Keep the root clock gates
# A gate whose enable synthesis finds constant would otherwise become a wire.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

# Keep the reset bypass select as instantiated
set_dont_touch [get_cells -hierarchical {*u_bypass_select *u_mode_invert}]

# Keep the revision's tie cells as instantiated
# Each bit of the ID revision reads the net of one of two tie cells, so that a metal-only ECO can
# move it to the other. Kept, the cells stay and their nets, not constants, reach the read logic.
set_dont_touch [get_cells -hierarchical {*u_revision.g_bit*.u_high *u_revision.g_bit*.u_low}]

# Build
puts "synth: building"
synthesize -stages [file join $out_dir stages]

# Write the netlist, the hints and the reference for the equivalence check
set netlist [file join $out_dir regnitz_rrg.v]
write_netlist -flat -paths $netlist
write_hints [file join $out_dir hints]
write_reference -findings [file join $out_dir reference.findings] [file join $out_dir reference.v]

# Write the reports
report_results > [file join $out_dir results.txt]
report_cell_usage > [file join $out_dir cells.txt]
report_estimate -path_count 4 > [file join $out_dir estimate.txt]
report_checks -path_count 20 > [file join $out_dir paths.txt]
report_checks -path_count 200 -format end > [file join $out_dir endpoints.txt]

# Count cells by instance and by threshold voltage
foreach key {"vt LVT" "vt SLVT" "vt macro"} {
  set cells($key) 0
  set flops($key) 0
  set areas($key) 0.0
}
set channel [open $netlist]
while {[gets $channel line] >= 0} {
  if {![regexp {^  ([A-Za-z]\w*) \\?(\S+)\s+\($} $line -> cell instance]} continue
  set owner regnitz_rrg
  if {[string match *.* $instance]} {
    set owner [lindex [split $instance .] 0]
  }
  set vt macro
  if {[string match *_ASAP7_75t_SL $cell]} {
    set vt SLVT
  } elseif {[string match *_ASAP7_75t_L $cell]} {
    set vt LVT
  }
  set flop [regexp {^(DFF|ASYNC_DFF)} $cell]
  set area [get_property [lindex [get_lib_cells */$cell] 0] area]
  foreach key [list "instance $owner" "vt $vt" "total all"] {
    if {![info exists cells($key)]} {
      set cells($key) 0
      set flops($key) 0
      set areas($key) 0.0
    }
    incr cells($key)
    incr flops($key) $flop
    set areas($key) [expr {$areas($key) + $area}]
  }
}
close $channel

# Check the count against the build
set built [llength [get_cells *]]
if {$cells(total\ all) != $built} {
  error "synth: counted $cells(total\ all) cells in $netlist, the build has $built"
}

# Write the summary
set standard [expr {$cells(vt\ LVT) + $cells(vt\ SLVT)}]
set summary [open [file join $out_dir summary.txt] w]
puts $summary "LANES $lanes, worst slack [format %.1f [worst_slack]] ps with ideal clocks"
if {!$grouped} {
  puts $summary "Flat build: logic cells count under regnitz_rrg, flops under their instance."
}
puts $summary [format "%-10s %-28s %8s %8s %12s" group name cells flops area_um2]
foreach key [lsort [array names cells]] {
  puts $summary [format "%-10s %-28s %8d %8d %12.1f" {*}$key $cells($key) $flops($key) $areas($key)]
}
puts $summary [format "SLVT share of standard cells %.1f%%" [expr {100.0 * $cells(vt\ SLVT) / $standard}]]
close $summary
puts "synth: netlist and reports written"
