include = "signoff/rrob_wide.limits.toml"
design = "design_1g.json"

[files]
synth = "build/flow_wide/synth/rrob.v"
def = "build/flow_wide/final/rrob.def"
gds = "build/flow_wide/final/rrob.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# the sustained-rate bench, with IDs over every queue and returns in random order; its long
# random traffic reaches cases of each queue's copies that the main bench's short runs do not,
# and its directed refresh_tail run links a request in the cycle of a retirement on the
# lookup of the queue's tail
[[extra_bench]]
top = "rrob_rate_tb"
files = ["tests/rate/rrob_rate_tb.sv"]
plusargs = ["+pattern=spread +seed=1 +depth=0", "+pattern=refresh_tail +seed=1"]

[[mode]]
name = "func"
sdc = ["constraints/rrob_1g_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rrob_1g_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the flip-flops after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "constant_output"
names = ["axi_rresp[0]"]
reason = "a beat is released with OKAY (0) or SLVERR (2), never EXOKAY or DECERR, so bit 0 of axi_rresp is always 0"

[[allow]]
what = "unread_input"
names = ["reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest writable field of the register map is the queue of QMAP[id] in bits 5 to 0; bits 31 to 6 of every register ignore writes"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_main_reset.stage"]
reason = "the main reset is asserted asynchronously and released through its two-stage reset synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_port_reset.stage"]
reason = "a second synchronizer of the main reset gates the handshake ports, so that its load stays off the reset tree of the registers"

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
