# Picture of a metal-only ECO

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# Read the used spares and the rerouted nets
set used_spares [setting_from_env USED_SPARES ""]
set route_nets [setting_from_env ROUTE_NETS ""]
foreach {variable path} [list USED_SPARES $used_spares ROUTE_NETS $route_nets] {
  if {$path eq "" || ![file isfile $path]} {
    puts "metal_picture: FAIL set $variable to an existing file, not '$path'"
    exit 1
  }
}
set used [dict create]
set channel [open $used_spares]
while {[gets $channel line] >= 0} {
  set name [string trim [lindex [split $line #] 0]]
  if {$name ne ""} {
    dict set used $name 0
  }
}
close $channel

# Net names are compared without the DEF's escapes, since the list can be written either way
set rerouted [dict create]
set channel [open $route_nets]
while {[gets $channel line] >= 0} {
  set name [string trim $line]
  if {$name ne ""} {
    dict set rerouted [string map {\\ {}} $name] 0
  }
}
close $channel

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $run_dir/final.def

# Keep only the SRAMs and the used spares
# The picture is drawn from a scratch copy, so every other cell is deleted to let the spares
# stand out.
set block [ord::get_db_block]
set macros 0
set removed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    incr macros
  } elseif {[dict exists $used $name]} {
    dict set used $name 1
  } else {
    odb::dbInst_destroy $inst
    incr removed
  }
}
set missing [dict keys [dict filter $used value 0]]
if {[llength $missing] > 0} {
  puts "metal_picture: FAIL [llength $missing] used spares are not in the DEF, such as [lindex $missing 0]"
  exit 1
}
puts "metal_picture: $macros SRAMs and [dict size $used] used spares kept, $removed cells deleted"

# Keep only the wires of the rerouted nets
set cleared 0
set wired 0
foreach net [$block getNets] {
  set name [string map {\\ {}} [$net getName]]
  set wire [$net getWire]
  if {[dict exists $rerouted $name]} {
    dict set rerouted $name 1
    if {$wire ne "NULL"} {
      incr wired
    }
  } elseif {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
set missing [dict keys [dict filter $rerouted value 0]]
if {[llength $missing] > 0} {
  puts "metal_picture: FAIL [llength $missing] rerouted nets are not in the DEF, such as [lindex $missing 0]"
  exit 1
}
puts "metal_picture: [dict size $rerouted] rerouted nets kept, $wired of them with wires,\
  the wires of $cleared other nets deleted"

# Highlight the used spares in yellow and draw without the grid
# The wires keep their layer colours, which show the masks that the change costs. Highlights
# exist only in the graphical view, so the picture is saved from a short session of it that
# closes again.
set highlights {}
foreach name [dict keys $used] {
  lappend highlights [list gui::highlight_inst $name 1]
}
set picture_file [setting_from_env PICTURE_FILE $run_dir/metal_eco.png]
set drawing [list save_image -resolution 0.1 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Instances/Names} false} \
  $picture_file]
gui::show [join [concat $highlights [list gui::fit $drawing gui::hide]] "\n"] false
puts "metal_picture: $picture_file"
