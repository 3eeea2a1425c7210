# Global placement

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

foreach liberty $liberty_files {
  read_liberty $liberty
}
read_db $run_dir/spare_cells.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fix the root clock gates beside the clock pin
# The five gates stand in a column in the rows next to the pin, so the root net stays a
# few microns long and every gated subtree starts at the same point. Placement then
# draws their enable logic up to them. A pin on the north edge takes the top rows under
# it, a pin on the west edge the first free sites of the rows nearest its height. Row
# segments east of a macro count their distance from the west edge too.
set block [ord::get_db_block]
set die [$block getDieArea]
set pin_box [[$block findBTerm $root_clock_port] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set clock_on_west [expr {[$pin_box xMin] <= [$die xMin]}]
if {$clock_on_west} {
  set gate_rows [lsort -command {apply {{a b} {
    global pin_y
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    set distance_a [expr {abs(([$box_a yMin] + [$box_a yMax]) / 2 - $pin_y) + [$box_a xMin]}]
    set distance_b [expr {abs(([$box_b yMin] + [$box_b yMax]) / 2 - $pin_y) + [$box_b xMin]}]
    if {$distance_a != $distance_b} {
      return [expr {$distance_a < $distance_b ? -1 : 1}]
    }
    return [expr {[$box_a yMin] - [$box_b yMin]}]
  }}} [$block getRows]]
} else {
  set gate_rows [lsort -command {apply {{a b} {
    expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}
  }}} [$block getRows]]
}
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    lappend obstacles [$inst getBBox]
  }
}

proc overlaps_any {x_min y_min x_max y_max boxes} {
  foreach box $boxes {
    if {$x_min < [$box xMax] && [$box xMin] < $x_max && $y_min < [$box yMax] && [$box yMin] < $y_max} {
      return 1
    }
  }
  return 0
}

set row_index 0
foreach gate $root_gates {
  set inst [$block findInst "$gate.$root_gate_cell"]
  if {$inst eq "NULL"} {
    error "place: no root clock gate $gate.$root_gate_cell"
  }
  set width [[$inst getMaster] getWidth]
  set placed 0
  while {!$placed && $row_index < [llength $gate_rows]} {
    set row [lindex $gate_rows $row_index]
    incr row_index
    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set row_y [$row_box yMin]
    set row_top [$row_box yMax]
    set centre [expr {[$row_box xMin] + (($pin_x - $width / 2 - [$row_box xMin]) / $site_width) * $site_width}]
    for {set step 0} {$step < 200 && !$placed} {incr step} {
      if {$clock_on_west} {
        set x [expr {[$row_box xMin] + $step * $site_width}]
      } else {
        set x [expr {$centre + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site_width}]
      }
      if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
        continue
      }
      if {![overlaps_any $x $row_y [expr {$x + $width}] $row_top $obstacles]} {
        $inst setOrient [$row getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        lappend obstacles [$inst getBBox]
        set placed 1
      }
    }
  }
  if {!$placed} {
    error "place: no room for $gate beside the clock pin"
  }
  puts [format "place: %s at (%.3f, %.3f)" $gate \
    [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($row_y) / [$block getDbUnitsPerMicron]}]]
}

# Fix each SRAM clock gate beside its SRAM
# A gate stands a few microns out from the SRAM's clock pin, in the nearest free site, so that
# the gated net stays short and the tree reaches the gate where it reaches the SRAM.
set units [$block getDbUnitsPerMicron]
set sram_gates {}
foreach inst [$block getInsts] {
  if {![string match $clock_gate_pattern [[$inst getMaster] getName]]
      || [lsearch -exact $root_gates [file rootname [$inst getName]]] >= 0} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend sram_gates $inst $iterm
    }
  }
}

foreach {gate sram_pin} $sram_gates {
  set macro_box [[$sram_pin getInst] getBBox]
  lassign [$sram_pin getAvgXY] valid pin_x pin_y
  set side [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  set edge_x [expr {$side < 0 ? [$macro_box xMin] : [$macro_box xMax]}]
  set target_x [expr {$edge_x + $side * round($sram_gate_offset * $units)}]
  set width [[$gate getMaster] getWidth]
  set best ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_site [[$row getSite] getWidth]
    set distance_y [expr {abs([$row_box yMin] - $pin_y)}]
    if {$distance_y > 10 * $units} {
      continue
    }
    set start [expr {[$row_box xMin] + (($target_x - [$row_box xMin]) / $row_site) * $row_site}]
    for {set step 0} {$step < 400} {incr step} {
      set x [expr {$start + $side * $step * $row_site}]
      if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
        continue
      }
      if {![overlaps_any $x [$row_box yMin] [expr {$x + $width}] [$row_box yMax] $obstacles]} {
        set cost [expr {abs($x - $target_x) + $distance_y}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x [$row_box yMin] [$row getOrient] [$row_box yMax]]
        }
        break
      }
    }
  }
  if {$best eq ""} {
    error "place: no room for [$gate getName] beside its SRAM"
  }
  lassign $best cost x y orient top
  $gate setOrient $orient
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  lappend obstacles [$gate getBBox]
  puts [format "place: %s at (%.3f, %.3f) for %s" [$gate getName] [expr {double($x) / $units}] \
    [expr {double($y) / $units}] [[$sram_pin getInst] getName]/[[$sram_pin getMTerm] getName]]
}
puts "place: [expr {[llength $sram_gates] / 2}] SRAM clock gates fixed"

# Place the cells
global_placement -timing_driven -density $place_density

write_db $run_dir/global_place.odb
write_def $run_dir/global_place.def
