# Regnitz-RRG sign-off settings shared by both speed grades
# One layout serves both grades: its files, SRAM views, port settings, crossings, committed views
# and supply feed are the same for each. Each grade's configuration includes this file with its
# own limits and sets its own functional SDC.

# The layout defaults to the final one; -D layout=... points a partial run at an earlier stage,
# and -D synth=... at the netlist of a trial build.
[vars]
layout = "build/flow/lanes8/final"
synth = "build/synth/lanes8"

[files]
synth = "$synth/regnitz_rrg.v"
def = "$layout.def"
gds = "$layout.gds"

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

# Committed views
# The abstract and the timing models of this release in views/ are copies of the ones that make
# views writes from the final layout; make update-views refreshes them.
[[rebuilt]]
committed = "views/regnitz_rrg_1_3.lef"
built = "build/flow/lanes8/views/regnitz_rrg.lef"

[[rebuilt]]
committed = "views/regnitz_rrg_1_3_slow.lib"
built = "build/flow/lanes8/views/regnitz_rrg_slow.lib"

[[rebuilt]]
committed = "views/regnitz_rrg_1_3_fast.lib"
built = "build/flow/lanes8/views/regnitz_rrg_fast.lib"

[[rebuilt]]
committed = "views/regnitz_rrg_1_3_typical.lib"
built = "build/flow/lanes8/views/regnitz_rrg_typical.lib"

# Supply feed points
# The block sits under the modem's flip-chip bump array, 40 um apart in x and 42.5 um in y,
# with VDD and VSS alternating like a chessboard. Each bump's pad, about 16 um square, lands on
# the M9 straps of its net that pass under it, so the drop is judged from points on those straps
# within each pad, not from every strap along its whole length. The lines below come from
# scripts/feed_points.py on the final DEF and follow the grid of flow/power_grid.tcl.
[power]
# Generated by scripts/feed_points.py from build/flow/lanes8/final.def, do not edit by hand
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
