# Power grid

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $run_dir/floorplan.odb

source [file join [file dirname [info script]] power_grid.tcl]

# Keep the straps untrimmed, so that the core M8 straps end at the macro edges.
pdngen -skip_trim -failed_via_report $run_dir/pdn_failed_vias.rpt

# Join the M8 straps across the macro edges
# pdngen leaves 0.04 um between a macro grid and the core grid. Without these joins M8 would
# carry no current across a macro, and the macros far from a bump would hang on M9 alone. A
# join is as wide as the narrower of the two straps that share its centre line.
set block [ord::get_db_block]
set m8 [[ord::get_db_tech] findLayer M8]
set join_limit [expr {round($m8_join_gap * [$block getDbUnitsPerMicron])}]
foreach net_name [list $power_net $ground_net] {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m8} {
        lappend straps [list [expr {[$box yMin] + [$box yMax]}] [$box yMin] [$box yMax] [$box xMin] [$box xMax] $swire]
      }
    }
  }
  set joins 0
  set previous {}
  foreach strap [lsort -integer -index 0 [lsort -integer -index 3 $straps]] {
    lassign $strap centre y_min y_max x_min x_max swire
    if {$previous ne "" && [lindex $previous 0] == $centre} {
      lassign $previous last_centre last_y_min last_y_max last_x_min last_x_max
      set gap [expr {$x_min - $last_x_max}]
      if {$gap > 0 && $gap <= $join_limit} {
        odb::dbSBox_create $swire $m8 $last_x_max [expr {max($y_min, $last_y_min)}] $x_min \
          [expr {min($y_max, $last_y_max)}] STRIPE
        incr joins
      }
      if {$x_max < $last_x_max} {
        continue
      }
    }
    set previous $strap
  }
  puts "power grid: $joins M8 joins on $net_name"
}

# Check the grid
check_power_grid -net $power_net -error_file $run_dir/pdn_${power_net}.rpt
check_power_grid -net $ground_net -error_file $run_dir/pdn_${ground_net}.rpt

write_db $run_dir/pdn.odb
write_def $run_dir/pdn.def
