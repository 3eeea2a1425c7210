# Picture of the SRAM clock gates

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

# Keep only the SRAMs, their clock gates and the buffers at their clock pins
# The picture is drawn from a scratch copy, so every other cell is deleted to let these stand out.
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match $clock_gate_pattern [[$inst getMaster] getName]]
      && [lsearch -exact $root_gates [file rootname $name]] < 0
      && ![string match "clockgate*" $name]} {
    incr kept
    continue
  }
  if {[string match sram_clock_buffer* $name]} {
    incr kept
    continue
  }
  odb::dbInst_destroy $inst
}
puts "gate_picture: $kept gates and SRAM clock buffers drawn"

save_image -resolution 0.1 \
  -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Clock} false} \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Instances/Names} false} \
  [setting_from_env PICTURE_FILE $run_dir/sram_gates.png]
