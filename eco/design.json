{
  "top": "rrob",
  "files": [
    "build/eco/rtl/rrob_clock_gate.sv",
    "build/eco/rtl/rrob_sync.sv",
    "build/eco/rtl/rrob_reset_sync.sv",
    "build/eco/rtl/rrob_sram_64x256.sv",
    "build/eco/rtl/rrob_out_queue.sv",
    "build/eco/rtl/rrob_alloc.sv",
    "build/eco/rtl/rrob_req_table.sv",
    "build/eco/rtl/rrob_ret_write.sv",
    "build/eco/rtl/rrob_head_scan.sv",
    "build/eco/rtl/rrob_buffer.sv",
    "build/eco/rtl/rrob_regs.sv",
    "build/eco/rtl/rrob.sv"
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
    "files": ["build/eco/tb/rrob_rand.sv", "build/eco/tb/rrob_ref.sv", "build/eco/tb/rrob_tb.sv"],
    "inc": ["build/eco/tb"],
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
      "+test=resets +seed=16 +main_period_ns=20"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/tb/rrob_ref.sv",
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/rrob_flow.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
