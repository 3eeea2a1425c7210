# Timing model of one corner

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set model_corner [setting_from_env MODEL_CORNER slow]
set model_name [setting_from_env MODEL_NAME ${design}_$model_corner]
set free_scan_enable [setting_from_env MODEL_FREE_SCAN_ENABLE 0]
set view_dir $run_dir/views

# Read the one corner alone
# With several corners loaded, a fast model gets the slow clock-to-output delays.
switch $model_corner {
  slow {set model_libraries $liberty_files}
  fast {set model_libraries $fast_liberty_files}
  typical {set model_libraries $typical_liberty_files}
  default {
    puts "views: FAIL MODEL_CORNER is $model_corner, not slow, fast or typical"
    exit 1
  }
}
foreach liberty $model_libraries {
  read_liberty $liberty
}
read_db $run_dir/final.odb
read_spef $view_dir/${design}_$model_corner.spef

# Copy the constraints without their port drivers
# A driving cell on the clock port would be counted into every arc of the model, and the
# integrator's own drivers take its place.
# A model for both modes also leaves scan_enable free, so that it holds the arcs of scan_enable
# itself. scan_mode stays at 0: freed, it lets the raw resets past their synchronizers, which
# adds arcs from rst_n and presetn that neither mode has.
set model_sdc_dir $view_dir/model_sdc_$model_name
set freed_lines 0
file mkdir $model_sdc_dir
foreach constraint_file [glob [file dirname $sdc_file]/*.sdc] {
  set input [open $constraint_file]
  set output [open $model_sdc_dir/[file tail $constraint_file] w]
  foreach line [split [read $input] "\n"] {
    set statement [string trim $line]
    if {[string match "set_driving_cell *" $statement]} {
      continue
    }
    if {$free_scan_enable && [regexp {^set_case_analysis +[01] +\[get_ports +scan_enable\]} $statement]} {
      incr freed_lines
      continue
    }
    puts $output $line
  }
  close $input
  close $output
}
if {$free_scan_enable && $freed_lines == 0} {
  puts "views: FAIL no case analysis on scan_enable found to drop in [file dirname $sdc_file]"
  exit 1
}
set ::clock_tree_built 1
read_sdc $model_sdc_dir/[file tail $sdc_file]

write_timing_model -library_name $model_name -cell_name $design $view_dir/$model_name.lib
puts "views: $view_dir/$model_name.lib"
