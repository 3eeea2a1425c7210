# Hand-off views

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

define_corners slow fast
foreach liberty $liberty_files {
  read_liberty -corner slow $liberty
}
foreach liberty $fast_liberty_files {
  read_liberty -corner fast $liberty
}
read_db $run_dir/final.odb
set view_dir $run_dir/views
file mkdir $view_dir

# Write the netlist without taps and fill
write_verilog -remove_cells [concat $tap_master $fill_cells] $view_dir/$design.v
puts "views: $view_dir/$design.v"

# Write the abstract
write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
puts "views: $view_dir/$design.lef"

# Extract the parasitics
# The platform's rules hold one model, so both corners get the same wires and differ
# only in their cells.
extract_parasitics -ext_model_file $extraction_rules
foreach corner {slow fast} {
  write_spef $view_dir/${design}_$corner.spef
  puts "views: $view_dir/${design}_$corner.spef"
}

# Write the constraints as built
read_spef $view_dir/${design}_slow.spef
set ::clock_tree_built 1
read_sdc $sdc_file
write_sdc $view_dir/$design.sdc
puts "views: $view_dir/$design.sdc"
