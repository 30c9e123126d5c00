// Scan shift through every chain

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 4096;
  localparam int EXTRA = 64;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [3:0] out_valid;
  wire  [19:0] out_client;
  wire  [527:0] out_block;
  wire  ring_out_valid;
  wire  [7:0] ring_out_data;

  qufu_fxrx dut (
    .lane_valid     (8'd0),
    .lane_slot      (56'd0),
    .lane_block     (528'd0),
    .out_valid      (out_valid),
    .out_client     (out_client),
    .out_block      (out_block),
    .credit_valid   (4'd0),
    .credit_client  (20'd0),
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Shift clock at 100 MHz
  always #5000 core_clk = ~core_clk;
  always #5000 ring_clk = ~ring_clk;

  int length [CHAINS];
  int inverted [CHAINS];
  bit seen [CHAINS];
  bit pattern [CHAINS][MAX_CYCLES];

  // Read the chain lengths and parities from the scan description
  task automatic read_chains(input string path);
    int file;
    int chain;
    int chain_length;
    int chain_inverted;
    string line;
    string in_name;
    string out_name;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot open %s", path);
      $finish;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if ($sscanf(line, "chain %d %s %s length %d inverted %d", chain, in_name, out_name,
                  chain_length, chain_inverted) == 5) begin
        if (chain < 0 || chain >= CHAINS || chain_length <= 0 || chain_length + EXTRA > MAX_CYCLES) begin
          $display("SCAN FAIL: bad chain line: %s", line);
          $finish;
        end
        length[chain] = chain_length;
        inverted[chain] = chain_inverted;
        seen[chain] = 1'b1;
      end
    end
    $fclose(file);
  endtask

  int cycles;
  int errors [CHAINS];
  int checked [CHAINS];
  int failed;
  string chain_file;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN FAIL: no +chains=FILE");
      $finish;
    end
    read_chains(chain_file);

    // Draw a random pattern for each chain
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!seen[chain]) begin
        $display("SCAN FAIL: chain %0d is not in the description", chain);
        $finish;
      end
      if (length[chain] + EXTRA > cycles) begin
        cycles = length[chain] + EXTRA;
      end
      for (int bit_index = 0; bit_index < MAX_CYCLES; bit_index++) begin
        pattern[chain][bit_index] = $urandom_range(0, 1);
      end
    end
    $display("[scan] shifting %0d cycles through %0d chains", cycles, CHAINS);

    // Drive a bit ahead of each rising edge and compare the bit that left each chain
    for (int step = 0; step <= cycles; step++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][step - length[chain]] ^ inverted[chain][0])) begin
            if (errors[chain] < 3) begin
              $display("[scan] chain %0d cycle %0d: scan_out %b, expected %b", chain, step,
                       scan_out[chain], pattern[chain][step - length[chain]] ^ inverted[chain][0]);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][step];
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("[scan] chain %0d: length %0d, %0d bits compared, %0d wrong", chain, length[chain],
               checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < EXTRA) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains shift", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains do not shift", failed, CHAINS);
    end
    $finish;
  end

endmodule
