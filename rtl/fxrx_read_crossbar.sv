// Read crossbar

module fxrx_read_crossbar
  import fxrx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [GRANTS-1:0] grant_valid,
  input  logic [GRANTS-1:0][CLIENT_BITS-1:0] grant_client,
  input  logic [GRANTS-1:0] grant_fault,
  input  logic [GRANTS-1:0][BANK_BITS-1:0] grant_bank,

  input  logic [BANKS-1:0][PAYLOAD_BITS-1:0] capture_payload,
  input  logic [BANKS-1:0][SIDE_BITS-1:0] capture_side,

  output logic [GRANTS-1:0] xbar_valid,
  output logic [GRANTS-1:0][CLIENT_BITS-1:0] xbar_client,
  output logic [GRANTS-1:0] xbar_fault,
  output logic [GRANTS-1:0][PAYLOAD_BITS-1:0] xbar_payload,
  output logic [GRANTS-1:0][SIDE_BITS-1:0] xbar_side
);

  // access, macro and capture stages
  localparam int DELAY = 3;

  logic [GRANTS-1:0][BANKS-1:0] grant_select;
  logic [DELAY-1:0][GRANTS-1:0] delay_valid;
  logic [DELAY-1:0][GRANTS-1:0][CLIENT_BITS-1:0] delay_client;
  logic [DELAY-1:0][GRANTS-1:0] delay_fault;
  logic [DELAY-1:0][GRANTS-1:0][BANKS-1:0] delay_select;
  logic [GRANTS-1:0][PAYLOAD_BITS-1:0] slot_payload;
  logic [GRANTS-1:0][SIDE_BITS-1:0] slot_side;

  // decode the bank of each read
  always_comb begin
    for (int slot = 0; slot < GRANTS; slot++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        grant_select[slot][bank] = grant_valid[slot] & ~grant_fault[slot] & (grant_bank[slot] == BANK_BITS'(bank));
      end
    end
  end

  // delay each slot to the capture register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-2:0], grant_valid};
    end
  end

  always_ff @(posedge clk) begin
    delay_client <= {delay_client[DELAY-2:0], grant_client};
    delay_fault <= {delay_fault[DELAY-2:0], grant_fault};
    delay_select <= {delay_select[DELAY-2:0], grant_select};
  end

  // select the capture register of each slot's bank
  always_comb begin
    for (int slot = 0; slot < GRANTS; slot++) begin
      slot_payload[slot] = '0;
      slot_side[slot] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        slot_payload[slot] = slot_payload[slot] | ({PAYLOAD_BITS{delay_select[DELAY-1][slot][bank]}} & capture_payload[bank]);
        slot_side[slot] = slot_side[slot] | ({SIDE_BITS{delay_select[DELAY-1][slot][bank]}} & capture_side[bank]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_valid <= '0;
    end else begin
      xbar_valid <= delay_valid[DELAY-1];
    end
  end

  // Hold the pairs as complements. The flops have an inverted output only, so the outputs
  // then need no inverter, and the inverted input is folded into the select.
  logic [GRANTS-1:0][PAYLOAD_BITS-1:0] payload_inverted;
  logic [GRANTS-1:0][SIDE_BITS-1:0] side_inverted;

  always_ff @(posedge clk) begin
    xbar_client <= delay_client[DELAY-1];
    xbar_fault <= delay_fault[DELAY-1];
    payload_inverted <= ~slot_payload;
    side_inverted <= ~slot_side;
  end

  assign xbar_payload = ~payload_inverted;
  assign xbar_side = ~side_inverted;

endmodule
