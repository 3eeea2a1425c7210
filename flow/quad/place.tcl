# Quad global placement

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

# Fix each lock-up latch beside the slot pin that it drives
# A latch opens half a cycle after its slot launched the bit, so the wire after it has only that
# half cycle and the long wire round the slot goes before it. Each latch takes the first free
# sites west of the receiving slot's edge in the row nearest its scan_in pin.
set block [ord::get_db_block]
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

set latches 0
foreach inst [$block getInsts] {
  if {![string match $lockup_latch_pattern [[$inst getMaster] getName]]} {
    continue
  }
  set slot_pin ""
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set slot_pin $iterm
    }
  }
  if {$slot_pin eq ""} {
    error "place: lock-up latch [$inst getName] drives no slot pin"
  }
  lassign [$slot_pin getAvgXY] valid pin_x pin_y
  set width [[$inst getMaster] getWidth]
  set rows [lsort -command {apply {{a b} {
    global pin_y
    expr {abs([[$a getBBox] yMin] - $pin_y) - abs([[$b getBBox] yMin] - $pin_y)}
  }}} [$block getRows]]
  set placed 0
  foreach row $rows {
    set box [$row getBBox]
    if {[$box xMax] > $pin_x || [$box xMax] < $pin_x - [expr {round($lockup_latch_reach * [$block getDbUnitsPerMicron])}]} {
      continue
    }
    set site [[$row getSite] getWidth]
    for {set x [expr {[$box xMax] - $width}]} {$x >= [$box xMin]} {incr x -$site} {
      if {![overlaps_any $x [$box yMin] [expr {$x + $width}] [$box yMax] $obstacles]} {
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        lappend obstacles [$inst getBBox]
        set placed 1
        break
      }
    }
    if {$placed} {
      break
    }
  }
  if {!$placed} {
    error "place: no room for [$inst getName] beside [[$slot_pin getInst] getName]"
  }
  incr latches
}
puts "place: $latches lock-up latches fixed beside the slot pins they drive"

# Place the cells
# Each interface register is drawn between its port and its slot pin, which stand straight
# above each other across the margin.
global_placement -timing_driven -density $place_density

write_db $run_dir/global_place.odb
write_def $run_dir/global_place.def
