{
  "top": "line_monitor",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/ahb_slave.sv",
    "rtl/burst_buffer.sv",
    "rtl/burst_write_control.sv",
    "rtl/capture.sv",
    "rtl/core_regs.sv",
    "rtl/db_convert.sv",
    "rtl/dither_tracker.sv",
    "rtl/drain_sequencer.sv",
    "rtl/fit.sv",
    "rtl/fit_level_table.sv",
    "rtl/fit_program.sv",
    "rtl/fit_register_file.sv",
    "rtl/fit_sequencer.sv",
    "rtl/fp_divider.sv",
    "rtl/fp_fma.sv",
    "rtl/fp_int_to_float.sv",
    "rtl/histogram_bin.sv",
    "rtl/histogram_engine.sv",
    "rtl/histogram_penalty.sv",
    "rtl/histogram_store.sv",
    "rtl/histogram_sweep.sv",
    "rtl/histogram_update.sv",
    "rtl/label_input.sv",
    "rtl/latency_meter.sv",
    "rtl/moment_store.sv",
    "rtl/moment_tree.sv",
    "rtl/penalty_table.sv",
    "rtl/pilot_generator.sv",
    "rtl/readout.sv",
    "rtl/sample_distributor.sv",
    "rtl/sweep_sequencer.sv",
    "rtl/symbol_input.sv",
    "rtl/tag_table.sv",
    "rtl/line_monitor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.666,
      "target_ns": 0.666
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "line_monitor_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/bench_harness.sv",
      "tb/line_monitor_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=three_level",
      "+test=bins",
      "+test=pilot",
      "+test=labels",
      "+test=dither",
      "+test=resets",
      "+test=ahb",
      "+test=saturation",
      "+test=framing",
      "+test=settings",
      "+test=two_level"
    ]
  },
  "spec": "doc/speed_grade.rst",
  "model": "model/line_monitor_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "1g5/flow/config.mk",
    "sdc": [
      "1g5/constraints/line_monitor_1g5.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
