{
  "top": "fumaria_sdc",
  "files": [
    "rtl/fsdc_clock_gate.sv",
    "rtl/fsdc_sram_256x32.sv",
    "rtl/fsdc_sram_512x64.sv",
    "rtl/fsdc_ingress.sv",
    "rtl/fsdc_delay_line.sv",
    "rtl/fsdc_combiner.sv",
    "rtl/fsdc_capture.sv",
    "rtl/fsdc_lag_lane.sv",
    "rtl/fsdc_peak_tracker.sv",
    "rtl/fsdc_lag_engine.sv",
    "rtl/fsdc_offset_solver.sv",
    "rtl/fsdc_revision.sv",
    "rtl/fsdc_regs.sv",
    "rtl/fsdc_axil_slave.sv",
    "rtl/fumaria_sdc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "s_axi_aclk", "period_ns": 17.39, "target_ns": 17.39}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "s_axi_aresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "fumaria_sdc_tb",
    "files": ["tb/fumaria_sdc_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=combine",
      "+test=corr",
      "+test=solver",
      "+test=estimate",
      "+test=noise",
      "+test=bus",
      "+test=reset_core",
      "+test=reset_bus",
      "+test=reset_both",
      "+test=race",
      "+test=test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fsdc_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/fumaria_sdc_func.sdc"]},
  "goal": {"figure": "logic_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
