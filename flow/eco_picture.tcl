# Picture of the ECO cells

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $run_dir/final.def

# Keep only the SRAMs and the cells that the ECO added
# The picture is drawn from a scratch copy, so the cells of 1.0 are deleted to let the new ones
# stand out. The added cells are those that the release's DEF does not hold, fill aside.
set released [dict create]
set channel [open [setting_from_env START_DEF ""]]
set in_components 0
while {[gets $channel line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
    dict set released [string map {\\ {}} $name] 1
  }
}
close $channel
set block [ord::get_db_block]
set added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[dict exists $released [string map {\\ {}} [$inst getName]]] ||
      [[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    odb::dbInst_destroy $inst
  } else {
    incr added
  }
}
puts "eco_picture: $added added cells drawn"

save_image -resolution 0.1 \
  -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Clock} false} \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Instances/Names} false} \
  [setting_from_env PICTURE_FILE $run_dir/eco_cells.png]
