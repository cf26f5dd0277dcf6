{
  "top": "lahr_rad",
  "files": [
    "rtl/lahr_reset_sync.sv",
    "rtl/lahr_clock_gate.sv",
    "rtl/lahr_sram_512x64.sv",
    "rtl/lahr_sram_256x32.sv",
    "rtl/lahr_ingest.sv",
    "rtl/lahr_buffer_port.sv",
    "rtl/lahr_corr_window.sv",
    "rtl/lahr_corr_lane.sv",
    "rtl/lahr_peak_select.sv",
    "rtl/lahr_estimator_filter.sv",
    "rtl/lahr_estimator_solve.sv",
    "rtl/lahr_estimator.sv",
    "rtl/lahr_regen_path.sv",
    "rtl/lahr_regen.sv",
    "rtl/lahr_scheduler.sv",
    "rtl/lahr_record_fifo.sv",
    "rtl/lahr_record_out.sv",
    "rtl/lahr_regs.sv",
    "rtl/lahr_rad.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.716,
      "target_ns": 7.716
    },
    {
      "port": "clk_reg",
      "period_ns": 15.432,
      "target_ns": 15.432
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lahr_tb",
    "files": [
      "tb/lahr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/storm.samples.hex",
      "tests/cases/storm.expect.hex",
      "tests/cases/core_reset.samples.hex",
      "tests/cases/core_reset.expect.hex",
      "tests/cases/reg_reset.samples.hex",
      "tests/cases/reg_reset.expect.hex",
      "tests/cases/reset_min.samples.hex",
      "tests/cases/reset_min.expect.hex",
      "tests/cases/cancel.samples.hex",
      "tests/cases/cancel.expect.hex",
      "tests/cases/tready_low.samples.hex",
      "tests/cases/tready_low.expect.hex",
      "tests/cases/ingest.samples.hex",
      "tests/cases/ingest.expect.hex",
      "tests/cases/config.samples.hex",
      "tests/cases/config.expect.hex",
      "tests/cases/amplitude.samples.hex",
      "tests/cases/amplitude.expect.hex",
      "tests/cases/boundary.samples.hex",
      "tests/cases/boundary.expect.hex",
      "tests/cases/overlap.samples.hex",
      "tests/cases/overlap.expect.hex",
      "tests/cases/depth.samples.hex",
      "tests/cases/depth.expect.hex",
      "tests/cases/timing.samples.hex",
      "tests/cases/timing.expect.hex",
      "tests/cases/training.samples.hex",
      "tests/cases/training.expect.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=storm",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=reset_min",
      "+test=cancel",
      "+test=tready_low",
      "+test=ingest",
      "+test=config",
      "+test=amplitude,timing",
      "+test=boundary",
      "+test=overlap",
      "+test=depth,training"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lahr_cases.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lahr_rad_func.sdc",
      "constraints/lahr_rad_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_record_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
