{
  "top": "fea_lane",
  "files": [
    "rtl/common/fea_clock_gate.sv",
    "rtl/common/fea_regfile_128x64.sv",
    "rtl/common/fea_reset_sync.sv",
    "rtl/common/fea_sync2.sv",
    "rtl/lane/fea_lane_aligner.sv",
    "rtl/lane/fea_lane_capture.sv",
    "rtl/lane/fea_lane_compare.sv",
    "rtl/lane/fea_lane_crossing.sv",
    "rtl/lane/fea_lane_delay_line.sv",
    "rtl/lane/fea_lane_gearbox.sv",
    "rtl/lane/fea_lane_hamming_encoder.sv",
    "rtl/lane/fea_lane_interleaver.sv",
    "rtl/lane/fea_report_counter.sv",
    "rtl/lane/fea_report_burst_histogram.sv",
    "rtl/lane/fea_report_counters.sv",
    "rtl/lane/fea_report_classifier.sv",
    "rtl/lane/fea_report_entry_builder.sv",
    "rtl/lane/fea_report_entry_fifo.sv",
    "rtl/lane/fea_report_entry_port.sv",
    "rtl/lane/fea_report_register_target.sv",
    "rtl/lane/fea_lane_report.sv",
    "rtl/lane/fea_lane_unpacker.sv",
    "rtl/lane/fea_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8, "target_ns": 0.8},
    {"port": "lane_clk", "period_ns": 0.8463, "target_ns": 0.8463}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lane_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "milarite_fea_tb",
    "instance": "dut.u_lane0",
    "files": [
      "rtl/common/fea_clock_mux.sv",
      "rtl/common/fea_ram_256x128.sv",
      "rtl/top/fea_command_slice.sv",
      "rtl/top/fea_config_engine.sv",
      "rtl/top/fea_region_gate.sv",
      "rtl/top/fea_lane_port.sv",
      "rtl/top/fea_log_banks.sv",
      "rtl/top/fea_merge_grant.sv",
      "rtl/top/fea_merge_node.sv",
      "rtl/top/fea_merge_tree.sv",
      "rtl/top/fea_output_stage.sv",
      "rtl/top/fea_truth_dist.sv",
      "rtl/top/milarite_fea.sv",
      "tb/fea_model_pkg.sv",
      "tb/milarite_fea_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=core_reset",
      "+test=lane_reset",
      "+test=enable_cycle",
      "+test=lead",
      "+test=registers",
      "+test=idle",
      "+test=commands",
      "+test=long_superframe"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/fea_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/fea_lane_func.sdc"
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
