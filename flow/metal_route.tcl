# Metal-only routing

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
file mkdir $run_dir
set patched_def $::env(PATCHED_DEF)
set route_nets_file $::env(ROUTE_NETS)
set route_layers [setting_from_env ROUTE_LAYERS $signal_layers]
lassign [split $route_layers -] bottom_layer top_layer
set scratch_def $run_dir/metal_route_scratch.def
file delete -force $scratch_def

# Time each step
proc report_step_time {step} {
  set now [clock milliseconds]
  puts [format "metal_route: %-14s %6.1f s" $step [expr {($now - $::step_start) / 1000.0}]]
  set ::step_start $now
}
set step_start [clock milliseconds]

# Read the libraries and the patched layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $patched_def
set block [ord::get_db_block]
set cell_count [llength [$block getInsts]]
report_step_time read

# Check the nets to route
set route_names [dict create]
set channel [open $route_nets_file]
foreach line [split [read $channel] \n] {
  set name [string trim $line]
  if {$name ne ""} {
    dict set route_names $name 1
  }
}
close $channel
if {[dict size $route_names] == 0} {
  error "metal_route: $route_nets_file names no net"
}
foreach name [dict keys $route_names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal_route: net $name is not in $patched_def"
  }
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getSWires]] > 0} {
    error "metal_route: net $name already has wiring in $patched_def"
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    error "metal_route: net $name has fewer than two pins, so there is nothing to route"
  }
}
puts "metal_route: [dict size $route_names] nets to route on $route_layers"

# Hold every other routed net as special wiring
# The router moves regular wires of other nets to make way, whatever their wire type or
# dont_touch mark, so each such net keeps its exact shapes as special wires, which no step
# may move.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held_count 0
set held_boxes 0
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $route_names [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open_nets [$net getName]
    }
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr held_boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held_count
}
puts "metal_route: $held_count nets held with $held_boxes shapes"
if {[llength $open_nets] > 0} {
  error "metal_route: [llength $open_nets] unlisted nets have pins and no wire, such as [lrange $open_nets 0 4]"
}
report_step_time hold

# Route the listed nets globally
set_routing_layers -signal $route_layers
global_route -congestion_report_file $run_dir/metal_route_congestion.rpt -verbose
report_step_time global_route

# Route them in detail
set drc_report $run_dir/metal_route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1
report_step_time detailed_route

# Check the result
# The router may cure an antenna with a new cell, which a metal-only change must not have.
set channel [open $drc_report]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "metal_route: $violations router violations"
set unrouted {}
foreach name [dict keys $route_names] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
set antennas [check_antennas -report_file $run_dir/metal_route_antennas.rpt]
puts "metal_route: $antennas antenna violations"
report_step_time check
if {[llength [$block getInsts]] != $cell_count} {
  error "metal_route: the router changed the cell count from $cell_count to [llength [$block getInsts]]"
}
if {[llength $unrouted] > 0} {
  error "metal_route: [llength $unrouted] nets left unrouted, such as [lrange $unrouted 0 4]"
}
if {$violations > 0} {
  error "metal_route: $violations router violations in $drc_report"
}

write_def $scratch_def
report_step_time write
