# Regnitz-RRG quad functional mode, 1.2 GHz grade
# A speed grade changes only the core period, which is set here and nowhere else.
set core_period 833.3

source [file join [file dirname [info script]] regnitz_rrg_quad_func_mode.sdc]
