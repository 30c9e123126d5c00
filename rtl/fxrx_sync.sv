// Two-flop synchronizer

module fxrx_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic [1:0] sync_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_stage <= '0;
    end else begin
      sync_stage <= {sync_stage[0], d};
    end
  end

  assign q = sync_stage[1];

endmodule
