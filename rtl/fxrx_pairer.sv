// W2 rate adaptation and pairing

module fxrx_pairer
  import fxrx_pkg::*;
#(
  parameter int CLIENTS = 16
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [LANES-1:0] w1_valid,
  input  logic [LANES-1:0][CLIENT_BITS-1:0] w1_client,
  input  logic [LANES-1:0][KIND_BITS-1:0] w1_kind,
  input  logic [LANES-1:0][BLOCK_BITS-1:0] w1_block,

  input  logic [CLIENTS-1:0][1:0] client_state,
  input  logic [CLIENTS-1:0][EPOCH_BITS-1:0] client_epoch,
  input  logic [CLIENTS-1:0] client_fill_high,
  input  logic [CLIENTS-1:0] client_fill_low,
  input  logic [CLIENTS-1:0][ROW_BITS-1:0] region_first_row,
  input  logic [CLIENTS-1:0][ROW_BITS-1:0] region_rows,

  output logic [LANES-1:0] w2_valid,
  output logic [LANES-1:0][CLIENT_BITS-1:0] w2_client,
  output logic [LANES-1:0][EPOCH_BITS-1:0] w2_epoch,
  output logic [LANES-1:0][BANK_BITS-1:0] w2_bank,
  output logic [LANES-1:0][ROW_BITS-1:0] w2_row,
  output logic [LANES-1:0][PAYLOAD_BITS-1:0] w2_data,
  output logic [LANES-1:0][1:0] w2_control,
  output logic [CLIENTS-1:0][2:0] w2_client_words
);

  // W2 takes two cycles. W2A accepts blocks and finds deletion and insertion candidates, with the
  // boundary flag and the previous block. W2B ranks and pairs, with the held half-word and the
  // write position. Each loop closes within its own cycle.

  localparam int HALF_BITS = PAYLOAD_BITS / 2;
  localparam int MATCH_BITS = 28;
  localparam logic [HALF_BITS-1:0] IDLE_PAYLOAD = HALF_BITS'(8'h1E);

  // W2A client state
  logic [CLIENTS-1:0] boundary_seen;
  logic [CLIENTS-1:0] previous_ordered;
  logic [CLIENTS-1:0][MATCH_BITS-1:0] previous_payload;
  logic [CLIENTS-1:0][EPOCH_BITS-1:0] seen_epoch;

  // W2A lane fields
  logic [CLIENTS-1:0] client_clear;
  logic [LANES-1:0][CLIENTS-1:0] lane_hit;
  logic [CLIENTS-1:0][LANES-1:0] client_lanes;
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0][HALF_BITS-1:0] lane_payload;
  logic [LANES-1:0] is_idle;
  logic [LANES-1:0] is_repeatable;
  logic [LANES-1:0] is_opener;
  logic [LANES-1:0] is_insert_point;
  logic [LANES-1:0][MATCH_BITS-1:0] lane_match;
  logic [LANES-1:0] lane_ok;
  logic [LANES-1:0] lane_boundary_seen;
  logic [LANES-1:0] lane_previous_ordered;
  logic [LANES-1:0][MATCH_BITS-1:0] lane_previous_payload;
  logic [LANES-1:0] lane_high;
  logic [LANES-1:0] lane_low;
  logic [LANES-1:0][EPOCH_BITS-1:0] lane_epoch;

  // W2A lane relations, [i][j] with j < i
  logic [LANES-1:0][LANES-1:0] same;
  logic [LANES-1:0][LANES-1:0] nearest;
  logic [LANES-1:0][LANES-1:0] payload_equal;
  logic [LANES-1:0] opener_seen;
  logic [LANES-1:0][2:0] earlier_count;
  logic [LANES-1:0][2:0] earlier_open_count;
  logic cycle_full;

  // W2A results
  logic [LANES-1:0] accepted;
  logic [LANES-1:0] delete_candidate;
  logic [LANES-1:0] insert_candidate;
  logic [LANES-1:0][2:0] accepted_before;
  logic [LANES-1:0] last_accepted;
  logic [CLIENTS-1:0] client_accepted;
  logic [CLIENTS-1:0][3:0] client_count;
  logic [CLIENTS-1:0] client_delete;
  logic [CLIENTS-1:0] client_insert;
  logic [CLIENTS-1:0] next_previous_ordered;
  logic [CLIENTS-1:0][MATCH_BITS-1:0] next_previous_payload;

  // W2A to W2B registers
  logic [LANES-1:0][CLIENTS-1:0] w2a_hit;
  logic [LANES-1:0][CLIENT_BITS-1:0] w2a_client;
  logic [LANES-1:0][EPOCH_BITS-1:0] w2a_epoch;
  logic [LANES-1:0][HALF_BITS-1:0] w2a_payload;
  logic [LANES-1:0] w2a_control;
  logic [LANES-1:0][LANES-1:0] w2a_same;
  logic [LANES-1:0] w2a_accepted;
  logic [LANES-1:0] w2a_delete_candidate;
  logic [LANES-1:0] w2a_insert_candidate;
  logic [LANES-1:0][2:0] w2a_accepted_before;
  logic w2a_cycle_full;
  logic [CLIENTS-1:0] w2a_clear;
  logic [CLIENTS-1:0][EPOCH_BITS-1:0] w2a_client_epoch;
  logic [CLIENTS-1:0][3:0] w2a_client_count;
  logic [CLIENTS-1:0] w2a_client_delete;
  logic [CLIENTS-1:0] w2a_client_insert;

  // W2B client state
  logic [CLIENTS-1:0] held_valid;
  logic [CLIENTS-1:0][HALF_BITS-1:0] held_payload;
  logic [CLIENTS-1:0] held_control;
  logic [CLIENTS-1:0][2:0] column;
  logic [CLIENTS-1:0][ROW_BITS-1:0] row;

  // W2B client terms
  logic [CLIENTS-1:0] client_stale;
  logic [CLIENTS-1:0][ROW_BITS-1:0] row_next;
  logic [CLIENTS-1:0][2:0] start_bank;
  logic [LANES-1:0] lane_held_valid;
  logic [LANES-1:0][HALF_BITS-1:0] lane_held_payload;
  logic [LANES-1:0] lane_held_control;
  logic [LANES-1:0] lane_stale;
  logic [LANES-1:0][2:0] lane_column;
  logic [LANES-1:0][2:0] lane_start_bank;
  logic [LANES-1:0][ROW_BITS-1:0] lane_row;
  logic [LANES-1:0][ROW_BITS-1:0] lane_row_next;

  // W2B lane relations
  logic [LANES-1:0][LANES-1:0] pair_nearest;
  logic [LANES-1:0][LANES-1:0] pair_second;

  // W2B rate adaptation
  logic [LANES-1:0] insert_allowed;
  logic [LANES-1:0] earlier_delete;
  logic [LANES-1:0] earlier_insert;
  logic [LANES-1:0] delete_block;
  logic [LANES-1:0] insert_idle;
  logic [LANES-1:0] surviving;
  logic [LANES-1:0] last_surviving;

  // W2B pairing
  logic [LANES-1:0][3:0] rank;
  logic [LANES-1:0][3:0] end_count;
  logic [LANES-1:0] word;
  logic [LANES-1:0] word_with_idle;
  logic [LANES-1:0][HALF_BITS-1:0] first_payload;
  logic [LANES-1:0] first_control;
  logic [LANES-1:0][HALF_BITS-1:0] second_payload;
  logic [LANES-1:0] second_control;
  logic [LANES-1:0][BANK_BITS-1:0] word_bank;
  logic [LANES-1:0][ROW_BITS-1:0] word_row;

  // W2B client updates
  logic [CLIENTS-1:0] client_contributed;
  logic [CLIENTS-1:0] client_inserts;
  logic [CLIENTS-1:0][3:0] client_end_count;
  logic [CLIENTS-1:0][3:0] lane_end_count;
  logic [CLIENTS-1:0][2:0] client_words;
  logic [CLIENTS-1:0][3:0] column_sum;
  logic [CLIENTS-1:0][HALF_BITS-1:0] next_held_payload;
  logic [CLIENTS-1:0] next_held_control;
  logic [CLIENTS-1:0] client_deleted;
  logic [CLIENTS-1:0] client_inserted;

  // add as a tree, since the count follows acceptance in the same cycle
  function automatic logic [3:0] count_lanes(input logic [LANES-1:0] mask);
    logic [3:0][1:0] pairs;
    logic [1:0][2:0] quads;
    for (int pair = 0; pair < 4; pair++) begin
      pairs[pair] = 2'(mask[2*pair]) + 2'(mask[2*pair+1]);
    end
    for (int quad = 0; quad < 2; quad++) begin
      quads[quad] = 3'(pairs[2*quad]) + 3'(pairs[2*quad+1]);
    end
    return 4'(quads[0]) + 4'(quads[1]);
  endfunction

  // decode lanes
  always_comb begin
    for (int client = 0; client < CLIENTS; client++) begin
      client_clear[client] = client_state[client] == STATE_DISABLED || client_state[client] == STATE_FAULT || client_epoch[client] != seen_epoch[client];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int client = 0; client < CLIENTS; client++) begin
        lane_hit[lane][client] = w1_client[lane] == CLIENT_BITS'(client);
        client_lanes[client][lane] = lane_hit[lane][client];
      end
      lane_valid[lane] = w1_valid[lane] && |lane_hit[lane];
      lane_payload[lane] = w1_block[lane][BLOCK_BITS-1:2];
      lane_match[lane] = lane_payload[lane][MATCH_BITS+7:8];
      is_idle[lane] = w1_kind[lane] == KIND_IDLE;
      is_repeatable[lane] = w1_kind[lane] == KIND_ORDERED && lane_payload[lane][HALF_BITS-1:MATCH_BITS+8] == '0;
      is_opener[lane] = w1_kind[lane] == KIND_IDLE || w1_kind[lane] == KIND_ORDERED || w1_kind[lane] == KIND_START;
      is_insert_point[lane] = w1_kind[lane] == KIND_IDLE || w1_kind[lane] == KIND_ORDERED || w1_kind[lane] == KIND_TERMINATE;
    end
  end

  // select W2A client terms for each lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_ok[lane] = 1'b0;
      lane_boundary_seen[lane] = 1'b0;
      lane_previous_ordered[lane] = 1'b0;
      lane_previous_payload[lane] = '0;
      lane_high[lane] = 1'b0;
      lane_low[lane] = 1'b0;
      lane_epoch[lane] = '0;
      for (int client = 0; client < CLIENTS; client++) begin
        lane_ok[lane] |= lane_hit[lane][client] && !client_clear[client];
        lane_boundary_seen[lane] |= lane_hit[lane][client] && boundary_seen[client];
        lane_previous_ordered[lane] |= lane_hit[lane][client] && previous_ordered[client];
        lane_previous_payload[lane] |= previous_payload[client] & {MATCH_BITS{lane_hit[lane][client]}};
        lane_high[lane] |= lane_hit[lane][client] && client_fill_high[client];
        lane_low[lane] |= lane_hit[lane][client] && client_fill_low[client];
        lane_epoch[lane] |= client_epoch[client] & {EPOCH_BITS{lane_hit[lane][client]}};
      end
    end
  end

  // relate each lane to the earlier lanes of its client
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        same[lane][other] = other < lane && lane_valid[lane] && lane_valid[other] && w1_client[other] == w1_client[lane];
        payload_equal[lane][other] = other < lane && lane_match[other] == lane_match[lane];
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      logic closer;

      closer = 1'b0;
      for (int other = LANES - 1; other >= 0; other--) begin
        nearest[lane][other] = same[lane][other] && !closer;
        closer |= same[lane][other];
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      opener_seen[lane] = is_opener[lane];
      earlier_count[lane] = '0;
      for (int other = 0; other < LANES; other++) begin
        opener_seen[lane] |= same[lane][other] && is_opener[other];
        earlier_count[lane] += 3'(same[lane][other]);
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      earlier_open_count[lane] = '0;
      for (int other = 0; other < LANES; other++) begin
        earlier_open_count[lane] += 3'(same[lane][other] && opener_seen[other]);
      end
    end

    cycle_full = &lane_valid;
    for (int lane = 1; lane < LANES; lane++) begin
      cycle_full &= same[lane][0];
    end
  end

  // accept blocks and find candidates
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic before_ordered;
      logic before_equal;

      accepted[lane] = lane_valid[lane] && lane_ok[lane] && (lane_boundary_seen[lane] || opener_seen[lane]);
      accepted_before[lane] = lane_boundary_seen[lane] ? earlier_count[lane] : earlier_open_count[lane];

      // compare with the previous block, an earlier lane or the stored one
      // Only ordered sets with bits [65:38] zero, as clause 82 sends them, are compared, to save
      // storing the whole payload. Any other ordered set is never deleted.
      before_ordered = 1'b0;
      before_equal = 1'b0;
      for (int other = 0; other < LANES; other++) begin
        before_ordered |= nearest[lane][other] && is_repeatable[other];
        before_equal |= nearest[lane][other] && payload_equal[lane][other];
      end
      if (!(|same[lane])) begin
        before_ordered = lane_previous_ordered[lane];
        before_equal = lane_match[lane] == lane_previous_payload[lane];
      end

      delete_candidate[lane] = accepted[lane] && lane_high[lane] && (is_idle[lane] || (is_repeatable[lane] && before_ordered && before_equal));
      insert_candidate[lane] = accepted[lane] && lane_low[lane] && !lane_high[lane] && is_insert_point[lane];
    end
  end

  // find each client's last accepted block
  // Lanes after an accepted lane of the same client are accepted too.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic later;

      later = 1'b0;
      for (int other = 0; other < LANES; other++) begin
        later |= same[other][lane];
      end
      last_accepted[lane] = accepted[lane] && !later;
    end

    for (int client = 0; client < CLIENTS; client++) begin
      client_accepted[client] = 1'b0;
      // count both ways and choose by the client's flags, to keep the lane selects off this path
      if (client_clear[client]) begin
        client_count[client] = '0;
      end else if (boundary_seen[client]) begin
        client_count[client] = count_lanes(lane_valid & client_lanes[client]);
      end else begin
        client_count[client] = count_lanes(lane_valid & opener_seen & client_lanes[client]);
      end
      client_delete[client] = 1'b0;
      client_insert[client] = 1'b0;
      next_previous_ordered[client] = 1'b0;
      next_previous_payload[client] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        client_accepted[client] |= lane_hit[lane][client] && accepted[lane];
        client_delete[client] |= lane_hit[lane][client] && delete_candidate[lane];
        client_insert[client] |= lane_hit[lane][client] && insert_candidate[lane];
        next_previous_ordered[client] |= lane_hit[lane][client] && last_accepted[lane] && is_repeatable[lane];
        next_previous_payload[client] |= lane_match[lane] & {MATCH_BITS{lane_hit[lane][client] && last_accepted[lane]}};
      end
    end
  end

  // update W2A client state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      boundary_seen <= '0;
      previous_ordered <= '0;
      seen_epoch <= '0;
    end else begin
      for (int client = 0; client < CLIENTS; client++) begin
        if (client_clear[client]) begin
          boundary_seen[client] <= 1'b0;
          previous_ordered[client] <= 1'b0;
          seen_epoch[client] <= client_epoch[client];
        end else if (client_accepted[client]) begin
          boundary_seen[client] <= 1'b1;
          previous_ordered[client] <= next_previous_ordered[client];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int client = 0; client < CLIENTS; client++) begin
      if (client_accepted[client]) begin
        previous_payload[client] <= next_previous_payload[client];
      end
    end
  end

  // register W2A
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w2a_accepted <= '0;
      w2a_clear <= '1;
    end else begin
      w2a_accepted <= accepted;
      w2a_clear <= client_clear;
    end
  end

  always_ff @(posedge clk) begin
    w2a_hit <= lane_hit;
    w2a_client <= w1_client;
    w2a_epoch <= lane_epoch;
    w2a_same <= same;
    w2a_delete_candidate <= delete_candidate;
    w2a_insert_candidate <= insert_candidate;
    w2a_accepted_before <= accepted_before;
    w2a_cycle_full <= cycle_full;
    w2a_client_epoch <= client_epoch;
    w2a_client_count <= client_count;
    w2a_client_delete <= client_delete;
    w2a_client_insert <= client_insert;
    for (int lane = 0; lane < LANES; lane++) begin
      w2a_payload[lane] <= lane_payload[lane];
      w2a_control[lane] <= w1_kind[lane] != KIND_DATA;
    end
  end

  // derive W2B client terms
  // A client whose epoch changed since W2A loses its words here, so that the contexts never count
  // them. W2B clears the client in the next cycle.
  always_comb begin
    for (int client = 0; client < CLIENTS; client++) begin
      logic [ROW_BITS-1:0] last_row;
      logic [3:0] bank_sum;

      client_stale[client] = client_epoch[client] != w2a_client_epoch[client];

      last_row = region_first_row[client] + region_rows[client] - 1'b1;
      row_next[client] = row[client] == last_row ? region_first_row[client] : row[client] + 1'b1;

      bank_sum = 4'(column[client]) + 4'((3 * client) % BANKS);
      start_bank[client] = bank_sum >= 4'(BANKS) ? 3'(bank_sum - 4'(BANKS)) : bank_sum[2:0];
    end
  end

  // select W2B client terms for each lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_held_valid[lane] = 1'b0;
      lane_held_payload[lane] = '0;
      lane_held_control[lane] = 1'b0;
      lane_stale[lane] = 1'b0;
      lane_column[lane] = '0;
      lane_start_bank[lane] = '0;
      lane_row[lane] = '0;
      lane_row_next[lane] = '0;
      for (int client = 0; client < CLIENTS; client++) begin
        lane_held_valid[lane] |= w2a_hit[lane][client] && held_valid[client];
        lane_held_payload[lane] |= held_payload[client] & {HALF_BITS{w2a_hit[lane][client]}};
        lane_held_control[lane] |= w2a_hit[lane][client] && held_control[client];
        lane_stale[lane] |= w2a_hit[lane][client] && client_stale[client];
        lane_column[lane] |= column[client] & {3{w2a_hit[lane][client]}};
        lane_start_bank[lane] |= start_bank[client] & {3{w2a_hit[lane][client]}};
        lane_row[lane] |= row[client] & {ROW_BITS{w2a_hit[lane][client]}};
        lane_row_next[lane] |= row_next[client] & {ROW_BITS{w2a_hit[lane][client]}};
      end
    end
  end

  // find the accepted blocks before each lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic closer;
      logic second;

      closer = 1'b0;
      second = 1'b0;
      for (int other = LANES - 1; other >= 0; other--) begin
        pair_nearest[lane][other] = w2a_same[lane][other] && w2a_accepted[other] && !closer;
        pair_second[lane][other] = w2a_same[lane][other] && w2a_accepted[other] && closer && !second;
        second |= closer && w2a_same[lane][other] && w2a_accepted[other];
        closer |= w2a_same[lane][other] && w2a_accepted[other];
      end
    end
  end

  // delete and insert the first candidate of each client
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      insert_allowed[lane] = w2a_insert_candidate[lane] && !(lane_held_valid[lane] && w2a_cycle_full);
    end

    for (int lane = 0; lane < LANES; lane++) begin
      earlier_delete[lane] = 1'b0;
      earlier_insert[lane] = 1'b0;
      for (int other = 0; other < LANES; other++) begin
        earlier_delete[lane] |= w2a_same[lane][other] && w2a_delete_candidate[other];
        earlier_insert[lane] |= w2a_same[lane][other] && insert_allowed[other];
      end
      delete_block[lane] = w2a_delete_candidate[lane] && !earlier_delete[lane];
      insert_idle[lane] = insert_allowed[lane] && !earlier_insert[lane];
      surviving[lane] = w2a_accepted[lane] && !delete_block[lane];
    end

    for (int lane = 0; lane < LANES; lane++) begin
      logic later_surviving;

      later_surviving = 1'b0;
      for (int other = 0; other < LANES; other++) begin
        later_surviving |= w2a_same[other][lane] && !delete_block[other];
      end
      last_surviving[lane] = surviving[lane] && !later_surviving;
    end
  end

  // rank blocks and form words
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0] rank_base;
      logic nearest_found;
      logic second_found;
      logic nearest_deleted;
      logic nearest_inserted;
      logic [HALF_BITS-1:0] nearest_payload;
      logic nearest_control;
      logic [HALF_BITS-1:0] second_payload_before;
      logic second_control_before;
      logic [1:0] word_index;
      logic [3:0] word_column;
      logic [3:0] bank_sum;

      rank_base = 4'(lane_held_valid[lane]) + 4'(w2a_accepted_before[lane]);
      if (earlier_delete[lane]) begin
        rank[lane] = rank_base - 1'b1;
      end else if (earlier_insert[lane]) begin
        rank[lane] = rank_base + 1'b1;
      end else begin
        rank[lane] = rank_base;
      end
      end_count[lane] = rank[lane] + 4'd1 + 4'(insert_idle[lane]);

      word[lane] = surviving[lane] && (rank[lane][0] || insert_idle[lane]);
      word_with_idle[lane] = insert_idle[lane] && !rank[lane][0];

      // gather the two accepted blocks before this one
      nearest_found = 1'b0;
      second_found = 1'b0;
      nearest_deleted = 1'b0;
      nearest_inserted = 1'b0;
      nearest_payload = '0;
      nearest_control = 1'b0;
      second_payload_before = '0;
      second_control_before = 1'b0;
      for (int other = 0; other < LANES; other++) begin
        nearest_found |= pair_nearest[lane][other];
        second_found |= pair_second[lane][other];
        nearest_deleted |= pair_nearest[lane][other] && delete_block[other];
        nearest_inserted |= pair_nearest[lane][other] && insert_idle[other];
        nearest_payload |= w2a_payload[other] & {HALF_BITS{pair_nearest[lane][other]}};
        nearest_control |= pair_nearest[lane][other] && w2a_control[other];
        second_payload_before |= w2a_payload[other] & {HALF_BITS{pair_second[lane][other]}};
        second_control_before |= pair_second[lane][other] && w2a_control[other];
      end

      // pick the first half: own block ahead of an idle, else the previous surviving block or idle
      if (word_with_idle[lane]) begin
        first_payload[lane] = w2a_payload[lane];
        first_control[lane] = w2a_control[lane];
      end else if (nearest_found && !nearest_deleted && nearest_inserted) begin
        first_payload[lane] = IDLE_PAYLOAD;
        first_control[lane] = 1'b1;
      end else if (nearest_found && !nearest_deleted) begin
        first_payload[lane] = nearest_payload;
        first_control[lane] = nearest_control;
      end else if (nearest_found && second_found) begin
        first_payload[lane] = second_payload_before;
        first_control[lane] = second_control_before;
      end else begin
        first_payload[lane] = lane_held_payload[lane];
        first_control[lane] = lane_held_control[lane];
      end
      second_payload[lane] = word_with_idle[lane] ? IDLE_PAYLOAD : w2a_payload[lane];
      second_control[lane] = word_with_idle[lane] || w2a_control[lane];

      // place the word at the client's next position
      word_index = rank[lane][2:1];
      word_column = 4'(lane_column[lane]) + 4'(word_index);
      word_row[lane] = word_column >= 4'(BANKS) ? lane_row_next[lane] : lane_row[lane];
      bank_sum = 4'(lane_start_bank[lane]) + 4'(word_index);
      word_bank[lane] = bank_sum >= 4'(BANKS) ? 3'(bank_sum - 4'(BANKS)) : bank_sum[2:0];
    end
  end

  // count each client's blocks from the W2A totals, which is shorter than through the lane ranks
  always_comb begin
    for (int client = 0; client < CLIENTS; client++) begin
      client_inserts[client] = w2a_client_insert[client] && !(held_valid[client] && w2a_cycle_full);
      client_contributed[client] = w2a_client_count[client] != '0 && !(w2a_client_count[client] == 4'd1 && w2a_client_delete[client]);
      client_end_count[client] = 4'(held_valid[client]) + w2a_client_count[client] + 4'(client_inserts[client]) - 4'(w2a_client_delete[client]);
      client_words[client] = client_contributed[client] ? client_end_count[client][3:1] : 3'd0;
      column_sum[client] = 4'(column[client]) + 4'(client_words[client]);
    end
  end

  // collect each client's results
  always_comb begin
    for (int client = 0; client < CLIENTS; client++) begin
      lane_end_count[client] = '0;
      next_held_payload[client] = '0;
      next_held_control[client] = 1'b0;
      client_deleted[client] = 1'b0;
      client_inserted[client] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        logic take_held;

        take_held = w2a_hit[lane][client] && last_surviving[lane];
        lane_end_count[client] |= end_count[lane] & {4{take_held}};
        next_held_payload[client] |= (insert_idle[lane] ? IDLE_PAYLOAD : w2a_payload[lane]) & {HALF_BITS{take_held}};
        next_held_control[client] |= take_held && (insert_idle[lane] || w2a_control[lane]);
        client_deleted[client] |= w2a_hit[lane][client] && delete_block[lane];
        client_inserted[client] |= w2a_hit[lane][client] && insert_idle[lane];
      end
    end
  end

  // update W2B client state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
      column <= '0;
    end else begin
      for (int client = 0; client < CLIENTS; client++) begin
        if (w2a_clear[client]) begin
          held_valid[client] <= 1'b0;
          column[client] <= '0;
        end else begin
          if (client_contributed[client]) begin
            held_valid[client] <= client_end_count[client][0];
          end
          column[client] <= column_sum[client] >= 4'(BANKS) ? 3'(column_sum[client] - 4'(BANKS)) : column_sum[client][2:0];
        end
      end
    end
  end

  // load the first row while the client is cleared, since its region may change while disabled
  always_ff @(posedge clk) begin
    for (int client = 0; client < CLIENTS; client++) begin
      if (w2a_clear[client]) begin
        row[client] <= region_first_row[client];
      end else if (column_sum[client] >= 4'(BANKS)) begin
        row[client] <= row_next[client];
      end
      if (client_contributed[client]) begin
        held_payload[client] <= next_held_payload[client];
        held_control[client] <= next_held_control[client];
      end
    end
  end

  // register W2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w2_valid <= '0;
      w2_client_words <= '0;
    end else begin
      w2_valid <= word & ~lane_stale;
      for (int client = 0; client < CLIENTS; client++) begin
        w2_client_words[client] <= client_stale[client] ? 3'd0 : client_words[client];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      w2_client[lane] <= w2a_client[lane];
      w2_epoch[lane] <= w2a_epoch[lane];
      w2_bank[lane] <= word_bank[lane];
      w2_row[lane] <= word_row[lane];
      w2_data[lane] <= {second_payload[lane], first_payload[lane]};
      w2_control[lane] <= {second_control[lane], first_control[lane]};
    end
  end

  // check pairing limits
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int client = 0; client < CLIENTS; client++) begin
        assert (!client_contributed[client] || client_end_count[client] <= 4'd9)
          else $error("client %0d completes more than four words", client);
        assert (!(client_deleted[client] && client_inserted[client]))
          else $error("client %0d deletes and inserts in one cycle", client);
        assert (!client_contributed[client] || client_end_count[client] == lane_end_count[client])
          else $error("client %0d block count differs from its last lane's rank", client);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        assert (!word[lane] || !rank[lane][3])
          else $error("lane %0d word index above three", lane);
      end
    end
  end

endmodule
