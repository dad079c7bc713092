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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the flip-flops after the floorplan and the chains are stitched after global placement"
