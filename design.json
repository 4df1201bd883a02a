{
  "top": "freesia_tm",
  "files": [
    "rtl/ftm_pkg.sv",
    "rtl/freesia_tm.sv",
    "rtl/ftm_ahb_bridge.sv",
    "rtl/ftm_ahb_slave.sv",
    "rtl/ftm_bank.sv",
    "rtl/ftm_classifier.sv",
    "rtl/ftm_clock_gate.sv",
    "rtl/ftm_clock_mux.sv",
    "rtl/ftm_free_list.sv",
    "rtl/ftm_hsiao_decoder.sv",
    "rtl/ftm_init.sv",
    "rtl/ftm_link_table.sv",
    "rtl/ftm_queue_mgr.sv",
    "rtl/ftm_regs.sv",
    "rtl/ftm_reset_sync.sv",
    "rtl/ftm_rx_beat_buffer.sv",
    "rtl/ftm_rx_cell_list.sv",
    "rtl/ftm_rx_lane.sv",
    "rtl/ftm_scheduler.sv",
    "rtl/ftm_scrubber.sv",
    "rtl/ftm_slot_frame.sv",
    "rtl/ftm_sram_1024x16.sv",
    "rtl/ftm_sram_1024x64.sv",
    "rtl/ftm_sync.sv",
    "rtl/ftm_test_ctrl.sv",
    "rtl/ftm_tx_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "hclk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "test_clk",
      "period_ns": 25,
      "target_ns": 25
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "freesia_tm_tb",
    "files": [
      "model/ftm_model_pkg.sv",
      "tb/freesia_tm_tb.sv"
    ],
    "inc": [
      "tb",
      "model"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=classify",
      "+test=priority",
      "+test=ecc",
      "+test=drops",
      "+test=races",
      "+test=resets",
      "+test=shift_power",
      "+test=registers",
      "+test=strict",
      "+test=shapers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ftm_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/freesia_tm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
