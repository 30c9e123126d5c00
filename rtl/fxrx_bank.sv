// Buffer bank

module fxrx_bank
  import fxrx_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // write from the queue
  input  logic issue_valid,
  input  logic [ROW_BITS-1:0] issue_row,
  input  logic [PAYLOAD_BITS-1:0] issue_data,
  input  logic [1:0] issue_control,
  input  logic [CLIENT_BITS-1:0] issue_client,

  // reads from the arbiter
  input  logic [GRANTS-1:0] grant_valid,
  input  logic [GRANTS-1:0] grant_fault,
  input  logic [GRANTS-1:0][BANK_BITS-1:0] grant_bank,
  input  logic [GRANTS-1:0][ROW_BITS-1:0] grant_row,

  // memory BIST
  input  logic bist_active,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [ROW_BITS-1:0] bist_row,
  input  logic bist_data_one,
  input  logic bist_compare,
  input  logic bist_expect_one,
  input  logic bist_clear,
  output logic [1:0] bist_fail,

  // read data
  output logic [PAYLOAD_BITS-1:0] capture_payload,
  output logic [SIDE_BITS-1:0] capture_side
);

  localparam logic [BANK_BITS-1:0] BANK_INDEX = BANK_BITS'(BANK);
  localparam int PARITY_BITS = PAYLOAD_BITS / 8;
  localparam int SPARE_BITS = SIDE_BITS - 2 - PARITY_BITS - CLIENT_BITS;

  logic [GRANTS-1:0] read_hit;
  logic read_request;
  logic [ROW_BITS-1:0] read_row;
  logic [PARITY_BITS-1:0] write_parity;
  logic [SIDE_BITS-1:0] write_side;

  logic access_ce;
  logic access_we;
  logic [ROW_BITS-1:0] access_row;
  logic [PAYLOAD_BITS-1:0] access_payload;
  logic [SIDE_BITS-1:0] access_side;
  logic read_pending;

  logic row_clock;
  logic write_clock;
  logic capture_clock;

  logic [PAYLOAD_BITS-1:0] payload_read;
  logic [SIDE_BITS-1:0] side_read;
  logic payload_mismatch;
  logic side_mismatch;

  // find the grant slot for this bank
  always_comb begin
    read_row = '0;
    for (int slot = 0; slot < GRANTS; slot++) begin
      read_hit[slot] = grant_valid[slot] & ~grant_fault[slot] & (grant_bank[slot] == BANK_INDEX);
      read_row = read_row | ({ROW_BITS{read_hit[slot]}} & grant_row[slot]);
    end
  end

  assign read_request = |read_hit;

  // build the side word
  always_comb begin
    for (int byte_index = 0; byte_index < PARITY_BITS; byte_index++) begin
      write_parity[byte_index] = ^issue_data[8*byte_index +: 8];
    end
  end

  assign write_side = {{SPARE_BITS{1'b0}}, issue_client, write_parity, issue_control};

  // access register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_ce <= 1'b0;
      access_we <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      access_ce <= issue_valid | read_request;
      access_we <= issue_valid;
      read_pending <= access_ce & ~access_we;
    end
  end

  fxrx_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (issue_valid | read_request),
    .test_enable (scan_en),
    .gated_clk   (row_clock)
  );

  always_ff @(posedge row_clock) begin
    access_row <= issue_valid ? issue_row : read_row;
  end

  fxrx_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    access_payload <= issue_data;
    access_side <= write_side;
  end

  // The queue and the arbiter split each SRAM cycle's banks between them.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(issue_valid && read_request))
        else $error("bank %0d: write and read in one cycle", BANK);
      assert ((read_hit & (read_hit - GRANTS'(1))) == '0)
        else $error("bank %0d: two reads in one cycle", BANK);
    end
  end

  // macros
  fxrx_sram_payload u_payload (
    .clk           (clk),
    .access_ce     (access_ce),
    .access_we     (access_we),
    .access_row    (access_row),
    .access_data   (access_payload),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_row      (bist_row),
    .bist_data_one (bist_data_one),
    .read_data     (payload_read)
  );

  fxrx_sram_side u_side (
    .clk           (clk),
    .access_ce     (access_ce),
    .access_we     (access_we),
    .access_row    (access_row),
    .access_data   (access_side),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_row      (bist_row),
    .bist_data_one (bist_data_one),
    .read_data     (side_read)
  );

  // capture register
  fxrx_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture_payload <= payload_read;
    capture_side <= side_read;
  end

  // BIST compare
  assign payload_mismatch = payload_read != {PAYLOAD_BITS{bist_expect_one}};
  assign side_mismatch = side_read != {SIDE_BITS{bist_expect_one}};

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      bist_fail <= '0;
    end else if (bist_compare) begin
      bist_fail <= bist_fail | {side_mismatch, payload_mismatch};
    end
  end

endmodule
