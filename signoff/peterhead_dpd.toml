include = "signoff/peterhead_dpd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/peterhead_dpd.v"
def = "build/flow/final/peterhead_dpd.def"
gds = "build/flow/final/peterhead_dpd.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
