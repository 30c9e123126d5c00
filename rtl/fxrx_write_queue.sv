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
  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;
  localparam int WORD_BITS = CLIENT_BITS + EPOCH_BITS + ROW_BITS + 2 + PAYLOAD_BITS;

  // Position of the age bit of entries first < second in the triangle.
  function automatic int pair_index(input int first, input int second);
    return first * DEPTH - first * (first + 1) / 2 + second - first - 1;
  endfunction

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

  // entry state
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_picked;
  logic [DEPTH-1:0] entry_current;
  logic [PAIRS-1:0] entry_age;
  logic [DEPTH-1:0][CLIENT_BITS-1:0] entry_client;
  logic [DEPTH-1:0][WORD_BITS-1:0] entry_word;
  logic [CLIENTS-1:0][EPOCH_BITS-1:0] epoch_previous;
  logic [CLIENTS-1:0] epoch_changed;

  // group search state
  logic [GROUPS-1:0] group_space;
  logic [GROUPS-1:0] group_open;
  logic [GROUPS-1:0] group_spare;
  logic [GROUPS-1:0] group_roomy;
  logic [GROUPS-1:0] spare_next;
  logic [GROUPS-1:0] group_tight;
  logic [LANES-1:0] roomy_total;
  logic [GROUPS-1:0] search_start;
  logic [GROUPS-1:0][GROUPS-1:0] search_ahead;
  logic [GROUPS-1:0][LANES-1:0] group_place;

  // enqueue
  logic [3:0][LANES-1:0][LANES-1:0] valid_span;
  logic [LANES-1:0] word_count;
  logic [LANES-1:0][LANES-1:0] lane_rank;
  logic [LANES-1:0] lane_current;
  logic [LANES-1:0][BANKS-1:0] lane_bank;
  logic [LANES-1:0] rank_taken;
  logic [LANES-1:0] lane_lost;
  logic [3:0] lost_count;
  logic [GROUPS-1:0][LANES-1:0] group_lane;
  logic [GROUPS-1:0] group_write;
  logic [GROUPS-1:0][WORD_BITS-1:0] group_word;
  logic [GROUPS-1:0][BANKS-1:0] group_bank;
  logic [GROUPS-1:0] group_current;
  logic [GROUPS-1:0][GROUPS-1:0] group_earlier;
  logic [DEPTH-1:0] entry_free;
  logic [DEPTH-1:0] entry_first_free;
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_left_free;

  // next search
  logic [GROUPS-1:0] start_next;
  logic [GROUPS-1:0] space_next;
  logic [GROUPS-1:0][GROUPS-1:0] ahead_next;

  // pick
  logic [DEPTH-1:0] entry_held;
  logic [DEPTH-1:0] entry_live;
  logic [DEPTH-1:0][BANKS-1:0] entry_bank_select;
  logic [DEPTH-1:0] entry_blocked;
  logic [DEPTH-1:0] entry_head;
  logic [DEPTH-1:0] entry_beaten;
  logic [DEPTH-1:0] pick;
  logic [BANKS-1:0] bank_live_any;
  logic [BANKS-1:0] bank_live_many;
  logic [BANKS-1:0] bank_written;
  logic [BANKS-1:0] bank_any;
  logic [BANKS-1:0] bank_many;
  logic [BANKS-1:0] bank_new;
  logic [BANKS-1:0] bank_pending;
  logic [BANKS-1:0] bank_chosen;
  logic [BANKS-1:0] bank_picked;
  logic [BANKS-1:0] priority_first;
  logic [BANKS-1:0][BANKS-1:0] priority_ahead;
  logic [BANKS-1:0][GROUPS-1:0] steer_next;
  logic [GROUPS-1:0][QUEUE_BITS-1:0] group_count;
  logic [GROUPS-1:0][QUEUE_BITS-1:0] held_count;
  logic [QUEUE_BITS-1:0] held_total;

  // read out
  logic [BANKS-1:0][GROUPS-1:0] bank_steer;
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

  // Rank the groups from registers alone to keep the last pick off the enqueue path. An entry
  // picked last cycle counts as free a cycle later, which costs one entry a group.
  assign group_open = group_space;
  assign group_roomy = group_spare;

  // Place the groups with two or more free entries first, each class in search order, to keep the groups level.
  assign group_tight = group_open & ~group_roomy;
  assign roomy_total = count_bits(group_roomy);

  for (genvar group = 0; group < GROUPS; group++) begin : g_place
    logic [LANES-1:0] roomy_ahead;
    logic [LANES-1:0] tight_ahead;

    assign roomy_ahead = count_bits(group_roomy & search_ahead[group]);
    assign tight_ahead = add_counts(roomy_total, count_bits(group_tight & search_ahead[group]));

    always_comb begin
      if (group_roomy[group]) begin
        group_place[group] = count_exact(roomy_ahead);
      end else if (group_tight[group]) begin
        group_place[group] = count_exact(tight_ahead);
      end else begin
        group_place[group] = '0;
      end
    end
  end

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
    rank_taken = '0;
    for (int group = 0; group < GROUPS; group++) begin
      rank_taken = rank_taken | group_place[group];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_lost[lane] = w2_valid[lane] & ~(|(lane_rank[lane] & rank_taken));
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

  // select each group's lane
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_word[group] = '0;
      group_bank[group] = '0;
      group_current[group] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        group_word[group] = group_word[group] | ({WORD_BITS{group_lane[group][lane]}} & {w2_client[lane], w2_epoch[lane], w2_row[lane], w2_control[lane], w2_data[lane]});
        group_bank[group] = group_bank[group] | ({BANKS{group_lane[group][lane]}} & lane_bank[lane]);
        group_current[group] = group_current[group] | (group_lane[group][lane] & lane_current[lane]);
      end
    end
  end

  // An entry picked last cycle is read out in this cycle and can be written again at its end.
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

  // data entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clock;
    logic [BANKS-1:0] stored_bank;
    logic [WORD_BITS-1:0] stored_word;

    fxrx_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_bank <= group_bank[entry/ENTRIES];
      stored_word <= group_word[entry/ENTRIES];
    end

    assign entry_bank_select[entry] = stored_bank;
    assign entry_word[entry] = stored_word;
    assign entry_client[entry] = stored_word[WORD_BITS-1 -: CLIENT_BITS];
  end

  // order the groups written together
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      for (int other = 0; other < GROUPS; other++) begin
        group_earlier[group][other] = 1'b0;
        for (int rank = 0; rank < LANES; rank++) begin
          for (int later = rank + 1; later < LANES; later++) begin
            group_earlier[group][other] = group_earlier[group][other] | (group_place[group][rank] & group_place[other][later]);
          end
        end
      end
    end
  end

  // A new entry is younger than every held entry. Entries written together are ordered by their lanes.
  always_ff @(posedge clk) begin
    for (int first = 0; first < DEPTH; first++) begin
      for (int second = first + 1; second < DEPTH; second++) begin
        if (entry_write[first] & entry_write[second]) begin
          entry_age[pair_index(first, second)] <= group_earlier[first/ENTRIES][second/ENTRIES];
        end else if (entry_write[first] | entry_write[second]) begin
          entry_age[pair_index(first, second)] <= entry_write[second];
        end
      end
    end
  end

  // find the groups with space next cycle
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_left_free[entry] = (entry_free[entry] & ~entry_write[entry]) | (entry_valid[entry] & ~entry_current[entry]);
    end
    for (int group = 0; group < GROUPS; group++) begin
      space_next[group] = |entry_left_free[group*ENTRIES +: ENTRIES];
      spare_next[group] = 1'b0;
      for (int index = 0; index < ENTRIES; index++) begin
        for (int other = index + 1; other < ENTRIES; other++) begin
          spare_next[group] = spare_next[group] | (entry_left_free[group*ENTRIES+index] & entry_left_free[group*ENTRIES+other]);
        end
      end
    end
  end

  // start the next search at the first group left unused
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      start_next[group] = |(group_place[group] & count_exact(word_count));
    end
    if (start_next == '0) begin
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

  // track epoch changes
  always_ff @(posedge clk) begin
    epoch_previous <= client_epoch;
  end

  always_comb begin
    for (int client = 0; client < CLIENTS; client++) begin
      epoch_changed[client] = client_epoch[client] != epoch_previous[client];
    end
  end

  // An entry turns stale when its client's epoch changes, which takes effect in the pick a cycle later.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      logic changed;
      changed = 1'b0;
      for (int client = 0; client < CLIENTS; client++) begin
        changed = changed | ((entry_client[entry] == CLIENT_BITS'(client)) & epoch_changed[client]);
      end
      if (entry_write[entry]) begin
        entry_current[entry] <= group_current[entry/ENTRIES];
      end else begin
        entry_current[entry] <= entry_current[entry] & ~changed;
      end
    end
  end

  assign entry_held = entry_valid & ~entry_picked;
  assign entry_live = entry_held & entry_current;

  // find the oldest live entry of each bank
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_blocked[entry] = 1'b0;
      for (int other = 0; other < DEPTH; other++) begin
        if (other < entry) begin
          entry_blocked[entry] = entry_blocked[entry] | (entry_live[other] & (|(entry_bank_select[other] & entry_bank_select[entry])) & entry_age[pair_index(other, entry)]);
        end else if (other > entry) begin
          entry_blocked[entry] = entry_blocked[entry] | (entry_live[other] & (|(entry_bank_select[other] & entry_bank_select[entry])) & ~entry_age[pair_index(entry, other)]);
        end
      end
    end
  end

  assign entry_head = entry_live & ~entry_blocked;

  // count live entries a bank for the next cycle's choice
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [GROUPS-1:0] group_any;
      logic [GROUPS-1:0] group_many;
      for (int group = 0; group < GROUPS; group++) begin
        group_any[group] = 1'b0;
        group_many[group] = 1'b0;
        for (int index = 0; index < ENTRIES; index++) begin
          group_many[group] = group_many[group] | (group_any[group] & entry_live[group*ENTRIES+index] & entry_bank_select[group*ENTRIES+index][bank]);
          group_any[group] = group_any[group] | (entry_live[group*ENTRIES+index] & entry_bank_select[group*ENTRIES+index][bank]);
        end
      end
      bank_live_any[bank] = |group_any;
      bank_live_many[bank] = |group_many;
      for (int group = 0; group < GROUPS; group++) begin
        for (int other = group + 1; other < GROUPS; other++) begin
          bank_live_many[bank] = bank_live_many[bank] | (group_any[group] & group_any[other]);
        end
      end
      bank_written[bank] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        bank_written[bank] = bank_written[bank] | (w2_valid[lane] & (w2_bank[lane] == BANK_BITS'(bank)));
      end
    end
  end

  // A bank with one live entry that was picked last cycle has none left, unless a word arrived for it.
  // A bank that the read arbiter reserves for this SRAM cycle is not written.
  assign bank_pending = (bank_many | (bank_any & ~write_mask) | bank_new) & ~read_reserve;

  // mark the banks ahead of each bank in the rotating order
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int other = 0; other < BANKS; other++) begin
        priority_ahead[bank][other] = 1'b0;
        for (int first = 0; first < BANKS; first++) begin
          if (other != bank && (other - first + BANKS) % BANKS < (bank - first + BANKS) % BANKS) begin
            priority_ahead[bank][other] = priority_ahead[bank][other] | priority_first[first];
          end
        end
      end
    end
  end

  // keep the first four pending banks
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [LANES-1:0] ahead;
      ahead = '0;
      for (int other = 0; other < BANKS; other++) begin
        ahead = add_counts(ahead, {{(LANES-1){1'b0}}, bank_pending[other] & priority_ahead[bank][other]});
      end
      bank_chosen[bank] = bank_pending[bank] & ~ahead[WRITE_PORTS-1];
    end
  end

  // A group is read once a cycle, so of two heads in one group the bank later in the rotating
  // order waits. Its write slot is not passed to a fifth bank.
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_beaten[entry] = 1'b0;
      for (int other = (entry / ENTRIES) * ENTRIES; other < (entry / ENTRIES + 1) * ENTRIES; other++) begin
        if (other != entry) begin
          for (int bank = 0; bank < BANKS; bank++) begin
            entry_beaten[entry] = entry_beaten[entry] | (entry_head[other] & entry_bank_select[entry][bank] & (|(entry_bank_select[other] & priority_ahead[bank])));
          end
        end
      end
      pick[entry] = entry_head[entry] & ~entry_beaten[entry] & (|(entry_bank_select[entry] & bank_chosen));
    end
  end

  // route each group's pick to its bank
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_picked[bank] = 1'b0;
      for (int group = 0; group < GROUPS; group++) begin
        steer_next[bank][group] = 1'b0;
        for (int index = 0; index < ENTRIES; index++) begin
          steer_next[bank][group] = steer_next[bank][group] | (pick[group*ENTRIES+index] & entry_bank_select[group*ENTRIES+index][bank]);
        end
        bank_picked[bank] = bank_picked[bank] | steer_next[bank][group];
      end
    end
  end

  // Count from the registers in two steps to keep the epoch check and the adder off the pick paths.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_count[group] = QUEUE_BITS'($countones(entry_held[group*ENTRIES +: ENTRIES]));
    end
  end

  // entry, search and pick registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_picked <= '0;
      group_space <= '1;
      group_spare <= '1;
      search_start <= GROUPS'(1);
      for (int group = 0; group < GROUPS; group++) begin
        for (int other = 0; other < GROUPS; other++) begin
          search_ahead[group][other] <= other < group;
        end
      end
      bank_any <= '0;
      bank_many <= '0;
      bank_new <= '0;
      bank_steer <= '0;
      write_mask <= '0;
      priority_first <= BANKS'(1);
      held_count <= '0;
      queue_occupancy <= '0;
      queue_lost_count <= '0;
    end else begin
      entry_valid <= entry_write | entry_live;
      entry_picked <= pick;
      group_space <= space_next;
      group_spare <= spare_next;
      search_start <= start_next;
      search_ahead <= ahead_next;
      bank_any <= bank_live_any;
      bank_many <= bank_live_many;
      bank_new <= bank_written;
      bank_steer <= steer_next;
      write_mask <= bank_picked;
      priority_first <= {priority_first[BANKS-2:0], priority_first[BANKS-1]};
      held_count <= group_count;
      queue_occupancy <= held_total;
      queue_lost_count <= lost_count;
    end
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
    end
  end

  // read each group's picked entry
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      port_word[group] = '0;
      for (int index = 0; index < ENTRIES; index++) begin
        port_word[group] = port_word[group] | ({WORD_BITS{entry_picked[group*ENTRIES+index]}} & entry_word[group*ENTRIES+index]);
      end
    end
  end

  // steer the group ports to the banks
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_word[bank] = '0;
      for (int group = 0; group < GROUPS; group++) begin
        bank_word[bank] = bank_word[bank] | ({WORD_BITS{bank_steer[bank][group]}} & port_word[group]);
      end
      {bank_client[bank], bank_epoch[bank], bank_row[bank], bank_control[bank], bank_data[bank]} = bank_word[bank];
    end
  end

  // give the written banks to the mark ports in bank order
  always_comb begin
    logic [BANKS-1:0] remaining;
    remaining = write_mask;
    for (int port = 0; port < WRITE_PORTS; port++) begin
      mark_select[port] = remaining & ~(remaining - BANKS'(1));
      remaining = remaining & ~mark_select[port];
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

  always_ff @(posedge clk) begin
    mark_client <= mark_next_client;
    mark_bank <= mark_next_bank;
    mark_epoch <= mark_next_epoch;
  end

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

    always_ff @(posedge issue_clock) begin
      stored_row <= bank_row[bank];
      stored_data <= bank_data[bank];
      stored_control <= bank_control[bank];
      stored_client <= bank_client[bank];
    end

    assign issue_row[bank] = stored_row;
    assign issue_data[bank] = stored_data;
    assign issue_control[bank] = stored_control;
    assign issue_client[bank] = stored_client;
  end

endmodule
