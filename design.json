{
  "top": "motion_estimator",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/window_store.sv",
    "rtl/window_fill.sv",
    "rtl/current_loader.sv",
    "rtl/bound_store.sv",
    "rtl/bound_unit.sv",
    "rtl/sad_lane.sv",
    "rtl/sad_array.sv",
    "rtl/pruning_array.sv",
    "rtl/engine_control.sv",
    "rtl/result_output.sv",
    "rtl/control_registers.sv",
    "rtl/motion_estimator.sv"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "core_clk", "period_ns": 6.45, "target_ns": 6.45},
    {"port": "cfg_clk", "period_ns": 12.9, "target_ns": 12.9}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "motion_estimator_tb",
    "files": ["tb/motion_estimator_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=ties",
      "+test=outer",
      "+test=mixed",
      "+test=backpressure +seed=2",
      "+test=core_reset +seed=3",
      "+test=cfg_reset +seed=4",
      "+test=registers",
      "+test=centers",
      "+test=tight",
      "+test=current_ahead +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/me_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_mb", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
