# Regnitz-RRG quad scan shift mode

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]

# scan_mode is held high through the whole test, so every slot's resets come from the pins.
set_case_analysis 1 [get_ports scan_mode]
# scan_enable is high while the chains shift, so every slot's flops take scan data.
set_case_analysis 1 [get_ports scan_enable]

source [file join [file dirname [info script]] regnitz_rrg_quad_common.sdc]

# Resets held off
# The resets are held inactive while the chains shift, so they are constant in this mode. Their
# asynchronous timing is judged in functional mode.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]
