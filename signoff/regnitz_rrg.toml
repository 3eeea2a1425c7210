include = "signoff/regnitz_rrg.limits.toml"
design = "design.json"

[files]
synth = "build/regnitz_rrg/synth/regnitz_rrg.v"
def = "build/regnitz_rrg/layout/final.def"
gds = "build/regnitz_rrg/layout/final.gds"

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
