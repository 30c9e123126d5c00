// Input block check

module fxrx_block_check
  import fxrx_pkg::*;
(
  input  logic [BLOCK_BITS-1:0] block,
  output logic [BLOCK_BITS-1:0] checked_block,
  output logic [KIND_BITS-1:0] kind,
  output logic bad
);

  localparam logic [BLOCK_BITS-1:0] ERROR_BLOCK = {{8{7'h1E}}, 8'h1E, 2'b01};

  logic sync_data;
  logic sync_control;
  logic [7:0] block_type;
  logic codes_zero;
  logic type_known;
  logic [KIND_BITS-1:0] control_kind;

  assign sync_data = block[1:0] == 2'b10;
  assign sync_control = block[1:0] == 2'b01;
  assign block_type = block[9:2];
  assign codes_zero = block[65:10] == '0;

  // classify control block types
  always_comb begin
    type_known = 1'b1;
    control_kind = KIND_TERMINATE;
    case (block_type)
      8'h1E: control_kind = codes_zero ? KIND_IDLE : KIND_CONTROL;
      8'h4B: control_kind = KIND_ORDERED;
      8'h78: control_kind = KIND_START;
      8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF: control_kind = KIND_TERMINATE;
      default: type_known = 1'b0;
    endcase
  end

  // replace bad blocks
  assign bad = !(sync_data || (sync_control && type_known));
  assign checked_block = bad ? ERROR_BLOCK : block;

  always_comb begin
    if (bad) begin
      kind = KIND_CONTROL;
    end else if (sync_data) begin
      kind = KIND_DATA;
    end else begin
      kind = control_kind;
    end
  end

endmodule
