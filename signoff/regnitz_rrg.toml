# Regnitz-RRG sign-off, 1.2 GHz grade (the specification's)
include = ["signoff/regnitz_rrg.limits.toml", "signoff/regnitz_rrg_common.toml", "signoff/regnitz_rrg_layout_1_3.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/regnitz_rrg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/regnitz_rrg_shift.sdc"]
