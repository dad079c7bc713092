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

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_main_reset.stage"]
reason = "the main reset is asserted asynchronously and released through its two-stage reset synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_register_reset.stage"]
reason = "the register reset is asserted asynchronously and released through its two-stage reset synchronizer on reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_regs.u_main_reset_sync.stage"]
reason = "the register side sees the main reset through a two-stage synchronizer on reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_out", "u_regs.main_acknowledge"]
reason = "four-phase request into clk and its acknowledge back into reg_clk, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_register_reset.stage[1]"]
to = ["u_regs.u_request_sync.stage"]
reason = "the register reset clears the request as it crosses, so that a register reset alone leaves the main side idle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_write", "u_regs.held_addr", "u_regs.held_wdata"]
reason = "write flag, address and data are held in reg_clk registers while the request is up and taken into clk once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.main_rdata", "u_regs.main_error"]
reason = "read data and error are held in clk registers while the acknowledge is up and taken into reg_clk once the synchronized acknowledge is seen"
