include = "signoff/jtx.limits.toml"
design = "design.json"

[files]
synth = "build/flow/sites4/synth/jtx.v"
def = "build/flow/sites4/final/jtx.def"
gds = "build/flow/sites4/final/jtx.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/jtx.sdc"]
vars = { JTX_SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/jtx.sdc"]
vars = { JTX_SDC_MODE = "shift" }

# sram model for simulation
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]
