rtl/fxrx_pkg.sv
rtl/fxrx_sync.sv
rtl/fxrx_reset_sync.sv
rtl/fxrx_clock_gate.sv
rtl/fxrx_clock_mux.sv
rtl/fxrx_block_check.sv
rtl/fxrx_lane_input.sv
rtl/fxrx_calendar.sv
rtl/fxrx_pairer.sv
rtl/fxrx_write_queue.sv
rtl/fxrx_client_context.sv
rtl/fxrx_pacer.sv
rtl/fxrx_credit_input.sv
rtl/fxrx_read_arbiter.sv
rtl/fxrx_sram_payload.sv
rtl/fxrx_sram_side.sv
rtl/fxrx_bank.sv
rtl/fxrx_read_crossbar.sv
rtl/fxrx_format.sv
rtl/fxrx_output.sv
rtl/fxrx_bist.sv
rtl/fxrx_ring_stop.sv
rtl/fxrx_register_bridge.sv
rtl/fxrx_config.sv
rtl/qufu_fxrx.sv
