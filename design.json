{
  "top": "cowfish_tcu",
  "files": [
    "rtl/case_buf.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/lane_deskew.sv",
    "rtl/capture_fifo.sv",
    "rtl/response_framer.sv",
    "rtl/command_ingress.sv",
    "rtl/config_regs.sv",
    "rtl/tag_window.sv",
    "rtl/expect_store.sv",
    "rtl/beat_compare.sv",
    "rtl/fail_log.sv",
    "rtl/mbist.sv",
    "rtl/jtag_tap.sv",
    "rtl/tag_entry.sv",
    "rtl/tap_snapshot.sv",
    "rtl/cowfish_tcu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "cap_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cap_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cowfish_tcu_tb",
    "files": [
      "tb/tcu_device.sv",
      "tb/tcu_tap_driver.sv",
      "tb/cowfish_tcu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=delayed",
      "+test=core_reset",
      "+test=cap_reset",
      "+test=trst",
      "+test=bist",
      "+test=rotation",
      "+test=timeouts",
      "+test=framing +then=status_no_stop",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tcu_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_compare_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
