# Regnitz-RRG sign-off settings shared by every configuration
# Both speed grades of the tall derivative (release 2.0) share the SRAM views, port settings, crossings and
# scan. Each configuration includes this file with its grade's limits and one layout file
# (regnitz_rrg_t_layout.toml), and sets its own functional SDC.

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
reason = "the answer is loaded only as the acknowledge rises and keeps its value, through a core reset too, until the next answer, which needs a new request; the bridge takes it only after the synchronized acknowledge has risen and while its own request still stands"

# Scan is added in layout
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops after the floorplan, stitched into 16 chains after global placement and stitched again by clock leaf after the clock tree; scan_in is unread and scan_out tied low in the RTL"
