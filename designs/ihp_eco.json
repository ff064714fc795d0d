{
  "top": "glendive",
  "files": [
    "build/eco/src/rtl/ihp/glendive_cfg_pkg.sv",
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
    "build/eco/src/rtl/ihp/clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.024, "target_ns": 6.024},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "glendive_tb",
    "files": ["build/eco/src/tb/glendive_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload +hclk_ns=20",
      "+test=gaps +hclk_ns=20",
      "+test=activation +hclk_ns=20",
      "+test=chain +hclk_ns=20",
      "+test=extremes +hclk_ns=20",
      "+test=ahb +hclk_ns=20",
      "+test=reset_compute +hclk_ns=20",
      "+test=reset_fabric +hclk_ns=20",
      "+test=reset_both +hclk_ns=20",
      "+test=meet +hclk_ns=20",
      "+test=counters +hclk_ns=20",
      "+test=idle +hclk_ns=20"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/glendive_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/ihp/config.mk", "sdc": ["constraints/glendive_flow.sdc"]},
  "goal": {"figure": "throughput_mbaud", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
