# Regnitz-RRG functional mode, both speed grades
# A grade's file sets core_period (ps) and sources this one.

# Core clock
create_clock -name clk -period $core_period [get_ports clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]

# scan_mode only bypasses the reset synchronizers for test, so it is tied low here.
set_case_analysis 0 [get_ports scan_mode]
# scan_enable is low in functional operation, which selects functional data at every flop and
# leaves the root clock gates to their enables.
set_case_analysis 0 [get_ports scan_enable]

source [file join [file dirname [info script]] regnitz_rrg_common.sdc]

# Asynchronous resets
# rst_n and presetn are asserted asynchronously and reach only the reset synchronizers. A bound
# of one core period of the faster grade (769.2 ps) keeps every first stage within one edge of
# the others in both grades, and hold has no meaning for them.
set reset_inputs [get_ports {rst_n presetn}]
set_max_delay -ignore_clock_latency -from $reset_inputs 769.2
set_false_path -hold -from $reset_inputs
