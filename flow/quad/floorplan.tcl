# Quad floorplan

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
file mkdir $run_dir

# Read the netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $slot_lef
foreach liberty $liberty_files {
  read_liberty $liberty
}
read_verilog $netlist
link_design $design
read_sdc $sdc_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# Find the slots
# Slot s is the instance of the block whose name ends in s.
set slots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slot_master} {
    if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
      error "floorplan: slot [$inst getName] has no index in its name"
    }
    lappend slots [list $index $inst]
  }
}
set slots [lsort -integer -index 0 $slots]
if {[lsearch -all -inline -index 0 $slots *] eq "" || [llength $slots] != [llength $slot_nominal_x]
    || [lmap entry $slots {lindex $entry 0}] ne {0 1 2 3}} {
  error "floorplan: expected slots 0 to 3, found [lmap entry $slots {[lindex $entry 1] getName}]"
}

# Lay out the die
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# Place the slots on the shared grid nearest their nominal origins
if {abs(($slot_y - $core_margin) / $row_height - round(($slot_y - $core_margin) / $row_height)) > 1e-6} {
  error "floorplan: slot row $slot_y is off the rows"
}
set slot_boxes {}
foreach entry $slots nominal $slot_nominal_x {
  lassign $entry index inst
  set x [expr {round($nominal / $slot_step_x) * $slot_step_x}]
  $inst setPlacementStatus UNPLACED
  place_macro -macro_name [$inst getName] -location [list $x $slot_y] -orientation $slot_orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lappend slot_boxes $box
  puts [format "floorplan: slot %d %s at (%.3f, %.3f), %.3f um from nominal" $index [$inst getName] \
    $x $slot_y [expr {$x - $nominal}]]
}

# Block every signal layer over the slots
# The abstract obstructs the slots too; these keep the top's own wires off them whatever view
# is read.
foreach box $slot_boxes {
  foreach layer_name $blocked_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer_name] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
puts "floorplan: [llength $blocked_layers] layers blocked over [llength $slot_boxes] slots"

# Cut rows and insert taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master
source $platform_dir/openRoad/make_tracks.tcl

# Place the slot pins' ports straight below and above them
# Bit b of a widened port belongs to slot b / W, where W is the slot pin's width, and takes the
# place of that slot's bit b mod W.
proc slot_pin_centre {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "floorplan: [$inst getName] has no pin $pin_name"
  }
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set slot_master_object [[lindex $slots 0 1] getMaster]
set edge_counts [dict create south 0 north 0 west 0]
foreach {edge patterns} [list south $slot_south_pins north $slot_north_pins] {
  set layer [$tech findLayer $pin_layer_vertical]
  set width [expr {double([$layer getWidth]) / $units}]
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        error "floorplan: slot port $name is not a bus"
      }
      set slot_width 0
      foreach mterm [$slot_master_object getMTerms] {
        if {[regexp "^[string map {[ \\[ ] \\]} $bus](\\\[\\d+\\\])?\$" [$mterm getName]]} {
          incr slot_width
        }
      }
      set slot [expr {$bit / $slot_width}]
      set pin [expr {$slot_width == 1 ? $bus : "$bus\[[expr {$bit % $slot_width}]\]"}]
      lassign [slot_pin_centre [lindex $slots $slot 1] $pin] x y
      set x [expr {double($x) / $units}]
      set y [expr {$edge eq "south" ? $pin_depth / 2 : $die_height - $pin_depth / 2}]
      place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $y] -pin_size [list $width $pin_depth]
      dict incr edge_counts $edge
    }
  }
}

# Lay the west ports on tracks around their centre, one pitch left empty between buses
set layer [$tech findLayer $pin_layer_horizontal]
set width [expr {double([$layer getWidth]) / $units}]
lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
set ordered {}
foreach pattern $west_pins {
  set bits {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      lappend bits [list $bus $bit $name]
    } else {
      lappend bits [list $name -1 $name]
    }
  }
  if {[llength $bits] == 0} {
    error "floorplan: pattern $pattern of the west edge matches no port"
  }
  foreach entry [lsort -dictionary -index 0 [lsort -integer -index 1 $bits]] {
    lappend ordered [lindex $entry 0] [lindex $entry 2]
  }
}
set slot_number -1
set previous_bus ""
set west_slots {}
foreach {bus name} $ordered {
  incr slot_number [expr {$previous_bus eq "" || $bus eq $previous_bus ? 1 : 2}]
  set previous_bus $bus
  lappend west_slots $slot_number $name
}
set first [expr {$west_pin_centre - $slot_number * $pin_pitch / 2}]
foreach {slot_number name} $west_slots {
  set along [expr {$first + $slot_number * $pin_pitch}]
  set track [expr {round(($along * $units - $origin) / double($step))}]
  set along [expr {($origin + $track * $step) / double($units)}]
  place_pin -pin_name $name -layer $pin_layer_horizontal -location [list [expr {$pin_depth / 2}] $along] \
    -pin_size [list $pin_depth $width]
  dict incr edge_counts west
}

# Every port has a pin
set placed [tcl::mathop::+ {*}[dict values $edge_counts]]
set ports [llength [get_ports *]]
if {$placed != $ports} {
  error "floorplan: $placed pins placed for $ports ports"
}
dict for {edge count} $edge_counts {
  puts "floorplan: $count pins on the $edge edge"
}

write_db $run_dir/floorplan.odb
write_def $run_dir/floorplan.def
