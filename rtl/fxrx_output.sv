// Output registers

module fxrx_output
  import fxrx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [GRANTS-1:0] format_valid,
  input  logic [GRANTS-1:0][CLIENT_BITS-1:0] format_client,
  input  logic [2*GRANTS-1:0][BLOCK_BITS-1:0] format_block,

  output logic [GRANTS-1:0] out_valid,
  output logic [GRANTS-1:0][CLIENT_BITS-1:0] out_client,
  output logic [2*GRANTS-1:0][BLOCK_BITS-1:0] out_block
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= format_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_client <= format_client;
    out_block <= format_block;
  end

endmodule
