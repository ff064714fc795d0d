{
  "top": "glendive",
  "files": [
    "build/eco/src/rtl/asap7/glendive_cfg_pkg.sv",
    "build/eco/src/rtl/ahb_regs.sv",
    "build/eco/src/rtl/coef_bank.sv",
    "build/eco/src/rtl/combiner.sv",
    "build/eco/src/rtl/core_regs.sv",
    "build/eco/src/rtl/ffe_branch.sv",
    "build/eco/src/rtl/frame_ctrl.sv",
    "build/eco/src/rtl/glendive.sv",
    "build/eco/src/rtl/lms_engine.sv",
    "build/eco/src/rtl/mod_slicer.sv",
    "build/eco/src/rtl/postcursor.sv",
    "build/eco/src/rtl/reg_bridge.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/rx_stage.sv",
    "build/eco/src/rtl/sample_line.sv",
    "build/eco/src/rtl/sync_bits.sv",
    "build/eco/src/rtl/asap7/clock_gate.sv"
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
    "files": ["build/eco/src/tb/glendive_tb.sv"],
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
