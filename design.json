{
  "top": "qufu_fxrx",
  "files": [
    "rtl/fxrx_pkg.sv",
    "rtl/fxrx_sync.sv",
    "rtl/fxrx_reset_sync.sv",
    "rtl/fxrx_clock_gate.sv",
    "rtl/fxrx_clock_mux.sv",
    "rtl/fxrx_block_check.sv",
    "rtl/fxrx_lane_input.sv",
    "rtl/fxrx_calendar.sv",
    "rtl/fxrx_pairer.sv",
    "rtl/fxrx_write_queue.sv",
    "rtl/fxrx_client_context.sv",
    "rtl/fxrx_pacer.sv",
    "rtl/fxrx_credit_input.sv",
    "rtl/fxrx_read_arbiter.sv",
    "rtl/fxrx_sram_payload.sv",
    "rtl/fxrx_sram_side.sv",
    "rtl/fxrx_bank.sv",
    "rtl/fxrx_read_crossbar.sv",
    "rtl/fxrx_format.sv",
    "rtl/fxrx_output.sv",
    "rtl/fxrx_bist.sv",
    "rtl/fxrx_ring_stop.sv",
    "rtl/fxrx_register_bridge.sv",
    "rtl/fxrx_config.sv",
    "rtl/qufu_fxrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qufu_fxrx_tb",
    "files": [
      "tb/fxrx_tb_pkg.sv",
      "tb/fxrx_stream_model.sv",
      "tb/fxrx_scoreboard.sv",
      "tb/fxrx_ring_master.sv",
      "tb/fxrx_lane_driver.sv",
      "tb/fxrx_credit_driver.sv",
      "tb/qufu_fxrx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=virus",
      "+test=bist",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=ppm",
      "+test=calendar_switch",
      "+test=bad_blocks",
      "+test=fault",
      "+test=backpressure",
      "+test=one_client",
      "+test=queue_worst"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/fxrx_stream_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/qufu_fxrx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_blocks_out_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
