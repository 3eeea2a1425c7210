# Timing model of one corner

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set model_corner [setting_from_env MODEL_CORNER slow]
set view_dir $run_dir/views

# Read the one corner alone
# With both corners loaded, a fast model gets the slow clock-to-output delays.
if {$model_corner eq "fast"} {
  set model_libraries $fast_liberty_files
} else {
  set model_libraries $liberty_files
}
foreach liberty $model_libraries {
  read_liberty $liberty
}
read_db $run_dir/final.odb
read_spef $view_dir/${design}_$model_corner.spef

# Copy the constraints without their port drivers
# A driving cell on the clock port would be counted into every arc of the model, and the
# integrator's own drivers take its place.
set model_sdc_dir $view_dir/model_sdc_$model_corner
file mkdir $model_sdc_dir
foreach constraint_file [glob [file dirname $sdc_file]/*.sdc] {
  set input [open $constraint_file]
  set output [open $model_sdc_dir/[file tail $constraint_file] w]
  foreach line [split [read $input] "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
      puts $output $line
    }
  }
  close $input
  close $output
}
set ::clock_tree_built 1
read_sdc $model_sdc_dir/[file tail $sdc_file]

write_timing_model -library_name ${design}_$model_corner $view_dir/${design}_$model_corner.lib
puts "views: $view_dir/${design}_$model_corner.lib"
