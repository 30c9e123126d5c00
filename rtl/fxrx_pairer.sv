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

  localparam int HALF_BITS = PAYLOAD_BITS / 2;
  localparam int MATCH_BITS = 28;
  localparam int RANKS = LANES + 2;
  localparam logic [HALF_BITS-1:0] IDLE_PAYLOAD = HALF_BITS'(8'h1E);

  // W2A client state
  logic [CLIENTS-1:0] boundary_seen;
  logic [CLIENTS-1:0] previous_ordered;
  logic [CLIENTS-1:0][MATCH_BITS-1:0] previous_payload;
  logic [CLIENTS-1:0][EPOCH_BITS-1:0] seen_epoch;

  // W2A lane fields
  logic [CLIENTS-1:0] client_clear;
  logic [LANES-1:0][CLIENTS-1:0] lane_hit;
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0][HALF_BITS-1:0] lane_payload;
  logic [LANES-1:0][MATCH_BITS-1:0] lane_match;
  logic [LANES-1:0] is_idle;
  logic [LANES-1:0] is_repeatable;
  logic [LANES-1:0] is_opener;
  logic [LANES-1:0] is_insert_point;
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
  logic [LANES-1:0] opener_seen;
  logic [LANES-1:0][LANES-1:0] before_onehot;
  logic cycle_full;

  // W2A results
  logic [LANES-1:0] accepted_open;
  logic [LANES-1:0] accepted;
  logic [LANES-1:0] delete_open;
  logic [LANES-1:0] insert_open;
  logic [LANES-1:0] delete_candidate;
  logic [LANES-1:0] insert_candidate;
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
  logic [LANES-1:0][LANES-1:0] w2a_before;
  logic [LANES-1:0] w2a_delete_candidate;
  logic [LANES-1:0] w2a_insert_candidate;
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
  logic [CLIENTS-1:0][3:1] wrap_at;
  logic [LANES-1:0] lane_held_valid;
  logic [LANES-1:0][HALF_BITS-1:0] lane_held_payload;
  logic [LANES-1:0] lane_held_control;
  logic [LANES-1:0] lane_stale;
  logic [LANES-1:0][2:0] lane_start_bank;
  logic [LANES-1:0][3:1] lane_wrap_at;
  logic [LANES-1:0][ROW_BITS-1:0] lane_row;
  logic [LANES-1:0][ROW_BITS-1:0] lane_row_next;

  // W2B rate adaptation
  logic [LANES-1:0] insert_allowed;
  logic [LANES-1:0] earlier_delete;
  logic [LANES-1:0] earlier_insert;
  logic [LANES-1:0] delete_block;
  logic [LANES-1:0] insert_idle;
  logic [LANES-1:0] surviving;
  logic [LANES-1:0] last_surviving;

  // W2B pairing
  logic [LANES-1:0][RANKS-1:0] rank;
  logic [LANES-1:0] rank_odd;
  logic [LANES-1:0][3:0] word_index;
  logic [LANES-1:0] word;
  logic [LANES-1:0] word_with_idle;
  logic [LANES-1:0][LANES-1:0] take_lane;
  logic [LANES-1:0] take_idle;
  logic [LANES-1:0] take_held;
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
  logic [CLIENTS-1:0][2:0] client_words;
  logic [CLIENTS-1:0][3:0] column_sum;
  logic [CLIENTS-1:0][HALF_BITS-1:0] next_held_payload;
  logic [CLIENTS-1:0] next_held_control;

  // count set bits as a thermometer, at_least[k] set for k or more
  // Halves are merged pairwise instead of added, because binary adders map to slow XOR chains.
  function automatic logic [LANES:1] tally(input logic [LANES-1:0] mask);
    logic [3:0][2:1] pairs;
    logic [1:0][4:1] quads;
    logic [LANES:1] total;
    for (int pair = 0; pair < 4; pair++) begin
      pairs[pair][1] = mask[2*pair] || mask[2*pair+1];
      pairs[pair][2] = mask[2*pair] && mask[2*pair+1];
    end
    for (int quad = 0; quad < 2; quad++) begin
      for (int k = 1; k <= 4; k++) begin
        quads[quad][k] = 1'b0;
        for (int low = 0; low <= 2; low++) begin
          if (k - low >= 0 && k - low <= 2) begin
            quads[quad][k] |= (low == 0 || pairs[2*quad][low]) && (k - low == 0 || pairs[2*quad+1][k-low]);
          end
        end
      end
    end
    for (int k = 1; k <= LANES; k++) begin
      total[k] = 1'b0;
      for (int low = 0; low <= 4; low++) begin
        if (k - low >= 0 && k - low <= 4) begin
          total[k] |= (low == 0 || quads[0][low]) && (k - low == 0 || quads[1][k-low]);
        end
      end
    end
    return total;
  endfunction

  // decode lanes
  always_comb begin
    for (int client = 0; client < CLIENTS; client++) begin
      client_clear[client] = client_state[client] == STATE_DISABLED || client_state[client] == STATE_FAULT || client_epoch[client] != seen_epoch[client];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int client = 0; client < CLIENTS; client++) begin
        lane_hit[lane][client] = w1_client[lane] == CLIENT_BITS'(client);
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
    same = '0;
    nearest = '0;
    for (int lane = 1; lane < LANES; lane++) begin
      for (int other = 0; other < lane; other++) begin
        same[lane][other] = lane_valid[lane] && lane_valid[other] && w1_client[other] == w1_client[lane];
      end
    end

    for (int lane = 1; lane < LANES; lane++) begin
      logic closer;

      closer = 1'b0;
      for (int other = lane - 1; other >= 0; other--) begin
        nearest[lane][other] = same[lane][other] && !closer;
        closer |= same[lane][other];
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      opener_seen[lane] = is_opener[lane];
      for (int other = 0; other < lane; other++) begin
        opener_seen[lane] |= same[lane][other] && is_opener[other];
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
      logic [LANES:1] all_before;
      logic [LANES:1] open_before;
      logic [LANES:1] count_before;
      logic before_ordered;
      logic [MATCH_BITS-1:0] before_match;
      logic before_equal;

      accepted_open[lane] = lane_valid[lane] && (lane_boundary_seen[lane] || opener_seen[lane]);
      accepted[lane] = accepted_open[lane] && lane_ok[lane];

      // count the client's accepted blocks in earlier lanes both ways, then choose
      all_before = tally(same[lane]);
      open_before = tally(same[lane] & opener_seen);
      count_before = lane_boundary_seen[lane] ? all_before : open_before;
      for (int count = 0; count < LANES; count++) begin
        before_onehot[lane][count] = (count == 0 || count_before[count]) && !count_before[count+1];
      end

      // compare with the previous block, from the nearest earlier lane or the stored one
      // Only ordered sets with bits [65:38] zero, as clause 82 sends them, are compared, to save
      // storing the whole payload. Any other ordered set is never deleted.
      before_ordered = 1'b0;
      before_match = '0;
      for (int other = 0; other < lane; other++) begin
        before_ordered |= nearest[lane][other] && is_repeatable[other];
        before_match |= lane_match[other] & {MATCH_BITS{nearest[lane][other]}};
      end
      if (!(|same[lane])) begin
        before_ordered = lane_previous_ordered[lane];
        before_match = lane_previous_payload[lane];
      end
      before_equal = lane_match[lane] == before_match;

      delete_open[lane] = accepted_open[lane] && lane_high[lane] && (is_idle[lane] || (is_repeatable[lane] && before_ordered && before_equal));
      insert_open[lane] = accepted_open[lane] && lane_low[lane] && !lane_high[lane] && is_insert_point[lane];
      delete_candidate[lane] = delete_open[lane] && lane_ok[lane];
      insert_candidate[lane] = insert_open[lane] && lane_ok[lane];
    end
  end

  // gather each client's blocks
  // Lanes after an accepted lane of the same client are accepted too. The client's clear is left
  // out here and applied where the results are registered, because it comes late from the contexts.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic later;

      later = 1'b0;
      for (int other = lane + 1; other < LANES; other++) begin
        later |= same[other][lane];
      end
      last_accepted[lane] = accepted_open[lane] && !later;
    end

    for (int client = 0; client < CLIENTS; client++) begin
      // take the count from the client's last accepted lane
      client_count[client] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int count = 0; count < LANES; count++) begin
          client_count[client] |= 4'(count + 1) & {4{lane_hit[lane][client] && last_accepted[lane] && before_onehot[lane][count]}};
        end
      end

      client_accepted[client] = 1'b0;
      client_delete[client] = 1'b0;
      client_insert[client] = 1'b0;
      next_previous_ordered[client] = 1'b0;
      next_previous_payload[client] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        client_accepted[client] |= lane_hit[lane][client] && accepted_open[lane];
        client_delete[client] |= lane_hit[lane][client] && delete_open[lane];
        client_insert[client] |= lane_hit[lane][client] && insert_open[lane];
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
      if (client_accepted[client] && !client_clear[client]) begin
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
    w2a_before <= before_onehot;
    w2a_delete_candidate <= delete_candidate;
    w2a_insert_candidate <= insert_candidate;
    w2a_cycle_full <= cycle_full;
    w2a_client_epoch <= client_epoch;
    for (int client = 0; client < CLIENTS; client++) begin
      w2a_client_count[client] <= client_clear[client] ? 4'd0 : client_count[client];
      w2a_client_delete[client] <= client_delete[client] && !client_clear[client];
      w2a_client_insert[client] <= client_insert[client] && !client_clear[client];
    end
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

      // word k of the cycle moves to the next row when column + k reaches a lap
      for (int index = 1; index < 4; index++) begin
        wrap_at[client][index] = column[client] >= 3'(BANKS - index);
      end
    end
  end

  // select W2B client terms for each lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_held_valid[lane] = 1'b0;
      lane_held_payload[lane] = '0;
      lane_held_control[lane] = 1'b0;
      lane_stale[lane] = 1'b0;
      lane_start_bank[lane] = '0;
      lane_wrap_at[lane] = '0;
      lane_row[lane] = '0;
      lane_row_next[lane] = '0;
      for (int client = 0; client < CLIENTS; client++) begin
        lane_held_valid[lane] |= w2a_hit[lane][client] && held_valid[client];
        lane_held_payload[lane] |= held_payload[client] & {HALF_BITS{w2a_hit[lane][client]}};
        lane_held_control[lane] |= w2a_hit[lane][client] && held_control[client];
        lane_stale[lane] |= w2a_hit[lane][client] && client_stale[client];
        lane_start_bank[lane] |= start_bank[client] & {3{w2a_hit[lane][client]}};
        lane_wrap_at[lane] |= wrap_at[client] & {3{w2a_hit[lane][client]}};
        lane_row[lane] |= row[client] & {ROW_BITS{w2a_hit[lane][client]}};
        lane_row_next[lane] |= row_next[client] & {ROW_BITS{w2a_hit[lane][client]}};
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
      for (int other = 0; other < lane; other++) begin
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
      for (int other = lane + 1; other < LANES; other++) begin
        later_surviving |= w2a_same[other][lane] && !delete_block[other];
      end
      last_surviving[lane] = surviving[lane] && !later_surviving;
    end
  end

  // rank blocks as one-hot counts and form words
  // The rank is the count of earlier accepted blocks, moved by the held half-word, an earlier
  // inserted idle and an earlier deleted block. Deletion and insertion never meet in one client.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic down;
      logic stay;
      logic up;
      logic up_two;
      logic [RANKS+2:0] base;

      down = earlier_delete[lane] && !lane_held_valid[lane];
      stay = lane_held_valid[lane] ? earlier_delete[lane] : !earlier_delete[lane] && !earlier_insert[lane];
      up = lane_held_valid[lane] ? !earlier_delete[lane] && !earlier_insert[lane] : earlier_insert[lane];
      up_two = lane_held_valid[lane] && earlier_insert[lane];

      base = '0;
      base[LANES+1:2] = w2a_before[lane];
      for (int count = 0; count < RANKS; count++) begin
        rank[lane][count] = (down && base[count+3]) || (stay && base[count+2]) || (up && base[count+1]) || (up_two && base[count]);
      end

      rank_odd[lane] = 1'b0;
      for (int count = 1; count < RANKS; count += 2) begin
        rank_odd[lane] |= rank[lane][count];
      end
      for (int index = 0; index < 4; index++) begin
        word_index[lane][index] = rank[lane][2*index] || rank[lane][2*index+1];
      end

      word[lane] = surviving[lane] && (rank_odd[lane] || insert_idle[lane]);
      word_with_idle[lane] = insert_idle[lane] && !rank_odd[lane];
    end
  end

  // choose the first half: the previous surviving block or its idle, else the held half-word
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic closer;

      closer = 1'b0;
      take_lane[lane] = '0;
      take_idle[lane] = 1'b0;
      for (int other = lane - 1; other >= 0; other--) begin
        logic previous;

        previous = w2a_same[lane][other] && surviving[other] && !closer;
        take_lane[lane][other] = previous && !insert_idle[other] && !word_with_idle[lane];
        take_idle[lane] |= previous && insert_idle[other] && !word_with_idle[lane];
        closer |= w2a_same[lane][other] && surviving[other];
      end
      take_held[lane] = !closer && !word_with_idle[lane];
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      first_payload[lane] = (w2a_payload[lane] & {HALF_BITS{word_with_idle[lane]}}) | (lane_held_payload[lane] & {HALF_BITS{take_held[lane]}}) | (IDLE_PAYLOAD & {HALF_BITS{take_idle[lane]}});
      first_control[lane] = (word_with_idle[lane] && w2a_control[lane]) || (take_held[lane] && lane_held_control[lane]) || take_idle[lane];
      for (int other = 0; other < lane; other++) begin
        first_payload[lane] |= w2a_payload[other] & {HALF_BITS{take_lane[lane][other]}};
        first_control[lane] |= take_lane[lane][other] && w2a_control[other];
      end
      second_payload[lane] = word_with_idle[lane] ? IDLE_PAYLOAD : w2a_payload[lane];
      second_control[lane] = word_with_idle[lane] || w2a_control[lane];
    end
  end

  // place each word at the client's next position
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic wraps;

      word_bank[lane] = '0;
      wraps = 1'b0;
      for (int index = 0; index < 4; index++) begin
        logic [3:0] bank_sum;

        bank_sum = 4'(lane_start_bank[lane]) + 4'(index);
        word_bank[lane] |= (bank_sum >= 4'(BANKS) ? 3'(bank_sum - 4'(BANKS)) : bank_sum[2:0]) & {3{word_index[lane][index]}};
        if (index > 0) begin
          wraps |= word_index[lane][index] && lane_wrap_at[lane][index];
        end
      end
      word_row[lane] = wraps ? lane_row_next[lane] : lane_row[lane];
    end
  end

  // count each client's blocks from the W2A totals, which is shorter than through the lane ranks
  always_comb begin
    for (int client = 0; client < CLIENTS; client++) begin
      client_inserts[client] = w2a_client_insert[client] && !(held_valid[client] && w2a_cycle_full);
      client_contributed[client] = w2a_client_count[client] != '0 && !(w2a_client_count[client] == 4'd1 && w2a_client_delete[client]);
      client_end_count[client] = 4'(held_valid[client]) + w2a_client_count[client] + 4'(client_inserts[client]) - 4'(w2a_client_delete[client]);
      client_words[client] = client_end_count[client][3:1];
      column_sum[client] = 4'(column[client]) + 4'(client_words[client]);
    end
  end

  // collect each client's last block, from the lane chosen for the client
  always_comb begin
    for (int client = 0; client < CLIENTS; client++) begin
      logic idle_last;

      next_held_payload[client] = '0;
      next_held_control[client] = 1'b0;
      idle_last = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        logic last;

        last = w2a_hit[lane][client] && last_surviving[lane];
        next_held_payload[client] |= w2a_payload[lane] & {HALF_BITS{last && !insert_idle[lane]}};
        next_held_control[client] |= last && (insert_idle[lane] || w2a_control[lane]);
        idle_last |= last && insert_idle[lane];
      end
      next_held_payload[client] |= IDLE_PAYLOAD & {HALF_BITS{idle_last}};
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
          held_valid[client] <= client_end_count[client][0];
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
        logic deleted;
        logic inserted;
        logic [3:0] last_end;

        deleted = 1'b0;
        inserted = 1'b0;
        last_end = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          deleted |= w2a_hit[lane][client] && delete_block[lane];
          inserted |= w2a_hit[lane][client] && insert_idle[lane];
          for (int count = 0; count < RANKS; count++) begin
            if (w2a_hit[lane][client] && last_surviving[lane] && rank[lane][count]) begin
              last_end = 4'(count + 1) + 4'(insert_idle[lane]);
            end
          end
        end
        assert (!client_contributed[client] || client_end_count[client] <= 4'd9)
          else $error("client %0d completes more than four words", client);
        assert (!(deleted && inserted))
          else $error("client %0d deletes and inserts in one cycle", client);
        assert (!client_contributed[client] || client_end_count[client] == last_end)
          else $error("client %0d block count differs from its last lane's rank", client);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        assert (!word[lane] || !(rank[lane][8] || rank[lane][9]))
          else $error("lane %0d word index above three", lane);
        assert (!surviving[lane] || (rank[lane] != '0 && (rank[lane] & (rank[lane] - 1'b1)) == '0))
          else $error("lane %0d rank is not one-hot", lane);
      end
    end
  end

endmodule
