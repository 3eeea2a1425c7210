# Slot insertion delay

# Read the slot model's insertion delay at a clock pin
# The model gives the shortest and longest paths from the pin to the block's registers as its
# min_clock_tree_path and max_clock_tree_path tables. Their first entries, at an ideal edge, are
# read from the Liberty text, and the mean is midway between them, in ps.
proc slot_insertion {liberty pin_name} {
  set channel [open $liberty]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "slot insertion: no pin $pin_name in $liberty"
  }
  set found [dict create]
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\([^)]*\) \{\s*values\("([-\d.]+)} $text -> value]} {
      error "slot insertion: no $kind at $pin_name in $liberty"
    }
    dict set found $kind $value
  }
  set shortest [dict get $found min_clock_tree_path]
  set longest [dict get $found max_clock_tree_path]
  return [list $shortest $longest [expr {($shortest + $longest) / 2.0}]]
}

# Group the top's registers by slot
# A register of the slot ports (register_slot_pattern) belongs to its slot, and any other, such
# as the reset synchronizer, to the slot whose clock pin is nearest. Returns {index instances}.
proc register_groups {} {
  global slot_master register_pattern register_slot_pattern
  set block [ord::get_db_block]
  set pins [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slot_master} {
      regexp {(\d+)\D*$} [$inst getName] -> index
      dict set pins $index [lrange [[$inst findITerm clk] getAvgXY] 1 2]
    }
  }
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![regexp $register_pattern [[$inst getMaster] getName]]} {
      continue
    }
    if {![regexp $register_slot_pattern [$inst getName] -> index]} {
      lassign [$inst getLocation] x y
      set best ""
      dict for {slot place} $pins {
        set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set index $slot
        }
      }
    }
    dict lappend groups $index $inst
  }
  return $groups
}
