# Power from simulated activity

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count

proc fail {text} {
  puts "power: FAIL $text"
  exit 1
}

# Check the inputs
# SDC_FILE must name the grade's constraints, because the settings' default is only one of the grades.
foreach name {LAYOUT_DEF SDC_FILE ACTIVITY_FILES ACTIVITY_SCOPE} {
  if {![info exists ::env($name)]} {
    fail "set LAYOUT_DEF, SDC_FILE, ACTIVITY_FILES (name and SAIF, in pairs) and ACTIVITY_SCOPE, and SPEF_FILE where the layout is routed"
  }
}
set activities $::env(ACTIVITY_FILES)
if {[llength $activities] == 0 || [llength $activities] % 2 != 0} {
  fail "ACTIVITY_FILES must hold pairs of a name and a SAIF"
}
set spef_file [setting_from_env SPEF_FILE ""]

# Check the files
foreach path [list $::env(LAYOUT_DEF) $sdc_file {*}$typical_liberty_files {*}[dict values $activities]] {
  if {![file isfile $path]} {
    fail "missing file $path"
  }
}
if {$spef_file ne "" && ![file isfile $spef_file]} {
  fail "missing SPEF $spef_file"
}

# Read the views and the layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
foreach liberty $typical_liberty_files {
  read_liberty $liberty
}
puts "power: reading $::env(LAYOUT_DEF)"
read_def $::env(LAYOUT_DEF)
set ::clock_tree_built [expr {$spef_file ne ""}]
puts "power: reading $sdc_file"
read_sdc $sdc_file
puts "power: clk period [format %.1f [get_property [get_clocks clk] period]]"

# Read the parasitics, or estimate them from placement
if {$spef_file ne ""} {
  puts "power: reading $spef_file"
  read_spef $spef_file
} else {
  puts "power: no SPEF given, so wires are estimated from placement"
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# Report each activity in turn
# Every file covers every net of the same netlist, so each one replaces all of the last one's
# annotation. The group table gives power in watts, and its macro row holds the SRAMs.
set srams [get_cells -filter "ref_name =~ fake*"]
puts "power: [llength $srams] SRAM instances"
foreach {name activity} $activities {
  puts "power: $name from $activity"
  read_saif -scope $::env(ACTIVITY_SCOPE) $activity
  report_activity_annotation
  report_power -digits 6
  report_power -instances $srams -digits 6
  puts "power: $name done"
}
