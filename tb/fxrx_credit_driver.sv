// Packet side credit returns

module fxrx_credit_driver
  import fxrx_tb_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic [3:0] out_valid,
  input  logic [19:0] out_client,
  output logic [3:0] credit_valid,
  output logic [19:0] credit_client
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int POLICY_AT_ONCE = 0;
  localparam int POLICY_HOLD = 1;
  localparam int POLICY_RATE = 2;
  localparam int POLICY_DELAY = 3;

  // Delayed returns fall due in a ring of cycles, which bounds the delay
  localparam int DUE_CYCLES = 64;

  int policy[CLIENTS];
  int owed[CLIENTS];
  real rate[CLIENTS];
  real rate_tokens[CLIENTS];
  longint returned[CLIENTS];
  int start_client = 0;
  int delay_min[CLIENTS];
  int delay_max[CLIENTS];
  int due[CLIENTS][DUE_CYCLES];
  longint cycle = 0;
  int unsigned random_state = 32'h2545_F491;

  // Forced returns, one entry a cycle: valid in [3:0], clients in [23:4]
  logic [23:0] forced[$];

  initial begin
    credit_valid = '0;
    credit_client = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      policy[c] = POLICY_AT_ONCE;
      owed[c] = 0;
      rate[c] = 0.0;
      rate_tokens[c] = 0.0;
      returned[c] = 0;
      delay_min[c] = 0;
      delay_max[c] = 0;
      foreach (due[c][i]) begin
        due[c][i] = 0;
      end
    end
  end

  function automatic void seed(int unsigned value);
    random_state = (value == 0) ? 32'h2545_F491 : value;
  endfunction

  function automatic void set_policy(int client, int new_policy, real words_per_cycle = 0.0);
    policy[client] = new_policy;
    rate[client] = words_per_cycle;
    rate_tokens[client] = 0.0;
  endfunction

  // Return each credit a random shortest to longest cycles after its pair
  function automatic void set_delay(int client, int shortest, int longest);
    policy[client] = POLICY_DELAY;
    delay_min[client] = shortest;
    delay_max[client] = (longest < DUE_CYCLES) ? longest : DUE_CYCLES - 1;
  endfunction

  // Forget the returns that a client is owed, as after a drained packet side
  function automatic void drop_owed(int client);
    owed[client] = 0;
    foreach (due[client][i]) begin
      due[client][i] = 0;
    end
  endfunction

  function automatic void force_returns(logic [3:0] valid, int c0, int c1, int c2, int c3);
    forced.push_back({5'(c3), 5'(c2), 5'(c1), 5'(c0), valid});
  endfunction

  // Take this cycle's pairs and return credits in the same cycle
  always @(negedge core_clk) begin
    int count;
    int client;
    int slot;
    logic [23:0] entry;

    if (core_rst_n !== 1'b1) begin
      for (int c = 0; c < CLIENTS; c++) begin
        drop_owed(c);
        rate_tokens[c] = 0.0;
      end
      forced.delete();
      credit_valid = '0;
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
        if (out_valid[p] === 1'b1 && int'(out_client[5 * p +: 5]) < CLIENTS) begin
          client = int'(out_client[5 * p +: 5]);
          // Draw the delay once: an increment evaluates its index twice
          if (policy[client] == POLICY_DELAY) begin
            slot = int'((cycle + longint'(random_range(random_state, delay_min[client], delay_max[client])))
                        % DUE_CYCLES);
            due[client][slot]++;
          end else begin
            owed[client]++;
          end
        end
      end

      // Count the returns that fall due in this cycle
      for (int c = 0; c < CLIENTS; c++) begin
        owed[c] += due[c][cycle % DUE_CYCLES];
        due[c][cycle % DUE_CYCLES] = 0;
      end
      for (int c = 0; c < CLIENTS; c++) begin
        if (policy[c] == POLICY_RATE) begin
          // Keep tokens that busy return lanes held back, so the rate is exact
          rate_tokens[c] += rate[c];
          if (rate_tokens[c] > 32.0) begin
            rate_tokens[c] = 32.0;
          end
        end
      end
      credit_valid = '0;
      if (forced.size() != 0) begin
        entry = forced.pop_front();
        credit_valid = entry[3:0];
        credit_client = entry[23:4];
        for (int k = 0; k < PAIRS; k++) begin
          if (entry[k]) begin
            returned[entry[4 + 5 * k +: 5]]++;
          end
        end
      end else begin
        count = 0;
        for (int i = 0; i < CLIENTS && count < PAIRS; i++) begin
          client = (start_client + i) % CLIENTS;
          while (owed[client] > 0 && count < PAIRS && policy[client] != POLICY_HOLD
                 && (policy[client] != POLICY_RATE || rate_tokens[client] >= 1.0)) begin
            credit_valid[count] = 1'b1;
            credit_client[5 * count +: 5] = 5'(client);
            owed[client]--;
            returned[client]++;
            if (policy[client] == POLICY_RATE) begin
              rate_tokens[client] -= 1.0;
            end
            count++;
          end
        end
        start_client = (start_client + 1) % CLIENTS;
      end
    end
    cycle++;
  end

endmodule
