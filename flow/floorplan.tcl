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

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
}

proc place_sram {inst x y orientation} {
  $inst setPlacementStatus UNPLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  puts [format "floorplan: %-40s %-18s %s at (%.3f, %.3f)" [$inst getName] \
    [[$inst getMaster] getName] $orientation $x $y]
}

# Lay out the fixed outline
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
  $die_width $die_height $core_width $core_height]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
set core_left $core_margin
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]

# Place the ring block in the west
# The two columns stand back to back: the west column faces the symbol intake at
# the west edge, the east column faces the window and FIR logic.
lassign [macro_size [lindex $ring_srams 0]] ring_width ring_height
set west_column_x [snap_down [expr {$core_left + $west_channel}] $macro_step_x]
set east_column_x [snap_down [expr {$west_column_x + $ring_width + 2 * $macro_halo_x + $macro_step_x}] $macro_step_x]
set upper_row_y [snap_down [expr {$core_top - $ring_height}] $placement_grid]
set lower_row_y [snap_down [expr {$upper_row_y - $macro_row_gap - $ring_height}] $placement_grid]
place_sram [lindex $ring_srams 0] $west_column_x $upper_row_y R0
place_sram [lindex $ring_srams 1] $east_column_x $upper_row_y MY
place_sram [lindex $ring_srams 2] $west_column_x $lower_row_y R0
place_sram [lindex $ring_srams 3] $east_column_x $lower_row_y MY

# Place the constellation SRAM under the west column
lassign [macro_size [lindex $constellation_srams 0]] constellation_width constellation_height
set constellation_y [snap_down [expr {$lower_row_y - $macro_row_gap - $constellation_height}] $placement_grid]
place_sram [lindex $constellation_srams 0] $west_column_x $constellation_y R0
if {$constellation_y < $core_bottom} {
  error [format "floorplan: the ring block needs %.1f um of a %.1f um core" \
    [expr {$core_top - $constellation_y}] $core_height]
}

# Place the tap and accumulator SRAMs along the south edge
# Every one faces east, so each pin edge looks into a channel of logic and onto the
# back of its neighbour, never onto another pin edge.
set south_x [expr {$east_column_x + $ring_width + $macro_channel}]
foreach inst [concat $tap_srams $accumulator_srams] {
  set south_x [snap_down $south_x $macro_step_x]
  place_sram $inst $south_x $core_bottom MY
  lassign [macro_size $inst] width height
  set south_x [expr {$south_x + $width + $macro_channel}]
}
if {$south_x > $core_margin + $core_width} {
  error [format "floorplan: the south row needs %.1f um of a %.1f um core" \
    [expr {$south_x - $core_margin}] $core_width]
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
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}
# The pins of release 1.2 are frozen, so the chip's floorplan stays as it is. Each signal pin
# takes the layer and rectangle of the frozen abstract, and every port must have one.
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
  set north_begin [expr {$die_width * (1.0 - $north_pin_span) / 2}]
  set north_end [expr {$die_width - $north_begin}]
  set_io_pin_constraint -pin_names [port_names $west_pins] -region left:*
  set_io_pin_constraint -pin_names [port_names $east_pins] -region right:*
  set_io_pin_constraint -pin_names [port_names $north_pins] \
    -region [format "top:%.3f-%.3f" $north_begin $north_end]
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}

# Report utilization
puts [format "floorplan: utilization %.2f%% of cells at scan area, taps and macros" \
  [expr {100.0 * ($cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}]]

write_db $run_dir/floorplan.odb
write_def $run_dir/floorplan.def
