# Regnitz-RRG scan shift mode

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]

# scan_mode is held high through the whole test, so the resets come straight from the pins.
set_case_analysis 1 [get_ports scan_mode]
# scan_enable is high while the chains shift, which selects scan data at every flop and forces
# the root clock gates open.
set_case_analysis 1 [get_ports scan_enable]

source [file join [file dirname [info script]] regnitz_rrg_common.sdc]

# Resets from the tester
# With scan_mode high the synchronizers are bypassed and the tester drives rst_n and presetn in
# step with the shift clocks, so they are timed as inputs of both domains with the APB budget.
set reset_inputs [get_ports {rst_n presetn}]
set_input_delay {*}$core_edge -max 4000 $reset_inputs
set_input_delay {*}$core_edge -min 0 $reset_inputs
set_input_delay {*}$apb_edge -max 4000 -add_delay $reset_inputs
set_input_delay {*}$apb_edge -min 0 -add_delay $reset_inputs
