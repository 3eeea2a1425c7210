# Regnitz-RRG-T sign-off, the tall derivative of release 2.0, 1.3 GHz grade
include = ["signoff/regnitz_rrg_t_1300.limits.toml", "signoff/regnitz_rrg_common.toml", "signoff/regnitz_rrg_t_layout.toml"]
design = "design_1300.json"

[[mode]]
name = "func"
sdc = ["constraints/regnitz_rrg_1300_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/regnitz_rrg_shift.sdc"]

# The bench's own period is the 1.2 GHz grade's (design_1300.json), since its committed cases count
# 12 clk cycles a pclk period. The workload passes at 769.2 ps, so power is measured there.
[power]
workload = "test=workload +period_ns=0.7692"
