# Regnitz-RRG quad limits: four tall slots in a row above the hardened block, 1.2 GHz grade
kind = "block"
kit = "asap7"

# the top's own logic: APB decoder, read multiplexer, lock-up latches, port buffers and its
# clock tree, about 1,000 placed cells; the ceiling is twice that
cells = 2000

# the drops of the two levels add: the block keeps 2.6% per rail, the top 0.4%
[limits]
ir_drop_pct = 0.4

# signals on M1 to M7; supply on M8 and M9, with the bump pads on Pad where the top joins them there
[routing]
top_layer = "M7"
top_supply_layer = "Pad"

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

# composite inputs of the four slots
[[timing.port]]
name = "composite_*"
modes = ["func"]
input_ns = [0.0, 0.330]

# symbol inputs of the four slots, both directions
[[timing.port]]
name = "symbol_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# residual outputs of the four slots
[[timing.port]]
name = "residual_*"
modes = ["func"]
output_ns = [0.0, 0.330]

# APB and the four interrupts
[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr", "irq*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# one output sample every two cycles in every slot at full load
[[goal]]
figure = "bench_cycles_per_output"
max = 2.0
