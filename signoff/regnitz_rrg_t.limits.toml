# Regnitz-RRG-T limits: the statement of work in the tall outline of the derivative, 1.2 GHz grade
kind = "block"
kit = "asap7"

# about 50,000 placed cells; the ceiling is twice that
cells = 100000

# the drops of the block and the row above it add: the block keeps 2.6% per rail, the row 0.4%
[limits]
ir_drop_pct = 2.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the IR analysis
[power.macro_mw]
fakeram_256x64 = 2.0
fakeram7_64x28 = 2.0
fakeregfile_64x64 = 4.0

# core clock: 1.2 GHz in func, scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# APB clock, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# composite input
[[timing.port]]
name = "composite_*"
modes = ["func"]
input_ns = [0.0, 0.330]

# symbol input, both directions
[[timing.port]]
name = "symbol_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# residual output
[[timing.port]]
name = "residual_*"
modes = ["func"]
output_ns = [0.0, 0.330]

# APB and the interrupt
[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr", "irq"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# one output sample every two cycles at full load
[[goal]]
figure = "bench_cycles_per_output"
max = 2.0

# outline fixed at the derivative's RTL freeze: 1:1.6 (width to height) at 54% utilization of its
# frozen netlist with spare and revision cells, about 135 x 216 um; the range spans 1.3's netlist
# to 3% more cell area
[[goal]]
figure = "die_area_um2"
min = 28600.0
max = 29600.0
