# Floorplan

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
file mkdir $run_dir

# Read the netlist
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
link_design $design
read_sdc $sdc_file

set block [ord::get_db_block]
set db_units [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Sum cell and macro area
# A flop that scan insertion will swap is counted at its scan twin's area, so that
# the outline holds the design as it is placed.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $db_units / $db_units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  regexp {^([^_]+)(_.*)$} [$master getName] -> base suffix
  if {[dict exists $scan_swap_map $base]} {
    set twin [$db findMaster [dict get $scan_swap_map $base]$suffix]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $db_units / $db_units}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "floorplan: %.1f um2 of cells (%d flops at scan area), %.1f um2 of macros" \
  $cell_area $flop_count $macro_area]

# Collect the macros by master
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend macros [$master getName] $inst
  }
}
foreach master $macro_masters {
  if {![dict exists $macros $master]} {
    dict set macros $master {}
  }
}
proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}
set ring_srams {}
set tap_srams {}
foreach inst [lsort -command compare_names [dict get $macros fakeram_256x64]] {
  if {[string match $ring_sram_pattern [$inst getName]]} {
    lappend ring_srams $inst
  } else {
    lappend tap_srams $inst
  }
}
set constellation_srams [dict get $macros fakeram7_64x28]
set accumulator_srams [lsort -command compare_names [dict get $macros fakeregfile_64x64]]
if {[llength $ring_srams] != 4 || [llength $tap_srams] != 1 || [llength $constellation_srams] != 1
    || [llength $accumulator_srams] != 4} {
  error "floorplan: expected 4 ring, 1 tap, 1 constellation and 4 accumulator SRAMs"
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
}

# Lay out the fixed outline
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
puts [format "floorplan: %s outline of %s, die %.3f x %.3f um, core %.3f x %.3f um" $floorplan_kind \
  $floorplan_name $die_width $die_height $core_width $core_height]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# Place the SRAMs where the description puts them
# Rows of macros step in placement_grid from the core's lower edge and columns in macro_step_x,
# so a place off those grids is an error rather than a silent snap.
set macro_roles [dict create ring $ring_srams tap $tap_srams constellation $constellation_srams \
  accumulator $accumulator_srams]
set placed_macros {}
foreach {role index x y orientation} $macro_places {
  if {![dict exists $macro_roles $role] || $index >= [llength [dict get $macro_roles $role]]} {
    error "floorplan: $floorplan_name places $role $index, which the netlist does not have"
  }
  set inst [lindex [dict get $macro_roles $role] $index]
  if {[lsearch -exact $placed_macros $inst] >= 0} {
    error "floorplan: $floorplan_name places $role $index twice"
  }
  if {$orientation ni {R0 MY}} {
    error "floorplan: $role $index stands $orientation, not upright"
  }
  set rows [expr {($y - $core_margin) / $placement_grid}]
  set columns [expr {$x / $macro_step_x}]
  if {abs($rows - round($rows)) > 1e-6 || abs($columns - round($columns)) > 1e-6} {
    error "floorplan: $role $index at ($x, $y) is off the macro grid"
  }
  lassign [macro_size $inst] width height
  if {$x < $core_margin || $y < $core_margin || $x + $width > $core_margin + $core_width + 1e-6
      || $y + $height > $core_margin + $core_height + 1e-6} {
    error "floorplan: $role $index at ($x, $y) leaves the core"
  }
  $inst setPlacementStatus UNPLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  lappend placed_macros $inst
  puts [format "floorplan: %-13s %d %-40s %-18s %s at (%.3f, %.3f)" $role $index [$inst getName] \
    [[$inst getMaster] getName] $orientation $x $y]
}
if {[llength $placed_macros] != 10} {
  error "floorplan: $floorplan_name places [llength $placed_macros] of the 10 SRAMs"
}

# Cut rows and insert taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Count the taps
set tap_area 0.0
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $tap_master} {
    lappend taps $inst
    set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $db_units / $db_units}]
  }
}
puts [format "floorplan: %d taps of %.1f um2" [llength $taps] $tap_area]
foreach inst [concat $ring_srams $constellation_srams $tap_srams $accumulator_srams] {
  $inst setPlacementStatus FIRM
}
source $platform_dir/openRoad/make_tracks.tcl

# Place the pins by edge
# A description with a pin reference keeps the pins of that abstract, as release 1.3 keeps those
# of 1.2, so that the chip's floorplan stays as it is. Each signal pin takes the layer and
# rectangle of the frozen abstract, and every port must have one.
if {$pin_reference ne ""} {
  set frozen_pins [dict create]
  set channel [open $pin_reference]
  set pin_name ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin_name $name
      set pin_layer ""
      set pin_use SIGNAL
    } elseif {$pin_name ne "" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
      set pin_use $use
    } elseif {$pin_name ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set pin_layer $layer
    } elseif {$pin_name ne "" && $pin_use eq "SIGNAL"
              && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
      if {![dict exists $frozen_pins $pin_name]} {
        dict set frozen_pins $pin_name [list $pin_layer $x1 $y1 $x2 $y2]
      }
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin_name} {
      set pin_name ""
    }
  }
  close $channel
  set placed_pins 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $frozen_pins $name]} {
      error "floorplan: port $name has no pin in $pin_reference"
    }
    lassign [dict get $frozen_pins $name] layer x1 y1 x2 y2
    place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
      -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    dict unset frozen_pins $name
    incr placed_pins
  }
  if {[dict size $frozen_pins] > 0} {
    error "floorplan: [dict size $frozen_pins] pins of $pin_reference have no port, such as [lindex [dict keys $frozen_pins] 0]"
  }
  puts "floorplan: $placed_pins pins placed as in $pin_reference"
} else {
  # Collect each edge's ports in order, bus by bus and bit by bit
  # Buses within one pattern go in name order, and a port that two edges claim is an error.
  set edge_ports [dict create]
  set claimed [dict create]
  foreach edge {south north west east} {
    set ordered {}
    foreach pattern [set ${edge}_pins] {
      set bits {}
      foreach port [get_ports -quiet $pattern] {
        set name [get_full_name $port]
        if {[dict exists $claimed $name]} {
          error "floorplan: port $name is on the [dict get $claimed $name] and the $edge edge"
        }
        dict set claimed $name $edge
        if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
          lappend bits [list $bus $bit $name]
        } else {
          lappend bits [list $name -1 $name]
        }
      }
      if {[llength $bits] == 0} {
        error "floorplan: pattern $pattern of the $edge edge matches no port"
      }
      foreach entry [lsort -dictionary -index 0 [lsort -integer -index 1 $bits]] {
        lappend ordered [lindex $entry 0] [lindex $entry 2]
      }
    }
    if {[llength $ordered] > 0} {
      dict set edge_ports $edge $ordered
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $claimed [$bterm getName]]} {
      error "floorplan: port [$bterm getName] is on no edge of $floorplan_name"
    }
  }

  # Lay each edge's ports on tracks around its centre
  # Pins stand pin_pitch apart with one pitch left empty between buses, each on the nearest
  # track of the layer that runs across its edge.
  set tech [ord::get_db_tech]
  foreach edge [dict keys $edge_ports] {
    set ports [dict get $edge_ports $edge]
    if {![dict exists $pin_centers $edge]} {
      error "floorplan: $floorplan_name gives no pin centre for the $edge edge"
    }
    set slots {}
    set slot -1
    set previous_bus ""
    foreach {bus name} $ports {
      incr slot [expr {$previous_bus eq "" || $bus eq $previous_bus ? 1 : 2}]
      set previous_bus $bus
      lappend slots $slot $name
    }
    set first [expr {[dict get $pin_centers $edge] - $slot * $pin_pitch / 2}]
    set layer_name [expr {$edge in {south north} ? $pin_layer_vertical : $pin_layer_horizontal}]
    set layer [$tech findLayer $layer_name]
    set track_grid [$block findTrackGrid $layer]
    if {$edge in {south north}} {
      lassign [$track_grid getGridPatternX 0] origin count step
      set edge_low $core_margin
      set edge_high [expr {$die_width - $core_margin}]
    } else {
      lassign [$track_grid getGridPatternY 0] origin count step
      set edge_low $core_margin
      set edge_high [expr {$die_height - $core_margin}]
    }
    set pin_width [expr {double([$layer getWidth]) / $db_units}]
    foreach {slot name} $slots {
      set along [expr {$first + $slot * $pin_pitch}]
      set track [expr {round(($along * $db_units - $origin) / double($step))}]
      set along [expr {($origin + $track * $step) / double($db_units)}]
      if {$along < $edge_low || $along > $edge_high} {
        error [format "floorplan: pin %s at %.3f um leaves the core span of the %s edge" $name $along $edge]
      }
      switch $edge {
        south {set location [list $along [expr {$pin_depth / 2}]]}
        north {set location [list $along [expr {$die_height - $pin_depth / 2}]]}
        west {set location [list [expr {$pin_depth / 2}] $along]}
        east {set location [list [expr {$die_width - $pin_depth / 2}] $along]}
      }
      set size [expr {$edge in {south north} ? [list $pin_width $pin_depth] : [list $pin_depth $pin_width]}]
      place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
      if {$slot == 0} {
        set span_start $along
      }
    }
    puts [format "floorplan: %3d pins on the %-5s edge from %.3f to %.3f um on %s" [expr {[llength $slots] / 2}] \
      $edge $span_start $along $layer_name]
  }
}

# Report utilization
puts [format "floorplan: utilization %.2f%% of cells at scan area, taps and macros" \
  [expr {100.0 * ($cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}]]

write_db $run_dir/floorplan.odb
write_def $run_dir/floorplan.def
