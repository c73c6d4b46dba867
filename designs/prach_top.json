{
  "top": "prach_top",
  "files": [
    "rtl/prach_top.v",
    "rtl/corr_accum.v",
    "rtl/corr_cmul.v",
    "rtl/corr_combine.v",
    "rtl/corr_ctrl.v",
    "rtl/corr_idft.v",
    "rtl/corr_idft_stage.v",
    "rtl/corr_idft_twiddle.v",
    "rtl/corr_ingest.v",
    "rtl/corr_mbist.v",
    "rtl/corr_power.v",
    "rtl/corr_readout.v",
    "rtl/corr_zc_gen.v",
    "rtl/prach_clamp.v",
    "rtl/prach_clock_gate.v",
    "rtl/prach_corr.v",
    "rtl/prach_rf_128x64.v",
    "rtl/prach_rf_64x64.v",
    "rtl/prach_sram_sp256x128.v",
    "rtl/prach_sync.v",
    "rtl/top_axil_regs.v",
    "rtl/top_context.v",
    "rtl/top_noise_est.v",
    "rtl/top_passthrough.v",
    "rtl/top_peak_detect.v",
    "rtl/top_power_ctrl.v",
    "rtl/top_profile_sum.v",
    "rtl/top_report.v",
    "rtl/top_reset_sync.v",
    "rtl/top_tone_fanout.v",
    "rtl/macros/fakeram_256x128.v",
    "rtl/macros/fakeregfile_128x64.v",
    "rtl/macros/fakeregfile_64x64.v",
    "tb/cells/AND2x2_ASAP7_75t_R.v",
    "tb/cells/AND3x2_ASAP7_75t_R.v",
    "tb/cells/ICGx1_ASAP7_75t_R.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "axil_clk",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prach_tb",
    "files": [
      "tb/prach_tb_memory.sv",
      "tb/prach_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers,reset_axil",
      "+test=shift_change,enable_change,single_stream",
      "+test=framing,last_stream,multi_window",
      "+test=backpressure,threshold_edge",
      "+test=bist",
      "+test=commit,power",
      "+test=reset_core",
      "+test=reset_min +seed=7",
      "+test=interleave,threshold",
      "+test=join_ahead,join_reserve,join_reserve_skip,enable_after_idle,join_reset,join_skip_issue",
      "+test=reset_async"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prach_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "prach_corr"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/prach_top/config.mk",
    "sdc": [
      "constraints/prach_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_occasion_cycles",
    "claimed": 13312
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
