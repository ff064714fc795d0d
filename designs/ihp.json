{
  "top": "glendive",
  "files": [
    "rtl/ihp/glendive_cfg_pkg.sv",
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
    "rtl/ihp/clock_gate.sv"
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
    "files": ["tb/glendive_tb.sv"],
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
