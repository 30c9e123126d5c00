// Payload SRAM wrapper

module fxrx_sram_payload
  import fxrx_pkg::*;
(
  input  logic clk,
  input  logic access_ce,
  input  logic access_we,
  input  logic [ROW_BITS-1:0] access_row,
  input  logic [PAYLOAD_BITS-1:0] access_data,
  input  logic bist_active,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [ROW_BITS-1:0] bist_row,
  input  logic bist_data_one,
  output logic [PAYLOAD_BITS-1:0] read_data
);

  logic macro_ce;
  logic macro_we;
  logic [ROW_BITS-1:0] macro_row;
  logic [PAYLOAD_BITS-1:0] macro_data;

  // test multiplexers
  assign macro_ce = bist_active ? bist_ce : access_ce;
  assign macro_we = bist_active ? bist_we : access_we;
  assign macro_row = bist_active ? bist_row : access_row;
  assign macro_data = bist_active ? {PAYLOAD_BITS{bist_data_one}} : access_data;

  fakeram_256x128 u_macro (
    .rd_out  (read_data),
    .addr_in (macro_row),
    .we_in   (macro_we),
    .wd_in   (macro_data),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

endmodule
