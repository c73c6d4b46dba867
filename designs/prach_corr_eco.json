{
  "top": "prach_corr",
  "files": [
    "build/eco/rr03/rtl/prach_corr.v",
    "build/eco/rr03/rtl/corr_accum.v",
    "build/eco/rr03/rtl/corr_cmul.v",
    "build/eco/rr03/rtl/corr_combine.v",
    "build/eco/rr03/rtl/corr_ctrl.v",
    "build/eco/rr03/rtl/corr_idft.v",
    "build/eco/rr03/rtl/corr_idft_stage.v",
    "build/eco/rr03/rtl/corr_idft_twiddle.v",
    "build/eco/rr03/rtl/corr_ingest.v",
    "build/eco/rr03/rtl/corr_mbist.v",
    "build/eco/rr03/rtl/corr_power.v",
    "build/eco/rr03/rtl/corr_readout.v",
    "build/eco/rr03/rtl/corr_zc_gen.v",
    "build/eco/rr03/rtl/prach_sram_sp256x128.v",
    "build/eco/rr03/rtl/prach_rf_128x64.v",
    "build/eco/rr03/rtl/prach_rf_64x64.v",
    "build/eco/rr03/rtl/prach_sync.v",
    "build/eco/rr03/rtl/prach_clock_gate.v",
    "build/eco/rr03/rtl/macros/fakeram_256x128.v",
    "build/eco/rr03/rtl/macros/fakeregfile_128x64.v",
    "build/eco/rr03/rtl/macros/fakeregfile_64x64.v",
    "build/eco/rr03/tb/cells/ICGx1_ASAP7_75t_R.v"
  ],
  "inc": [
    "build/eco/rr03/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "prach_tb",
    "files": [
      "build/eco/rr03/rtl/prach_top.v",
      "build/eco/rr03/rtl/prach_clamp.v",
      "build/eco/rr03/rtl/top_axil_regs.v",
      "build/eco/rr03/rtl/top_context.v",
      "build/eco/rr03/rtl/top_noise_est.v",
      "build/eco/rr03/rtl/top_passthrough.v",
      "build/eco/rr03/rtl/top_peak_detect.v",
      "build/eco/rr03/rtl/top_power_ctrl.v",
      "build/eco/rr03/rtl/top_profile_sum.v",
      "build/eco/rr03/rtl/top_report.v",
      "build/eco/rr03/rtl/top_reset_sync.v",
      "build/eco/rr03/rtl/top_tone_fanout.v",
      "build/eco/rr03/tb/cells/AND2x2_ASAP7_75t_R.v",
      "build/eco/rr03/tb/prach_tb_memory.sv",
      "build/eco/rr03/tb/prach_tb.sv"
    ],
    "inc": [
      "build/eco/rr03/rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_corr0",
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=shift_change,enable_change,single_stream",
      "+test=framing,last_stream,multi_window",
      "+test=backpressure,threshold_edge",
      "+test=bist",
      "+test=commit",
      "+test=reset_core",
      "+test=reset_axil",
      "+test=reset_min +seed=7",
      "+test=power",
      "+test=interleave,threshold"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prach_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/prach_corr/config.mk",
    "sdc": [
      "constraints/prach_corr.sdc"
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
