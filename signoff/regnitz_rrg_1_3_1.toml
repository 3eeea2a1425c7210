# Regnitz-RRG sign-off of release 1.3.1, 1.2 GHz grade
include = ["signoff/regnitz_rrg.limits.toml", "signoff/regnitz_rrg_common.toml", "signoff/regnitz_rrg_layout_1_3_1.toml"]
design = "eco/design.json"

[[mode]]
name = "func"
sdc = ["constraints/regnitz_rrg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/regnitz_rrg_shift.sdc"]

# Timing of the ECO
# Hold at FF stays at 5 ps or more, and setup no more than 5 ps under 1.3's +91.1 ps at 833.3 ps
# (run record13).
[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "setup_slack_ns"
min = 0.0861
