include = "signoff/regnitz_rrg.limits.toml"
design = "eco/design.json"

# Release 1.1, the functional ECO on the routed 1.0 layout
# -D layout=... points a partial run at a trial ECO folder.
[vars]
layout = "build/eco11/flow/final"

[files]
synth = "build/eco11/synth/regnitz_rrg.v"
def = "$layout.def"
gds = "$layout.gds"

# The 1.0 configuration's entries, copied unchanged: modes, SRAM views, port budgets, allowed
# inputs, crossings and scan
[[mode]]
name = "func"
sdc = ["constraints/regnitz_rrg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/regnitz_rrg_shift.sdc"]

# SRAM views: the kit's LEF and Liberty, and models of our own
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# Scan ports, both modes. Chain 0 carries the pclk flops and takes the APB budget; chains 1 to
# 15 carry clk flops and take the composite port's budget, so that their hold checks stay.
[[timing.port]]
name = ["scan_in[0]"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out[0]"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.330]

# Functional ports in shift mode keep their functional budgets, so that their paths stay timed
# while the chains shift at 10 ns.
[[timing.port]]
name = "composite_*"
modes = ["shift"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "symbol_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "residual_*"
modes = ["shift"]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr", "irq"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Inputs that the design does not read
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "penable"]
reason = "APB addresses are word aligned, so the byte offset is ignored; the bridge starts an access on psel and answers in the access phase whatever penable says"

[[allow]]
what = "unread_input"
names = ["pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no register has a field in bits 15:12 or 31:28, so synthesis removes the bridge's copies of those write data bits"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_registers.acknowledge", "u_registers.irq_level"]
reason = "request and acknowledge of the four-phase handshake and the interrupt level, each a register into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_apb_bridge.u_core_reset_sync.first_stage", "u_apb_bridge.u_core_reset_sync.second_stage", "u_core_reset.first_stage", "u_core_reset.second_stage"]
reason = "the core reset is asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_apb_bridge.u_apb_reset_sync.first_stage", "u_apb_bridge.u_apb_reset_sync.second_stage"]
reason = "the APB reset is asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_write", "u_apb_bridge.request_address", "u_apb_bridge.request_data"]
to = ["u_registers.access_write", "u_registers.access_address", "u_registers.access_high", "u_registers.access_low"]
reason = "the access is held stable while the request is high and is latched only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_registers.acknowledge_error", "u_registers.acknowledge_data"]
to = ["u_apb_bridge.pslverr", "u_apb_bridge.prdata"]
reason = "the answer is held stable while the acknowledge is high and is taken only after the synchronized acknowledge rises"

# Scan is added in layout
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops after the floorplan, stitched into 16 chains after global placement and stitched again by clock leaf after the clock tree; scan_in is unread and scan_out tied low in the RTL"

# Kept from the 1.0 layout
# The ECO edits only the logic that the patch reaches, so the placed 1.0 cells, the pins, the
# outline and the clock tree must stay as they were.
[frozen]
start = "build/flow/lanes8/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the patch rewires the next state of 49 registers of u_registers, and these 1.0 gates of their old cones, with the hold and repair buffers in front of them, are left without loads and removed"
# Generated from removed_cells in build/eco11/patch/estimate.json, which scripts/eco_patch.py writes
except = [
  "_059204_", "_059220_", "_059301_", "_059523_", "_059524_", "_073969_", "_073970_", "_073971_",
  "_073972_", "_073973_", "_073974_", "_073975_", "_073976_", "_073977_", "_073978_", "_073979_",
  "_073980_", "_073981_", "_073982_", "_073983_", "_073984_", "_073985_", "_073986_", "_073987_",
  "_073988_", "_073989_", "_073990_", "_073991_", "_073992_", "_073993_", "_073994_", "_073995_",
  "_073996_", "_073997_", "_073998_", "_073999_", "_074000_", "_074001_", "_074002_", "_074009_",
  "_074013_", "_074186_", "_074187_", "_074188_", "_074189_", "_074190_", "_074195_", "_074196_",
  "_074197_", "_074198_", "_074199_", "_074391_", "_074392_", "_074393_", "_076316_", "_076317_",
  "_076318_", "_076344_", "_076346_", "_076348_", "_076349_", "_076350_", "_076351_", "_076352_",
  "_076353_", "_076354_", "_076355_", "_076356_", "_076357_", "_084754_", "_085142_", "_085143_",
  "_085144_", "_085578_", "_085732_", "_089889_", "_089891_", "_089892_", "_089893_", "_089895_",
  "_089897_", "_089898_", "_089899_", "_089900_", "_089901_", "_089902_", "_089903_", "_089904_",
  "_089905_", "_089906_", "_089907_", "_089908_", "_089909_", "_089910_", "_089911_", "_089912_",
  "_089913_", "_089914_", "_089915_", "_089916_", "_089917_", "_089918_", "_089919_", "_089920_",
  "_089921_", "_089923_", "_089924_", "_089925_", "_089927_", "_089930_", "_089932_", "_089933_",
  "_089934_", "_089935_", "_089940_", "_089941_", "_089942_", "_089943_", "_089944_", "_089945_",
  "_089946_", "_089947_", "_089948_", "_089950_", "_089951_", "_089952_", "_089953_", "_089954_",
  "_089955_", "_089956_", "_089957_", "_089958_", "_089959_", "_089961_", "_089962_", "_089963_",
  "_089964_", "_089965_", "_089967_", "_089968_", "_089970_", "_089972_", "_089974_", "_089975_",
  "_089976_", "_089977_", "_089978_", "_089979_", "_089980_", "_089981_", "_089982_", "_089983_",
  "_089984_", "_089985_", "_089986_", "_089987_", "_089988_", "_089989_", "_089990_", "_089991_",
  "_089992_", "_089993_", "_089994_", "_089995_", "_089996_", "_089997_", "_089998_", "_089999_",
  "_090000_", "_090001_", "_090002_", "_090003_", "_090004_", "_090005_", "_090006_", "_090007_",
  "_090008_", "_090009_", "_090010_", "_090011_", "_090012_", "_090014_", "_090015_", "_090016_",
  "_090017_", "_090019_", "_090021_", "_090022_", "_090023_", "_090024_", "_090025_", "_090026_",
  "_090027_", "_090028_", "_090029_", "_090030_", "_090031_", "_090032_", "_090033_", "_090034_",
  "_090035_", "_090036_", "_090037_", "_090038_", "_090039_", "_090040_", "_090041_", "_090042_",
  "_090043_", "_090044_", "_090045_", "_090046_", "_090047_", "_090048_", "_090049_", "_090052_",
  "_090053_", "_090054_", "_090055_", "_090056_", "_090057_", "_090058_", "_090059_", "_090062_",
  "_090063_", "_090064_", "_090065_", "_090066_", "_090067_", "_090068_", "_090069_", "_090070_",
  "_090071_", "_090072_", "_090073_", "_090074_", "_090075_", "_090076_", "_090077_", "_090078_",
  "_090079_", "_090080_", "_090081_", "_090082_", "_090083_", "_090084_", "_090085_", "_090150_",
  "_090151_", "_090152_", "_090153_", "_090155_", "_090268_", "_090269_", "_090271_", "_090554_",
  "_092324_", "_092331_", "_092332_", "_092334_", "_092336_", "_092339_", "_092426_", "_092431_",
  "_092433_", "_092464_", "_092475_", "_092476_", "_092477_", "_092478_", "_092479_", "_092480_",
  "_092481_", "_092482_", "_092483_", "_092496_", "_092741_", "_094385_", "_094387_", "_094389_",
  "_094390_", "_094391_", "_094392_", "_094393_", "_094394_", "_094395_", "_094434_", "_094437_",
  "_094501_", "_094502_", "_095577_", "_095581_", "_096656_", "hold5050", "hold5073", "hold5094",
  "rebuffer1365", "rebuffer2997", "remap2799", "remap2800", "remap2801", "remap2802", "remap2813",
  "remap2820", "remap2823", "remap2824", "remap2825", "remap2826", "remap2827", "remap2828",
  "remap2829", "remap2830", "remap3236", "remap3237", "remap3238", "remap3285", "remap3331",
]

# Bounds of the ECO
# Twice the estimate of scripts/eco_patch.py, set before the first ECO run: 427 cells added,
# 317 removed and 955 nets touched. No 1.0 cell may move.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 854

[[goal]]
figure = "cells_removed"
max = 634

[[goal]]
figure = "nets_rerouted"
max = 1910

# Timing of the ECO
# Hold at FF stays at 5 ps or more, and setup no more than 5 ps under 1.0's +38.2 ps.
[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "setup_slack_ns"
min = 0.0332

# Committed views of 1.1
# The abstract and the timing models in views/ with the suffix 1_1 are copies of the ones that
# make eco writes from the 1.1 layout; make update-views-1.1 refreshes them.
[[rebuilt]]
committed = "views/regnitz_rrg_1_1.lef"
built = "build/eco11/flow/views/regnitz_rrg.lef"

[[rebuilt]]
committed = "views/regnitz_rrg_1_1_slow.lib"
built = "build/eco11/flow/views/regnitz_rrg_slow.lib"

[[rebuilt]]
committed = "views/regnitz_rrg_1_1_fast.lib"
built = "build/eco11/flow/views/regnitz_rrg_fast.lib"

[[rebuilt]]
committed = "views/regnitz_rrg_1_1_typical.lib"
built = "build/eco11/flow/views/regnitz_rrg_typical.lib"

# Supply feed points
# The bump feed of 1.0, generated again from the 1.1 DEF. The ECO keeps the grid of
# flow/power_grid.tcl, so the points are those of 1.0.
[power]
# Generated by scripts/feed_points.py from build/eco11/flow/final.def, do not edit by hand
sources.VDD = [
  # bump at (25, 25)
  ["M9", 21.05, 19], ["M9", 21.05, 23], ["M9", 21.05, 27], ["M9", 21.05, 31],
  ["M9", 26.45, 19], ["M9", 26.45, 23], ["M9", 26.45, 27], ["M9", 26.45, 31],
  ["M9", 31.85, 19], ["M9", 31.85, 23], ["M9", 31.85, 27], ["M9", 31.85, 31],
  # bump at (25, 110)
  ["M9", 21.05, 104], ["M9", 21.05, 108], ["M9", 21.05, 112], ["M9", 21.05, 116],
  ["M9", 26.45, 104], ["M9", 26.45, 108], ["M9", 26.45, 112], ["M9", 26.45, 116],
  ["M9", 31.85, 104], ["M9", 31.85, 108], ["M9", 31.85, 112], ["M9", 31.85, 116],
  # bump at (65, 67.5)
  ["M9", 58.85, 61.5], ["M9", 58.85, 65.5], ["M9", 58.85, 69.5], ["M9", 58.85, 73.5],
  ["M9", 64.25, 61.5], ["M9", 64.25, 65.5], ["M9", 64.25, 69.5], ["M9", 64.25, 73.5],
  ["M9", 69.65, 61.5], ["M9", 69.65, 65.5], ["M9", 69.65, 69.5], ["M9", 69.65, 73.5],
  # bump at (105, 25)
  ["M9", 102.05, 19], ["M9", 102.05, 23], ["M9", 102.05, 27], ["M9", 102.05, 31],
  ["M9", 107.45, 19], ["M9", 107.45, 23], ["M9", 107.45, 27], ["M9", 107.45, 31],
  ["M9", 112.85, 19], ["M9", 112.85, 23], ["M9", 112.85, 27], ["M9", 112.85, 31],
  # bump at (105, 110)
  ["M9", 102.05, 104], ["M9", 102.05, 108], ["M9", 102.05, 112], ["M9", 102.05, 116],
  ["M9", 107.45, 104], ["M9", 107.45, 108], ["M9", 107.45, 112], ["M9", 107.45, 116],
  ["M9", 112.85, 104], ["M9", 112.85, 108], ["M9", 112.85, 112], ["M9", 112.85, 116],
  # bump at (145, 67.5)
  ["M9", 139.85, 61.5], ["M9", 139.85, 65.5], ["M9", 139.85, 69.5], ["M9", 139.85, 73.5],
  ["M9", 145.25, 61.5], ["M9", 145.25, 65.5], ["M9", 145.25, 69.5], ["M9", 145.25, 73.5],
  ["M9", 150.65, 61.5], ["M9", 150.65, 65.5], ["M9", 150.65, 69.5], ["M9", 150.65, 73.5],
  # bump at (185, 25)
  ["M9", 177.65, 19], ["M9", 177.65, 23], ["M9", 177.65, 27], ["M9", 177.65, 31],
  ["M9", 183.05, 19], ["M9", 183.05, 23], ["M9", 183.05, 27], ["M9", 183.05, 31],
  ["M9", 188.45, 19], ["M9", 188.45, 23], ["M9", 188.45, 27], ["M9", 188.45, 31],
  # bump at (185, 110)
  ["M9", 177.65, 104], ["M9", 177.65, 108], ["M9", 177.65, 112], ["M9", 177.65, 116],
  ["M9", 183.05, 104], ["M9", 183.05, 108], ["M9", 183.05, 112], ["M9", 183.05, 116],
  ["M9", 188.45, 104], ["M9", 188.45, 108], ["M9", 188.45, 112], ["M9", 188.45, 116],
]
sources.VSS = [
  # bump at (25, 67.5)
  ["M9", 18.35, 61.5], ["M9", 18.35, 65.5], ["M9", 18.35, 69.5], ["M9", 18.35, 73.5],
  ["M9", 23.75, 61.5], ["M9", 23.75, 65.5], ["M9", 23.75, 69.5], ["M9", 23.75, 73.5],
  ["M9", 29.15, 61.5], ["M9", 29.15, 65.5], ["M9", 29.15, 69.5], ["M9", 29.15, 73.5],
  # bump at (65, 25)
  ["M9", 61.55, 19], ["M9", 61.55, 23], ["M9", 61.55, 27], ["M9", 61.55, 31],
  ["M9", 66.95, 19], ["M9", 66.95, 23], ["M9", 66.95, 27], ["M9", 66.95, 31],
  ["M9", 72.35, 19], ["M9", 72.35, 23], ["M9", 72.35, 27], ["M9", 72.35, 31],
  # bump at (65, 110)
  ["M9", 61.55, 104], ["M9", 61.55, 108], ["M9", 61.55, 112], ["M9", 61.55, 116],
  ["M9", 66.95, 104], ["M9", 66.95, 108], ["M9", 66.95, 112], ["M9", 66.95, 116],
  ["M9", 72.35, 104], ["M9", 72.35, 108], ["M9", 72.35, 112], ["M9", 72.35, 116],
  # bump at (105, 67.5)
  ["M9", 99.35, 61.5], ["M9", 99.35, 65.5], ["M9", 99.35, 69.5], ["M9", 99.35, 73.5],
  ["M9", 104.75, 61.5], ["M9", 104.75, 65.5], ["M9", 104.75, 69.5], ["M9", 104.75, 73.5],
  ["M9", 110.15, 61.5], ["M9", 110.15, 65.5], ["M9", 110.15, 69.5], ["M9", 110.15, 73.5],
  # bump at (145, 25)
  ["M9", 137.15, 19], ["M9", 137.15, 23], ["M9", 137.15, 27], ["M9", 137.15, 31],
  ["M9", 142.55, 19], ["M9", 142.55, 23], ["M9", 142.55, 27], ["M9", 142.55, 31],
  ["M9", 147.95, 19], ["M9", 147.95, 23], ["M9", 147.95, 27], ["M9", 147.95, 31],
  # bump at (145, 110)
  ["M9", 137.15, 104], ["M9", 137.15, 108], ["M9", 137.15, 112], ["M9", 137.15, 116],
  ["M9", 142.55, 104], ["M9", 142.55, 108], ["M9", 142.55, 112], ["M9", 142.55, 116],
  ["M9", 147.95, 104], ["M9", 147.95, 108], ["M9", 147.95, 112], ["M9", 147.95, 116],
  # bump at (185, 67.5)
  ["M9", 180.35, 61.5], ["M9", 180.35, 65.5], ["M9", 180.35, 69.5], ["M9", 180.35, 73.5],
  ["M9", 185.75, 61.5], ["M9", 185.75, 65.5], ["M9", 185.75, 69.5], ["M9", 185.75, 73.5],
  ["M9", 191.15, 61.5], ["M9", 191.15, 65.5], ["M9", 191.15, 69.5], ["M9", 191.15, 73.5],
]
