# Regnitz-RRG-T sign-off, the tall derivative of release 2.0, 1.2 GHz grade (the specification's)
include = ["signoff/regnitz_rrg_t.limits.toml", "signoff/regnitz_rrg_common.toml", "signoff/regnitz_rrg_t_layout.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/regnitz_rrg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/regnitz_rrg_shift.sdc"]
