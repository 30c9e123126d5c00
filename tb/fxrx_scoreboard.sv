// Port monitor and scoreboard

module fxrx_scoreboard
  import fxrx_tb_pkg::*;
(
  input logic core_clk,
  input logic core_rst_n,
  input logic [7:0] lane_valid,
  input logic [55:0] lane_slot,
  input logic [527:0] lane_block,
  input logic [3:0] out_valid,
  input logic [19:0] out_client,
  input logic [527:0] out_block,
  input logic [3:0] credit_valid,
  input logic [19:0] credit_client
);
  timeunit 1ns;
  timeprecision 1ps;

  // Pairs of a disabled client may still leave for this many cycles
  localparam int STOP_GRACE = 32;

  fxrx_stream_model model[CLIENTS];

  // write-side calendar as configured
  int slot_client[SLOTS];

  // client checking
  bit accepting[CLIENTS];
  bit expect_pairs[CLIENTS];
  longint grace_until[CLIENTS];

  // credits given and used since each CREDIT_POOL load
  bit armed[CLIENTS];
  longint credit_given[CLIENTS];
  longint pairs_since_load[CLIENTS];
  longint returns_seen[CLIENTS];
  longint last_return_cycle[CLIENTS];

  // local-fault pairs since a mark
  longint fault_pairs[CLIENTS];
  longint fault_first_cycle[CLIENTS];
  longint fault_last_cycle[CLIENTS];

  // reset tracking
  // The outputs are defined only once the core has been reset: until then
  // a netlist that starts from random or all-ones state may show anything.
  int edges_in_reset = 0;
  int edges_after_release = 100;
  bit reset_seen = 1'b0;

  // counts
  longint cycle = 0;
  longint blocks_in = 0;
  longint blocks_in_client[CLIENTS];
  longint pairs_out = 0;
  longint pairs_client[CLIENTS];
  longint last_pair_cycle[CLIENTS];
  longint error_blocks_out = 0;
  int max_pairs_in_cycle[CLIENTS];
  longint toggled_bits = 0;
  longint toggle_transitions = 0;
  logic [131:0] previous_pair[PAIRS];
  bit previous_pair_valid[PAIRS];
  int errors = 0;
  longint lane_toggled_bits = 0;
  longint lane_transitions = 0;
  logic [65:0] previous_lane[LANES];
  bit previous_lane_valid[LANES];

  initial begin
    foreach (slot_client[s]) begin
      slot_client[s] = NO_CLIENT;
    end
    for (int c = 0; c < CLIENTS; c++) begin
      model[c] = new(c);
      accepting[c] = 1'b0;
      expect_pairs[c] = 1'b0;
      grace_until[c] = 0;
      armed[c] = 1'b0;
      credit_given[c] = 0;
      pairs_since_load[c] = 0;
      returns_seen[c] = 0;
      last_return_cycle[c] = 0;
      fault_pairs[c] = 0;
      fault_first_cycle[c] = 0;
      fault_last_cycle[c] = 0;
      blocks_in_client[c] = 0;
      pairs_client[c] = 0;
      last_pair_cycle[c] = 0;
      max_pairs_in_cycle[c] = 0;
    end
    for (int p = 0; p < PAIRS; p++) begin
      previous_pair[p] = '0;
      previous_pair_valid[p] = 1'b0;
    end
    for (int l = 0; l < LANES; l++) begin
      previous_lane[l] = '0;
      previous_lane_valid[l] = 1'b0;
    end
  end

  function automatic void error(string text);
    errors++;
    if (errors <= 40) begin
      $display("[score] ERROR at %0.1f ns: %s", $realtime, text);
    end
  endfunction

  // Client control, called around the register writes
  function automatic void map_slot(int slot, int client);
    slot_client[slot] = client;
  endfunction

  function automatic void client_start(int client);
    model[client].start();
    accepting[client] = 1'b1;
    expect_pairs[client] = 1'b1;
  endfunction

  function automatic void client_stop(int client);
    model[client].stop();
    accepting[client] = 1'b0;
    expect_pairs[client] = 1'b0;
    grace_until[client] = cycle + STOP_GRACE;
  endfunction

  function automatic void credit_load(int client, int value);
    armed[client] = 1'b1;
    credit_given[client] = value;
    pairs_since_load[client] = 0;
  endfunction

  // Everything returns to its reset state. Pairs already on the outputs at
  // the first edge in reset were sent before it, so the state clears at the
  // second edge, from which out_valid must be low.
  function automatic void clear_state();
    for (int c = 0; c < CLIENTS; c++) begin
      model[c].stop();
      accepting[c] = 1'b0;
      expect_pairs[c] = 1'b0;
      grace_until[c] = cycle + 2;
      armed[c] = 1'b0;
      credit_given[c] = 0;
      pairs_since_load[c] = 0;
    end
  endfunction

  function automatic void mark_faults(int client);
    fault_pairs[client] = 0;
  endfunction

  function automatic int credits_left(int client);
    return int'(credit_given[client] - pairs_since_load[client]);
  endfunction

  // Check a client's backlog at the end of a run
  function automatic void check_backlog(int client, int limit);
    int backlog;
    if (!model[client].active) begin
      return;
    end
    backlog = model[client].pending();
    if (backlog > limit) begin
      error($sformatf("client %0d still owes %0d blocks, more than the %0d its buffer holds", client, backlog, limit));
    end
  endfunction

  always @(posedge core_clk) begin
    int client;
    int slot;
    bit lanes_taken;
    string message;
    logic [131:0] pair;
    int cycle_pairs[CLIENTS];

    cycle++;

    // Lanes and credits count from the fourth edge after the reset rises
    if (core_rst_n !== 1'b1) begin
      edges_in_reset++;
      edges_after_release = 0;
      if (edges_in_reset == 2) begin
        clear_state();
        reset_seen = 1'b1;
      end
    end else begin
      edges_in_reset = 0;
      if (edges_after_release < 100) begin
        edges_after_release++;
      end
    end
    lanes_taken = (core_rst_n === 1'b1) && edges_after_release >= 4;

    if (edges_in_reset >= 2 && out_valid !== 4'b0000) begin
      error($sformatf("out_valid %b while the core is in reset", out_valid));
    end

    // Input blocks into the client streams
    if (lanes_taken) begin
      for (int l = 0; l < LANES; l++) begin
        if (lane_valid[l] === 1'b1) begin
          blocks_in++;
          if (previous_lane_valid[l]) begin
            lane_toggled_bits += popcount66(lane_block[66 * l +: 66] ^ previous_lane[l]);
            lane_transitions++;
          end
          previous_lane[l] = lane_block[66 * l +: 66];
          previous_lane_valid[l] = 1'b1;
          slot = int'(lane_slot[7 * l +: 7]);
          client = (slot < SLOTS) ? slot_client[slot] : NO_CLIENT;
          if (client != NO_CLIENT) begin
            blocks_in_client[client]++;
            if (accepting[client]) begin
              model[client].push(lane_block[66 * l +: 66]);
            end
          end
        end
      end
      for (int k = 0; k < PAIRS; k++) begin
        if (credit_valid[k] === 1'b1) begin
          client = int'(credit_client[5 * k +: 5]);
          if (client < CLIENTS) begin
            returns_seen[client]++;
            last_return_cycle[client] = cycle;
            if (armed[client]) begin
              credit_given[client]++;
            end
          end
        end
      end
    end

    // Pairs out
    for (int c = 0; c < CLIENTS; c++) begin
      cycle_pairs[c] = 0;
    end
    for (int p = 0; p < PAIRS; p++) begin
      if (!reset_seen || out_valid[p] !== 1'b1) begin
        continue;
      end
      pairs_out++;
      client = int'(out_client[5 * p +: 5]);
      pair = out_block[132 * p +: 132];
      if (previous_pair_valid[p]) begin
        toggled_bits += popcount66(pair[65:0] ^ previous_pair[p][65:0]);
        toggled_bits += popcount66(pair[131:66] ^ previous_pair[p][131:66]);
        toggle_transitions++;
      end
      previous_pair[p] = pair;
      previous_pair_valid[p] = 1'b1;
      if (client >= CLIENTS) begin
        error($sformatf("pair %0d names client %0d", p, client));
        continue;
      end
      pairs_client[client]++;
      last_pair_cycle[client] = cycle;
      cycle_pairs[client]++;
      if (cycle_pairs[client] > max_pairs_in_cycle[client]) begin
        max_pairs_in_cycle[client] = cycle_pairs[client];
      end
      if (is_local_fault(pair[65:0]) && is_local_fault(pair[131:66])) begin
        if (fault_pairs[client] == 0) begin
          fault_first_cycle[client] = cycle;
        end
        fault_pairs[client]++;
        fault_last_cycle[client] = cycle;
      end
      if (pair[65:0] === error_block()) begin
        error_blocks_out++;
      end
      if (pair[131:66] === error_block()) begin
        error_blocks_out++;
      end
      if (!expect_pairs[client] && cycle > grace_until[client]) begin
        error($sformatf("pair %0d for client %0d, which is not enabled", p, client));
      end
      pairs_since_load[client]++;
      if (pairs_since_load[client] > credit_given[client]) begin
        error($sformatf("client %0d sent %0d pairs on %0d credits", client, pairs_since_load[client],
                        credit_given[client]));
      end
      if (model[client].active) begin
        message = model[client].take_pair(pair[65:0], pair[131:66]);
        if (message != "") begin
          error($sformatf("client %0d pair %0d: %s", client, p, message));
        end
      end
    end
  end

endmodule
