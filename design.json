{
  "top": "sapodilla_eq",
  "files": [
    "rtl/eq_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/eq_ingest.sv",
    "rtl/eq_channel_estimator.sv",
    "rtl/eq_mrc_lane.sv",
    "rtl/eq_phasor_regfile.sv",
    "rtl/eq_cordic.sv",
    "rtl/eq_tracker.sv",
    "rtl/eq_combiner.sv",
    "rtl/eq_demapper.sv",
    "rtl/eq_llr_output.sv",
    "rtl/eq_register_port.sv",
    "rtl/eq_resync.sv",
    "rtl/sapodilla_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.017, "target_ns": 1.017},
    {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "sapodilla_eq_tb",
    "files": ["tb/sapodilla_eq_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=3",
      "+test=new_block",
      "+test=repetitions",
      "+test=k0_sweep",
      "+test=first_slot",
      "+test=tag_error",
      "+test=register_traffic",
      "+test=reset_compute",
      "+test=reset_register",
      "+test=reset_min_length +seed=5 +verilator+rand+reset+2",
      "+test=reset_transfer"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sapodilla_model.py",
  "macros": ["fakeram7_128x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_re_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
