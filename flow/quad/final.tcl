# Quad routed repair and fill

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. figures.tcl]
set_thread_count $thread_count

# Read both corners and the routed design
define_corners slow fast
foreach liberty $liberty_files {
  read_liberty -corner slow $liberty
}
foreach liberty $fast_liberty_files {
  read_liberty -corner fast $liberty
}
read_db $run_dir/route.odb
set ::clock_tree_built 1
read_sdc $sdc_file

# Keep a reserve of hold into the slots
# Sign-off's extraction reads some long nets lighter than this one does, so a path or a branch
# whose delay is mostly wire is faster there. On the first 2.3 layout the hold into slot 0 read
# 13 ps below this stage's figure, and with that reserve on clk alone the APB inputs into slot 0
# read +0.1 ps. A larger hold uncertainty at the slots' clock pins makes the repair keep that much
# more on the paths into the slots alone.
set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $slot_hold_reserve}] [get_pins {u_slot*/clk u_slot*/pclk}]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
set report_dir $run_dir/reports

# Extract the routed wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $run_dir/route.spef
read_spef $run_dir/route.spef
report_stage_figures routed
report_check_types -max_slew -max_capacitance -max_fanout -violators
set block [ord::get_db_block]

# Repair, legalize and route the changed nets again, in rounds
# A repair judges the nets it changes by estimate, and their new routes can take back part of
# what it won, so another round follows while the extracted wires still miss a margin.
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set setup_slack [worst_slack -max]
  set hold_slack [worst_slack -min]
  if {$setup_slack >= $eco_setup_margin && $hold_slack >= $eco_hold_margin} {
    break
  }
  puts [format "eco: round %d from setup %.1f ps and hold %.1f ps" $round $setup_slack $hold_slack]

  # Note every cell before the repair
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Repair what the extraction shows
  global_route -start_incremental
  repair_design
  if {$setup_slack < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {[worst_slack -min] < $eco_hold_margin} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
    set_dont_use $hold_cells
  }

  # Legalize the new and resized cells alone
  set unchanged {}
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  puts "eco: [llength $changed] cells new, resized or moved"

  # Route the nets of the changed cells again
  set rerouted [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $rerouted [$net getName]]} {
        dict set rerouted [$net getName] 1
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  puts "eco: [dict size $rerouted] nets routed again"
  global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
  report_router_violations eco $report_dir/eco_drc.rpt

  # Extract the new wires
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $run_dir/route.spef
  read_spef $run_dir/route.spef
  report_stage_figures eco_round_$round
}

# Fill the rows and join the supplies
filler_placement $fill_cells
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
check_power_grid -net $power_net -error_file $report_dir/final_${power_net}.rpt
check_power_grid -net $ground_net -error_file $report_dir/final_${ground_net}.rpt

write_db $run_dir/final.odb
write_def $run_dir/final.def

# Extract and report the repaired design
extract_parasitics -ext_model_file $extraction_rules
write_spef $run_dir/final.spef
read_spef $run_dir/final.spef
report_stage_figures final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_limits.rpt

# Report the clock insertion on the extracted wires
source [file join [file dirname [info script]] slot_insertion.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
report_clock_insertion
