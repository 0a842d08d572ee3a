{
  "top": "tsa_top",
  "files": [
    "rtl/tsa_sram_128x64.sv",
    "rtl/tsa_sram_256x32.sv",
    "rtl/tsa_clock_gate.sv",
    "rtl/tsa_band_angle_pkg.sv",
    "rtl/tsa_band_buffer.sv",
    "rtl/tsa_band_config.sv",
    "rtl/tsa_band_detector.sv",
    "rtl/tsa_band_loop.sv",
    "rtl/tsa_band_output.sv",
    "rtl/tsa_band_phase.sv",
    "rtl/tsa_band_rotator.sv",
    "rtl/tsa_band_tables.sv",
    "rtl/tsa_band.sv",
    "rtl/tsa_reset_sync.sv",
    "rtl/tsa_top_block_buffer.sv",
    "rtl/tsa_top_config.sv",
    "rtl/tsa_top_input.sv",
    "rtl/tsa_top_reply_queue.sv",
    "rtl/tsa_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tsa_tb",
    "files": [
      "tb/tsa_model_pkg.sv",
      "tb/tsa_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_mid,reset_edge",
      "+test=reset_idle,reset_test_mode",
      "+test=pairs_max",
      "+test=replies",
      "+test=settings",
      "+test=delay_switch,delay_one_settings",
      "+test=spacing,wrap_enable",
      "+test=gain_sat,wrap_track",
      "+test=unloaded,wrap_hold,wrap_meet",
      "+test=errors,restart",
      "+test=wrap,phase_origin"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/tsa_model_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x32",
    "tsa_band"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tsa_top/config.mk",
    "sdc": [
      "constraints/tsa_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
