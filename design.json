{
  "top": "cavern_dwa",
  "files": [
    "rtl/dwa_pkg.sv",
    "rtl/dwa_sync.sv",
    "rtl/dwa_reset_sync.sv",
    "rtl/dwa_clock_gate.sv",
    "rtl/dwa_sram_clock_gate.sv",
    "rtl/dwa_sram_2p256x32.sv",
    "rtl/dwa_sram_2p512x32.sv",
    "rtl/dwa_sram_2p512x16.sv",
    "rtl/dwa_sram_1p256x64.sv",
    "rtl/dwa_sram_1p512x64.sv",
    "rtl/dwa_sram_1p512x32.sv",
    "rtl/dwa_cam_if.sv",
    "rtl/dwa_cal_store.sv",
    "rtl/dwa_lane_feed.sv",
    "rtl/dwa_pixel_lane.sv",
    "rtl/dwa_run_builder.sv",
    "rtl/dwa_label_first.sv",
    "rtl/dwa_labeler.sv",
    "rtl/dwa_moment_acc.sv",
    "rtl/dwa_drop_assigner.sv",
    "rtl/dwa_divider.sv",
    "rtl/dwa_trajectory.sv",
    "rtl/dwa_mapper.sv",
    "rtl/dwa_record_out.sv",
    "rtl/dwa_wave_pipe.sv",
    "rtl/dwa_ahb_slave.sv",
    "rtl/dwa_host_bridge.sv",
    "rtl/dwa_regs.sv",
    "rtl/dwa_mbist_collar.sv",
    "rtl/dwa_mbist_ctrl.sv",
    "rtl/dwa_run_slice.sv",
    "rtl/cavern_dwa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "fab_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dwa_tb",
    "files": [
      "tb/dwa_model.sv",
      "tb/dwa_scenes.sv",
      "tb/dwa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=sustained",
      "+test=virus",
      "+test=labels",
      "+test=overflow",
      "+test=backpressure",
      "+test=sweep",
      "+test=host",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_both",
      "+test=bist",
      "+test=framing"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/dwa_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cavern_dwa/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
