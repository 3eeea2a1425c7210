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
set keep_outs {}
set halo_x [expr {round($macro_halo_x * $units)}]
set halo_y [expr {round($macro_halo_y * $units)}]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set keep_out [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    block_box {*}$keep_out
    lappend keep_outs $keep_out
  } else {
    block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Find where a pin enters the core
# The result is the edge and the point of the core boundary nearest to the pin.
proc core_entry {x y} {
  global core
  set edges [list \
    [expr {$x - [$core xMin]}] west [expr {[$core xMax] - $x}] east \
    [expr {$y - [$core yMin]}] south [expr {[$core yMax] - $y}] north]
  set edge [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  switch $edge {
    west {set x [$core xMin]}
    east {set x [$core xMax]}
    south {set y [$core yMin]}
    north {set y [$core yMax]}
  }
  return [list $edge $x $y]
}

# Keep the root gate spot clear
# Placement fixes the root clock gates in the rows next to the clock pin, after this stage, in
# the first free sites it finds. Spares stay spare_clearance away from that spot.
set clearance [expr {round($spare_clearance * $units)}]
set clock_box [[$block findBTerm $root_clock_port] getBBox]
lassign [core_entry [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}] \
  [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]] clock_edge clock_x clock_y
switch $clock_edge {
  west {set spot [list $clock_x [expr {$clock_y - $clearance}] [expr {$clock_x + $clearance}] [expr {$clock_y + $clearance}]]}
  east {set spot [list [expr {$clock_x - $clearance}] [expr {$clock_y - $clearance}] $clock_x [expr {$clock_y + $clearance}]]}
  south {set spot [list [expr {$clock_x - $clearance}] $clock_y [expr {$clock_x + $clearance}] [expr {$clock_y + $clearance}]]}
  north {set spot [list [expr {$clock_x - $clearance}] [expr {$clock_y - $clearance}] [expr {$clock_x + $clearance}] $clock_y]}
}
block_box {*}$spot
set spots [list $spot]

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
    set spot [list [expr {$target_x - $clearance}] [expr {$pin_y - $clearance}] \
      [expr {$target_x + $clearance}] [expr {$pin_y + $clearance}]]
    block_box {*}$spot
    lappend spots $spot
  }
}
puts "spare: [llength $spots] clock gate spots kept clear"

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
proc fix_cell {inst site} {
  global blocked
  lassign $site cost x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend blocked $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
}

proc place_cell {block master name site} {
  set inst [odb::dbInst_create $block $master $name]
  fix_cell $inst $site
  return $inst
}

proc microns {point} {
  global units
  return [format "(%.1f, %.1f)" [expr {double([lindex $point 0]) / $units}] [expr {double([lindex $point 1]) / $units}]]
}

# Collect the revision tie pairs by bit
set revision {}
foreach inst [$block getInsts] {
  if {[string match $spare_revision_cells [$inst getName]]} {
    if {![regexp {\\?\[(\d+)\\?\]\.u_(high|low)$} [$inst getName] -> bit value]} {
      error "spare: [$inst getName] names no revision bit and value"
    }
    dict set revision $bit $value $inst
  }
}
if {[dict size $revision] == 0} {
  error "spare: no revision cells match $spare_revision_cells"
}
set revision_cells {}
set revision_width 0
foreach bit [lsort -integer [dict keys $revision]] {
  foreach value {low high} {
    if {![dict exists $revision $bit $value]} {
      error "spare: revision bit $bit has no $value tie"
    }
    set inst [dict get $revision $bit $value]
    lappend revision_cells $inst
    incr revision_width [[$inst getMaster] getWidth]
  }
}

# Place the design once for a trial
# The trial shows where the logic gathers. Every cell it moved goes back to its former state,
# so the placement stage starts as it would without the trial.
set movable {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend movable $inst [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]
  }
}
global_placement -density $place_density

# Count the cells of the trial by bin
set step [expr {round($placement_grid * $units)}]
set cell_counts {}
foreach {inst status location orient} $movable {
  set box [$inst getBBox]
  set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $step}]
  set row [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $step}]
  dict incr cell_counts $column,$row
}
# Find where the trial put the logic that reads the revision
set read_x 0
set read_y 0
set read_loads 0
foreach inst $revision_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {$load eq $iterm} {
        continue
      }
      set box [[$load getInst] getBBox]
      set read_x [expr {$read_x + ([$box xMin] + [$box xMax]) / 2}]
      set read_y [expr {$read_y + ([$box yMin] + [$box yMax]) / 2}]
      incr read_loads
    }
  }
}
foreach {inst status location orient} $movable {
  $inst setLocation {*}$location
  $inst setOrient $orient
  $inst setPlacementStatus $status
}
puts "spare: trial placement of [expr {[llength $movable] / 4}] cells taken back"

# Fix the revision pairs in one row beside the logic that reads them
# The row stands at the centre of the read logic as the trial placed it, inside the register
# file. Each bit's low tie stands beside its high tie, so that a metal change moves the bit's net
# by a few sites.
if {$read_loads == 0} {
  error "spare: no cell reads the revision ties"
}
set revision_x [expr {$read_x / $read_loads}]
set revision_y [expr {$read_y / $read_loads}]
set revision_site [nearest_site $revision_x $revision_y $revision_width [expr {30 * $units}]]
if {$revision_site eq ""} {
  error "spare: no free row of [expr {double($revision_width) / $units}] um within 30 um of [microns [list $revision_x $revision_y]]"
}
lassign $revision_site cost revision_x revision_y orient
set x $revision_x
foreach inst $revision_cells {
  fix_cell $inst [list 0 $x $revision_y $orient]
  incr x [[$inst getMaster] getWidth]
}
puts [format "spare: %d revision cells fixed from (%.3f, %.3f) to (%.3f, %.3f), beside %d cells that read them" \
  [llength $revision_cells] [expr {double($revision_x) / $units}] [expr {double($revision_y) / $units}] \
  [expr {double($x) / $units}] [expr {double($revision_y) / $units}] $read_loads]

# Find the bins that the trial fills
# A bin is filled when it and its eight neighbours hold spare_trial_cells cells or more, so the
# few cells that the trial strews into a channel or a corner do not count.
set filled {}
dict for {bin count} $cell_counts {
  lassign [split $bin ,] column row
  set around 0
  foreach i {-1 0 1} {
    foreach j {-1 0 1} {
      set neighbour [expr {$column + $i}],[expr {$row + $j}]
      if {[dict exists $cell_counts $neighbour]} {
        incr around [dict get $cell_counts $neighbour]
      }
    }
  }
  if {$around >= $spare_trial_cells} {
    dict set filled $bin 1
  }
}

# Count each SRAM clock gate spot as logic
# Placement fixes the gates there later, and the registers that drive their enables gather
# beside them, where the trial, which has no gate in place, may leave the rows empty.
foreach spot [lrange $spots 1 end] {
  lassign $spot x_min y_min x_max y_max
  set column [expr {(($x_min + $x_max) / 2 - [$core xMin]) / $step}]
  set row [expr {(($y_min + $y_max) / 2 - [$core yMin]) / $step}]
  dict set filled $column,$row 1
}

# Sample the logic area
# The logic area is the core outside the macros and their halos, within spare_trial_margin um
# of a filled bin. Corners that the trial leaves empty drop out, and the margin covers the cells
# that the real placement spreads farther than the trial.
set reach [expr {int(ceil($spare_trial_margin / $placement_grid))}]
set columns_of_bins [expr {([$core xMax] - [$core xMin]) / $step}]
set rows_of_bins [expr {([$core yMax] - [$core yMin]) / $step}]
set samples {}
for {set column 0} {$column < $columns_of_bins} {incr column} {
  for {set row 0} {$row < $rows_of_bins} {incr row} {
    set x [expr {[$core xMin] + $column * $step + $step / 2}]
    set y [expr {[$core yMin] + $row * $step + $step / 2}]
    set free 1
    foreach box $keep_outs {
      lassign $box x_min y_min x_max y_max
      if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
        set free 0
        break
      }
    }
    if {!$free} {
      continue
    }
    set near 0
    for {set i -$reach} {$i <= $reach && !$near} {incr i} {
      for {set j -$reach} {$j <= $reach} {incr j} {
        if {($i * $i + $j * $j) * $placement_grid * $placement_grid <= $spare_trial_margin * $spare_trial_margin
            && [dict exists $filled [expr {$column + $i}],[expr {$row + $j}]]} {
          set near 1
          break
        }
      }
    }
    if {$near} {
      lappend samples $x $y
    }
  }
}
puts [format "spare: logic area of %.0f um2 in %d samples" \
  [expr {[llength $samples] / 2 * $placement_grid * $placement_grid}] [expr {[llength $samples] / 2}]]

# Move a point out of the macros, their halos and the clock gate spots
# A cluster is about 2.5 um across, so a point keeps a margin of 2 um from each of them, which
# also keeps it out of the narrow gaps between two of them.
set margin [expr {2 * $units}]
set obstacles [concat $keep_outs $spots]
proc push_out {x y} {
  global obstacles core margin
  foreach box $obstacles {
    lassign $box x_min y_min x_max y_max
    if {$x <= $x_min - $margin || $x >= $x_max + $margin || $y <= $y_min - $margin || $y >= $y_max + $margin} {
      continue
    }
    set best ""
    foreach {new_x new_y} [list [expr {$x_min - $margin - 1}] $y [expr {$x_max + $margin + 1}] $y \
        $x [expr {$y_min - $margin - 1}] $x [expr {$y_max + $margin + 1}]] {
      if {$new_x < [$core xMin] || $new_x > [$core xMax] || $new_y < [$core yMin] || $new_y > [$core yMax]} {
        continue
      }
      set inside 0
      foreach other $obstacles {
        lassign $other other_x_min other_y_min other_x_max other_y_max
        if {$new_x > $other_x_min - $margin && $new_x < $other_x_max + $margin
            && $new_y > $other_y_min - $margin && $new_y < $other_y_max + $margin} {
          set inside 1
        }
      }
      set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
      if {!$inside && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $new_x $new_y]
      }
    }
    if {$best ne ""} {
      return [lrange $best 1 2]
    }
  }
  return [list $x $y]
}

# Find the target farthest from every point
# The result is {distance x y}.
proc farthest {targets points} {
  set worst -1
  set farthest {}
  foreach {target_x target_y} $targets {
    set nearest ""
    foreach {x y} $points {
      set distance [expr {($x - $target_x) * ($x - $target_x) + ($y - $target_y) * ($y - $target_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set farthest [list $target_x $target_y]
    }
  }
  return [list [expr {sqrt($worst)}] {*}$farthest]
}

# Split the samples among the points
# The result holds the samples nearest to each point, as a flat list of x and y.
proc sample_groups {points} {
  global samples
  set groups [lrepeat [expr {[llength $points] / 2}] {}]
  foreach {sample_x sample_y} $samples {
    set nearest 0
    set best_distance ""
    set index 0
    foreach {x y} $points {
      set distance [expr {($x - $sample_x) * ($x - $sample_x) + ($y - $sample_y) * ($y - $sample_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_distance $distance
        set nearest $index
      }
      incr index
    }
    lset groups $nearest [concat [lindex $groups $nearest] [list $sample_x $sample_y]]
  }
  return $groups
}

# Find the smallest circle around a group of samples
# The samples are taken in a shuffled order, which keeps the search short. The result is
# {x y radius}.
proc enclosing_circle {group} {
  set order {}
  foreach {x y} $group {
    lappend order [list [expr {rand()}] $x $y]
  }
  set order [lsort -real -index 0 $order]
  set circle ""
  for {set i 0} {$i < [llength $order]} {incr i} {
    lassign [lindex $order $i] key x_i y_i
    if {$circle ne "" && [covers $circle $x_i $y_i]} {
      continue
    }
    set circle [list $x_i $y_i 0.0]
    for {set j 0} {$j < $i} {incr j} {
      lassign [lindex $order $j] key x_j y_j
      if {[covers $circle $x_j $y_j]} {
        continue
      }
      set circle [list [expr {($x_i + $x_j) / 2.0}] [expr {($y_i + $y_j) / 2.0}] [expr {hypot($x_i - $x_j, $y_i - $y_j) / 2.0}]]
      for {set k 0} {$k < $j} {incr k} {
        lassign [lindex $order $k] key x_k y_k
        if {[covers $circle $x_k $y_k]} {
          continue
        }
        set determinant [expr {2.0 * ($x_i * ($y_j - $y_k) + $x_j * ($y_k - $y_i) + $x_k * ($y_i - $y_j))}]
        if {$determinant == 0} {
          continue
        }
        set square_i [expr {double($x_i) * $x_i + double($y_i) * $y_i}]
        set square_j [expr {double($x_j) * $x_j + double($y_j) * $y_j}]
        set square_k [expr {double($x_k) * $x_k + double($y_k) * $y_k}]
        set centre_x [expr {($square_i * ($y_j - $y_k) + $square_j * ($y_k - $y_i) + $square_k * ($y_i - $y_j)) / $determinant}]
        set centre_y [expr {($square_i * ($x_k - $x_j) + $square_j * ($x_i - $x_k) + $square_k * ($x_j - $x_i)) / $determinant}]
        set circle [list $centre_x $centre_y [expr {hypot($centre_x - $x_i, $centre_y - $y_i)}]]
      }
    }
  }
  return $circle
}

proc covers {circle x y} {
  lassign $circle centre_x centre_y radius
  return [expr {hypot($x - $centre_x, $y - $centre_y) <= $radius + 1}]
}

# Lay a grid over the core
# The grid takes the split of spare_cluster_count whose cells come nearest to squares.
set core_width [expr {double([$core xMax] - [$core xMin])}]
set core_height [expr {double([$core yMax] - [$core yMin])}]
set columns 1
set best_shape ""
for {set count 1} {$count <= $spare_cluster_count} {incr count} {
  if {$spare_cluster_count % $count == 0} {
    set shape [expr {abs(log(($core_width / $count) / ($core_height * $count / $spare_cluster_count)))}]
    if {$best_shape eq "" || $shape < $best_shape} {
      set best_shape $shape
      set columns $count
    }
  }
}
set grid_rows [expr {$spare_cluster_count / $columns}]
set points {}
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend points {*}[push_out \
      [expr {round([$core xMin] + $core_width * ($column + 0.5) / $columns)}] \
      [expr {round([$core yMin] + $core_height * ($grid_row + 0.5) / $grid_rows)}]]
  }
}
puts [format "spare: %d x %d grid over the core, logic area within %.1f um of a point" \
  $columns $grid_rows [expr {[lindex [farthest $samples $points] 0] / $units}]]

# Move each point to the middle of its part of the logic area
# The centre of the smallest circle around a point's samples is as near as it gets to the
# farthest of them, so the rounds shorten the longest reach, and the points of the shortest
# are kept. A point with less than a quarter of the mean share stands in a corner or channel
# that the trial leaves almost empty, and it moves to the sample farthest from the other points.
expr {srand(1)}
set least_share [expr {[llength $samples] / [llength $points] / 4}]
proc count_weak {groups} {
  global least_share
  set weak 0
  foreach group $groups {
    if {[llength $group] / 2 < $least_share} {
      incr weak
    }
  }
  return $weak
}
set best [list [count_weak [sample_groups $points]] [lindex [farthest $samples $points] 0] $points]
for {set round 1} {$round <= $spare_rounds} {incr round} {
  set moved {}
  set weak {}
  foreach group [sample_groups $points] {x y} $points {
    if {[llength $group] / 2 < $least_share} {
      lappend weak [expr {[llength $moved] / 2}]
    } else {
      lassign [enclosing_circle $group] x y
      set x [expr {round($x)}]
      set y [expr {round($y)}]
    }
    lappend moved {*}[push_out $x $y]
  }
  foreach index $weak {
    set others [lreplace $moved [expr {2 * $index}] [expr {2 * $index + 1}]]
    set moved [lreplace $moved [expr {2 * $index}] [expr {2 * $index + 1}] \
      {*}[push_out {*}[lrange [farthest $samples $others] 1 2]]]
  }
  set points $moved
  set reach [lindex [farthest $samples $points] 0]
  set still_weak [count_weak [sample_groups $points]]
  if {$still_weak < [lindex $best 0] || ($still_weak == [lindex $best 0] && $reach < [lindex $best 1])} {
    set best [list $still_weak $reach $points]
  }
  puts [format "spare: round %d, %d weak points moved, logic area within %.1f um of a point" \
    $round [llength $weak] [expr {$reach / $units}]]
}
lassign $best weak_count reach points
if {$weak_count > 0} {
  puts "spare: $weak_count points keep less than a quarter of the mean share of the logic area"
}

# Place the clusters
set cluster 0
set counts {}
set centres {}
foreach group [sample_groups $points] {point_x point_y} $points {
  set point [microns [list $point_x $point_y]]

  # Place the tie cell nearest to the point
  set tie_site [nearest_site $point_x $point_y [$tie_master getWidth] [expr {30 * $units}]]
  if {$tie_site eq ""} {
    error "spare: no free site within 30 um of $point"
  }
  set prefix [format "%sc%02d" $spare_prefix $cluster]
  set tie [place_cell $block $tie_master ${prefix}_tie $tie_site]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  [$tie findITerm L] connect $tie_net
  lassign $tie_site cost anchor_x anchor_y
  set anchor_x [expr {$anchor_x + [$tie_master getWidth] / 2}]
  set anchor_y [expr {$anchor_y + [row_height_at $anchor_y] / 2}]
  set tie_box [$tie getBBox]
  set cluster_box [list [$tie_box xMin] [$tie_box yMin] [$tie_box xMax] [$tie_box yMax]]

  # Pack the spares around the tie and tie their inputs low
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
      set cell_box [$inst getBBox]
      lassign $cluster_box x_min y_min x_max y_max
      set cluster_box [list [expr {min($x_min, [$cell_box xMin])}] [expr {min($y_min, [$cell_box yMin])}] \
        [expr {max($x_max, [$cell_box xMax])}] [expr {max($y_max, [$cell_box yMax])}]]
      dict incr counts [$master getName]
    }
  }
  lassign $cluster_box x_min y_min x_max y_max
  lappend centres [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]
  puts [format "spare: %s at %s for the point at %s, %.1f x %.1f um, %.0f um2 of logic area nearest" $prefix \
    [microns [lrange $centres end-1 end]] $point [expr {double($x_max - $x_min) / $units}] \
    [expr {double($y_max - $y_min) / $units}] [expr {[llength $group] / 2 * $placement_grid * $placement_grid}]]
  incr cluster
}

# Measure the reach of the clusters
lassign [farthest $samples $centres] worst worst_x worst_y
puts [format "spare: the logic area lies within %.1f um of a cluster centre, the farthest sample at %s" \
  [expr {$worst / $units}] [microns [list $worst_x $worst_y]]]

# Connect the supplies of the spares
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect

# Mark the clusters and the revision cells dont_touch
# Placement repair otherwise gives every tie load a tie cell of its own, and moves or removes
# the revision ties. The spare flops stay free, because the clock tree stops at a dont_touch
# flop, and their inputs hang on marked nets.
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
foreach inst $revision_cells {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
puts "spare: $marked cells and their tie nets marked dont_touch, and [llength $revision_cells] revision cells with their nets"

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
