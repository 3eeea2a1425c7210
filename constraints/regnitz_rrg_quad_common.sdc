# Regnitz-RRG quad timing shared by all modes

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
# The slots' timing models have views at all three corners, so they take the same 5% as cells.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the top's own registers
# The slots' pins are macro pins, which the mean leaves out, so on clk the mean is that of the
# interface registers and lock-up latches, whose branches are balanced against the slots'
# internal registers. On pclk the top's only registers are the lock-up latches of chain 0.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# Count the APB budgets from the pclk latches in the layout tool too
# Its copy of the helper takes edge-triggered registers alone and so finds no pclk register after
# the tree. The latches are balanced within a few ps, so the first of them stands in for the one
# that the helper picks elsewhere.
if {[llength $apb_edge] == 2 && [info exists ::clock_tree_built] && $::clock_tree_built} {
  set apb_latches [lsort [lmap pin [all_registers -level_sensitive -clock pclk -clock_pins] {get_full_name $pin}]]
  if {[llength $apb_latches] > 0} {
    lappend apb_edge -reference_pin [get_pins [lindex $apb_latches 0]]
  }
}

# Composite inputs
set composite_inputs [get_ports {composite_valid[*] composite_start[*] composite_link[*] composite_sample[*]}]
set_input_delay {*}$core_edge -max 330 $composite_inputs
set_input_delay {*}$core_edge -min 0 $composite_inputs

# Symbol inputs and ready
set symbol_inputs [get_ports {symbol_valid[*] symbol_index[*] symbol_link[*]}]
set_input_delay {*}$core_edge -max 375 $symbol_inputs
set_input_delay {*}$core_edge -min 0 $symbol_inputs
set_output_delay {*}$core_edge -max 375 [get_ports {symbol_ready[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {symbol_ready[*]}]

# Residual outputs
set residual_outputs [get_ports {residual_valid[*] residual_start[*] residual_link[*] residual_sample[*]}]
set_output_delay {*}$core_edge -max 330 $residual_outputs
set_output_delay {*}$core_edge -min 0 $residual_outputs

# APB and interrupts
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq[*]}]
set_input_delay {*}$apb_edge -max 4000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# Scan ports
# Chain 0 runs through the slots' pclk flops and chains 1 to 15 through their clk flops. Each
# chain's pins take the budget of the data ports on its clock, in every mode, so that their
# hold checks stay.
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
