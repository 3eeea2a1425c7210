# Spare cells

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $run_dir/scan_insert.odb

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Check the masters
set tie_master [$db findMaster $spare_tie_cell]
if {$tie_master eq "NULL"} {
  error "spare: no master $spare_tie_cell"
}
set mix {}
foreach {kind master_name count} $spare_mix {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare: no master $master_name"
  }
  foreach pattern $dont_use_cells {
    if {[string match $pattern $master_name]} {
      error "spare: $master_name is barred by $pattern"
    }
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] in {SI SE}} {
      error "spare: $master_name has a scan pin and would join a chain"
    }
  }
  lappend mix $kind $master $count
}

# Group the row segments by their height in the core
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows_at]]

# Block the sites under a box
proc block_box {x_min y_min x_max y_max} {
  global blocked row_ys
  foreach y $row_ys {
    if {$y >= $y_max} {
      break
    }
    if {$y + [row_height_at $y] > $y_min} {
      dict lappend blocked $y [list $x_min $x_max]
    }
  }
}

proc row_height_at {y} {
  global rows_at
  set row [lindex [dict get $rows_at $y] 0]
  return [expr {[lindex $row 2] - $y}]
}

# Block placed cells and macros with their halos
set blocked {}
set halo_x [expr {round($macro_halo_x * $units)}]
set halo_y [expr {round($macro_halo_y * $units)}]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    block_box [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
  } else {
    block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Keep the root gate column clear
# Placement fixes the root clock gates in the top rows under the clock pin and each SRAM
# clock gate a few microns out from its SRAM's clock pin, after this stage, in the first
# free site it finds. Spares stay spare_clearance away from both spots.
set clearance [expr {round($spare_clearance * $units)}]
set clock_box [[$block findBTerm $root_clock_port] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
block_box [expr {$clock_x - $clearance}] [expr {[$core yMax] - $clearance}] \
  [expr {$clock_x + $clearance}] [$core yMax]
set reserved 1

# Keep the SRAM clock gate spots clear
set gate_offset [expr {round($sram_gate_offset * $units)}]
foreach inst [$block getInsts] {
  if {![string match $clock_gate_pattern [[$inst getMaster] getName]]
      || [lsearch -exact $root_gates [file rootname [$inst getName]]] >= 0} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  foreach iterm [$gated_net getITerms] {
    set macro [$iterm getInst]
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set macro_box [$macro getBBox]
    lassign [$iterm getAvgXY] valid pin_x pin_y
    if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
      set target_x [expr {[$macro_box xMin] - $gate_offset}]
    } else {
      set target_x [expr {[$macro_box xMax] + $gate_offset}]
    }
    block_box [expr {$target_x - $clearance}] [expr {$pin_y - $clearance}] \
      [expr {$target_x + $clearance}] [expr {$pin_y + $clearance}]
    incr reserved
  }
}
puts "spare: $reserved clock gate spots kept clear"

proc is_free {y x_min x_max} {
  global blocked
  if {![dict exists $blocked $y]} {
    return 1
  }
  foreach span [dict get $blocked $y] {
    if {$x_min < [lindex $span 1] && [lindex $span 0] < $x_max} {
      return 0
    }
  }
  return 1
}

# Find the free site nearest to a point
# The cost is the distance from the point to the cell's centre, and the search stops at
# limit. The result is {cost x y orient}, or empty.
proc nearest_site {x y width limit} {
  global rows_at row_ys
  set best ""
  set best_cost $limit
  foreach row_y $row_ys {
    set row_height [row_height_at $row_y]
    set distance_y [expr {abs($row_y + $row_height / 2 - $y)}]
    if {$distance_y > $best_cost} {
      continue
    }
    foreach row [dict get $rows_at $row_y] {
      lassign $row row_x_min row_x_max row_top site orient
      set start [expr {$row_x_min + max(0, ($x - $width / 2 - $row_x_min) / $site) * $site}]
      for {set step 0} {1} {incr step} {
        set x_min [expr {$start + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site}]
        set cost [expr {abs($x_min + $width / 2 - $x) + $distance_y}]
        if {$cost > $best_cost + $site} {
          break
        }
        if {$x_min < $row_x_min || $x_min + $width > $row_x_max || $cost > $best_cost} {
          continue
        }
        if {[is_free $row_y $x_min [expr {$x_min + $width}]]} {
          set best [list $cost $x_min $row_y $orient]
          set best_cost $cost
          break
        }
      }
    }
  }
  return $best
}

# The database calls the DEF status FIXED FIRM, as for the macros and the clock gates.
proc place_cell {block master name site} {
  global blocked
  lassign $site cost x y orient
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend blocked $y [list $x [expr {$x + [$master getWidth]}]]
  return $inst
}

# Lay the grid over the core
lassign $spare_grid columns grid_rows
set reach [expr {round($spare_reach * $units)}]
set pitch_x [expr {([$core xMax] - [$core xMin]) / $columns}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / $grid_rows}]
set cluster 0
set counts {}
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
  for {set column 0} {$column < $columns} {incr column} {
    set point_x [expr {[$core xMin] + $pitch_x * $column + $pitch_x / 2}]
    set point_y [expr {[$core yMin] + $pitch_y * $grid_row + $pitch_y / 2}]
    set point [format "(%.1f, %.1f)" [expr {double($point_x) / $units}] [expr {double($point_y) / $units}]]

    # Place the tie cell nearest to the point, or drop the point
    set tie_site [nearest_site $point_x $point_y [$tie_master getWidth] $reach]
    if {$tie_site eq ""} {
      puts "spare: no free site within $spare_reach um of $point, no cluster there"
      continue
    }
    set prefix [format "%sc%02d" $spare_prefix $cluster]
    set tie [place_cell $block $tie_master ${prefix}_tie $tie_site]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
    [$tie findITerm L] connect $tie_net
    lassign $tie_site cost anchor_x anchor_y
    set anchor_x [expr {$anchor_x + [$tie_master getWidth] / 2}]
    set anchor_y [expr {$anchor_y + [row_height_at $anchor_y] / 2}]

    # Pack the spares around the tie and tie their inputs low
    set spread 0
    foreach {kind master count} $mix {
      for {set index 0} {$index < $count} {incr index} {
        set site [nearest_site $anchor_x $anchor_y [$master getWidth] [expr {20 * $units}]]
        if {$site eq ""} {
          error "spare: no room for $prefix $kind near $point"
        }
        set inst [place_cell $block $master ${prefix}_${kind}_$index $site]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        set spread [expr {max($spread, [lindex $site 0])}]
        dict incr counts [$master getName]
      }
    }
    puts [format "spare: %s at %s, tie at (%.3f, %.3f), spares within %.1f um" $prefix $point \
      [expr {double([lindex $tie_site 1]) / $units}] [expr {double([lindex $tie_site 2]) / $units}] \
      [expr {double($spread) / $units}]]
    incr cluster
  }
}
if {$cluster != $spare_cluster_count} {
  error "spare: the grid gives $cluster clusters, the settings expect $spare_cluster_count"
}

# Connect the supplies of the spares
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect

# Mark the clusters dont_touch
# Placement repair otherwise gives every tie load a tie cell of its own. The flops stay free,
# because the clock tree stops at a dont_touch flop, and their inputs hang on marked nets.
set marked 0
foreach inst [$block getInsts] {
  if {[string first $spare_prefix [$inst getName]] == 0 && [$inst findITerm CLK] eq "NULL"} {
    $inst setDoNotTouch 1
    incr marked
  }
}
foreach net [$block getNets] {
  if {[string first $spare_prefix [$net getName]] == 0} {
    $net setDoNotTouch 1
  }
}
puts "spare: $marked cells and their tie nets marked dont_touch"

# Summarize the counts
set total 0
set summary {}
foreach name [lsort [dict keys $counts]] {
  lappend summary "[dict get $counts $name] $name"
  incr total [dict get $counts $name]
}
puts "spare: [join $summary {, }]"
puts "spare: $cluster clusters, $total spare cells and $cluster tie cells fixed"

write_db $run_dir/spare_cells.odb
write_def $run_dir/spare_cells.def
