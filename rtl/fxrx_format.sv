// Pair format

module fxrx_format
  import fxrx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [GRANTS-1:0] xbar_valid,
  input  logic [GRANTS-1:0][CLIENT_BITS-1:0] xbar_client,
  input  logic [GRANTS-1:0] xbar_fault,
  input  logic [GRANTS-1:0][PAYLOAD_BITS-1:0] xbar_payload,
  input  logic [GRANTS-1:0][SIDE_BITS-1:0] xbar_side,

  output logic [GRANTS-1:0] format_valid,
  output logic [GRANTS-1:0][CLIENT_BITS-1:0] format_client,
  output logic [2*GRANTS-1:0][BLOCK_BITS-1:0] format_block,
  output logic [2:0] parity_error_count
);

  localparam int HALF_BITS = PAYLOAD_BITS / 2;
  localparam int PARITY_BITS = PAYLOAD_BITS / 8;

  // ordered set 0x4B with O code 0 and local fault 0x01 in its third byte
  localparam logic [BLOCK_BITS-1:0] LOCAL_FAULT_BLOCK = {28'h0, 4'h0, 8'h01, 8'h00, 8'h00, 8'h4B, 2'b01};
  localparam logic [BLOCK_BITS-1:0] ERROR_BLOCK = {{8{7'h1E}}, 8'h1E, 2'b01};

  logic [GRANTS-1:0][PARITY_BITS-1:0] byte_fail;
  logic [GRANTS-1:0] first_fail;
  logic [GRANTS-1:0] second_fail;
  logic [GRANTS-1:0] tag_fail;
  logic [GRANTS-1:0] pair_error;
  logic [2*GRANTS-1:0][BLOCK_BITS-1:0] block;
  logic [2:0] error_count;

  // check parity and client tag
  always_comb begin
    for (int slot = 0; slot < GRANTS; slot++) begin
      for (int byte_index = 0; byte_index < PARITY_BITS; byte_index++) begin
        byte_fail[slot][byte_index] = (^xbar_payload[slot][8*byte_index +: 8]) ^ xbar_side[slot][2 + byte_index];
      end
      first_fail[slot] = |byte_fail[slot][PARITY_BITS/2-1:0];
      second_fail[slot] = |byte_fail[slot][PARITY_BITS-1:PARITY_BITS/2];
      tag_fail[slot] = xbar_side[slot][2 + PARITY_BITS +: CLIENT_BITS] != xbar_client[slot];
      pair_error[slot] = xbar_valid[slot] & ~xbar_fault[slot] & (first_fail[slot] | second_fail[slot] | tag_fail[slot]);
    end
  end

  // rebuild the blocks
  always_comb begin
    for (int slot = 0; slot < GRANTS; slot++) begin
      if (xbar_fault[slot]) begin
        block[2*slot] = LOCAL_FAULT_BLOCK;
        block[2*slot + 1] = LOCAL_FAULT_BLOCK;
      end else begin
        if (first_fail[slot] || tag_fail[slot]) begin
          block[2*slot] = ERROR_BLOCK;
        end else begin
          block[2*slot] = {xbar_payload[slot][HALF_BITS-1:0], xbar_side[slot][0] ? 2'b01 : 2'b10};
        end
        if (second_fail[slot] || tag_fail[slot]) begin
          block[2*slot + 1] = ERROR_BLOCK;
        end else begin
          block[2*slot + 1] = {xbar_payload[slot][PAYLOAD_BITS-1:HALF_BITS], xbar_side[slot][1] ? 2'b01 : 2'b10};
        end
      end
    end
  end

  // count failed pairs
  always_comb begin
    error_count = '0;
    for (int slot = 0; slot < GRANTS; slot++) begin
      error_count = error_count + 3'(pair_error[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      format_valid <= '0;
      parity_error_count <= '0;
    end else begin
      format_valid <= xbar_valid;
      parity_error_count <= error_count;
    end
  end

  // Hold the blocks as complements. The flops have an inverted output only, so the outputs then
  // need no inverter, and the inverted input is folded into the block select.
  logic [2*GRANTS-1:0][BLOCK_BITS-1:0] block_inverted;

  always_ff @(posedge clk) begin
    format_client <= xbar_client;
    block_inverted <= ~block;
  end

  assign format_block = ~block_inverted;

endmodule
