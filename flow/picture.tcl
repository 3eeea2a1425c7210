# Layout picture

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
set picture_def [setting_from_env PICTURE_DEF $run_dir/place.def]
set picture_file [setting_from_env PICTURE_FILE $run_dir/place.png]
read_def $picture_def

# Highlight the spare cells and the revision cells
set highlights {}
set revision_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string first $spare_prefix [$inst getName]] == 0} {
    lappend highlights [list gui::highlight_inst [$inst getName] 1]
  } elseif {[string match $spare_revision_cells [$inst getName]]} {
    lappend highlights [list gui::highlight_inst [$inst getName] 3]
    incr revision_cells
  }
}
puts "picture: [expr {[llength $highlights] - $revision_cells}] spare cells and $revision_cells revision cells highlighted"

# Draw the cells and macros without the grid
# Highlights exist only in the graphical view, so the picture is saved from a short session
# of it that closes again.
set drawing [list save_image -resolution 0.15 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Instances/Names} false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $picture_file]
gui::show [join [concat $highlights [list gui::fit $drawing gui::hide]] "\n"] false
puts "picture: $picture_file"
