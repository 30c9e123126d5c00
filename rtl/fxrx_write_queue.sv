// Write queue

module fxrx_write_queue
  import fxrx_pkg::*;
#(
  parameter int CLIENTS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // completed words
  input  logic [LANES-1:0] w2_valid,
  input  logic [LANES-1:0][CLIENT_BITS-1:0] w2_client,
  input  logic [LANES-1:0][EPOCH_BITS-1:0] w2_epoch,
  input  logic [LANES-1:0][BANK_BITS-1:0] w2_bank,
  input  logic [LANES-1:0][ROW_BITS-1:0] w2_row,
  input  logic [LANES-1:0][PAYLOAD_BITS-1:0] w2_data,
  input  logic [LANES-1:0][1:0] w2_control,
  input  logic [CLIENTS-1:0][EPOCH_BITS-1:0] client_epoch,
  input  logic [BANKS-1:0] read_reserve,

  // pick and written marks
  output logic [BANKS-1:0] write_mask,
  output logic [WRITE_PORTS-1:0] mark_valid,
  output logic [WRITE_PORTS-1:0][CLIENT_BITS-1:0] mark_client,
  output logic [WRITE_PORTS-1:0][BANK_BITS-1:0] mark_bank,
  output logic [WRITE_PORTS-1:0][EPOCH_BITS-1:0] mark_epoch,

  // writes to the banks
  output logic [BANKS-1:0] issue_valid,
  output logic [BANKS-1:0][ROW_BITS-1:0] issue_row,
  output logic [BANKS-1:0][PAYLOAD_BITS-1:0] issue_data,
  output logic [BANKS-1:0][1:0] issue_control,
  output logic [BANKS-1:0][CLIENT_BITS-1:0] issue_client,

  // status
  output logic [QUEUE_BITS-1:0] queue_occupancy,
  output logic [3:0] queue_lost_count
);

  localparam int GROUPS = LANES;
  // Keep one entry a group above the simulated peak (Write queue, Depth).
  localparam int ENTRIES = CLIENTS > 16 ? 7 : 6;
  localparam int DEPTH = GROUPS * ENTRIES;
  localparam int WORD_BITS = CLIENT_BITS + EPOCH_BITS + ROW_BITS + 2 + PAYLOAD_BITS;
  localparam int ORDER_BITS = 3;
  localparam int SLICES = 4;
  localparam int SLICE_BITS = (WORD_BITS + SLICES - 1) / SLICES;

  // Adds two counts held as thermometer codes (bit k set for a count above k), saturating at eight.
  function automatic logic [LANES-1:0] add_counts(input logic [LANES-1:0] left, input logic [LANES-1:0] right);
    logic [LANES:0] left_at_least;
    logic [LANES:0] right_at_least;
    logic [LANES-1:0] sum;
    left_at_least = {left, 1'b1};
    right_at_least = {right, 1'b1};
    sum = '0;
    for (int total = 1; total <= LANES; total++) begin
      for (int part = 0; part <= total; part++) begin
        sum[total-1] = sum[total-1] | (left_at_least[part] & right_at_least[total-part]);
      end
    end
    return sum;
  endfunction

  // Counts the set bits of a vector as a thermometer code, in a tree of additions.
  function automatic logic [LANES-1:0] count_bits(input logic [LANES-1:0] bits);
    logic [3:0][LANES-1:0] pairs;
    logic [1:0][LANES-1:0] quads;
    for (int index = 0; index < 4; index++) begin
      pairs[index] = add_counts({{(LANES-1){1'b0}}, bits[2*index]}, {{(LANES-1){1'b0}}, bits[2*index+1]});
    end
    for (int index = 0; index < 2; index++) begin
      quads[index] = add_counts(pairs[2*index], pairs[2*index+1]);
    end
    return add_counts(quads[0], quads[1]);
  endfunction

  // Turns a thermometer count into a one-hot count, bit k for exactly k.
  function automatic logic [LANES-1:0] count_exact(input logic [LANES-1:0] count);
    logic [LANES-1:0] exact;
    exact[0] = ~count[0];
    for (int index = 1; index < LANES; index++) begin
      exact[index] = count[index-1] & ~count[index];
    end
    return exact;
  endfunction

  // Widens one select bit a slice into a mask over the word.
  function automatic logic [WORD_BITS-1:0] spread(input logic [SLICES-1:0] copies);
    logic [SLICES*SLICE_BITS-1:0] mask;
    for (int slice = 0; slice < SLICES; slice++) begin
      mask[slice*SLICE_BITS +: SLICE_BITS] = {SLICE_BITS{copies[slice]}};
    end
    return mask[WORD_BITS-1:0];
  endfunction

  // entry state
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_filled;
  logic [DEPTH-1:0] entry_picked;
  logic [DEPTH-1:0] entry_current;
  logic [DEPTH-1:0][QUEUE_BITS-1:0] entry_position;
  logic [DEPTH-1:0][BANKS-1:0] entry_bank;
  logic [DEPTH-1:0][CLIENT_BITS-1:0] entry_client;
  logic [DEPTH-1:0][WORD_BITS-1:0] entry_word;
  logic [CLIENTS-1:0][EPOCH_BITS-1:0] epoch_previous;
  logic [CLIENTS-1:0] epoch_changed;

  // group search state
  logic [GROUPS-1:0] group_open;
  logic [GROUPS-1:0] group_roomy;
  logic [LANES-1:0] open_total;
  logic [GROUPS-1:0] search_start;
  logic [GROUPS-1:0][GROUPS-1:0] group_before;
  logic [GROUPS-1:0][LANES-1:0] group_place;

  // enqueue
  logic [3:0][LANES-1:0][LANES-1:0] valid_span;
  logic [LANES-1:0] word_count;
  logic [LANES-1:0][LANES-1:0] lane_rank;
  logic [LANES-1:0] lane_current;
  logic [LANES-1:0][BANKS-1:0] lane_bank;
  logic [LANES-1:0][ORDER_BITS-1:0] lane_order;
  logic [LANES-1:0] lane_lost;
  logic [3:0] lost_count;
  logic [GROUPS-1:0][LANES-1:0] group_lane;
  logic [GROUPS-1:0] group_write;
  logic [DEPTH-1:0] entry_free;
  logic [DEPTH-1:0] entry_first_free;
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_left_free;

  // fill
  logic [LANES-1:0][WORD_BITS-1:0] fill_word;
  logic [LANES-1:0][BANKS-1:0] fill_bank;
  logic [LANES-1:0][ORDER_BITS-1:0] fill_order;
  logic [LANES-1:0] fill_current;
  logic [LANES-1:0] fill_taken;
  logic [GROUPS-1:0][LANES-1:0] fill_lane;
  logic [SLICES-1:0][GROUPS-1:0][LANES-1:0] fill_select;
  logic [DEPTH-1:0] fill_entry;
  logic [LANES-1:0] lane_changed;
  logic [LANES-1:0][QUEUE_BITS-1:0] lane_position;
  logic [GROUPS-1:0][WORD_BITS-1:0] group_word;
  logic [GROUPS-1:0][BANKS-1:0] group_bank;
  logic [GROUPS-1:0] group_current;
  logic [GROUPS-1:0][QUEUE_BITS-1:0] group_position;
  logic [BANKS-1:0][QUEUE_BITS-1:0] bank_count;
  logic [BANKS-1:0][QUEUE_BITS-1:0] bank_held;
  logic [BANKS-1:0][QUEUE_BITS-1:0] bank_count_next;

  // next search
  logic [GROUPS-1:0] start_next;
  logic [GROUPS-1:0] space_next;
  logic [GROUPS-1:0][GROUPS-1:0] ahead_next;
  logic [GROUPS-1:0][GROUPS-1:0] before_next;

  // bank order
  logic [GROUPS-1:0][BANKS-1:0] group_holds;
  logic [GROUPS-1:0][BANKS-1:0] group_popped;
  logic [DEPTH-1:0][QUEUE_BITS-1:0] position_less;
  logic [DEPTH-1:0] entry_popped;
  logic [DEPTH-1:0] entry_first;
  logic [DEPTH-1:0] entry_second;
  logic [BANKS-1:0] second_any;
  logic [BANKS-1:0][GROUPS-1:0] second_group;
  logic [BANKS-1:0][ENTRIES-1:0] second_index;
  logic [BANKS-1:0] arrival_any;
  logic [BANKS-1:0][GROUPS-1:0] arrival_group;
  logic [BANKS-1:0][ENTRIES-1:0] arrival_index;
  logic [BANKS-1:0] head_current;

  // pick
  logic [BANKS-1:0] head_valid;
  logic [BANKS-1:0][GROUPS-1:0] head_group;
  logic [BANKS-1:0][ENTRIES-1:0] head_index;
  logic [BANKS-1:0][BANKS-1:0] priority_ahead;
  logic [BANKS-1:0] bank_popped;
  logic [BANKS-1:0] bank_pending;
  logic [BANKS-1:0] bank_late;
  logic [BANKS-1:0] bank_beaten;
  logic [BANKS-1:0] bank_pop;
  logic [BANKS-1:0] head_valid_next;
  logic [BANKS-1:0][GROUPS-1:0] head_group_next;
  logic [BANKS-1:0][ENTRIES-1:0] head_index_next;
  logic [BANKS-1:0][GROUPS-1:0] steer_next;
  logic [GROUPS-1:0][ENTRIES-1:0] port_select_next;
  logic [GROUPS-1:0][ENTRIES-1:0] port_select;
  logic [SLICES-1:0][GROUPS-1:0][ENTRIES-1:0] read_select;
  logic [GROUPS-1:0][QUEUE_BITS-1:0] group_count;
  logic [GROUPS-1:0][QUEUE_BITS-1:0] held_count;
  logic [QUEUE_BITS-1:0] held_total;

  // read out
  logic [SLICES-1:0][BANKS-1:0][GROUPS-1:0] bank_steer;
  logic [GROUPS-1:0][WORD_BITS-1:0] port_word;
  logic [BANKS-1:0][WORD_BITS-1:0] bank_word;
  logic [BANKS-1:0][CLIENT_BITS-1:0] bank_client;
  logic [BANKS-1:0][EPOCH_BITS-1:0] bank_epoch;
  logic [BANKS-1:0][ROW_BITS-1:0] bank_row;
  logic [BANKS-1:0][1:0] bank_control;
  logic [BANKS-1:0][PAYLOAD_BITS-1:0] bank_data;
  logic [WRITE_PORTS-1:0][BANKS-1:0] mark_select;
  logic [WRITE_PORTS-1:0] mark_next_valid;
  logic [WRITE_PORTS-1:0][CLIENT_BITS-1:0] mark_next_client;
  logic [WRITE_PORTS-1:0][BANK_BITS-1:0] mark_next_bank;
  logic [WRITE_PORTS-1:0][EPOCH_BITS-1:0] mark_next_epoch;

  // count the valid lanes below each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_count
    assign valid_span[0][lane] = {{(LANES-1){1'b0}}, w2_valid[lane]};
    for (genvar stage = 1; stage <= 3; stage++) begin : g_stage
      if (lane >= (1 << (stage - 1))) begin : g_add
        assign valid_span[stage][lane] = add_counts(valid_span[stage-1][lane], valid_span[stage-1][lane - (1 << (stage - 1))]);
      end else begin : g_pass
        assign valid_span[stage][lane] = valid_span[stage-1][lane];
      end
    end
    if (lane == 0) begin : g_first
      assign lane_rank[lane] = {{(LANES-1){1'b0}}, w2_valid[lane]};
    end else begin : g_next
      assign lane_rank[lane] = {LANES{w2_valid[lane]}} & count_exact(valid_span[3][lane-1]);
    end
  end

  assign word_count = valid_span[3][LANES-1];

  // Rank the open groups in the registered search order. The ranks come from registers alone, which
  // keeps the last pick off the enqueue path. An entry picked last cycle counts as free a cycle
  // later, which costs one entry a group.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_place[group] = {LANES{group_open[group]}} & count_exact(count_bits(group_open & group_before[group]));
    end
  end

  assign open_total = count_bits(group_open);

  // check each lane's epoch
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_current[lane] = 1'b0;
      for (int client = 0; client < CLIENTS; client++) begin
        lane_current[lane] = lane_current[lane] | ((w2_client[lane] == CLIENT_BITS'(client)) & (client_epoch[client] == w2_epoch[lane]));
      end
    end
  end

  // give the k-th valid lane to the group placed k-th
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        group_lane[group][lane] = |(lane_rank[lane] & group_place[group]);
      end
      group_write[group] = |(group_place[group] & word_count);
    end
  end

  // count lanes beyond the groups with space
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_lost[lane] = w2_valid[lane] & ~(|(lane_rank[lane] & open_total));
    end
    lost_count = 4'($countones(lane_lost));
  end

  // decode each lane's bank
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        lane_bank[lane][bank] = w2_bank[lane] == BANK_BITS'(bank);
      end
    end
  end

  // Order the words of one bank by lane. Lost words are always the highest lanes, so every word
  // counted ahead of a kept word is kept as well.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_order[lane] = '0;
      for (int other = 0; other < lane; other++) begin
        lane_order[lane] = lane_order[lane] + ORDER_BITS'(w2_valid[other] & (w2_bank[other] == w2_bank[lane]));
      end
    end
  end

  // An entry picked last cycle is read out in this cycle and can be taken again at its end.
  assign entry_free = ~entry_valid | entry_picked;

  // take the lowest free entry of each group
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      logic found;
      found = 1'b0;
      for (int index = 0; index < ENTRIES; index++) begin
        entry_first_free[group*ENTRIES+index] = entry_free[group*ENTRIES+index] & ~found;
        found = found | entry_free[group*ENTRIES+index];
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_write[entry] = group_write[entry/ENTRIES] & entry_first_free[entry];
    end
  end

  // find the groups with space next cycle
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_left_free[entry] = entry_free[entry] & ~entry_write[entry];
    end
    for (int group = 0; group < GROUPS; group++) begin
      space_next[group] = |entry_left_free[group*ENTRIES +: ENTRIES];
    end
  end

  // find the groups with two or more free entries
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_roomy[group] = 1'b0;
      for (int index = 0; index < ENTRIES; index++) begin
        for (int other = index + 1; other < ENTRIES; other++) begin
          group_roomy[group] = group_roomy[group] | (entry_free[group*ENTRIES+index] & entry_free[group*ENTRIES+other]);
        end
      end
    end
  end

  // move the search start on by the words of the cycle
  always_comb begin
    logic [LANES-1:0] exact;
    exact = count_exact(word_count);
    start_next = '0;
    for (int group = 0; group < GROUPS; group++) begin
      for (int step = 0; step < LANES; step++) begin
        start_next[group] = start_next[group] | (exact[step] & search_start[(group + GROUPS - step) % GROUPS]);
      end
    end
    if (word_count[LANES-1]) begin
      start_next = search_start;
    end
  end

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int other = 0; other < GROUPS; other++) begin
        ahead_next[group][other] = 1'b0;
        for (int first = 0; first < GROUPS; first++) begin
          if (other != group && (other - first + GROUPS) % GROUPS < (group - first + GROUPS) % GROUPS) begin
            ahead_next[group][other] = ahead_next[group][other] | start_next[first];
          end
        end
      end
    end
  end

  // Put the groups with two or more free entries first, each class in search order, to keep the
  // groups level. The classes are a cycle old, which only changes the order.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int other = 0; other < GROUPS; other++) begin
        before_next[group][other] = (group_roomy[other] & ~group_roomy[group]) | (~(group_roomy[other] ^ group_roomy[group]) & ahead_next[group][other]);
      end
    end
  end

  // Hold the words for a cycle while their entries are taken, and fill the entries from these
  // registers in the next cycle.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      fill_word[lane] <= {w2_client[lane], w2_epoch[lane], w2_row[lane], w2_control[lane], w2_data[lane]};
      fill_bank[lane] <= lane_bank[lane];
      fill_order[lane] <= lane_order[lane];
      fill_current[lane] <= lane_current[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_taken <= '0;
      fill_lane <= '0;
      fill_entry <= '0;
    end else begin
      fill_taken <= w2_valid & ~lane_lost;
      fill_lane <= group_lane;
      fill_entry <= entry_write;
    end
  end

  // Copy the lane selects once for each slice of the word, so that each copy drives a few dozen
  // multiplexer inputs. The copies are kept apart in synthesis, which would merge them otherwise.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_fill_select
    (* keep *)
    always_ff @(posedge clk) begin
      fill_select[slice] <= group_lane;
    end
  end

  // track epoch changes
  always_ff @(posedge clk) begin
    epoch_previous <= client_epoch;
  end

  always_comb begin
    for (int client = 0; client < CLIENTS; client++) begin
      epoch_changed[client] = client_epoch[client] != epoch_previous[client];
    end
  end

  // place each held word behind the words of its bank
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [LANES-1:0] taken;
      for (int lane = 0; lane < LANES; lane++) begin
        taken[lane] = fill_taken[lane] & fill_bank[lane][bank];
      end
      bank_held[bank] = bank_count[bank] - QUEUE_BITS'(bank_popped[bank]);
      bank_count_next[bank] = bank_held[bank] + QUEUE_BITS'($countones(taken));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_position[lane] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        lane_position[lane] = lane_position[lane] | ({QUEUE_BITS{fill_bank[lane][bank]}} & bank_held[bank]);
      end
      lane_position[lane] = lane_position[lane] + QUEUE_BITS'(fill_order[lane]);
      lane_changed[lane] = 1'b0;
      for (int client = 0; client < CLIENTS; client++) begin
        lane_changed[lane] = lane_changed[lane] | ((fill_word[lane][WORD_BITS-1 -: CLIENT_BITS] == CLIENT_BITS'(client)) & epoch_changed[client]);
      end
    end
  end

  // select each group's lane
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_word[group] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        logic [SLICES-1:0] copies;
        for (int slice = 0; slice < SLICES; slice++) begin
          copies[slice] = fill_select[slice][group][lane];
        end
        group_word[group] = group_word[group] | (spread(copies) & fill_word[lane]);
      end
      group_bank[group] = '0;
      group_current[group] = 1'b0;
      group_position[group] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        group_bank[group] = group_bank[group] | ({BANKS{fill_lane[group][lane]}} & fill_bank[lane]);
        group_current[group] = group_current[group] | (fill_lane[group][lane] & fill_current[lane] & ~lane_changed[lane]);
        group_position[group] = group_position[group] | ({QUEUE_BITS{fill_lane[group][lane]}} & lane_position[lane]);
      end
    end
  end

  // data entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clock;
    logic [BANKS-1:0] stored_bank;
    logic [WORD_BITS-1:0] stored_word;

    fxrx_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (fill_entry[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_bank <= group_bank[entry/ENTRIES];
      stored_word <= group_word[entry/ENTRIES];
    end

    assign entry_bank[entry] = stored_bank;
    assign entry_word[entry] = stored_word;
    assign entry_client[entry] = stored_word[WORD_BITS-1 -: CLIENT_BITS];
  end

  // An entry's position counts the held words of its bank ahead of it, plus the word popped in the
  // previous cycle. Applying that pop a cycle late keeps the pick off the position counters.
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_popped[entry] = |(entry_bank[entry] & group_popped[entry/ENTRIES]);
      position_less[entry] = entry_position[entry] - QUEUE_BITS'(1);
      entry_first[entry] = entry_filled[entry] & (entry_popped[entry] ? entry_position[entry] == QUEUE_BITS'(1) : entry_position[entry] == '0);
      entry_second[entry] = entry_filled[entry] & (entry_popped[entry] ? entry_position[entry] == QUEUE_BITS'(2) : entry_position[entry] == QUEUE_BITS'(1));
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (fill_entry[entry]) begin
        entry_position[entry] <= group_position[entry/ENTRIES];
      end else if (entry_popped[entry]) begin
        entry_position[entry] <= position_less[entry];
      end
    end
  end

  // Keep a copy of the pops for each group, limited to the banks that the group holds next cycle.
  // Each copy drives the six entries of its group and not all of them.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_holds[group] = {BANKS{|fill_entry[group*ENTRIES +: ENTRIES]}} & group_bank[group];
      for (int index = 0; index < ENTRIES; index++) begin
        group_holds[group] = group_holds[group] | ({BANKS{entry_filled[group*ENTRIES+index] & ~entry_picked[group*ENTRIES+index]}} & entry_bank[group*ENTRIES+index]);
      end
    end
  end

  // An entry turns stale when its client's epoch changes, which takes effect in the pick a cycle
  // later. A stale entry keeps its place and is dropped when its bank picks it.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      logic changed;
      changed = 1'b0;
      for (int client = 0; client < CLIENTS; client++) begin
        changed = changed | ((entry_client[entry] == CLIENT_BITS'(client)) & epoch_changed[client]);
      end
      if (fill_entry[entry]) begin
        entry_current[entry] <= group_current[entry/ENTRIES];
      end else begin
        entry_current[entry] <= entry_current[entry] & ~changed;
      end
    end
  end

  // find each bank's second word and the first word filled for it
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      head_current[bank] = 1'b0;
      second_group[bank] = '0;
      second_index[bank] = '0;
      for (int group = 0; group < GROUPS; group++) begin
        for (int index = 0; index < ENTRIES; index++) begin
          head_current[bank] = head_current[bank] | (entry_first[group*ENTRIES+index] & entry_bank[group*ENTRIES+index][bank] & entry_current[group*ENTRIES+index]);
          second_group[bank][group] = second_group[bank][group] | (entry_second[group*ENTRIES+index] & entry_bank[group*ENTRIES+index][bank]);
          second_index[bank][index] = second_index[bank][index] | (entry_second[group*ENTRIES+index] & entry_bank[group*ENTRIES+index][bank]);
        end
      end
      second_any[bank] = |second_group[bank];
      arrival_group[bank] = '0;
      for (int group = 0; group < GROUPS; group++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          arrival_group[bank][group] = arrival_group[bank][group] | (fill_lane[group][lane] & fill_bank[lane][bank] & (fill_order[lane] == '0));
        end
      end
      arrival_any[bank] = |arrival_group[bank];
      arrival_index[bank] = '0;
      for (int group = 0; group < GROUPS; group++) begin
        arrival_index[bank] = arrival_index[bank] | ({ENTRIES{arrival_group[bank][group]}} & fill_entry[group*ENTRIES +: ENTRIES]);
      end
    end
  end

  // Choose the first four pending banks in the rotating order. A bank that the read arbiter
  // reserves for this SRAM cycle is not written.
  assign bank_pending = head_valid & ~read_reserve;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_late[bank] = $countones(bank_pending & priority_ahead[bank]) >= WRITE_PORTS;
    end
  end

  // A group is read once a cycle, so of two heads in one group the bank later in the rotating
  // order waits. Its write port is not passed to a fifth bank.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_beaten[bank] = 1'b0;
      for (int other = 0; other < BANKS; other++) begin
        if (other != bank) begin
          bank_beaten[bank] = bank_beaten[bank] | (priority_ahead[bank][other] & bank_pending[other] & (|(head_group[other] & head_group[bank])));
        end
      end
    end
  end

  assign bank_pop = bank_pending & ~bank_late & ~bank_beaten;

  // move each bank's head on, to its second word or to the first word filled for it
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_pop[bank]) begin
        head_valid_next[bank] = second_any[bank] | arrival_any[bank];
        head_group_next[bank] = second_any[bank] ? second_group[bank] : arrival_group[bank];
        head_index_next[bank] = second_any[bank] ? second_index[bank] : arrival_index[bank];
      end else begin
        head_valid_next[bank] = head_valid[bank] | arrival_any[bank];
        head_group_next[bank] = head_valid[bank] ? head_group[bank] : arrival_group[bank];
        head_index_next[bank] = head_valid[bank] ? head_index[bank] : arrival_index[bank];
      end
    end
  end

  // route each pick to its group port and bank
  always_comb begin
    port_select_next = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int group = 0; group < GROUPS; group++) begin
        steer_next[bank][group] = bank_pop[bank] & head_group[bank][group];
        port_select_next[group] = port_select_next[group] | ({ENTRIES{steer_next[bank][group]}} & head_index[bank]);
      end
    end
  end

  assign entry_picked = port_select;

  // copy the read selects for each slice of the word
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_read_select
    (* keep *)
    always_ff @(posedge clk) begin
      read_select[slice] <= port_select_next;
      bank_steer[slice] <= steer_next;
    end
  end

  // Count from the registers in two steps to keep the adder off the pick paths.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_count[group] = QUEUE_BITS'($countones(entry_valid[group*ENTRIES +: ENTRIES] & ~entry_picked[group*ENTRIES +: ENTRIES]));
    end
  end

  // entry, search and pick registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_filled <= '0;
      group_open <= '1;
      search_start <= GROUPS'(1);
      for (int group = 0; group < GROUPS; group++) begin
        for (int other = 0; other < GROUPS; other++) begin
          group_before[group][other] <= other < group;
        end
      end
      bank_count <= '0;
      head_valid <= '0;
      bank_popped <= '0;
      group_popped <= '0;
      port_select <= '0;
      write_mask <= '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int other = 0; other < BANKS; other++) begin
          priority_ahead[bank][other] <= other < bank;
        end
      end
      held_count <= '0;
      queue_occupancy <= '0;
      queue_lost_count <= '0;
    end else begin
      entry_valid <= entry_write | (entry_valid & ~entry_picked);
      entry_filled <= fill_entry | (entry_filled & ~entry_picked);
      group_open <= space_next;
      search_start <= start_next;
      group_before <= before_next;
      bank_count <= bank_count_next;
      head_valid <= head_valid_next;
      bank_popped <= bank_pop;
      for (int group = 0; group < GROUPS; group++) begin
        group_popped[group] <= bank_pop & group_holds[group];
      end
      port_select <= port_select_next;
      write_mask <= bank_pop & head_current;
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int other = 0; other < BANKS; other++) begin
          priority_ahead[bank][other] <= priority_ahead[(bank + BANKS - 1) % BANKS][(other + BANKS - 1) % BANKS];
        end
      end
      held_count <= group_count;
      queue_occupancy <= held_total;
      queue_lost_count <= lost_count;
    end
  end

  always_ff @(posedge clk) begin
    head_group <= head_group_next;
    head_index <= head_index_next;
  end

  always_comb begin
    held_total = '0;
    for (int group = 0; group < GROUPS; group++) begin
      held_total = held_total + held_count[group];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (lane_lost == '0)
        else $error("write queue full, %0d words lost", lost_count);
      for (int bank = 0; bank < BANKS; bank++) begin
        logic first_any;
        first_any = 1'b0;
        for (int entry = 0; entry < DEPTH; entry++) begin
          first_any = first_any | (entry_first[entry] & entry_bank[entry][bank]);
        end
        assert (head_valid[bank] == first_any)
          else $error("bank %0d head register does not match the entry positions", bank);
      end
    end
  end

  // read each group's picked entry
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      port_word[group] = '0;
      for (int index = 0; index < ENTRIES; index++) begin
        logic [SLICES-1:0] copies;
        for (int slice = 0; slice < SLICES; slice++) begin
          copies[slice] = read_select[slice][group][index];
        end
        port_word[group] = port_word[group] | (spread(copies) & entry_word[group*ENTRIES+index]);
      end
    end
  end

  // steer the group ports to the banks
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_word[bank] = '0;
      for (int group = 0; group < GROUPS; group++) begin
        logic [SLICES-1:0] copies;
        for (int slice = 0; slice < SLICES; slice++) begin
          copies[slice] = bank_steer[slice][bank][group];
        end
        bank_word[bank] = bank_word[bank] | (spread(copies) & port_word[group]);
      end
      {bank_client[bank], bank_epoch[bank], bank_row[bank], bank_control[bank], bank_data[bank]} = bank_word[bank];
    end
  end

  // give the written banks to the mark ports in bank order
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [BANK_BITS-1:0] below;
      below = '0;
      for (int other = 0; other < bank; other++) begin
        below = below + BANK_BITS'(write_mask[other]);
      end
      for (int port = 0; port < WRITE_PORTS; port++) begin
        mark_select[port][bank] = write_mask[bank] & (below == BANK_BITS'(port));
      end
    end
  end

  always_comb begin
    for (int port = 0; port < WRITE_PORTS; port++) begin
      mark_next_valid[port] = |mark_select[port];
      mark_next_client[port] = '0;
      mark_next_bank[port] = '0;
      mark_next_epoch[port] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        mark_next_client[port] = mark_next_client[port] | ({CLIENT_BITS{mark_select[port][bank]}} & bank_client[bank]);
        mark_next_bank[port] = mark_next_bank[port] | ({BANK_BITS{mark_select[port][bank]}} & BANK_BITS'(bank));
        mark_next_epoch[port] = mark_next_epoch[port] | ({EPOCH_BITS{mark_select[port][bank]}} & bank_epoch[bank]);
      end
    end
  end

  // issue and mark registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= '0;
      mark_valid <= '0;
    end else begin
      issue_valid <= write_mask;
      mark_valid <= mark_next_valid;
    end
  end

  logic [WRITE_PORTS-1:0][CLIENT_BITS-1:0] mark_client_inverted;
  logic [WRITE_PORTS-1:0][BANK_BITS-1:0] mark_bank_inverted;
  logic [WRITE_PORTS-1:0][EPOCH_BITS-1:0] mark_epoch_inverted;

  always_ff @(posedge clk) begin
    mark_client_inverted <= ~mark_next_client;
    mark_bank_inverted <= ~mark_next_bank;
    mark_epoch_inverted <= ~mark_next_epoch;
  end

  assign mark_client = ~mark_client_inverted;
  assign mark_bank = ~mark_bank_inverted;
  assign mark_epoch = ~mark_epoch_inverted;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_issue
    logic issue_clock;
    logic [ROW_BITS-1:0] stored_row;
    logic [PAYLOAD_BITS-1:0] stored_data;
    logic [1:0] stored_control;
    logic [CLIENT_BITS-1:0] stored_client;

    fxrx_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_mask[bank]),
      .test_enable (scan_en),
      .gated_clk   (issue_clock)
    );

    // hold the complement, which the flops' inverted output turns back without an inverter
    always_ff @(posedge issue_clock) begin
      stored_row <= ~bank_row[bank];
      stored_data <= ~bank_data[bank];
      stored_control <= ~bank_control[bank];
      stored_client <= ~bank_client[bank];
    end

    assign issue_row[bank] = ~stored_row;
    assign issue_data[bank] = ~stored_data;
    assign issue_control[bank] = ~stored_control;
    assign issue_client[bank] = ~stored_client;
  end

endmodule
