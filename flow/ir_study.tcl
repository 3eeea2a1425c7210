# Static drop study

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set study_odb [setting_from_env STUDY_ODB ""]
if {$study_odb ne ""} {
  read_db $study_odb
} else {
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
set study_def [setting_from_env STUDY_DEF $run_dir/final.def]
read_def $study_def
}
set study_dir [setting_from_env STUDY_DIR $run_dir/ir_study]
file mkdir $study_dir

# Price the grid layers as sign-off does
# The platform gives M8 and M9 no resistance. Sign-off takes 0.4 ohm a square for both.
set tech [ord::get_db_tech]
set layer_ohms {M1 1.2675 V1 17.2 M2 0.8322 V2 17.2 M3 0.6539 V3 17.2 M4 0.4874 V4 11.8 M5 0.4632 V5 11.8
    M6 0.3796 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3}
foreach {layer ohms} [concat $layer_ohms [setting_from_env STUDY_OHMS ""]] {
  [$tech findLayer $layer] setResistance $ohms
}

# Power at the figures of sign-off's power check on release 2.0
# The macros take their own figures, and the cells share the rest by area, which is enough to
# compare grids, since the drop peaks at the SRAMs.
set block [ord::get_db_block]
set macro_watts [setting_from_env STUDY_MACRO_WATTS {fakeram_256x64 2.9e-3 fakeram7_64x28 3.4e-3 fakeregfile_64x64 5.36e-3}]
set cell_watts [setting_from_env STUDY_CELL_WATTS 18.4e-3]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $macro_watts [$master getName]]} {
    set watts [dict get $macro_watts [$master getName]]
  } elseif {![$master isBlock]} {
    set watts [expr {$cell_watts * [$master getWidth] * [$master getHeight] / $cell_area}]
  } else {
    error "ir study: no power for [$inst getName]"
  }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
}
set_pdnsim_net_voltage -net $power_net -voltage 0.7
set_pdnsim_net_voltage -net $ground_net -voltage 0

# Feed each net at the bump points of the layout configuration
set layout_config [setting_from_env STUDY_FEED $flow_root/signoff/regnitz_rrg_t_layout.toml]
set feed_file [open $layout_config]
set feed_net ""
set feeds [dict create]
while {[gets $feed_file line] >= 0} {
  if {[regexp {^sources\.(\w+)} $line -> name]} {
    set feed_net $name
  }
  if {$feed_net ne ""} {
    foreach {all x y} [regexp -all -inline {\["M9",\s*([0-9.]+),\s*([0-9.]+)\]} $line] {
      dict lappend feeds $feed_net [list $x $y]
    }
  }
  if {[string match {*]*} $line] && ![regexp {\["M9"} $line]} {
    set feed_net ""
  }
}
close $feed_file

set dbu [$block getDbUnitsPerMicron]
set half [expr {round(0.8 * $dbu)}]
set m9 [$tech findLayer M9]
set results {}
foreach net_name [list $power_net $ground_net] {
  # Keep the pin shapes as straps, and feed the net only at the bump points
  set net [$block findNet $net_name]
  set straps [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $straps [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  set pin [odb::dbBPin_create $port]
  foreach point [dict get $feeds $net_name] {
    lassign $point x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    odb::dbBox_create $pin $m9 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM
  puts "ir study: $net_name fed at [llength [dict get $feeds $net_name]] points"

  set voltage_file $study_dir/$net_name.csv
  analyze_power_grid -net $net_name -voltage_file $voltage_file
}

# Print the worst points by instance
foreach net_name [list $power_net $ground_net] {
  set voltage_file [open $study_dir/$net_name.csv]
  gets $voltage_file
  set worst {}
  while {[gets $voltage_file line] >= 0} {
    lassign [split $line ,] name terminal layer x y volts
    set drop [expr {$net_name eq $power_net ? 0.7 - $volts : $volts}]
    if {![dict exists $worst $name] || [dict get $worst $name] < $drop} {
      dict set worst $name $drop
    }
  }
  close $voltage_file
  set ranked [lsort -real -decreasing -stride 2 -index 1 $worst]
  foreach {name drop} [lrange $ranked 0 11] {
    puts [format "ir study: %s %.2f mV %.3f%% %s" $net_name [expr {$drop * 1000}] [expr {$drop / 0.7 * 100}] $name]
  }
}
