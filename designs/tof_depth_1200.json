{
  "top": "tof_depth",
  "files": [
    "rtl/tof_pkg.sv",
    "rtl/sram_256x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_level.sv",
    "rtl/reset_sync.sv",
    "rtl/tap_combiner.sv",
    "rtl/peak_detector.sv",
    "rtl/footprint_lane.sv",
    "rtl/lane_array.sv",
    "rtl/valley_estimator.sv",
    "rtl/phase_cordic.sv",
    "rtl/depth_scale.sv",
    "rtl/spot_tracker_matcher.sv",
    "rtl/spot_tracker_reader.sv",
    "rtl/spot_tracker_row.sv",
    "rtl/spot_tracker_sorter.sv",
    "rtl/spot_tracker_writer.sv",
    "rtl/spot_tracker.sv",
    "rtl/spot_output.sv",
    "rtl/densifier_divider.sv",
    "rtl/densifier_point.sv",
    "rtl/densifier_row.sv",
    "rtl/densifier.sv",
    "rtl/dense_output.sv",
    "rtl/register_file.sv",
    "rtl/config_sync.sv",
    "rtl/tof_depth.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tof_depth_tb",
    "files": [
      "tb/tof_depth_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure,queue_stall,queue_stall_end +seed=1",
      "+test=quarter",
      "+test=idle",
      "+test=events",
      "+test=dark,queue_none_all",
      "+test=config,queue_n2",
      "+test=overflow,queue_full_list",
      "+test=malformed",
      "+test=single,queue_worst_short,queue_worst",
      "+test=core_reset",
      "+test=reg_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tof_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tof_depth_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
