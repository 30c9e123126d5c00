// Memory BIST controller

module fxrx_bist
  import fxrx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [BANKS-1:0][1:0] bist_fail,

  // macro access
  output logic bist_active,
  output logic bist_ce,
  output logic bist_we,
  output logic [ROW_BITS-1:0] bist_row,
  output logic bist_data_one,
  output logic bist_compare,
  output logic bist_expect_one,
  output logic bist_clear,

  // status
  output logic running,
  output logic done,
  output logic [MACROS-1:0] result
);

  // March C- elements
  localparam logic [2:0] ELEMENT_W0 = 3'd0;
  localparam logic [2:0] ELEMENT_R0_W1_UP = 3'd1;
  localparam logic [2:0] ELEMENT_R1_W0_UP = 3'd2;
  localparam logic [2:0] ELEMENT_R0_W1_DOWN = 3'd3;
  localparam logic [2:0] ELEMENT_R1_W0_DOWN = 3'd4;
  localparam logic [2:0] ELEMENT_R0 = 3'd5;
  localparam logic [ROW_BITS-1:0] ROW_LAST = '1;

  // Wait eight cycles after the last read before the result is latched. The
  // last compare comes in the second of them, and the rest cover the compare
  // and fail registers in the banks.
  localparam logic [2:0] DRAIN_LAST = 3'd7;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_CLEAR,
    STATE_MARCH,
    STATE_DRAIN
  } bist_state_t;

  bist_state_t state;
  logic [2:0] element;
  logic [ROW_BITS-1:0] row;
  logic second;
  logic [2:0] drain_count;

  logic two_operations;
  logic descending;
  logic operation_read;
  logic operation_one;
  logic row_end;
  logic last_operation;

  // Decode the operation at the march position
  assign two_operations = element != ELEMENT_W0 && element != ELEMENT_R0;
  assign descending = element == ELEMENT_R0_W1_DOWN || element == ELEMENT_R1_W0_DOWN;
  assign operation_read = element == ELEMENT_R0 || (two_operations && !second);
  assign operation_one = operation_read ? (element == ELEMENT_R1_W0_UP || element == ELEMENT_R1_W0_DOWN)
                                        : (element == ELEMENT_R0_W1_UP || element == ELEMENT_R0_W1_DOWN);
  assign row_end = descending ? row == '0 : row == ROW_LAST;
  assign last_operation = element == ELEMENT_R0 && row == ROW_LAST;

  // Step through the march
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      bist_active <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      bist_clear <= 1'b0;
      element <= ELEMENT_W0;
      row <= '0;
      second <= 1'b0;
      drain_count <= '0;
    end else begin
      bist_clear <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_CLEAR;
            bist_active <= 1'b1;
            running <= 1'b1;
            done <= 1'b0;
            bist_clear <= 1'b1;
          end
        end

        STATE_CLEAR: begin
          state <= STATE_MARCH;
          element <= ELEMENT_W0;
          row <= '0;
          second <= 1'b0;
        end

        STATE_MARCH: begin
          if (two_operations && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (last_operation) begin
              state <= STATE_DRAIN;
              drain_count <= '0;
            end else if (row_end) begin
              element <= element + 3'd1;
              row <= (element == ELEMENT_R1_W0_UP || element == ELEMENT_R0_W1_DOWN) ? ROW_LAST : '0;
            end else if (descending) begin
              row <= row - 1'b1;
            end else begin
              row <= row + 1'b1;
            end
          end
        end

        default: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == DRAIN_LAST) begin
            state <= STATE_IDLE;
            bist_active <= 1'b0;
            running <= 1'b0;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // Drive the macros
  // A read carries its expected value on bist_data_one, which the macros ignore
  // while the write enable is low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_compare <= 1'b0;
    end else begin
      bist_ce <= state == STATE_MARCH;
      bist_we <= state == STATE_MARCH && !operation_read;
      bist_compare <= bist_ce && !bist_we;
    end
  end

  always_ff @(posedge clk) begin
    bist_row <= row;
    bist_data_one <= operation_one;
    bist_expect_one <= bist_data_one;
  end

  // Keep one result bit a macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result <= '0;
    end else if (state == STATE_IDLE && start) begin
      result <= '0;
    end else if (state == STATE_DRAIN && drain_count == DRAIN_LAST) begin
      result <= bist_fail;
    end
  end

  // Check the march bounds
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (element <= ELEMENT_R0);
      if (bist_ce) begin
        assert (bist_active);
      end
    end
  end

endmodule
