// Client contexts

module fxrx_client_context
  import fxrx_pkg::*;
#(
  parameter int CLIENTS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // configuration
  input  logic [CLIENTS-1:0] client_enable,
  input  logic [CLIENTS-1:0][ROW_BITS-1:0] region_first_row,
  input  logic [CLIENTS-1:0][ROW_BITS-1:0] region_last_row,
  input  logic [CLIENTS-1:0][FILL_BITS-1:0] region_capacity,
  input  logic [CLIENTS-1:0][FILL_BITS-1:0] threshold_low,
  input  logic [CLIENTS-1:0][FILL_BITS-1:0] threshold_high,
  input  logic [CLIENTS-1:0][FILL_BITS-1:0] threshold_start,
  input  logic [CLIENTS-1:0][PACE_BITS-1:0] pace_limit,
  input  logic [CLIENTS-1:0] credit_load,
  input  logic [CREDIT_BITS-1:0] credit_load_value,

  // write side
  input  logic [CLIENTS-1:0][2:0] w2_client_words,
  input  logic [WRITE_PORTS-1:0] mark_valid,
  input  logic [WRITE_PORTS-1:0][CLIENT_BITS-1:0] mark_client,
  input  logic [WRITE_PORTS-1:0][BANK_BITS-1:0] mark_bank,
  input  logic [WRITE_PORTS-1:0][EPOCH_BITS-1:0] mark_epoch,

  // read side
  input  logic [CLIENTS-1:0][PACE_ADD_BITS-1:0] pace_add,
  input  logic [CLIENTS-1:0][2:0] credit_add,
  input  logic [CLIENTS-1:0][GRANT_COUNT_BITS-1:0] grant_count,
  input  logic [CLIENTS-1:0][GRANT_COUNT_BITS-1:0] grant_read_count,
  input  logic [CLIENTS-1:0][EPOCH_BITS-1:0] grant_epoch,

  // context
  output logic [CLIENTS-1:0][1:0] client_state,
  output logic [CLIENTS-1:0][EPOCH_BITS-1:0] client_epoch,
  output logic [CLIENTS-1:0] client_fill_high,
  output logic [CLIENTS-1:0] client_fill_low,
  output logic [CLIENTS-1:0][FILL_BITS-1:0] client_fill,
  output logic [CLIENTS-1:0][PACE_BITS-1:0] client_pace,
  output logic [CLIENTS-1:0][CREDIT_BITS-1:0] client_credits,
  output logic [CLIENTS-1:0] client_credit_armed,
  output logic [CLIENTS-1:0] client_credit_overrun,
  output logic [CLIENTS-1:0][2:0] client_read_column,
  output logic [CLIENTS-1:0][ROW_BITS-1:0] client_read_row,
  output logic [CLIENTS-1:0] client_read_at_last,
  output logic [CLIENTS-1:0] client_read_before_last,
  output logic [CLIENTS-1:0][READABLE_BITS-1:0] client_readable,
  output logic [CLIENTS-1:0] overflow_event,
  output logic [CLIENTS-1:0] underflow_event
);

  localparam int COLUMNS = BANKS;
  // Count up to twelve readable words. The arbiter's lead plans its grants
  // two cycles ahead from this count, so it must hold four cycles of grants.
  localparam int WINDOW = 12;
  // words from column 0 of the read row to the window's far end
  localparam int SPAN = COLUMNS - 1 + GRANTS + WINDOW;

  // lap counter taps (x^9 + x^5 + 1) and its first two states
  localparam int LAP_TAP = 5;
  localparam logic [LAP_BITS-1:0] LAP_ZERO = '0;
  localparam logic [LAP_BITS-1:0] LAP_ONE = 9'b000000001;
  localparam logic [LAP_BITS-1:0] LAP_TWO = 9'b000000011;

  // Compare a new fill with a threshold. The fill is given as the top part
  // of the old fill (bits 10:2) and the new bottom part (-4 to 7), whose
  // bits 3:2 step the top part by -1, 0 or +1. The top part is compared from
  // the registers, and only the bottom part waits for the words and reads.
  function automatic logic fill_reaches(
    input logic [FILL_BITS-3:0] top,
    input logic [3:0] bottom,
    input logic [FILL_BITS-1:0] threshold
  );
    logic [FILL_BITS-2:0] difference;
    logic equal;
    logic above;
    logic step_equal;
    logic bottom_reaches;
    difference = {1'b0, top} - {1'b0, threshold[FILL_BITS-1:2]};
    equal = (difference == '0);
    above = !difference[FILL_BITS-2] && !equal;
    bottom_reaches = (bottom[1:0] >= threshold[1:0]);
    if (bottom[3]) begin
      step_equal = (difference == (FILL_BITS - 1)'(1));
      return (above && !step_equal) || (step_equal && bottom_reaches);
    end else if (bottom[2]) begin
      step_equal = (difference == '1);
      return above || equal || (step_equal && bottom_reaches);
    end else begin
      return above || (equal && bottom_reaches);
    end
  endfunction

  // decode the written marks' banks once for every client
  logic [WRITE_PORTS-1:0][BANKS-1:0] mark_bank_hot;

  always_comb begin
    for (int p = 0; p < WRITE_PORTS; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        mark_bank_hot[p][b] = (mark_bank[p] == BANK_BITS'(b));
      end
    end
  end

  for (genvar c = 0; c < CLIENTS; c++) begin : g_client

    // context registers
    logic [1:0] state_q;
    logic [EPOCH_BITS-1:0] epoch_q;
    logic [FILL_BITS-1:0] fill_q;
    logic [2:0] column_q;
    logic [ROW_BITS-1:0] row_q;
    logic [COLUMNS-1:0][LAP_BITS-1:0] ahead_q;
    logic [READABLE_BITS-1:0] readable_q;
    logic [PACE_BITS-1:0] pace_q;
    logic [CREDIT_BITS-1:0] credits_q;
    logic armed_q;
    logic overrun_q;
    logic fill_high_q;
    logic fill_low_q;
    logic overflow_q;
    logic underflow_q;

    // next state
    logic [1:0] state_next;
    logic [EPOCH_BITS-1:0] epoch_next;
    logic clear;
    logic active;
    logic overflow;
    logic underflow;
    logic [2:0] words;
    logic epoch_match;
    logic [GRANT_COUNT_BITS-1:0] reads;
    logic [3:0] fill_bottom;
    logic [FILL_BITS-3:0] fill_top;
    logic [FILL_BITS-3:0] fill_top_less;
    logic [FILL_BITS-3:0] fill_top_more;
    logic [FILL_BITS-1:0] capacity;
    logic [FILL_BITS-1:0] fill_next;
    logic fill_high_next;
    logic fill_low_next;
    logic [3:0] position;
    logic lap_wrap;
    logic at_last;
    logic [ROW_BITS-1:0] row_plus_one;
    logic [ROW_BITS-1:0] row_after;
    logic [2:0] column_next;
    logic row_clock;
    logic [WRITE_PORTS-1:0] mark_own;
    logic [COLUMNS-1:0] marked;
    logic [COLUMNS-1:0] consumed;
    logic [COLUMNS-1:0][LAP_BITS-1:0] ahead_next;
    logic [COLUMNS-1:0] none;
    logic [COLUMNS-1:0] one;
    logic [COLUMNS-1:0] two;
    logic [WINDOW-1:0] run_left;
    logic [READABLE_BITS-1:0] readable_next;
    logic [PACE_BITS+1:0] pace_sum;
    logic [PACE_BITS-1:0] pace_next;
    logic [CREDIT_BITS:0] credit_sum;
    logic [CREDIT_BITS-1:0] credits_next;
    logic [CREDIT_BITS-1:0] credits_left;
    logic armed_next;
    logic overrun_next;

    // decode the cycle's words and reads
    assign active = state_q[0] ^ state_q[1];
    assign words = active ? w2_client_words[c] : 3'd0;
    assign epoch_match = (grant_epoch[c] == epoch_q);
    assign reads = epoch_match ? grant_read_count[c] : '0;

    // check the region bounds
    assign capacity = region_capacity[c];
    assign overflow = active && (({1'b0, fill_q} + (FILL_BITS + 1)'(words)) > {1'b0, capacity});
    assign underflow = (state_q == STATE_RUNNING) && (fill_q == '0) && (pace_q == pace_limit[c]);

    // step the state machine
    always_comb begin
      state_next = state_q;
      epoch_next = epoch_q;
      if (!client_enable[c]) begin
        state_next = STATE_DISABLED;
        if (state_q != STATE_DISABLED) begin
          epoch_next = epoch_q + 1'b1;
        end
      end else if (state_q == STATE_DISABLED) begin
        state_next = STATE_FILLING;
        epoch_next = epoch_q + 1'b1;
      end else if (overflow || underflow) begin
        state_next = STATE_FAULT;
        epoch_next = epoch_q + 1'b1;
      end else if (state_q == STATE_FAULT) begin
        state_next = STATE_FILLING;
      end else if (state_q == STATE_FILLING && fill_q >= threshold_start[c]) begin
        state_next = STATE_RUNNING;
      end
    end

    // The fill and the read position are cleared while the client is
    // disabled or in fault, rather than on the edge that restarts it. The
    // clear then depends on registers only, and no word of the new epoch
    // is counted before the client is filling.
    assign clear = !rst_n || state_q == STATE_DISABLED || state_q == STATE_FAULT;

    // Update the fill in two parts. The words and reads take the bottom two
    // bits to -4 to 7, so the top part steps by at most one, and both of its
    // neighbours are ready from the register before the counts arrive.
    assign fill_bottom = 4'(fill_q[1:0]) + 4'(words) - 4'(reads);
    assign fill_top = fill_q[FILL_BITS-1:2];
    assign fill_top_less = fill_top - 1'b1;
    assign fill_top_more = fill_top + 1'b1;
    always_comb begin
      case (fill_bottom[3:2])
        2'b11: fill_next = {fill_top_less, fill_bottom[1:0]};
        2'b01: fill_next = {fill_top_more, fill_bottom[1:0]};
        default: fill_next = {fill_top, fill_bottom[1:0]};
      endcase
    end

    // compare the new fill with the thresholds
    assign fill_high_next = fill_reaches(fill_top, fill_bottom, threshold_high[c]);
    assign fill_low_next = !fill_reaches(fill_top, fill_bottom, threshold_low[c]);

    // move the read position
    assign position = {1'b0, column_q} + 4'(reads);
    assign lap_wrap = (position >= 4'(COLUMNS));
    assign at_last = (row_q == region_last_row[c]);
    assign row_plus_one = row_q + 1'b1;
    assign row_after = at_last ? region_first_row[c] : row_plus_one;
    assign column_next = lap_wrap ? 3'(position - 4'(COLUMNS)) : position[2:0];

    // decode written marks and reads by column
    always_comb begin
      for (int p = 0; p < WRITE_PORTS; p++) begin
        mark_own[p] = mark_valid[p] && mark_client[p] == CLIENT_BITS'(c) && mark_epoch[p] == epoch_q;
      end
      for (int j = 0; j < COLUMNS; j++) begin
        marked[j] = 1'b0;
        for (int p = 0; p < WRITE_PORTS; p++) begin
          marked[j] = marked[j] | (mark_own[p] & mark_bank_hot[p][(j + 3 * c) % COLUMNS]);
        end
        consumed[j] = 1'b0;
        for (int v = 0; v < COLUMNS; v++) begin
          if (column_q == 3'(v) && 3'((j + COLUMNS - v) % COLUMNS) < reads) begin
            consumed[j] = 1'b1;
          end
        end
      end
    end

    // Each column's count of written laps is kept as the state of a 9-bit
    // maximal-length LFSR, stepped forward for a mark and backward for a read.
    // The readable prefix only asks whether the count is 0 or 1, and an LFSR
    // step is a shift with one XNOR, far smaller than a binary up/down
    // counter. Laps ahead never exceed the region's rows (at most 255).
    always_comb begin
      for (int j = 0; j < COLUMNS; j++) begin
        logic up;
        logic down;
        logic hold;
        logic [LAP_BITS-1:0] forward;
        logic [LAP_BITS-1:0] backward;
        up = marked[j] & ~consumed[j];
        down = consumed[j] & ~marked[j];
        hold = ~(up | down);
        forward = {ahead_q[j][LAP_BITS-2:0], ~(ahead_q[j][LAP_BITS-1] ^ ahead_q[j][LAP_TAP-1])};
        backward = {~(ahead_q[j][0] ^ ahead_q[j][LAP_TAP]), ahead_q[j][LAP_BITS-1:1]};
        ahead_next[j] = ({LAP_BITS{up}} & forward) | ({LAP_BITS{down}} & backward) | ({LAP_BITS{hold}} & ahead_q[j]);
        none[j] = (ahead_q[j] == LAP_ZERO);
        one[j] = (ahead_q[j] == LAP_ONE);
        two[j] = (ahead_q[j] == LAP_TWO);
      end
    end

    // The run of written words is found in place, counted from column 0 of
    // the read row, so the columns need no rotation. A word less than seven
    // words past the read position needs one written lap in its column, a
    // word from seven to thirteen past it two, and any later word three.
    // Each readable prefix is one wide AND over the words from the old read
    // position to its own end.
    always_comb begin
      logic [COLUMNS-1:0] first_written;
      logic [COLUMNS-1:0] second_written;
      logic [COLUMNS-1:0] third_written;
      logic [SPAN-1:0] written;
      logic [SPAN-1:0] outside;
      first_written = ~none | marked;
      second_written = (~none & ~one) | (one & marked);
      third_written = (~none & ~one & ~two) | (two & marked);
      for (int x = 0; x < SPAN; x++) begin
        if (5'(x) < 5'(column_q) + 5'(COLUMNS)) begin
          written[x] = first_written[x % COLUMNS];
        end else if (5'(x) < 5'(column_q) + 5'(2 * COLUMNS)) begin
          written[x] = second_written[x % COLUMNS];
        end else begin
          written[x] = third_written[x % COLUMNS];
        end
      end
      for (int i = 0; i < WINDOW; i++) begin
        for (int x = 0; x < SPAN; x++) begin
          outside[x] = (5'(x) < 5'(column_q)) || (5'(x) > 5'(position) + 5'(i));
        end
        run_left[i] = &(written | outside);
      end
      readable_next[3] = run_left[7];
      readable_next[2] = (run_left[3] & ~run_left[7]) | run_left[11];
      readable_next[1] = (run_left[1] & ~run_left[3]) | (run_left[5] & ~run_left[7]) | (run_left[9] & ~run_left[11]);
      readable_next[0] = (run_left[0] & ~run_left[1]) | (run_left[2] & ~run_left[3]) | (run_left[4] & ~run_left[5])
                         | (run_left[6] & ~run_left[7]) | (run_left[8] & ~run_left[9]) | (run_left[10] & ~run_left[11]);
    end

    // update the pace
    assign pace_sum = (PACE_BITS + 2)'(pace_q) + (PACE_BITS + 2)'(pace_add[c]) - (PACE_BITS + 2)'({grant_count[c], 1'b0});
    always_comb begin
      if (!client_enable[c] || state_q == STATE_DISABLED) begin
        pace_next = '0;
      end else if (pace_sum[PACE_BITS+1]) begin
        pace_next = '0;
      end else if (pace_sum > (PACE_BITS + 2)'(pace_limit[c])) begin
        pace_next = pace_limit[c];
      end else begin
        pace_next = PACE_BITS'(pace_sum);
      end
    end

    // update the credits
    // Grants in flight at a load were counted from the old value. They are
    // charged to the new one down to 0, before the returns are added.
    assign credit_sum = {1'b0, credits_q} + (CREDIT_BITS + 1)'(armed_q ? credit_add[c] : 3'd0);
    assign credits_left = (credits_q > CREDIT_BITS'(grant_count[c])) ? credits_q - CREDIT_BITS'(grant_count[c]) : '0;
    always_comb begin
      armed_next = armed_q;
      overrun_next = overrun_q;
      if (credit_load[c]) begin
        credits_next = (credit_load_value > CREDIT_BITS'(grant_count[c])) ? credit_load_value - CREDIT_BITS'(grant_count[c]) : '0;
        armed_next = 1'b1;
        overrun_next = 1'b0;
      end else if (credit_sum[CREDIT_BITS]) begin
        credits_next = {CREDIT_BITS{1'b1}} - CREDIT_BITS'(grant_count[c]);
        overrun_next = 1'b1;
      end else begin
        credits_next = credits_left + CREDIT_BITS'(armed_q ? credit_add[c] : 3'd0);
      end
    end

    // register the control state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_q <= STATE_DISABLED;
        epoch_q <= '0;
        pace_q <= '0;
        credits_q <= '0;
        armed_q <= 1'b0;
        overrun_q <= 1'b0;
        overflow_q <= 1'b0;
        underflow_q <= 1'b0;
      end else begin
        state_q <= state_next;
        epoch_q <= epoch_next;
        pace_q <= pace_next;
        credits_q <= credits_next;
        armed_q <= armed_next;
        overrun_q <= overrun_next;
        overflow_q <= client_enable[c] && overflow;
        underflow_q <= client_enable[c] && underflow;
      end
    end

    // register the fill and the read position, cleared with the reset
    always_ff @(posedge clk) begin
      if (clear) begin
        fill_q <= '0;
        column_q <= '0;
        ahead_q <= '0;
        fill_high_q <= 1'b0;
        fill_low_q <= 1'b1;
      end else begin
        fill_q <= fill_next;
        column_q <= column_next;
        ahead_q <= ahead_next;
        fill_high_q <= fill_high_next;
        fill_low_q <= fill_low_next;
      end
    end

    // clock the read row only when it is cleared or moves on a lap
    fxrx_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (clear || lap_wrap),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_q <= clear ? region_first_row[c] : row_after;
    end

    // The readable count follows the cleared counters one cycle later, while
    // the client is still filling, so it needs no clear of its own.
    always_ff @(posedge clk) begin
      readable_q <= readable_next;
    end

    // drive the outputs from the registers
    assign client_state[c] = state_q;
    assign client_epoch[c] = epoch_q;
    assign client_fill[c] = fill_q;
    assign client_pace[c] = pace_q;
    assign client_credits[c] = credits_q;
    assign client_credit_armed[c] = armed_q;
    assign client_credit_overrun[c] = overrun_q;
    assign client_read_column[c] = column_q;
    assign client_read_row[c] = row_q;
    assign client_read_at_last[c] = at_last;
    assign client_read_before_last[c] = (row_plus_one == region_last_row[c]);
    assign client_readable[c] = readable_q;
    assign client_fill_high[c] = fill_high_q;
    assign client_fill_low[c] = fill_low_q;
    assign overflow_event[c] = overflow_q;
    assign underflow_event[c] = underflow_q;

    // check the counters
    always_ff @(posedge clk) begin
      if (!clear) begin
        for (int j = 0; j < COLUMNS; j++) begin
          assert (!consumed[j] || !none[j] || marked[j])
            else $error("client %0d reads an unwritten word in column %0d", c, j);
        end
        assert ({1'b0, fill_q} + 12'(words) >= 12'(reads))
          else $error("client %0d fill below zero", c);
        assert (words <= 3'd4 && reads <= 3'd4)
          else $error("client %0d takes more than four words or reads", c);
      end
      if (rst_n && client_enable[c] && state_q != STATE_DISABLED) begin
        assert (!pace_sum[PACE_BITS+1])
          else $error("client %0d pace below zero", c);
      end
    end

  end

endmodule
