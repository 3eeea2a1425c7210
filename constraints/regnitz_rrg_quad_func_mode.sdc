# Regnitz-RRG quad functional mode, both speed grades
# A grade's file sets core_period (ps) and sources this one.

# Core clock
create_clock -name clk -period $core_period [get_ports clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]

# scan_mode only bypasses the reset synchronizers for test, so it is tied low here.
set_case_analysis 0 [get_ports scan_mode]
# scan_enable is low in functional operation, so every slot's flops take functional data.
set_case_analysis 0 [get_ports scan_enable]

source [file join [file dirname [info script]] regnitz_rrg_quad_common.sdc]

# Asynchronous resets
# rst_n and presetn are asserted asynchronously. At the top they reach the symbol slices' reset
# synchronizer and every slot's own synchronizers. A bound of one core period of the faster
# grade (769.2 ps) keeps every first stage within one edge of the others, in both grades, and
# hold has no meaning for them.
set reset_inputs [get_ports {rst_n presetn}]
set_max_delay -ignore_clock_latency -from $reset_inputs 769.2
set_false_path -hold -from $reset_inputs

# Scan lock-up latches
# The latches are disabled in this mode because scan_enable is 0, so no slot's flop takes
# scan_in and nothing moves along the chains. Left in, they borrow time from each slot's scan_out
# and the setup figure reads 0, which hides the worst functional path. Their arcs and their
# checks at D are disabled apart, since the timer keeps a cell's checks when only the cell is
# named. Shift mode times the chains through them, their hold at the boundary included.
set lockup_latches [get_cells {g_chain*.u_latch.u_cell}]
set_disable_timing $lockup_latches
set_disable_timing -from CLK -to D $lockup_latches

# Core scan outputs
# scan_enable is 0 in this mode, so the chains do not shift and nothing samples scan_out. The
# last slot's chains leave it about 500 um east of the west pins, farther than a core period
# reaches, so their setup is timed in shift mode alone, at 10 ns. Their hold stays timed here.
set_false_path -setup -to $core_scan_out
