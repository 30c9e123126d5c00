// Qufu-FXRX top level

module qufu_fxrx
  import fxrx_pkg::*;
#(
  parameter int CLIENTS = 16
) (
  // west: block lanes
  input  logic [7:0] lane_valid,
  input  logic [55:0] lane_slot,
  input  logic [527:0] lane_block,

  // east: pairs and credits
  output logic [3:0] out_valid,
  output logic [19:0] out_client,
  output logic [527:0] out_block,
  input  logic [3:0] credit_valid,
  input  logic [19:0] credit_client,

  // south: clocks and resets
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,

  // south: register ring
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,

  // south: test
  input  logic scan_en,
  input  logic test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // clocks and resets
  logic ring_clock;
  logic core_reset_n;
  logic ring_reset_n;

  // W0 and W1
  logic [LANES-1:0] w0_valid;
  logic [LANES-1:0] w0_first;
  logic [LANES-1:0][SLOTS/8-1:0] w0_slot_group;
  logic [LANES-1:0][7:0] w0_slot_member;
  logic [LANES-1:0] lookup_valid;
  logic [LANES-1:0][CLIENT_BITS-1:0] lookup_client;
  logic [LANES-1:0] w1_valid;
  logic [LANES-1:0][CLIENT_BITS-1:0] w1_client;
  logic [LANES-1:0][KIND_BITS-1:0] w1_kind;
  logic [LANES-1:0][BLOCK_BITS-1:0] w1_block;
  logic [3:0] slot_drop_count;
  logic [3:0] bad_block_count;

  // W2
  logic [LANES-1:0] w2_valid;
  logic [LANES-1:0][CLIENT_BITS-1:0] w2_client;
  logic [LANES-1:0][EPOCH_BITS-1:0] w2_epoch;
  logic [LANES-1:0][BANK_BITS-1:0] w2_bank;
  logic [LANES-1:0][ROW_BITS-1:0] w2_row;
  logic [LANES-1:0][PAYLOAD_BITS-1:0] w2_data;
  logic [LANES-1:0][1:0] w2_control;
  logic [CLIENTS-1:0][2:0] w2_client_words;

  // W3
  logic [BANKS-1:0] write_mask;
  logic [BANKS-1:0] read_reserve;
  logic [WRITE_PORTS-1:0] mark_valid;
  logic [WRITE_PORTS-1:0][CLIENT_BITS-1:0] mark_client;
  logic [WRITE_PORTS-1:0][BANK_BITS-1:0] mark_bank;
  logic [WRITE_PORTS-1:0][EPOCH_BITS-1:0] mark_epoch;
  logic [BANKS-1:0] issue_valid;
  logic [BANKS-1:0][ROW_BITS-1:0] issue_row;
  logic [BANKS-1:0][PAYLOAD_BITS-1:0] issue_data;
  logic [BANKS-1:0][1:0] issue_control;
  logic [BANKS-1:0][CLIENT_BITS-1:0] issue_client;
  logic [QUEUE_BITS-1:0] queue_occupancy;
  logic [3:0] queue_lost_count;

  // calendars
  logic [3:0] walk_group;
  logic walk_wrap;
  logic [WALK_SLOTS-1:0] walk_entry_valid;
  logic [WALK_SLOTS-1:0][CLIENT_BITS-1:0] walk_entry_client;
  logic calendar_select;
  logic calendar_write;
  logic calendar_write_b;
  logic [SLOT_BITS-1:0] calendar_write_slot;
  logic [5:0] calendar_write_data;
  logic calendar_read_b;
  logic [SLOT_BITS-1:0] calendar_read_slot;
  logic [5:0] calendar_read_data;
  logic calendar_write_refused;
  logic active_write_calendar;
  logic active_read_calendar;
  logic calendar_switch_pending;

  // client configuration
  logic [CLIENTS-1:0] client_enable;
  logic [CLIENTS-1:0][ROW_BITS-1:0] region_first_row;
  logic [CLIENTS-1:0][ROW_BITS-1:0] region_last_row;
  logic [CLIENTS-1:0][FILL_BITS-1:0] region_capacity;
  logic [CLIENTS-1:0][FILL_BITS-1:0] threshold_low;
  logic [CLIENTS-1:0][FILL_BITS-1:0] threshold_high;
  logic [CLIENTS-1:0][FILL_BITS-1:0] threshold_start;
  logic [CLIENTS-1:0][PACE_BITS-1:0] pace_limit;
  logic [CLIENTS-1:0] credit_load;
  logic [CREDIT_BITS-1:0] credit_load_value;

  // client contexts
  logic [CLIENTS-1:0][1:0] client_state;
  logic [CLIENTS-1:0][EPOCH_BITS-1:0] client_epoch;
  logic [CLIENTS-1:0] client_fill_high;
  logic [CLIENTS-1:0] client_fill_low;
  logic [CLIENTS-1:0][FILL_BITS-1:0] client_fill;
  logic [CLIENTS-1:0][PACE_BITS-1:0] client_pace;
  logic [CLIENTS-1:0][CREDIT_BITS-1:0] client_credits;
  logic [CLIENTS-1:0] client_credit_armed;
  logic [CLIENTS-1:0] client_credit_overrun;
  logic [CLIENTS-1:0][2:0] client_read_column;
  logic [CLIENTS-1:0][ROW_BITS-1:0] client_read_row;
  logic [CLIENTS-1:0] client_read_at_last;
  logic [CLIENTS-1:0] client_read_before_last;
  logic [CLIENTS-1:0][READABLE_BITS-1:0] client_readable;
  logic [CLIENTS-1:0] overflow_event;
  logic [CLIENTS-1:0] underflow_event;

  // pace and credits
  logic [CLIENTS-1:0][PACE_ADD_BITS-1:0] pace_add;
  logic [CLIENTS-1:0][2:0] credit_add;
  logic [CLIENTS-1:0] credit_returning;

  // grants
  logic [GRANTS-1:0] grant_valid;
  logic [GRANTS-1:0][CLIENT_BITS-1:0] grant_client;
  logic [GRANTS-1:0] grant_fault;
  logic [GRANTS-1:0][BANK_BITS-1:0] grant_bank;
  logic [GRANTS-1:0][ROW_BITS-1:0] grant_row;
  logic [CLIENTS-1:0][GRANT_COUNT_BITS-1:0] grant_count;
  logic [CLIENTS-1:0][GRANT_COUNT_BITS-1:0] grant_read_count;
  logic [CLIENTS-1:0][EPOCH_BITS-1:0] grant_epoch;

  // banks
  logic [BANKS-1:0][PAYLOAD_BITS-1:0] capture_payload;
  logic [BANKS-1:0][SIDE_BITS-1:0] capture_side;
  logic [BANKS-1:0][1:0] bist_fail;

  // read pipeline
  logic [GRANTS-1:0] xbar_valid;
  logic [GRANTS-1:0][CLIENT_BITS-1:0] xbar_client;
  logic [GRANTS-1:0] xbar_fault;
  logic [GRANTS-1:0][PAYLOAD_BITS-1:0] xbar_payload;
  logic [GRANTS-1:0][SIDE_BITS-1:0] xbar_side;
  logic [GRANTS-1:0] format_valid;
  logic [GRANTS-1:0][CLIENT_BITS-1:0] format_client;
  logic [2*GRANTS-1:0][BLOCK_BITS-1:0] format_block;
  logic [2:0] parity_error_count;

  // memory BIST
  logic bist_start;
  logic bist_active;
  logic bist_ce;
  logic bist_we;
  logic [ROW_BITS-1:0] bist_row;
  logic bist_data_one;
  logic bist_compare;
  logic bist_expect_one;
  logic bist_clear;
  logic bist_running;
  logic bist_done;
  logic [MACROS-1:0] bist_result;

  // register crossing
  logic bridge_request;
  logic bridge_write;
  logic [ADDRESS_BITS-1:0] bridge_address;
  logic [DATA_BITS-1:0] bridge_write_data;
  logic bridge_acknowledge;
  logic [DATA_BITS-1:0] bridge_read_data;
  logic [1:0] bridge_status;
  logic access_valid;
  logic access_write;
  logic [ADDRESS_BITS-1:0] access_address;
  logic [DATA_BITS-1:0] access_write_data;
  logic access_ready;
  logic [DATA_BITS-1:0] access_read_data;
  logic [1:0] access_status;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // clocks and resets
  fxrx_clock_mux u_ring_clock_mux (
    .clk_functional (ring_clk),
    .clk_test       (core_clk),
    .select_test    (test_mode),
    .clk_out        (ring_clock)
  );

  fxrx_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  fxrx_reset_sync u_ring_reset_sync (
    .clk       (ring_clock),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // W0 and W1
  fxrx_lane_input u_lane_input (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .lane_valid      (lane_valid),
    .lane_slot       (lane_slot),
    .lane_block      (lane_block),
    .w0_valid        (w0_valid),
    .w0_first        (w0_first),
    .w0_slot_group   (w0_slot_group),
    .w0_slot_member  (w0_slot_member),
    .lookup_valid    (lookup_valid),
    .lookup_client   (lookup_client),
    .w1_valid        (w1_valid),
    .w1_client       (w1_client),
    .w1_kind         (w1_kind),
    .w1_block        (w1_block),
    .slot_drop_count (slot_drop_count),
    .bad_block_count (bad_block_count)
  );

  fxrx_calendar #(
    .CLIENTS (CLIENTS)
  ) u_calendar (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .scan_en                (scan_en),
    .w0_first               (w0_first),
    .w0_slot_group          (w0_slot_group),
    .w0_slot_member         (w0_slot_member),
    .lookup_valid           (lookup_valid),
    .lookup_client          (lookup_client),
    .walk_group             (walk_group),
    .walk_wrap              (walk_wrap),
    .walk_entry_valid       (walk_entry_valid),
    .walk_entry_client      (walk_entry_client),
    .calendar_select        (calendar_select),
    .calendar_write         (calendar_write),
    .calendar_write_b       (calendar_write_b),
    .calendar_write_slot    (calendar_write_slot),
    .calendar_write_data    (calendar_write_data),
    .calendar_read_b        (calendar_read_b),
    .calendar_read_slot     (calendar_read_slot),
    .calendar_read_data     (calendar_read_data),
    .calendar_write_refused (calendar_write_refused),
    .active_write_calendar  (active_write_calendar),
    .active_read_calendar   (active_read_calendar),
    .switch_pending         (calendar_switch_pending)
  );

  // W2
  fxrx_pairer #(
    .CLIENTS (CLIENTS)
  ) u_pairer (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .w1_valid         (w1_valid),
    .w1_client        (w1_client),
    .w1_kind          (w1_kind),
    .w1_block         (w1_block),
    .client_state     (client_state),
    .client_epoch     (client_epoch),
    .client_fill_high (client_fill_high),
    .client_fill_low  (client_fill_low),
    .region_first_row (region_first_row),
    .region_last_row  (region_last_row),
    .w2_valid         (w2_valid),
    .w2_client        (w2_client),
    .w2_epoch         (w2_epoch),
    .w2_bank          (w2_bank),
    .w2_row           (w2_row),
    .w2_data          (w2_data),
    .w2_control       (w2_control),
    .w2_client_words  (w2_client_words)
  );

  // W3
  fxrx_write_queue #(
    .CLIENTS (CLIENTS)
  ) u_write_queue (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .w2_valid         (w2_valid),
    .w2_client        (w2_client),
    .w2_epoch         (w2_epoch),
    .w2_bank          (w2_bank),
    .w2_row           (w2_row),
    .w2_data          (w2_data),
    .w2_control       (w2_control),
    .client_epoch     (client_epoch),
    .read_reserve     (read_reserve),
    .write_mask       (write_mask),
    .mark_valid       (mark_valid),
    .mark_client      (mark_client),
    .mark_bank        (mark_bank),
    .mark_epoch       (mark_epoch),
    .issue_valid      (issue_valid),
    .issue_row        (issue_row),
    .issue_data       (issue_data),
    .issue_control    (issue_control),
    .issue_client     (issue_client),
    .queue_occupancy  (queue_occupancy),
    .queue_lost_count (queue_lost_count)
  );

  // client contexts
  fxrx_client_context #(
    .CLIENTS (CLIENTS)
  ) u_client_context (
    .clk                     (core_clk),
    .rst_n                   (core_reset_n),
    .scan_en                 (scan_en),
    .client_enable           (client_enable),
    .region_first_row        (region_first_row),
    .region_last_row         (region_last_row),
    .region_capacity         (region_capacity),
    .threshold_low           (threshold_low),
    .threshold_high          (threshold_high),
    .threshold_start         (threshold_start),
    .pace_limit              (pace_limit),
    .credit_load             (credit_load),
    .credit_load_value       (credit_load_value),
    .w2_client_words         (w2_client_words),
    .mark_valid              (mark_valid),
    .mark_client             (mark_client),
    .mark_bank               (mark_bank),
    .mark_epoch              (mark_epoch),
    .pace_add                (pace_add),
    .credit_add              (credit_add),
    .grant_count             (grant_count),
    .grant_read_count        (grant_read_count),
    .grant_epoch             (grant_epoch),
    .client_state            (client_state),
    .client_epoch            (client_epoch),
    .client_fill_high        (client_fill_high),
    .client_fill_low         (client_fill_low),
    .client_fill             (client_fill),
    .client_pace             (client_pace),
    .client_credits          (client_credits),
    .client_credit_armed     (client_credit_armed),
    .client_credit_overrun   (client_credit_overrun),
    .client_read_column      (client_read_column),
    .client_read_row         (client_read_row),
    .client_read_at_last     (client_read_at_last),
    .client_read_before_last (client_read_before_last),
    .client_readable         (client_readable),
    .overflow_event          (overflow_event),
    .underflow_event         (underflow_event)
  );

  // R0
  fxrx_pacer #(
    .CLIENTS (CLIENTS)
  ) u_pacer (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .walk_group        (walk_group),
    .walk_wrap         (walk_wrap),
    .walk_entry_valid  (walk_entry_valid),
    .walk_entry_client (walk_entry_client),
    .pace_add          (pace_add)
  );

  fxrx_credit_input #(
    .CLIENTS (CLIENTS)
  ) u_credit_input (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .credit_valid  (credit_valid),
    .credit_client    (credit_client),
    .credit_add       (credit_add),
    .credit_returning (credit_returning)
  );

  // R1 and R2
  fxrx_read_arbiter #(
    .CLIENTS (CLIENTS)
  ) u_read_arbiter (
    .clk                     (core_clk),
    .rst_n                   (core_reset_n),
    .client_state            (client_state),
    .client_epoch            (client_epoch),
    .client_pace             (client_pace),
    .client_credits          (client_credits),
    .client_read_column      (client_read_column),
    .client_read_row         (client_read_row),
    .client_read_at_last     (client_read_at_last),
    .client_read_before_last (client_read_before_last),
    .client_readable         (client_readable),
    .region_first_row        (region_first_row),
    .region_last_row         (region_last_row),
    .pace_limit              (pace_limit),
    .client_credit_armed     (client_credit_armed),
    .credit_load             (credit_load),
    .credit_load_value       (credit_load_value),
    .pace_add                (pace_add),
    .credit_add              (credit_add),
    .credit_returning        (credit_returning),
    .write_mask              (write_mask),
    .read_reserve            (read_reserve),
    .grant_valid             (grant_valid),
    .grant_client            (grant_client),
    .grant_fault             (grant_fault),
    .grant_bank              (grant_bank),
    .grant_row               (grant_row),
    .grant_count             (grant_count),
    .grant_read_count        (grant_read_count),
    .grant_epoch             (grant_epoch)
  );

  // banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    fxrx_bank #(
      .BANK (bank)
    ) u_bank (
      .clk             (core_clk),
      .rst_n           (core_reset_n),
      .scan_en         (scan_en),
      .issue_valid     (issue_valid[bank]),
      .issue_row       (issue_row[bank]),
      .issue_data      (issue_data[bank]),
      .issue_control   (issue_control[bank]),
      .issue_client    (issue_client[bank]),
      .grant_valid     (grant_valid),
      .grant_fault     (grant_fault),
      .grant_bank      (grant_bank),
      .grant_row       (grant_row),
      .bist_active     (bist_active),
      .bist_ce         (bist_ce),
      .bist_we         (bist_we),
      .bist_row        (bist_row),
      .bist_data_one   (bist_data_one),
      .bist_compare    (bist_compare),
      .bist_expect_one (bist_expect_one),
      .bist_clear      (bist_clear),
      .bist_fail       (bist_fail[bank]),
      .capture_payload (capture_payload[bank]),
      .capture_side    (capture_side[bank])
    );
  end

  // R3 to R8
  fxrx_read_crossbar u_read_crossbar (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .grant_valid     (grant_valid),
    .grant_client    (grant_client),
    .grant_fault     (grant_fault),
    .grant_bank      (grant_bank),
    .capture_payload (capture_payload),
    .capture_side    (capture_side),
    .xbar_valid      (xbar_valid),
    .xbar_client     (xbar_client),
    .xbar_fault      (xbar_fault),
    .xbar_payload    (xbar_payload),
    .xbar_side       (xbar_side)
  );

  fxrx_format u_format (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .xbar_valid         (xbar_valid),
    .xbar_client        (xbar_client),
    .xbar_fault         (xbar_fault),
    .xbar_payload       (xbar_payload),
    .xbar_side          (xbar_side),
    .format_valid       (format_valid),
    .format_client      (format_client),
    .format_block       (format_block),
    .parity_error_count (parity_error_count)
  );

  fxrx_output u_output (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .format_valid  (format_valid),
    .format_client (format_client),
    .format_block  (format_block),
    .out_valid     (out_valid),
    .out_client    (out_client),
    .out_block     (out_block)
  );

  // memory BIST
  fxrx_bist u_bist (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .start           (bist_start),
    .bist_fail       (bist_fail),
    .bist_active     (bist_active),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_row        (bist_row),
    .bist_data_one   (bist_data_one),
    .bist_compare    (bist_compare),
    .bist_expect_one (bist_expect_one),
    .bist_clear      (bist_clear),
    .running         (bist_running),
    .done            (bist_done),
    .result          (bist_result)
  );

  // register ring and crossing
  fxrx_ring_stop #(
    .CLIENTS (CLIENTS)
  ) u_ring_stop (
    .clk                (ring_clock),
    .rst_n              (ring_reset_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .core_reset_n       (core_reset_n),
    .bridge_request     (bridge_request),
    .bridge_write       (bridge_write),
    .bridge_address     (bridge_address),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_read_data   (bridge_read_data),
    .bridge_status      (bridge_status)
  );

  fxrx_register_bridge u_register_bridge (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .bridge_request     (bridge_request),
    .bridge_write       (bridge_write),
    .bridge_address     (bridge_address),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_read_data   (bridge_read_data),
    .bridge_status      (bridge_status),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_ready       (access_ready),
    .access_read_data   (access_read_data),
    .access_status      (access_status)
  );

  fxrx_config #(
    .CLIENTS (CLIENTS)
  ) u_config (
    .clk                     (core_clk),
    .rst_n                   (core_reset_n),
    .scan_en                 (scan_en),
    .access_valid            (access_valid),
    .access_write            (access_write),
    .access_address          (access_address),
    .access_write_data       (access_write_data),
    .access_ready            (access_ready),
    .access_read_data        (access_read_data),
    .access_status           (access_status),
    .calendar_select         (calendar_select),
    .calendar_write          (calendar_write),
    .calendar_write_b        (calendar_write_b),
    .calendar_write_slot     (calendar_write_slot),
    .calendar_write_data     (calendar_write_data),
    .calendar_read_b         (calendar_read_b),
    .calendar_read_slot      (calendar_read_slot),
    .calendar_read_data      (calendar_read_data),
    .calendar_write_refused  (calendar_write_refused),
    .active_write_calendar   (active_write_calendar),
    .active_read_calendar    (active_read_calendar),
    .calendar_switch_pending (calendar_switch_pending),
    .client_enable           (client_enable),
    .region_first_row        (region_first_row),
    .region_last_row         (region_last_row),
    .region_capacity         (region_capacity),
    .threshold_low           (threshold_low),
    .threshold_high          (threshold_high),
    .threshold_start         (threshold_start),
    .pace_limit              (pace_limit),
    .credit_load             (credit_load),
    .credit_load_value       (credit_load_value),
    .client_state            (client_state),
    .client_epoch            (client_epoch),
    .client_fill             (client_fill),
    .client_credits          (client_credits),
    .client_credit_armed     (client_credit_armed),
    .client_credit_overrun   (client_credit_overrun),
    .overflow_event          (overflow_event),
    .underflow_event         (underflow_event),
    .slot_drop_count         (slot_drop_count),
    .bad_block_count         (bad_block_count),
    .parity_error_count      (parity_error_count),
    .queue_lost_count        (queue_lost_count),
    .queue_occupancy         (queue_occupancy),
    .bist_start              (bist_start),
    .bist_running            (bist_running),
    .bist_done               (bist_done),
    .bist_result             (bist_result)
  );

endmodule
