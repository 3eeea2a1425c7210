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
