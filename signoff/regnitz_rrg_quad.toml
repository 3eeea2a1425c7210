# Regnitz-RRG quad sign-off, four tall slots in a row above the hardened block, 1.2 GHz grade
include = ["signoff/regnitz_rrg_quad.limits.toml", "signoff/regnitz_rrg_quad_layout.toml"]
design = "design_quad.json"

# The block's whole run in the same grade, which the check levels and the slots' power read
[vars]
block_run = "build/signoff/regnitz_rrg_t"

[[mode]]
name = "func"
sdc = ["constraints/regnitz_rrg_quad_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/regnitz_rrg_quad_shift.sdc"]
