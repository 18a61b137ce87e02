{
  "top": "ros",
  "files": [
    "rtl/ros_sync.sv",
    "rtl/ros_reset_sync.sv",
    "rtl/ros_clock_gate.sv",
    "rtl/ros_sram_bank.sv",
    "rtl/ros_sram_replica.sv",
    "rtl/ros_sram_trip.sv",
    "rtl/ros_sram_twiddle.sv",
    "rtl/ros_complex_multiply.sv",
    "rtl/ros_butterfly.sv",
    "rtl/ros_engine.sv",
    "rtl/ros_estimator.sv",
    "rtl/ros_canceller.sv",
    "rtl/ros_twiddle_table.sv",
    "rtl/ros_sequencer.sv",
    "rtl/ros_ingress.sv",
    "rtl/ros_decoder.sv",
    "rtl/ros_egress.sv",
    "rtl/ros.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "clk_ddc", "period_ns": 16.667, "target_ns": 16.667}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_ddc_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "ros_tb",
    "files": ["tb/ros_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload",
                 "+test=backpressure +seed=3",
                 "+test=lazy_sink",
                 "+test=config +then=gain_control",
                 "+test=errors",
                 "+test=fullscale +then=gain_clip",
                 "+test=replica +then=gain_timing",
                 "+test=guard +then=gain_scale",
                 "+test=reset_core +seed=5",
                 "+test=reset_ddc +seed=7 +then=gain_reset",
                 "+test=reset_both +seed=11",
                 "+test=backpressure +case=errors +seed=12"]
  },
  "spec": "doc/spec.rst",
  "model": "model/ros_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/ros_func.sdc"]},
  "goal": {"figure": "bench_pulse_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
