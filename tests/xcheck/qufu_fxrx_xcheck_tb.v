// Four-state reset check

`timescale 1ns/1ps

module qufu_fxrx_xcheck_tb;

  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg core_rst_n = 1'bx;
  reg ring_rst_n = 1'bx;
  reg [7:0] lane_valid = 8'bx;
  reg [55:0] lane_slot = {56{1'bx}};
  reg [527:0] lane_block = {528{1'bx}};
  reg [3:0] credit_valid = 4'bx;
  reg [19:0] credit_client = {20{1'bx}};
  reg ring_in_valid = 1'bx;
  reg [7:0] ring_in_data = 8'bx;
  reg scan_en = 1'b0;
  reg test_mode = 1'b0;
  reg [15:0] scan_in = 16'b0;
  wire [3:0] out_valid;
  wire [19:0] out_client;
  wire [527:0] out_block;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire [15:0] scan_out;
  integer cycle;
  integer errors = 0;

  qufu_fxrx dut (
    .lane_valid (lane_valid), .lane_slot (lane_slot), .lane_block (lane_block),
    .out_valid (out_valid), .out_client (out_client), .out_block (out_block),
    .credit_valid (credit_valid), .credit_client (credit_client),
    .core_clk (core_clk), .core_rst_n (core_rst_n),
    .ring_clk (ring_clk), .ring_rst_n (ring_rst_n),
    .ring_in_valid (ring_in_valid), .ring_in_data (ring_in_data),
    .ring_out_valid (ring_out_valid), .ring_out_data (ring_out_data),
    .scan_en (scan_en), .test_mode (test_mode), .scan_in (scan_in), .scan_out (scan_out)
  );

  always #0.4 core_clk = ~core_clk;
  always #5 ring_clk = ~ring_clk;

  // check the control outputs on every core edge after release
  task check_outputs;
    begin
      if (^out_valid === 1'bx || ^ring_out_valid === 1'bx || ^scan_out === 1'bx) begin
        errors = errors + 1;
        if (errors <= 5)
          $display("[xcheck] unknown control output at %t: out_valid=%b ring_out_valid=%b", $realtime, out_valid, ring_out_valid);
      end
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 10);

    // hold both resets with the data inputs unknown; +no_reset leaves them
    // released, which must fail and shows that the check can
    #3;
    core_rst_n = $test$plusargs("no_reset") ? 1'b1 : 1'b0;
    ring_rst_n = $test$plusargs("no_reset") ? 1'b1 : 1'b0;
    lane_valid = 8'b0;
    credit_valid = 4'b0;
    ring_in_valid = 1'b0;
    $display("[xcheck] resets asserted at %t", $realtime);
    #100;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("[xcheck] resets released at %t", $realtime);

    // wait for the synchronizers, then watch 400 core cycles
    repeat (4) @(posedge ring_clk);
    for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
      @(posedge core_clk);
      #0.1;
      check_outputs;
    end
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d cycles with an unknown control output", errors);
    $finish;
  end

endmodule
