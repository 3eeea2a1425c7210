# Regnitz-RRG functional mode, 1.3 GHz grade
# The hub's faster line needs one output every two cycles at 650 Msps, so this grade runs the
# core clock at 769.2 ps. A speed grade changes only the core period, which is set here and
# nowhere else; the clocks, modes and port budgets are in the files this one sources. The layout
# is built against this grade and signed off in both.
set core_period 769.2

source [file join [file dirname [info script]] regnitz_rrg_func_mode.sdc]
