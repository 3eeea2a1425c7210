# Routed macro trial

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
file mkdir $run_dir
set trial_design [setting_from_env TRIAL_DESIGN rrg_macro_trial]

# Read the trial netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
foreach liberty $liberty_files {
  read_liberty $liberty
}
read_verilog $netlist
link_design $trial_design
read_sdc $sdc_file
source $platform_dir/setRC.tcl

set block [ord::get_db_block]

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
}

proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "trial: %-30s %-18s %s at (%.3f, %.3f)" [$inst getName] \
    [[$inst getMaster] getName] $orientation $x $y]
}

# Sort the macros as the floorplan does
set ring_srams {}
set tap_srams {}
set constellation_srams {}
set accumulator_srams {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  switch -- $master {
    fakeram_256x64 {
      if {[string match $ring_sram_pattern [$inst getName]]} {
        lappend ring_srams $inst
      } else {
        lappend tap_srams $inst
      }
    }
    fakeram7_64x28 {
      lappend constellation_srams $inst
    }
    fakeregfile_64x64 {
      lappend accumulator_srams $inst
    }
  }
}
if {[llength $ring_srams] != 2 || [llength $tap_srams] != 1 || [llength $constellation_srams] != 1
    || [llength $accumulator_srams] != 1} {
  error "trial: expected 2 ring, 1 tap, 1 constellation and 1 accumulator SRAM"
}

# Size the core around the macros
# The ring pair stands in the north-west and the south row east of it, with the
# floorplan's channels, so every pin edge sees the same neighbourhood as there.
lassign [macro_size [lindex $ring_srams 0]] ring_width ring_height
lassign [macro_size [lindex $constellation_srams 0]] constellation_width constellation_height
lassign [macro_size [lindex $accumulator_srams 0]] accumulator_width accumulator_height
set ring_block_width [expr {$west_channel + 2 * $ring_width + 2 * $macro_halo_x + 2 * $macro_step_x}]
set south_row_width [expr {3 * $macro_channel + $ring_width + $accumulator_width}]
set core_width [expr {ceil(($ring_block_width + $south_row_width) / $placement_grid) * $placement_grid}]
set core_height [expr {ceil(($ring_height + $constellation_height + 3 * $macro_row_gap + $macro_channel)
  / $placement_grid) * $placement_grid}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "trial: core %.3f x %.3f um" $core_width $core_height]

# Place the ring pair and the constellation SRAM
set core_left $core_margin
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]
set west_column_x [snap_down [expr {$core_left + $west_channel}] $macro_step_x]
set east_column_x [snap_down [expr {$west_column_x + $ring_width + 2 * $macro_halo_x + $macro_step_x}] $macro_step_x]
set upper_row_y [snap_down [expr {$core_top - $ring_height}] $placement_grid]
place_sram [lindex $ring_srams 0] $west_column_x $upper_row_y R0
place_sram [lindex $ring_srams 1] $east_column_x $upper_row_y MY
set constellation_y [snap_down [expr {$upper_row_y - $macro_row_gap - $constellation_height}] $placement_grid]
place_sram [lindex $constellation_srams 0] $west_column_x $constellation_y R0

# Place the south row
set south_x [expr {$east_column_x + $ring_width + $macro_channel}]
foreach inst [concat $tap_srams $accumulator_srams] {
  set south_x [snap_down $south_x $macro_step_x]
  place_sram $inst $south_x $core_bottom MY
  lassign [macro_size $inst] width height
  set south_x [expr {$south_x + $width + $macro_channel}]
}

# Place pins, taps and the grid
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
source [file join [file dirname [info script]] power_grid.tcl]
pdngen
check_power_grid -net $power_net
check_power_grid -net $ground_net

# Place the cells
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -density $place_density
detailed_placement
check_placement

# Route
global_route -congestion_report_file $run_dir/trial_congestion.rpt
detailed_route -output_drc $run_dir/trial_drc.rpt -verbose 1
write_db $run_dir/trial_route.odb
write_def $run_dir/trial_route.def

# Report pin access on the macros
# Every signal pin of every macro must carry wire, and the router must leave no
# violation anywhere.
set unrouted 0
foreach inst [concat $ring_srams $constellation_srams $tap_srams $accumulator_srams] {
  set pins 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] && ![$iterm isInputSignal]} {
      continue
    }
    incr pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      incr unrouted
      puts "trial: unrouted pin [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  puts [format "trial: %-30s %s %3d signal pins" [$inst getName] [$inst getOrient] $pins]
}
set violations 0
if {[file exists $run_dir/trial_drc.rpt]} {
  set report [open $run_dir/trial_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "trial: $unrouted unrouted macro pins, $violations router violations"
if {$unrouted > 0 || $violations > 0} {
  error "trial: macro pin access is not clean"
}
