# Regnitz-RRG-T sign-off, the tall derivative of release 2.0, 1.3 GHz grade
include = ["signoff/regnitz_rrg_t_1300.limits.toml", "signoff/regnitz_rrg_common.toml", "signoff/regnitz_rrg_t_layout.toml"]
design = "design_1300.json"

[[mode]]
name = "func"
sdc = ["constraints/regnitz_rrg_1300_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/regnitz_rrg_shift.sdc"]
