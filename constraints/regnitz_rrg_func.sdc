# Regnitz-RRG functional mode

# Core clock, 1.2 GHz
create_clock -name clk -period 833.3 [get_ports clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]

# scan_mode only bypasses the reset synchronizers for test, so it is tied low here.
set_case_analysis 0 [get_ports scan_mode]
# scan_enable is low in functional operation, which selects functional data at every flop and
# leaves the root clock gates to their enables.
set_case_analysis 0 [get_ports scan_enable]

source [file join [file dirname [info script]] regnitz_rrg_common.sdc]
