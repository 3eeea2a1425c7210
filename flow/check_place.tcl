# Placement gate

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

foreach liberty $liberty_files {
  read_liberty $liberty
}
set gate_stage [setting_from_env GATE_STAGE scan_stitch]
read_db $run_dir/$gate_stage.odb

set failures {}

# Read the constraints and keep every warning
with_output_to_variable sdc_report {
  read_sdc $sdc_file
}
foreach line [split $sdc_report "\n"] {
  if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
    lappend failures "constraint: $line"
  }
}
puts "gate: [file tail $sdc_file] read"

# Look for unconstrained endpoints, unclocked registers and loops
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
set setup_lines [lsearch -all -inline -not -exact [split $setup_report "\n"] ""]

# Leave out the spare flops, whose clock pins are tied low on purpose
set spare_pins [lsearch -all -inline -regexp $setup_lines "^\\s*$spare_prefix"]
if {[llength $spare_pins] > 0} {
  set setup_lines [lsearch -all -inline -not -regexp $setup_lines "^\\s*$spare_prefix"]
  set setup_lines [lsearch -all -inline -not -exact $setup_lines \
    "Warning: There are [llength $spare_pins] unclocked register/latch pins."]
  puts "gate: [llength $spare_pins] clock pins of spare flops left unclocked"
}
foreach line [lrange $setup_lines 0 9] {
  lappend failures "timing: [string trim $line]"
}
puts "gate: timing checks done"

# Check every macro: placed, fixed, upright, inside the core, on the grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro: $name stands [$inst getOrient], not R0 or MY"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  lassign [$inst getOrigin] origin_x origin_y
  if {$origin_x % $grid != 0 || $origin_y % $grid != 0} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
}
if {[llength $macros] != 10} {
  lappend failures "macro: [llength $macros] macros found, 10 expected"
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set box_a [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set box_b [[lindex $macros $second] getBBox]
    if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
      lappend failures "macro: [[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
    }
  }
}
puts "gate: [llength $macros] macros checked"

# Check that every supply pin is on its net
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    } elseif {[$net getSigType] ne $type} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
if {$supply_pins == 0} {
  lappend failures "supply: no supply pins found"
}
puts "gate: $supply_pins supply pins checked"

# Report and stop on any failure
foreach failure [lrange $failures 0 19] {
  puts "gate failure: $failure"
}
if {[llength $failures] > 0} {
  error "gate: [llength $failures] failures in $gate_stage with [file tail $sdc_file]"
}
puts "gate: $gate_stage passes with [file tail $sdc_file]"
