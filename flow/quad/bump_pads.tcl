# Bump pads

# Draw the chip's bump pads on the pad layer and join them
# Each pad is 16 um square at its bump, on the net of the bump, and lands through V9 arrays on
# every M9 strap of its net beneath it: a slot's strap pins or the top's own straps in the gaps.
# The pads of one net are joined on the pad layer by a comb: VDD pads reach east to a bar in
# the channel beside their column and VSS pads west to one, the VDD bars meet a bar along the
# south margin and the VSS bars one along the north margin.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set pad [$tech findLayer $pad_layer]
set m9 [$tech findLayer M9]
set v9 [$tech findLayer V9]
set die [$block getDieArea]
proc um {value} {
  return [expr {round($value * $::units)}]
}

# Set the pad comb's measures
# Every two shapes of the pad layer keep 3 um apart, its spacing for shapes wider than 12 um,
# since a bar with a pad's stub on it counts as wide. Two bars and their clearances fill the
# 24 um between two columns of pads.
set pad_clearance 3.0
set bar_width 7.5
set spine_width 3.0
set spine_inset 0.5

# Find the bumps whose pads lie inside the die
set half [expr {$pad_size / 2}]
lassign $bump_origin origin_x origin_y
lassign $bump_pitch pitch_x pitch_y
set die_x [expr {double([$die xMax]) / $units}]
set die_y [expr {double([$die yMax]) / $units}]
set first_column [expr {int(ceil(($half - $origin_x) / $pitch_x))}]
set last_column [expr {int(floor(($die_x - $half - $origin_x) / $pitch_x))}]
set first_row [expr {int(ceil(($half - $origin_y) / $pitch_y))}]
set last_row [expr {int(floor(($die_y - $half - $origin_y) / $pitch_y))}]
set bumps {}
for {set column $first_column} {$column <= $last_column} {incr column} {
  for {set row $first_row} {$row <= $last_row} {incr row} {
    set net [expr {($column + $row) % 2 == 0 ? $power_net : $ground_net}]
    lappend bumps [list $column $row [expr {$origin_x + $column * $pitch_x}] [expr {$origin_y + $row * $pitch_y}] $net]
  }
}
puts "pads: [llength $bumps] bumps in columns $first_column to $last_column and rows $first_row to $last_row"

# Collect the M9 straps of each net: the top's own and the slots' pins
proc strap_boxes {net_name {own_only 0}} {
  global block m9
  set boxes {}
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$own_only || ![[$inst getMaster] isBlock]} {
      continue
    }
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m9} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return $boxes
}
set straps [dict create $power_net [strap_boxes $power_net] $ground_net [strap_boxes $ground_net]]
set own_straps [dict create $power_net [strap_boxes $power_net 1] $ground_net [strap_boxes $ground_net 1]]

# Make a V9 array of the given size once
# The kit's deck wants V9 cuts of exactly 0.04 um, 0.057 um apart, each enclosed by 0.02 um of M9
# and of the pad on two opposite sides. The cuts stand 0.114 um apart, as the grid's V8 does.
set cut_size [um 0.040]
set cut_pitch [um 0.114]
set cut_enclosure [um 0.020]
proc v9_array {columns rows} {
  global block v9 m9 pad cut_size cut_pitch cut_enclosure
  set name "pad_v9_${columns}x${rows}"
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set via [odb::dbVia_create $block $name]
  set params [odb::dbViaParams]
  $params setBottomLayer $m9
  $params setCutLayer $v9
  $params setTopLayer $pad
  $params setXCutSize $cut_size
  $params setYCutSize $cut_size
  $params setXCutSpacing [expr {$cut_pitch - $cut_size}]
  $params setYCutSpacing [expr {$cut_pitch - $cut_size}]
  $params setXBottomEnclosure $cut_enclosure
  $params setYBottomEnclosure 0
  $params setXTopEnclosure 0
  $params setYTopEnclosure $cut_enclosure
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  $via setViaParams $params
  return $via
}

# Land a pad-layer rectangle on the M9 straps beneath it through V9 arrays
set arrays 0
set cuts 0
# Each array keeps 0.04 um inside the overlap, twice the enclosure, so that the arrays of two
# shapes that abut on one strap keep V9's spacing.
set landing_margin [um 0.040]
proc land_on_straps {swire box straps} {
  global cut_size cut_pitch landing_margin arrays cuts
  lassign $box x1 y1 x2 y2
  foreach strap $straps {
    lassign $strap sx1 sy1 sx2 sy2
    set ox1 [expr {max($x1, $sx1) + $landing_margin}]
    set oy1 [expr {max($y1, $sy1) + $landing_margin}]
    set ox2 [expr {min($x2, $sx2) - $landing_margin}]
    set oy2 [expr {min($y2, $sy2) - $landing_margin}]
    if {$ox2 - $ox1 < $cut_size || $oy2 - $oy1 < $cut_size} {
      continue
    }
    set columns [expr {($ox2 - $ox1 - $cut_size) / $cut_pitch + 1}]
    set rows [expr {($oy2 - $oy1 - $cut_size) / $cut_pitch + 1}]
    odb::dbSBox_create $swire [v9_array $columns $rows] [expr {($ox1 + $ox2) / 2}] [expr {($oy1 + $oy2) / 2}] STRIPE
    incr arrays
    incr cuts [expr {$columns * $rows}]
  }
}

# Draw each pad and its arrays
# The pads are also the top's supply pins, one pin of each net a pad.
set pad_wires [dict create]
set pad_terms [dict create]
foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  dict set pad_wires $net_name [odb::dbSWire_create $net ROUTED]
  set term [$block findBTerm $net_name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $net_name]
  }
  $term setSigType [$net getSigType]
  $term setIoType INOUT
  $term setSpecial
  dict set pad_terms $net_name $term
}
foreach bump $bumps {
  lassign $bump column row x y net_name
  set swire [dict get $pad_wires $net_name]
  set x1 [um [expr {$x - $half}]]
  set y1 [um [expr {$y - $half}]]
  set x2 [um [expr {$x + $half}]]
  set y2 [um [expr {$y + $half}]]
  odb::dbSBox_create $swire $pad $x1 $y1 $x2 $y2 STRIPE
  set pin [odb::dbBPin_create [dict get $pad_terms $net_name]]
  odb::dbBox_create $pin $pad $x1 $y1 $x2 $y2
  $pin setPlacementStatus FIRM
  land_on_straps $swire [list $x1 $y1 $x2 $y2] [dict get $straps $net_name]
}
puts "pads: [llength $bumps] pads on $pad_layer, $arrays V9 arrays of $cuts cuts"

# Join the pads of each net on the pad layer
# The bars abut the margin bars, so that no strap gets two arrays in one place, and both land on
# the top's own M9 straps beneath them, which feeds the margins' rows from the bumps above.
proc join_shape {net_name x1 y1 x2 y2} {
  global pad_wires pad own_straps
  set swire [dict get $pad_wires $net_name]
  odb::dbSBox_create $swire $pad $x1 $y1 $x2 $y2 STRIPE
  land_on_straps $swire [list $x1 $y1 $x2 $y2] [dict get $own_straps $net_name]
}
set columns_x {}
foreach bump $bumps {
  lappend columns_x [lindex $bump 2]
}
set columns_x [lsort -real -unique $columns_x]
set low_y [expr {$spine_inset + $spine_width}]
set high_y [expr {$die_y - $spine_inset - $spine_width}]
join_shape $power_net 0 [um $spine_inset] [$die xMax] [um $low_y]
join_shape $ground_net 0 [um $high_y] [$die xMax] [um [expr {$die_y - $spine_inset}]]
set bars 0
foreach column_x $columns_x {
  # A VDD bar east of the column, for its VDD pads
  set bar_x [expr {$column_x + $half + $pad_clearance}]
  if {$bar_x + $bar_width <= $die_x} {
    join_shape $power_net [um $bar_x] [um $low_y] [um [expr {$bar_x + $bar_width}]] \
      [um [expr {$high_y - $pad_clearance}]]
    incr bars
  }
  # A VSS bar west of the column, for its VSS pads
  set bar_x [expr {$column_x - $half - $pad_clearance - $bar_width}]
  if {$bar_x >= 0} {
    join_shape $ground_net [um $bar_x] [um [expr {$low_y + $pad_clearance}]] [um [expr {$bar_x + $bar_width}]] \
      [um $high_y]
    incr bars
  }
}
set stubs 0
foreach bump $bumps {
  lassign $bump column row x y net_name
  if {$net_name eq $power_net} {
    set stub_x1 [expr {$x + $half}]
    set stub_x2 [expr {$x + $half + $pad_clearance}]
  } else {
    set stub_x1 [expr {$x - $half - $pad_clearance}]
    set stub_x2 [expr {$x - $half}]
  }
  if {$stub_x1 < 0 || $stub_x2 > $die_x} {
    continue
  }
  odb::dbSBox_create [dict get $pad_wires $net_name] $pad [um $stub_x1] [um [expr {$y - $half}]] \
    [um $stub_x2] [um [expr {$y + $half}]] STRIPE
  incr stubs
}
puts "pads: $bars bars and $stubs stubs join the pads, $arrays V9 arrays of $cuts cuts in all"
