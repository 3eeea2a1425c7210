# Regnitz-RRG sign-off of release 1.3.1, 1.3 GHz grade
include = ["signoff/regnitz_rrg_1300.limits.toml", "signoff/regnitz_rrg_common.toml", "signoff/regnitz_rrg_layout_1_3_1.toml"]
design = "eco/design_1300.json"

[[mode]]
name = "func"
sdc = ["constraints/regnitz_rrg_1300_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/regnitz_rrg_shift.sdc"]

# The bench's own period is the 1.2 GHz grade's (eco/design_1300.json), as for 1.3. The workload
# passes at 769.2 ps, so power is measured there.
[power]
workload = "test=workload +period_ns=0.7692"

# Timing of the ECO
# Hold at FF stays at 5 ps or more, and setup no more than 5 ps under 1.3's +27.0 ps at 769.2 ps
# (run record13).
[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "setup_slack_ns"
min = 0.0220
