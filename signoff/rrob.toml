include = "signoff/rrob.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/rrob.v"
def = "build/flow/final/rrob.def"
gds = "build/flow/final/rrob.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rrob_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rrob_shift.sdc"]
