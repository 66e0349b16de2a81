{
  "top": "motion_estimator",
  "files": [
    "build/motion_estimator/eco/src/rtl/reset_sync.sv",
    "build/motion_estimator/eco/src/rtl/clock_gate.sv",
    "build/motion_estimator/eco/src/rtl/sram_256x64.sv",
    "build/motion_estimator/eco/src/rtl/sram_64x64.sv",
    "build/motion_estimator/eco/src/rtl/window_store.sv",
    "build/motion_estimator/eco/src/rtl/window_fill.sv",
    "build/motion_estimator/eco/src/rtl/current_loader.sv",
    "build/motion_estimator/eco/src/rtl/bound_store.sv",
    "build/motion_estimator/eco/src/rtl/bound_unit.sv",
    "build/motion_estimator/eco/src/rtl/sad_lane.sv",
    "build/motion_estimator/eco/src/rtl/sad_array.sv",
    "build/motion_estimator/eco/src/rtl/pruning_array.sv",
    "build/motion_estimator/eco/src/rtl/engine_control.sv",
    "build/motion_estimator/eco/src/rtl/result_output.sv",
    "build/motion_estimator/eco/src/rtl/control_registers.sv",
    "build/motion_estimator/eco/src/rtl/motion_estimator.sv"
  ],
  "inc": ["build/motion_estimator/eco/src/rtl"],
  "clocks": [
    {"port": "core_clk", "period_ns": 6.45, "target_ns": 6.45},
    {"port": "cfg_clk", "period_ns": 12.9, "target_ns": 12.9}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "motion_estimator_tb",
    "files": ["build/motion_estimator/eco/src/tb/motion_estimator_tb.sv"],
    "inc": ["build/motion_estimator/eco/src/tb"],
    "data": ["build/motion_estimator/eco/src/tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case_root=build/motion_estimator/eco/src/tests/cases",
      "+test=random +seed=1 +case_root=build/motion_estimator/eco/src/tests/cases",
      "+test=ties +case_root=build/motion_estimator/eco/src/tests/cases",
      "+test=outer +case_root=build/motion_estimator/eco/src/tests/cases",
      "+test=mixed +case_root=build/motion_estimator/eco/src/tests/cases",
      "+test=backpressure +seed=2 +case_root=build/motion_estimator/eco/src/tests/cases",
      "+test=core_reset +seed=3 +case_root=build/motion_estimator/eco/src/tests/cases",
      "+test=cfg_reset +seed=4 +case_root=build/motion_estimator/eco/src/tests/cases",
      "+test=registers +case_root=build/motion_estimator/eco/src/tests/cases",
      "+test=centers +case_root=build/motion_estimator/eco/src/tests/cases",
      "+test=tight +case_root=build/motion_estimator/eco/src/tests/cases",
      "+test=current_ahead +seed=5 +case_root=build/motion_estimator/eco/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/motion_estimator/eco/src/model/me_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_mb", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
