# Hand-off views

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set constraints_only [setting_from_env CONSTRAINTS_ONLY 0]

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

# A run for a further mode or grade writes only its constraints.
if {!$constraints_only} {
  # Write the netlist without taps and fill
  write_verilog -remove_cells [concat $tap_master $fill_cells] $view_dir/$design.v
  puts "views: $view_dir/$design.v"

  # Write the abstract
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  puts "views: $view_dir/$design.lef"

  # Extract the parasitics
  # The platform's rules hold one model, so every corner gets the same wires and the corners
  # differ only in their cells.
  extract_parasitics -ext_model_file $extraction_rules
  foreach corner {slow fast typical} {
    write_spef $view_dir/${design}_$corner.spef
    puts "views: $view_dir/${design}_$corner.spef"
  }
}

# Write the constraints as built
# The port budgets name the register at the mean clock arrival, which the wires decide, so the
# slow corner's parasitics are read first.
read_spef $view_dir/${design}_slow.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set view_sdc $view_dir/[file tail $sdc_file]
write_sdc $view_sdc
puts "views: $view_sdc"
