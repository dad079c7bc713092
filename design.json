{
  "top": "rrob",
  "files": [
    "rtl/rrob_clock_gate.sv",
    "rtl/rrob_sync.sv",
    "rtl/rrob_reset_sync.sv",
    "rtl/rrob_sram_64x256.sv",
    "rtl/rrob_out_queue.sv",
    "rtl/rrob_alloc.sv",
    "rtl/rrob_req_table.sv",
    "rtl/rrob_ret_write.sv",
    "rtl/rrob_head_scan.sv",
    "rtl/rrob_buffer.sv",
    "rtl/rrob_regs.sv",
    "rtl/rrob.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rrob_tb",
    "files": ["tb/rrob_rand.sv", "tb/rrob_ref.sv", "tb/rrob_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=backpressure +seed=3",
      "+test=errors +seed=4",
      "+test=registers +seed=5",
      "+test=resets +seed=6",
      "+test=ordering +seed=7",
      "+test=ordering +seed=11",
      "+test=directed +seed=13",
      "+test=directed +seed=14",
      "+test=registers +seed=15 +main_period_ns=20",
      "+test=resets +seed=16 +main_period_ns=20 +min_resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rrob_ref.sv",
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/rrob_flow.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
