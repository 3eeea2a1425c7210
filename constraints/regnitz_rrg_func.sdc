# Regnitz-RRG functional mode, 1.2 GHz grade
# The specification's grade. A speed grade changes only the core period, which is set here and
# nowhere else; the clocks, modes and port budgets are in the files this one sources.
set core_period 833.3

source [file join [file dirname [info script]] regnitz_rrg_func_mode.sdc]
