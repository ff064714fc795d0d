{
  "top": "glendive",
  "files": [
    "rtl/asap7/glendive_cfg_pkg.sv",
    "rtl/ahb_regs.sv",
    "rtl/coef_bank.sv",
    "rtl/combiner.sv",
    "rtl/core_regs.sv",
    "rtl/ffe_branch.sv",
    "rtl/frame_ctrl.sv",
    "rtl/glendive.sv",
    "rtl/lms_engine.sv",
    "rtl/mod_slicer.sv",
    "rtl/postcursor.sv",
    "rtl/reg_bridge.sv",
    "rtl/reset_sync.sv",
    "rtl/rx_stage.sv",
    "rtl/sample_line.sv",
    "rtl/sync_bits.sv",
    "rtl/asap7/clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "glendive_tb",
    "files": ["tb/glendive_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=activation",
      "+test=chain",
      "+test=extremes",
      "+test=ahb",
      "+test=reset_compute",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=meet",
      "+test=counters",
      "+test=idle"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/glendive_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/asap7/config.mk", "sdc": ["constraints/glendive_flow.sdc"]},
  "goal": {"figure": "throughput_mbaud", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
