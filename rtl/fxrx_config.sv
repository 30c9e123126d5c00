// Configuration and status registers

module fxrx_config
  import fxrx_pkg::*;
#(
  parameter int CLIENTS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // register access
  input  logic access_valid,
  input  logic access_write,
  input  logic [ADDRESS_BITS-1:0] access_address,
  input  logic [DATA_BITS-1:0] access_write_data,
  output logic access_ready,
  output logic [DATA_BITS-1:0] access_read_data,
  output logic [1:0] access_status,

  // calendars
  output logic calendar_select,
  output logic calendar_write,
  output logic calendar_write_b,
  output logic [SLOT_BITS-1:0] calendar_write_slot,
  output logic [5:0] calendar_write_data,
  output logic calendar_read_b,
  output logic [SLOT_BITS-1:0] calendar_read_slot,
  input  logic [5:0] calendar_read_data,
  input  logic calendar_write_refused,
  input  logic active_write_calendar,
  input  logic active_read_calendar,
  input  logic calendar_switch_pending,

  // client configuration
  output logic [CLIENTS-1:0] client_enable,
  output logic [CLIENTS-1:0][ROW_BITS-1:0] region_first_row,
  output logic [CLIENTS-1:0][ROW_BITS-1:0] region_last_row,
  output logic [CLIENTS-1:0][FILL_BITS-1:0] region_capacity,
  output logic [CLIENTS-1:0][FILL_BITS-1:0] threshold_low,
  output logic [CLIENTS-1:0][FILL_BITS-1:0] threshold_high,
  output logic [CLIENTS-1:0][FILL_BITS-1:0] threshold_start,
  output logic [CLIENTS-1:0][PACE_BITS-1:0] pace_limit,
  output logic [CLIENTS-1:0] credit_load,
  output logic [CREDIT_BITS-1:0] credit_load_value,

  // client status
  input  logic [CLIENTS-1:0][1:0] client_state,
  input  logic [CLIENTS-1:0][EPOCH_BITS-1:0] client_epoch,
  input  logic [CLIENTS-1:0][FILL_BITS-1:0] client_fill,
  input  logic [CLIENTS-1:0][CREDIT_BITS-1:0] client_credits,
  input  logic [CLIENTS-1:0] client_credit_armed,
  input  logic [CLIENTS-1:0] client_credit_overrun,
  input  logic [CLIENTS-1:0] overflow_event,
  input  logic [CLIENTS-1:0] underflow_event,

  // event counts
  input  logic [3:0] slot_drop_count,
  input  logic [3:0] bad_block_count,
  input  logic [2:0] parity_error_count,
  input  logic [3:0] queue_lost_count,
  input  logic [QUEUE_BITS-1:0] queue_occupancy,

  // memory BIST
  output logic bist_start,
  input  logic bist_running,
  input  logic bist_done,
  input  logic [MACROS-1:0] bist_result
);

  // region sizes for the read back
  logic [CLIENTS-1:0][ROW_BITS-1:0] region_rows;

  // Register pages and offsets
  localparam logic [7:0] PAGE_GLOBAL = 8'h01;
  localparam logic [7:0] PAGE_CALENDAR_A = 8'h02;
  localparam logic [7:0] PAGE_CALENDAR_B = 8'h03;
  localparam logic [7:0] PAGE_CLIENT = 8'h04;

  localparam logic [7:0] OFFSET_CONTROL = 8'h00;
  localparam logic [7:0] OFFSET_STATUS = 8'h01;
  localparam logic [7:0] OFFSET_SLOT_DROPS = 8'h02;
  localparam logic [7:0] OFFSET_QUEUE_PEAK = 8'h06;
  localparam logic [7:0] OFFSET_BIST_CONTROL = 8'h08;
  localparam logic [7:0] OFFSET_BIST_STATUS = 8'h09;

  localparam logic [2:0] CLIENT_CONTROL = 3'd0;
  localparam logic [2:0] CLIENT_REGION = 3'd1;
  localparam logic [2:0] CLIENT_THRESHOLD = 3'd2;
  localparam logic [2:0] CLIENT_START = 3'd3;
  localparam logic [2:0] CREDIT_POOL = 3'd4;
  localparam logic [2:0] CLIENT_STATUS = 3'd5;
  localparam logic [2:0] CLIENT_FAULTS = 3'd6;

  localparam int COUNTERS = 4;

  logic [7:0] page;
  logic [7:0] offset;
  logic [CLIENT_BITS-1:0] client_index;
  logic [2:0] client_register;
  logic global_hit;
  logic calendar_hit;
  logic client_hit;
  logic address_hit;
  logic refused;
  logic any_enabled;
  logic write_access;
  logic [CLIENTS-1:0] client_selected;
  logic [DATA_BITS-1:0] read_value;
  logic read_pending;
  logic [DATA_BITS-1:0] read_word;
  logic [5:0] calendar_word;
  logic calendar_read;

  logic write_control;
  logic write_peak;
  logic write_bist_control;
  logic bist_refuse;
  logic bist_refused;
  logic [COUNTERS-1:0] write_counter;
  logic [COUNTERS-1:0][3:0] counter_increment;
  logic [COUNTERS-1:0][DATA_BITS-1:0] counter;
  logic [QUEUE_BITS-1:0] occupancy;
  logic [QUEUE_BITS-1:0] queue_peak;
  logic [CLIENTS-1:0] overflow_seen;
  logic [CLIENTS-1:0] underflow_seen;
  logic [CLIENTS-1:0][15:0] overflow_faults;
  logic [CLIENTS-1:0][15:0] underflow_faults;

  logic selected_enable;
  logic [ROW_BITS-1:0] selected_first_row;
  logic [ROW_BITS-1:0] selected_rows;
  logic [FILL_BITS-1:0] selected_low;
  logic [FILL_BITS-1:0] selected_high;
  logic [FILL_BITS-1:0] selected_start;
  logic [PACE_BITS-1:0] selected_pace_limit;
  logic [1:0] selected_state;
  logic [EPOCH_BITS-1:0] selected_epoch;
  logic [FILL_BITS-1:0] selected_fill;
  logic [CREDIT_BITS-1:0] selected_credits;
  logic selected_armed;
  logic selected_overrun;
  logic [15:0] selected_overflow_faults;
  logic [15:0] selected_underflow_faults;

  // Decode the address
  assign page = access_address[15:8];
  assign offset = access_address[7:0];
  assign client_index = access_address[7:3];
  assign client_register = access_address[2:0];
  assign any_enabled = |client_enable;
  assign write_access = access_valid && access_write;

  always_comb begin
    global_hit = 1'b0;
    if (page == PAGE_GLOBAL) begin
      global_hit = offset <= OFFSET_QUEUE_PEAK || offset == OFFSET_BIST_CONTROL || offset == OFFSET_BIST_STATUS;
    end
  end

  assign calendar_hit = (page == PAGE_CALENDAR_A || page == PAGE_CALENDAR_B) && offset < 8'(SLOTS);
  assign client_hit = page == PAGE_CLIENT && client_index < CLIENT_BITS'(CLIENTS) && client_register != 3'd7;
  assign address_hit = global_hit || calendar_hit || client_hit;

  for (genvar c = 0; c < CLIENTS; c++) begin : g_select
    assign client_selected[c] = page == PAGE_CLIENT && client_index == CLIENT_BITS'(c);
  end

  // Decide refusals
  always_comb begin
    refused = 1'b0;
    if (access_write) begin
      if (page == PAGE_GLOBAL && offset == OFFSET_BIST_CONTROL) begin
        refused = any_enabled || bist_running;
      end
      if (calendar_hit) begin
        refused = calendar_write_refused && any_enabled;
      end
      if (client_hit && (client_register == CLIENT_REGION || client_register == CLIENT_START)) begin
        refused = selected_enable;
      end
    end
  end

  // Write strobes of the global registers
  assign write_control = write_access && page == PAGE_GLOBAL && offset == OFFSET_CONTROL;
  assign write_peak = write_access && page == PAGE_GLOBAL && offset == OFFSET_QUEUE_PEAK;
  assign write_bist_control = write_access && page == PAGE_GLOBAL && offset == OFFSET_BIST_CONTROL;
  assign bist_refuse = any_enabled || bist_running;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter_write
    assign write_counter[i] = write_access && page == PAGE_GLOBAL && offset == OFFSET_SLOT_DROPS + 8'(i);
  end

  // Answer two cycles after the strobe
  // The calendar read is a 160-way multiplexer, so its entry is registered apart from the other
  // registers' read value and merged in the second cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      access_ready <= 1'b0;
    end else begin
      read_pending <= access_valid;
      access_ready <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      read_word <= access_write ? '0 : read_value;
      calendar_word <= calendar_read_data;
      calendar_read <= !access_write && calendar_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      access_read_data <= calendar_read ? {26'd0, calendar_word} : read_word;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      if (!address_hit) begin
        access_status <= ACCESS_BAD_ADDRESS;
      end else if (refused) begin
        access_status <= ACCESS_REFUSED;
      end else begin
        access_status <= ACCESS_DONE;
      end
    end
  end

  // Select the read value
  always_comb begin
    read_value = '0;
    if (page == PAGE_GLOBAL) begin
      case (offset)
        OFFSET_CONTROL: read_value = {31'd0, calendar_select};
        OFFSET_STATUS: read_value = {28'd0, bist_running, calendar_switch_pending, active_read_calendar, active_write_calendar};
        8'h02: read_value = counter[0];
        8'h03: read_value = counter[1];
        8'h04: read_value = counter[2];
        8'h05: read_value = counter[3];
        OFFSET_QUEUE_PEAK: read_value = {26'd0, queue_peak};
        OFFSET_BIST_STATUS: read_value = {2'd0, bist_result, 13'd0, bist_refused, bist_done, bist_running};
        default: read_value = '0;
      endcase
    end else if (page == PAGE_CLIENT) begin
      case (client_register)
        CLIENT_CONTROL: read_value = {31'd0, selected_enable};
        CLIENT_REGION: read_value = {16'd0, selected_rows, selected_first_row};
        CLIENT_THRESHOLD: read_value = {5'd0, selected_high, 5'd0, selected_low};
        CLIENT_START: read_value = {10'd0, selected_pace_limit, 5'd0, selected_start};
        CREDIT_POOL: read_value = {23'd0, selected_armed, selected_credits};
        CLIENT_STATUS: read_value = {5'd0, selected_fill, 11'd0, selected_overrun, selected_epoch, selected_state};
        CLIENT_FAULTS: read_value = {selected_underflow_faults, selected_overflow_faults};
        default: read_value = '0;
      endcase
    end
  end

  // Select the client fields
  always_comb begin
    selected_enable = 1'b0;
    selected_first_row = '0;
    selected_rows = '0;
    selected_low = '0;
    selected_high = '0;
    selected_start = '0;
    selected_pace_limit = '0;
    selected_state = '0;
    selected_epoch = '0;
    selected_fill = '0;
    selected_credits = '0;
    selected_armed = 1'b0;
    selected_overrun = 1'b0;
    selected_overflow_faults = '0;
    selected_underflow_faults = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      selected_enable |= client_enable[c] & client_selected[c];
      selected_first_row |= region_first_row[c] & {ROW_BITS{client_selected[c]}};
      selected_rows |= region_rows[c] & {ROW_BITS{client_selected[c]}};
      selected_low |= threshold_low[c] & {FILL_BITS{client_selected[c]}};
      selected_high |= threshold_high[c] & {FILL_BITS{client_selected[c]}};
      selected_start |= threshold_start[c] & {FILL_BITS{client_selected[c]}};
      selected_pace_limit |= pace_limit[c] & {PACE_BITS{client_selected[c]}};
      selected_state |= client_state[c] & {2{client_selected[c]}};
      selected_epoch |= client_epoch[c] & {EPOCH_BITS{client_selected[c]}};
      selected_fill |= client_fill[c] & {FILL_BITS{client_selected[c]}};
      selected_credits |= client_credits[c] & {CREDIT_BITS{client_selected[c]}};
      selected_armed |= client_credit_armed[c] & client_selected[c];
      selected_overrun |= client_credit_overrun[c] & client_selected[c];
      selected_overflow_faults |= overflow_faults[c] & {16{client_selected[c]}};
      selected_underflow_faults |= underflow_faults[c] & {16{client_selected[c]}};
    end
  end

  // CONTROL
  logic select_clk;

  fxrx_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (!rst_n || write_control),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (!rst_n) begin
      calendar_select <= 1'b0;
    end else begin
      calendar_select <= access_write_data[0];
    end
  end

  // Register the event counts
  // They come from units across the die, so they take a cycle before the adders.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_increment <= '0;
      occupancy <= '0;
      overflow_seen <= '0;
      underflow_seen <= '0;
    end else begin
      counter_increment[0] <= slot_drop_count;
      counter_increment[1] <= bad_block_count;
      counter_increment[2] <= {1'b0, parity_error_count};
      counter_increment[3] <= queue_lost_count;
      occupancy <= queue_occupancy;
      overflow_seen <= overflow_event;
      underflow_seen <= underflow_event;
    end
  end

  // Saturating event counters
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [DATA_BITS:0] sum;
    logic counter_clk;
    logic [DATA_BITS-1:0] count_q;

    assign sum = {1'b0, count_q} + {29'd0, counter_increment[i]};

    fxrx_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || write_counter[i] || counter_increment[i] != '0),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n || write_counter[i]) begin
        count_q <= '0;
      end else if (sum[DATA_BITS]) begin
        count_q <= '1;
      end else begin
        count_q <= sum[DATA_BITS-1:0];
      end
    end

    assign counter[i] = count_q;
  end

  // QUEUE_PEAK
  logic peak_clk;

  fxrx_clock_gate u_peak_gate (
    .clk         (clk),
    .enable      (!rst_n || write_peak || occupancy > queue_peak),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    if (!rst_n || write_peak) begin
      queue_peak <= '0;
    end else begin
      queue_peak <= occupancy;
    end
  end

  // BIST_CONTROL
  logic bist_refused_clk;

  fxrx_clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (!rst_n || write_bist_control),
    .test_enable (scan_en),
    .gated_clk   (bist_refused_clk)
  );

  always_ff @(posedge bist_refused_clk) begin
    if (!rst_n) begin
      bist_refused <= 1'b0;
    end else begin
      bist_refused <= bist_refuse;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= write_bist_control && !bist_refuse && access_write_data[0];
    end
  end

  // Calendar writes
  // The calendar holds the entry at the strobe. Slot, select and data are the
  // bridge's held access registers, which stay until the next access.
  assign calendar_read_b = access_address[8];
  assign calendar_read_slot = access_address[SLOT_BITS-1:0];
  assign calendar_write_b = access_address[8];
  assign calendar_write_slot = access_address[SLOT_BITS-1:0];
  assign calendar_write_data = access_write_data[5:0];
  assign credit_load_value = access_write_data[CREDIT_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      calendar_write <= 1'b0;
    end else begin
      calendar_write <= write_access && calendar_hit && !refused;
    end
  end

  // work out a region's last row and capacity once for every client
  logic [ROW_BITS-1:0] region_write_last;
  logic [FILL_BITS-1:0] region_write_capacity;

  assign region_write_last = access_write_data[7:0] + access_write_data[15:8] - 1'b1;
  assign region_write_capacity = (FILL_BITS'(access_write_data[15:8]) << 3) - FILL_BITS'(access_write_data[15:8]);

  // Per-client registers
  // The registers that drive the client configuration hold its complement. The flops have an
  // inverted output only, so the outputs then need no inverter of their own, and the write data
  // are inverted once for every client.
  for (genvar c = 0; c < CLIENTS; c++) begin : g_client
    logic write_client;
    logic write_enable;
    logic write_region;
    logic write_threshold;
    logic write_start;
    logic write_faults;
    logic control_clk;
    logic region_clk;
    logic threshold_clk;
    logic start_clk;
    logic overflow_clk;
    logic underflow_clk;
    logic enable_q;
    logic [ROW_BITS-1:0] first_row_q;
    logic [ROW_BITS-1:0] rows_q;
    logic [ROW_BITS-1:0] last_row_q;
    logic [FILL_BITS-1:0] capacity_q;
    logic [FILL_BITS-1:0] low_q;
    logic [FILL_BITS-1:0] high_q;
    logic [FILL_BITS-1:0] start_q;
    logic [PACE_BITS-1:0] pace_limit_q;
    logic [15:0] overflow_q;
    logic [15:0] underflow_q;

    assign write_client = write_access && client_selected[c];
    assign write_enable = write_client && client_register == CLIENT_CONTROL;
    assign write_region = write_client && client_register == CLIENT_REGION && !client_enable[c];
    assign write_threshold = write_client && client_register == CLIENT_THRESHOLD;
    assign write_start = write_client && client_register == CLIENT_START && !client_enable[c];
    assign write_faults = write_client && client_register == CLIENT_FAULTS;

    // CLIENT_CONTROL
    fxrx_clock_gate u_control_gate (
      .clk         (clk),
      .enable      (!rst_n || write_enable),
      .test_enable (scan_en),
      .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
      end else begin
        enable_q <= access_write_data[0];
      end
    end

    assign client_enable[c] = enable_q;

    // CLIENT_REGION
    fxrx_clock_gate u_region_gate (
      .clk         (clk),
      .enable      (!rst_n || write_region),
      .test_enable (scan_en),
      .gated_clk   (region_clk)
    );

    // Store the last row and the capacity with the region. The reset region of 0 rows at row 0
    // ends at row 0 - 1, all ones, as the adders of the users gave before.
    always_ff @(posedge region_clk) begin
      if (!rst_n) begin
        first_row_q <= '1;
        rows_q <= '0;
        last_row_q <= '0;
        capacity_q <= '1;
      end else begin
        first_row_q <= ~access_write_data[7:0];
        rows_q <= access_write_data[15:8];
        last_row_q <= ~region_write_last;
        capacity_q <= ~region_write_capacity;
      end
    end

    assign region_first_row[c] = ~first_row_q;
    assign region_rows[c] = rows_q;
    assign region_last_row[c] = ~last_row_q;
    assign region_capacity[c] = ~capacity_q;

    // CLIENT_THRESHOLD
    fxrx_clock_gate u_threshold_gate (
      .clk         (clk),
      .enable      (!rst_n || write_threshold),
      .test_enable (scan_en),
      .gated_clk   (threshold_clk)
    );

    always_ff @(posedge threshold_clk) begin
      if (!rst_n) begin
        low_q <= '1;
        high_q <= '1;
      end else begin
        low_q <= ~access_write_data[10:0];
        high_q <= ~access_write_data[26:16];
      end
    end

    assign threshold_low[c] = ~low_q;
    assign threshold_high[c] = ~high_q;

    // CLIENT_START
    fxrx_clock_gate u_start_gate (
      .clk         (clk),
      .enable      (!rst_n || write_start),
      .test_enable (scan_en),
      .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk) begin
      if (!rst_n) begin
        start_q <= '1;
        pace_limit_q <= ~PACE_BITS'(PACE_LIMIT_MIN);
      end else begin
        start_q <= ~access_write_data[10:0];
        pace_limit_q <= ~((access_write_data[21:20] == 2'd0) ? PACE_BITS'(PACE_LIMIT_MIN) : access_write_data[21:16]);
      end
    end

    assign threshold_start[c] = ~start_q;
    assign pace_limit[c] = ~pace_limit_q;

    // CREDIT_POOL
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_load[c] <= 1'b0;
      end else begin
        credit_load[c] <= write_client && client_register == CREDIT_POOL;
      end
    end

    // CLIENT_FAULTS
    // Each count has a gate of its own, which runs while the count is cleared or steps, so the
    // counts need no hold of their own. A count stops at all ones.
    fxrx_clock_gate u_overflow_gate (
      .clk         (clk),
      .enable      (!rst_n || write_faults || (overflow_seen[c] && overflow_q != '1)),
      .test_enable (scan_en),
      .gated_clk   (overflow_clk)
    );

    always_ff @(posedge overflow_clk) begin
      if (!rst_n || write_faults) begin
        overflow_q <= '0;
      end else begin
        overflow_q <= overflow_q + 16'd1;
      end
    end

    fxrx_clock_gate u_underflow_gate (
      .clk         (clk),
      .enable      (!rst_n || write_faults || (underflow_seen[c] && underflow_q != '1)),
      .test_enable (scan_en),
      .gated_clk   (underflow_clk)
    );

    always_ff @(posedge underflow_clk) begin
      if (!rst_n || write_faults) begin
        underflow_q <= '0;
      end else begin
        underflow_q <= underflow_q + 16'd1;
      end
    end

    assign overflow_faults[c] = overflow_q;
    assign underflow_faults[c] = underflow_q;
  end

  // Check the access sequence
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (access_valid) begin
        assert (!read_pending && !access_ready);
      end
      if (calendar_write) begin
        assert (read_pending);
      end
    end
  end

endmodule
