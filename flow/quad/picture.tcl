# Quad layout picture

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $slot_lef
set picture_def [setting_from_env PICTURE_DEF $run_dir/place.def]
set picture_file [setting_from_env PICTURE_FILE $run_dir/place.png]
read_def $picture_def

# Highlight the interface registers and the lock-up latches
set highlights {}
set counts [dict create registers 0 latches 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp $register_pattern $master]} {
    lappend highlights [list gui::highlight_inst [$inst getName] 1]
    dict incr counts registers
  } elseif {[string match $lockup_latch_pattern $master]} {
    lappend highlights [list gui::highlight_inst [$inst getName] 3]
    dict incr counts latches
  }
}
puts "picture: [dict get $counts registers] registers and [dict get $counts latches] lock-up latches highlighted"

# Draw the cells, slots and pads without the rails and straps
set drawing [list save_image -resolution 0.5 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Instances/Names} false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $picture_file]
gui::show [join [concat $highlights [list gui::fit $drawing gui::hide]] "\n"] false
puts "picture: $picture_file"
