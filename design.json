{
  "top": "kultarr_fcm",
  "files": [
    "rtl/fcm_pkg.sv",
    "rtl/fcm_sync.sv",
    "rtl/fcm_reset_sync.sv",
    "rtl/fcm_clock_gate.sv",
    "rtl/fcm_clock_invert.sv",
    "rtl/fcm_delay_chain.sv",
    "rtl/fcm_pad_in.sv",
    "rtl/fcm_pad_out.sv",
    "rtl/fcm_pad_tristate.sv",
    "rtl/fcm_pad_supply_vdd.sv",
    "rtl/fcm_pad_supply_vss.sv",
    "rtl/fcm_pad_supply_iovdd.sv",
    "rtl/fcm_pad_supply_iovss.sv",
    "rtl/fcm_sram_2p_256x32.sv",
    "rtl/fcm_sram_2p_512x32.sv",
    "rtl/fcm_sram_1p_512x64.sv",
    "rtl/fcm_rx_capture.sv",
    "rtl/fcm_passthrough.sv",
    "rtl/fcm_rx_align.sv",
    "rtl/fcm_async_fifo.sv",
    "rtl/fcm_parser.sv",
    "rtl/fcm_matcher.sv",
    "rtl/fcm_counter_engine.sv",
    "rtl/fcm_flow_table.sv",
    "rtl/fcm_spi_slave.sv",
    "rtl/fcm_spi_bridge.sv",
    "rtl/fcm_core.sv",
    "rtl/kultarr_fcm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.3333,
      "target_ns": 8.3333
    },
    {
      "port": "rxclk",
      "period_ns": 18.8235,
      "target_ns": 18.8235
    },
    {
      "port": "sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kultarr_fcm_tb",
    "files": [
      "tb/kultarr_fcm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=flows",
      "+test=forwarding",
      "+test=forwarding +seed=2",
      "+test=spi",
      "+test=resets",
      "+test=reset_lengths +seed=1",
      "+test=reset_lengths +seed=2",
      "+test=reset_lengths +seed=3",
      "+test=runts",
      "+test=errored"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fcm_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kultarr_fcm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_count_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
