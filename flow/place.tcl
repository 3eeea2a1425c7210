# Global placement

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

foreach liberty $liberty_files {
  read_liberty $liberty
}
read_db $run_dir/scan_insert.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fix the root clock gates under the clock pin
# The five gates stand in a column in the top rows below the pin, so the root net
# stays a few microns long and every gated subtree starts at the same point.
# Placement then draws their enable logic up to them.
set block [ord::get_db_block]
set pin_box [[$block findBTerm $root_clock_port] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set rows_from_top [lsort -command {apply {{a b} {
  expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}
}}} [$block getRows]]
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
  while {!$placed && $row_index < [llength $rows_from_top]} {
    set row [lindex $rows_from_top $row_index]
    incr row_index
    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set row_y [$row_box yMin]
    set row_top [$row_box yMax]
    set centre [expr {[$row_box xMin] + (($pin_x - $width / 2 - [$row_box xMin]) / $site_width) * $site_width}]
    for {set step 0} {$step < 200 && !$placed} {incr step} {
      set x [expr {$centre + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site_width}]
      if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
        continue
      }
      if {![overlaps_any $x $row_y [expr {$x + $width}] $row_top $obstacles]} {
        $inst setOrient [$row getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        set placed 1
      }
    }
  }
  if {!$placed} {
    error "place: no room for $gate under the clock pin"
  }
  puts [format "place: %s at (%.3f, %.3f)" $gate \
    [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($row_y) / [$block getDbUnitsPerMicron]}]]
}

# Place the cells
global_placement -timing_driven -density $place_density

write_db $run_dir/global_place.odb
write_def $run_dir/global_place.def
