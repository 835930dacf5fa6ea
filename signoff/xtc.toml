include = "signoff/xtc.limits.toml"
design = "design.json"

# SRAM macros, simulated with their whole-word models
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]
