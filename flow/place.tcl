# Global placement

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

foreach liberty $liberty_files {
  read_liberty $liberty
}
read_db $run_dir/scan_insert.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the cells
global_placement -timing_driven -density $place_density

write_db $run_dir/global_place.odb
write_def $run_dir/global_place.def
