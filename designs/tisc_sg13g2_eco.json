{
  "top": "tisc",
  "files": [
    "build/eco/source/rtl/tisc_pkg.sv",
    "build/eco/source/rtl/tisc_sync.sv",
    "build/eco/source/rtl/tisc_reset_sync.sv",
    "build/eco/source/rtl/tisc_clock_gate.sv",
    "build/eco/source/rtl/tisc_selector.sv",
    "build/eco/source/rtl/tisc_history.sv",
    "build/eco/source/rtl/tisc_lane.sv",
    "build/eco/source/rtl/tisc_shuffle.sv",
    "build/eco/source/rtl/tisc_corrector.sv",
    "build/eco/source/rtl/tisc_estimator.sv",
    "build/eco/source/rtl/tisc_backend.sv",
    "build/eco/source/rtl/tisc_apb_registers.sv",
    "build/eco/source/rtl/tisc_config_copy.sv",
    "build/eco/source/rtl/tisc_accumulator_read.sv",
    "build/eco/source/rtl/tisc_control.sv",
    "build/eco/source/rtl/tisc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 5.464, "target_ns": 5.464},
    {"port": "apb_clk", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tisc_tb",
    "files": ["build/eco/source/tb/*.sv"],
    "inc": [],
    "plusargs": [
      "+test=workload +apb_period_ns=20",
      "+test=rounding,ramp_sign +apb_period_ns=20",
      "+test=override +apb_period_ns=20",
      "+test=reset_clk +apb_period_ns=20",
      "+test=reset_apb +apb_period_ns=20",
      "+test=reset_both +apb_period_ns=20",
      "+test=reset_apb_transfer +apb_period_ns=20",
      "+test=busy_seed,latency +apb_period_ns=20",
      "+test=apb +apb_period_ns=20",
      "+test=flat_noise +apb_period_ns=20",
      "+test=offset_range +apb_period_ns=20",
      "+test=reset_apb_transfer,reset_apb +apb_period_ns=7.4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tisc_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/sg13g2/config.mk", "sdc": ["constraints/tisc_sg13g2_func.sdc"]},
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
