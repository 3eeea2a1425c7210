# Reset delays of one corner's model

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set model_corner [setting_from_env MODEL_CORNER slow]
set model_name [setting_from_env MODEL_NAME ${design}_$model_corner]
set view_dir $run_dir/views
set reset_file [setting_from_env RESET_DELAY_FILE $view_dir/${model_name}_reset.txt]
set reset_pins [setting_from_env RESET_PINS {rst_n presetn}]
# Measure past the largest transition that a model table lists (the pin's max_transition, about
# 320 ps), so that mend_reset_arcs.py interpolates every index and never extrapolates.
set reset_slews [setting_from_env RESET_SLEWS {0 5 10 20 40 80 160 320 640}]

proc fail {text} {
  puts "reset_arcs: FAIL $text"
  exit 1
}

# Read the one corner alone
switch $model_corner {
  slow {set model_libraries $liberty_files}
  fast {set model_libraries $fast_liberty_files}
  typical {set model_libraries $typical_liberty_files}
  default {fail "MODEL_CORNER is $model_corner, not slow, fast or typical"}
}
foreach liberty $model_libraries {
  read_liberty $liberty
}
read_db $run_dir/final.odb
read_spef $view_dir/${design}_$model_corner.spef

# Read the constraints that the model was written from
set model_sdc $view_dir/model_sdc_$model_name/[file tail $sdc_file]
if {![file isfile $model_sdc]} {
  fail "no constraints of the model $model_name at $model_sdc; write the model first"
}
set ::clock_tree_built 1
read_sdc $model_sdc
puts "reset_arcs: $model_name from $model_sdc"

# Measure each reset pin's worst delay under its own bound
# The bound is a set_max_delay -ignore_clock_latency from the pin. Its delay is the bound less the
# slack, taken over every endpoint that it covers: the synchronizers' recovery checks and the
# bypass muxes' raw reset inputs, which have no check and no clock. Each input transition that a
# model table can index is set on the pin in turn.
set output [open $reset_file.tmp w]
puts $output "model $model_name corner $model_corner"
set bound_seen {}
foreach pin_name $reset_pins {
  set port [get_ports -quiet $pin_name]
  if {$port eq ""} {
    fail "the block has no port $pin_name"
  }
  foreach edge {rise fall} {
    foreach slew $reset_slews {
      set_input_transition $slew $port
      set path_ends [find_timing_paths -${edge}_from $port -path_delay max -group_path_count 1000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
      if {[llength $path_ends] == 0} {
        fail "$pin_name $edge at $slew ps: no path under the reset bound"
      }
      set worst_delay ""
      foreach path_end $path_ends {
        set endpoint [get_full_name [get_property $path_end endpoint]]
        if {![$path_end is_path_delay]} {
          fail "$pin_name $edge: path to $endpoint is timed by [$path_end check_role], not by the reset bound"
        }
        set slack [get_property $path_end slack]
        set margin [sta::time_sta_ui [$path_end margin]]
        set bound [expr {[sta::time_sta_ui [$path_end data_required_time]] + $margin}]
        if {![string is double -strict $slack] || ![string is double -strict $bound]} {
          fail "$pin_name $edge: slack '$slack' or bound '$bound' to $endpoint is no number"
        }
        if {$bound_seen eq ""} {
          set bound_seen $bound
        } elseif {abs($bound - $bound_seen) > 0.01} {
          fail "$pin_name $edge: bound of [format %.2f $bound] ps to $endpoint, not [format %.2f $bound_seen] as elsewhere"
        }
        set delay [expr {$bound - $slack}]
        if {$worst_delay eq "" || $delay > $worst_delay} {
          set worst_delay $delay
          set worst_endpoint $endpoint
        }

        # List the endpoints and their clock latency once, at the ideal transition
        if {$slew == [lindex $reset_slews 0]} {
          set latency "no clock"
          set clock [$path_end endpoint_clock]
          if {$clock ne "NULL"} {
            set instance [get_cells -of_objects [get_property $path_end endpoint]]
            foreach clock_pin [get_pins -of_objects $instance -filter "direction == input"] {
              if {[get_property $clock_pin is_clock]} {
                set latency [format "%s latency %.2f ps" [get_name $clock] [get_property $clock_pin arrival_max_rise]]
              }
            }
          }
          puts [format "reset_arcs: %s %s %s %s: arrival %.2f, check %.2f, slack %.2f, delay %.2f ps, %s" \
            $model_corner $pin_name $edge $endpoint [expr {$delay - $margin}] $margin $slack $delay $latency]
        }
      }
      puts $output [format "delay %s %s %s %.3f %s" $pin_name $edge $slew $worst_delay $worst_endpoint]
      puts [format "reset_arcs: %s %s %s at %s ps: %.2f ps to %s, worst of %d endpoints" \
        $model_corner $pin_name $edge $slew $worst_delay $worst_endpoint [llength $path_ends]]
    }
  }
}
puts $output [format "bound %.3f" $bound_seen]
puts $output end
close $output
file rename -force $reset_file.tmp $reset_file
puts "reset_arcs: $reset_file"
