# Regnitz-RRG quad functional mode, 1.3 GHz grade
# The top's layout is built against this grade and signed off in both. A speed grade changes
# only the core period, which is set here and nowhere else.
set core_period 769.2

source [file join [file dirname [info script]] regnitz_rrg_quad_func_mode.sdc]
