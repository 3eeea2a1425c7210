# Regnitz-RRG quad sign-off, four tall slots in a row above the hardened block, 1.3 GHz grade
include = ["signoff/regnitz_rrg_quad_1300.limits.toml", "signoff/regnitz_rrg_quad_layout.toml"]
design = "design_quad_1300.json"

# The block's whole run in the same grade, which the check levels and the slots' power read
[vars]
block_run = "build/signoff/regnitz_rrg_t_1300"

[[mode]]
name = "func"
sdc = ["constraints/regnitz_rrg_quad_1300_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/regnitz_rrg_quad_shift.sdc"]

