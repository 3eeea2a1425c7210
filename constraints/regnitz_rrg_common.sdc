# Regnitz-RRG timing shared by all modes

# Use the built tree once it exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Clock margins
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views exist at the typical corner only, so their delays carry 10% each way.
foreach macro {fakeram_256x64 fakeram7_64x28 fakeregfile_64x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# Composite input
set composite_inputs [get_ports {composite_valid composite_start composite_link[*] composite_sample[*]}]
set_input_delay {*}$core_edge -max 330 $composite_inputs
set_input_delay {*}$core_edge -min 0 $composite_inputs

# Symbol input
set symbol_inputs [get_ports {symbol_valid symbol_index[*] symbol_link[*]}]
set_input_delay {*}$core_edge -max 375 $symbol_inputs
set_input_delay {*}$core_edge -min 0 $symbol_inputs
set_output_delay {*}$core_edge -max 375 [get_ports symbol_ready]
set_output_delay {*}$core_edge -min 0 [get_ports symbol_ready]

# Residual output
set residual_outputs [get_ports {residual_valid residual_start residual_link[*] residual_sample[*]}]
set_output_delay {*}$core_edge -max 330 $residual_outputs
set_output_delay {*}$core_edge -min 0 $residual_outputs

# APB and interrupt
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_input_delay {*}$apb_edge -max 4000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# Scan ports
# Chain 0 holds the pclk flops and chains 1 to 15 the clk flops. Each chain's pins take the
# budget of the data ports on its clock, in every mode, so that their hold checks stay.
set core_scan_in {}
set core_scan_out {}
for {set chain 1} {$chain < 16} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$apb_edge -max 4000 [get_ports {scan_in[0]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$apb_edge -max 4000 [get_ports {scan_out[0]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$core_edge -max 330 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 330 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out

# Clock domain crossings
# clk and pclk are asynchronous. Every word that crosses is held until a two-flop synchronizer
# on the far side qualifies it, two or more core periods later, so one core period bounds it.
# One layout serves both speed grades, so the bound is the faster grade's period, 769.2 ps.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 769.2
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 769.2
# Hold between the domains has no meaning, since the synchronizer decides the capturing edge.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
