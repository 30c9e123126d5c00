// W2 rate adaptation and pairing

module fxrx_pairer
  import fxrx_pkg::*;
#(
  parameter int CLIENTS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [LANES-1:0] w1_valid,
  input  logic [LANES-1:0][CLIENT_BITS-1:0] w1_client,
  input  logic [LANES-1:0][KIND_BITS-1:0] w1_kind,
  input  logic [LANES-1:0][BLOCK_BITS-1:0] w1_block,

  input  logic [CLIENTS-1:0][1:0] client_state,
  input  logic [CLIENTS-1:0][EPOCH_BITS-1:0] client_epoch,
  input  logic [CLIENTS-1:0] client_fill_high,
  input  logic [CLIENTS-1:0] client_fill_low,
  input  logic [CLIENTS-1:0][ROW_BITS-1:0] region_first_row,
  input  logic [CLIENTS-1:0][ROW_BITS-1:0] region_last_row,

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

  // context registers
  logic [CLIENTS-1:0] clear_q;
  logic [CLIENTS-1:0][EPOCH_BITS-1:0] epoch_q;
  logic [CLIENTS-1:0] client_clear;

  // W2A client state
  logic [CLIENTS-1:0] boundary_seen;
  logic [CLIENTS-1:0] previous_ordered;
  logic [CLIENTS-1:0] kept_boundary;
  logic [CLIENTS-1:0] kept_ordered;

  // W2A lane fields
  logic [LANES-1:0][CLIENTS-1:0] lane_hit;
  logic [LANES-1:0][LANES-1:0] lane_recent;
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0][HALF_BITS-1:0] lane_payload;
  logic [LANES-1:0][MATCH_BITS-1:0] lane_match;
  logic [LANES-1:0] is_idle;
  logic [LANES-1:0] is_repeatable;
  logic [LANES-1:0] is_opener;
  logic [LANES-1:0] is_insert_point;
  logic [LANES-1:0] lane_boundary_seen;
  logic [LANES-1:0] lane_previous_ordered;
  logic [LANES-1:0][MATCH_BITS-1:0] lane_previous_payload;
  logic [LANES-1:0][MATCH_BITS-1:0] lane_recent_payload;
  logic [LANES-1:0] lane_recent_any;
  logic [LANES-1:0] lane_high;
  logic [LANES-1:0] lane_low;
  logic [LANES-1:0] lane_held;

  // W2A lane relations, [i][j] with j < i
  logic [LANES-1:0][LANES-1:0] same;
  logic [LANES-1:0][LANES-1:0] nearest;
  logic [LANES-1:0][LANES-1:0] second;
  logic [LANES-1:0] later_same;
  logic [LANES-1:0] opener_seen;
  logic cycle_full;

  // W2A results
  logic [LANES-1:0] accepted;
  logic [LANES-1:0][LANES-1:0] accepted_before;
  logic [LANES-1:0][LANES-1:0] before_onehot;
  logic [LANES-1:0] before_odd;
  logic [LANES-1:0] delete_open;
  logic [LANES-1:0] insert_open;
  logic [LANES-1:0] delete_earlier;
  logic [LANES-1:0] insert_earlier;
  logic [LANES-1:0] first_insert;
  logic token_first_insert;
  logic [LANES-1:0] token_before;
  logic [LANES-1:0] last_accepted;
  logic [CLIENTS-1:0] client_accepted;
  logic [CLIENTS-1:0] next_previous_ordered;

  // W2A insertion token
  logic [LANES-1:0] insert_token;
  logic [3:0] token_cycle;

  // W2A to W2B registers
  logic [LANES-1:0][CLIENTS-1:0] w2a_hit;
  logic [LANES-1:0][CLIENTS-1:0] w2a_member;
  logic [LANES-1:0][CLIENTS-1:0] w2a_last_member;
  logic [LANES-1:0][CLIENT_BITS-1:0] w2a_client;
  logic [LANES-1:0][HALF_BITS-1:0] w2a_payload;
  logic [LANES-1:0] w2a_control;
  logic [LANES-1:0][LANES-1:0] w2a_same;
  logic [LANES-1:0][LANES-1:0] w2a_nearest;
  logic [LANES-1:0][LANES-1:0] w2a_second;
  logic [LANES-1:0] w2a_accepted;
  logic [LANES-1:0] w2a_last_repeatable;
  logic [LANES-1:0][LANES-1:0] w2a_before;
  logic [LANES-1:0] w2a_before_odd;
  logic [LANES-1:0] w2a_held;
  logic [LANES-1:0] w2a_delete;
  logic [LANES-1:0] w2a_delete_before;
  logic [LANES-1:0] w2a_insert;
  logic [LANES-1:0] w2a_insert_before;
  logic [LANES-1:0] w2a_insert_held;
  logic [LANES-1:0] w2a_insert_before_held;
  logic [CLIENTS-1:0] w2a_client_recent;

  // W2B client state
  logic [CLIENTS-1:0] held_valid;
  logic [CLIENTS-1:0][HALF_BITS-1:0] held_payload;
  logic [CLIENTS-1:0] held_control;
  logic [CLIENTS-1:0] held_idle;
  logic [CLIENTS-1:0][2:0] column;
  logic [CLIENTS-1:0][ROW_BITS-1:0] row;

  // W2B client terms
  logic [CLIENTS-1:0] client_drop;
  logic [CLIENTS-1:0][ROW_BITS-1:0] row_next;
  logic [CLIENTS-1:0][2:0] start_bank;
  logic [CLIENTS-1:0][3:1] wrap_at;
  logic [LANES-1:0][HALF_BITS-1:0] lane_held_payload;
  logic [LANES-1:0] lane_held_control;
  logic [LANES-1:0] lane_held_idle;
  logic [LANES-1:0] lane_drop;
  logic [LANES-1:0][EPOCH_BITS-1:0] lane_epoch;
  logic [LANES-1:0][2:0] lane_start_bank;
  logic [LANES-1:0][3:1] lane_wrap_at;
  logic [LANES-1:0][ROW_BITS-1:0] lane_row;
  logic [LANES-1:0][ROW_BITS-1:0] lane_row_next;

  // W2B rate adaptation
  logic [LANES-1:0] insert_idle;
  logic [LANES-1:0] insert_before;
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
  logic [LANES-1:0][RANKS:0] lane_end;
  logic [LANES-1:0][4:0] lane_words;
  logic [LANES-1:0] lane_odd;
  logic [CLIENTS-1:0] client_contributed;
  logic [CLIENTS-1:0][4:0] client_word_count;
  logic [CLIENTS-1:0][2:0] client_words;
  logic [CLIENTS-1:0][3:0] client_end_count;
  logic [CLIENTS-1:0] client_wrap;
  logic [CLIENTS-1:0][2:0] column_next;
  logic [CLIENTS-1:0] next_held_valid;
  logic [CLIENTS-1:0][HALF_BITS-1:0] next_held_payload;
  logic [CLIENTS-1:0] next_held_control;
  logic [CLIENTS-1:0] next_held_idle;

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

  // register the client clear
  // The clear of a cycle only reaches a register here. W2A applies it to its client state in the
  // next cycle, and W2B drops the blocks of the cycle, so the result equals a clear applied at
  // once, without the contexts in the lane logic.
  always_comb begin
    for (int client = 0; client < CLIENTS; client++) begin
      client_clear[client] = client_state[client] == STATE_DISABLED || client_state[client] == STATE_FAULT || client_epoch[client] != epoch_q[client];
      kept_boundary[client] = boundary_seen[client] && !clear_q[client];
      kept_ordered[client] = previous_ordered[client] && !clear_q[client];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q <= '1;
      epoch_q <= '0;
    end else begin
      clear_q <= client_clear;
      epoch_q <= client_epoch;
    end
  end

  // decode lanes
  always_comb begin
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

  // select client terms for each lane
  // The held flag is taken as W2B writes it in this cycle, the value that the lane meets in W2B.
  // No copy of the previous block is kept. While it is a repeatable ordered set, the held
  // half-word has the same payload, because a deleted ordered set equals the block before it, so
  // the held half-word is compared instead. A previous block still in W2B is taken from its lane.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        lane_recent[lane][other] = w2a_last_repeatable[other] && w2a_client[other] == w1_client[lane];
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      lane_boundary_seen[lane] = 1'b0;
      lane_previous_ordered[lane] = 1'b0;
      lane_previous_payload[lane] = '0;
      lane_high[lane] = 1'b0;
      lane_low[lane] = 1'b0;
      lane_held[lane] = 1'b0;
      lane_recent_any[lane] = 1'b0;
      for (int client = 0; client < CLIENTS; client++) begin
        lane_boundary_seen[lane] |= lane_hit[lane][client] && kept_boundary[client];
        lane_previous_ordered[lane] |= lane_hit[lane][client] && kept_ordered[client];
        lane_previous_payload[lane] |= held_payload[client][MATCH_BITS+7:8] & {MATCH_BITS{lane_hit[lane][client]}};
        lane_high[lane] |= lane_hit[lane][client] && client_fill_high[client];
        lane_low[lane] |= lane_hit[lane][client] && client_fill_low[client];
        lane_held[lane] |= lane_hit[lane][client] && next_held_valid[client];
        lane_recent_any[lane] |= lane_hit[lane][client] && w2a_client_recent[client];
      end
      lane_recent_payload[lane] = '0;
      for (int other = 0; other < LANES; other++) begin
        lane_recent_payload[lane] |= w2a_payload[other][MATCH_BITS+7:8] & {MATCH_BITS{lane_recent[lane][other]}};
      end
    end
  end

  // relate each lane to the earlier lanes of its client
  always_comb begin
    same = '0;
    nearest = '0;
    second = '0;
    for (int lane = 1; lane < LANES; lane++) begin
      for (int other = 0; other < lane; other++) begin
        same[lane][other] = lane_valid[lane] && lane_valid[other] && w1_client[other] == w1_client[lane];
      end
    end

    for (int lane = 1; lane < LANES; lane++) begin
      logic closer;
      logic closer_two;

      closer = 1'b0;
      closer_two = 1'b0;
      for (int other = lane - 1; other >= 0; other--) begin
        nearest[lane][other] = same[lane][other] && !closer;
        second[lane][other] = same[lane][other] && closer && !closer_two;
        closer_two |= same[lane][other] && closer;
        closer |= same[lane][other];
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      later_same[lane] = 1'b0;
      for (int other = lane + 1; other < LANES; other++) begin
        later_same[lane] |= same[other][lane];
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

  // accept blocks and count them
  // A client's accepted lanes follow its first accepted lane, so its last accepted lane carries
  // the client's count.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [LANES:1] count_before;

      accepted[lane] = lane_valid[lane] && (lane_boundary_seen[lane] || opener_seen[lane]);
      accepted_before[lane] = same[lane] & accepted;
      count_before = tally(accepted_before[lane]);
      for (int count = 0; count < LANES; count++) begin
        before_onehot[lane][count] = (count == 0 || count_before[count]) && !count_before[count+1];
      end
      before_odd[lane] = ^accepted_before[lane];
      last_accepted[lane] = accepted[lane] && !later_same[lane];
    end
  end

  // find the candidates to delete and insert
  // Only ordered sets with bits [65:38] zero, as clause 82 sends them, are compared, to save
  // comparing the whole payload. Any other ordered set is never deleted. A first lane compares
  // with both stored sources and then chooses, to keep the choice off the wide compare.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic before_ordered;
      logic before_equal;
      logic [MATCH_BITS-1:0] before_match;

      before_ordered = 1'b0;
      before_match = '0;
      for (int other = 0; other < lane; other++) begin
        before_ordered |= nearest[lane][other] && is_repeatable[other];
        before_match |= lane_match[other] & {MATCH_BITS{nearest[lane][other]}};
      end
      before_equal = lane_match[lane] == before_match;
      if (!(|same[lane])) begin
        before_ordered = lane_previous_ordered[lane];
        before_equal = lane_recent_any[lane] ? lane_match[lane] == lane_recent_payload[lane] : lane_match[lane] == lane_previous_payload[lane];
      end

      delete_open[lane] = accepted[lane] && (is_idle[lane] || (is_repeatable[lane] && before_ordered && before_equal));
      insert_open[lane] = accepted[lane] && is_insert_point[lane];
    end

    for (int lane = 0; lane < LANES; lane++) begin
      delete_earlier[lane] = 1'b0;
      insert_earlier[lane] = 1'b0;
      for (int other = 0; other < lane; other++) begin
        delete_earlier[lane] |= same[lane][other] && delete_open[other];
        insert_earlier[lane] |= same[lane][other] && insert_open[other];
      end
    end

    // gate insertion by the token
    // Only the client whose first insertion point sits on the token lane inserts, so the group
    // adds at most one idle a cycle. With an idle for every client below low, five lanes could
    // complete five words a cycle after a gap in the lanes, more than the four write ports drain.
    token_first_insert = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      first_insert[lane] = insert_open[lane] && !insert_earlier[lane];
      token_first_insert |= insert_token[lane] && first_insert[lane];
      token_before[lane] = |(same[lane] & insert_token);
    end
  end

  // move the insertion token
  // Step the token one lane a cycle, and two when the cycle count wraps. The calendar repeats
  // every 16 cycles, so with one step a cycle the token would hold the same lane at a given
  // phase of every round and never reach a slot that arrives on another lane there. The extra
  // step drifts it by one lane a round, to every lane at every phase within 128 cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_token <= LANES'(1);
      token_cycle <= '0;
    end else begin
      insert_token <= token_cycle == 4'd15 ? {insert_token[LANES-3:0], insert_token[LANES-1:LANES-2]}
                                            : {insert_token[LANES-2:0], insert_token[LANES-1]};
      token_cycle <= token_cycle + 1'b1;
    end
  end

  // gather each client's blocks
  always_comb begin
    for (int client = 0; client < CLIENTS; client++) begin
      client_accepted[client] = 1'b0;
      next_previous_ordered[client] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        logic last;

        last = lane_hit[lane][client] && last_accepted[lane];
        client_accepted[client] |= last;
        next_previous_ordered[client] |= last && is_repeatable[lane];
      end
    end
  end

  // update W2A client state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      boundary_seen <= '0;
      previous_ordered <= '0;
    end else begin
      for (int client = 0; client < CLIENTS; client++) begin
        boundary_seen[client] <= kept_boundary[client] || client_accepted[client];
        previous_ordered[client] <= client_accepted[client] ? next_previous_ordered[client] : kept_ordered[client];
      end
    end
  end

  // register W2A
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w2a_accepted <= '0;
      w2a_last_repeatable <= '0;
    end else begin
      w2a_accepted <= accepted;
      w2a_last_repeatable <= last_accepted & is_repeatable;
    end
  end

  always_ff @(posedge clk) begin
    w2a_hit <= lane_hit;
    for (int lane = 0; lane < LANES; lane++) begin
      w2a_member[lane] <= lane_hit[lane] & {CLIENTS{accepted[lane]}};
      w2a_last_member[lane] <= lane_hit[lane] & {CLIENTS{last_accepted[lane]}};
    end
    w2a_client <= w1_client;
    w2a_same <= same;
    w2a_nearest <= nearest;
    w2a_second <= second;
    w2a_before <= before_onehot;
    w2a_before_odd <= before_odd;
    w2a_held <= lane_held;
    w2a_client_recent <= next_previous_ordered;
    for (int lane = 0; lane < LANES; lane++) begin
      w2a_payload[lane] <= lane_payload[lane];
      w2a_control[lane] <= w1_kind[lane] != KIND_DATA;
      w2a_delete[lane] <= delete_open[lane] && !delete_earlier[lane] && lane_high[lane];
      w2a_delete_before[lane] <= delete_earlier[lane] && lane_high[lane];
      w2a_insert[lane] <= first_insert[lane] && insert_token[lane] && lane_low[lane] && !lane_high[lane];
      w2a_insert_before[lane] <= token_first_insert && token_before[lane] && lane_low[lane] && !lane_high[lane];
      w2a_insert_held[lane] <= first_insert[lane] && insert_token[lane] && lane_low[lane] && !lane_high[lane] && !cycle_full;
      w2a_insert_before_held[lane] <= token_first_insert && token_before[lane] && lane_low[lane] && !lane_high[lane] && !cycle_full;
    end
  end

  // derive W2B client terms
  // A client cleared in W2A, or whose epoch changed since, loses its words here, so that the
  // contexts never count them. A changed epoch clears the client state in the next cycle.
  always_comb begin
    for (int client = 0; client < CLIENTS; client++) begin
      logic [3:0] bank_sum;

      client_drop[client] = clear_q[client] || client_epoch[client] != epoch_q[client];

      row_next[client] = row[client] == region_last_row[client] ? region_first_row[client] : row[client] + 1'b1;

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
      lane_held_payload[lane] = '0;
      lane_held_control[lane] = 1'b0;
      lane_held_idle[lane] = 1'b0;
      lane_drop[lane] = 1'b0;
      lane_epoch[lane] = '0;
      lane_start_bank[lane] = '0;
      lane_wrap_at[lane] = '0;
      lane_row[lane] = '0;
      lane_row_next[lane] = '0;
      for (int client = 0; client < CLIENTS; client++) begin
        lane_held_payload[lane] |= held_payload[client] & {HALF_BITS{w2a_member[lane][client]}};
        lane_held_control[lane] |= w2a_member[lane][client] && held_control[client];
        lane_held_idle[lane] |= w2a_member[lane][client] && held_idle[client];
        lane_drop[lane] |= w2a_hit[lane][client] && client_drop[client];
        lane_epoch[lane] |= epoch_q[client] & {EPOCH_BITS{w2a_hit[lane][client]}};
        lane_start_bank[lane] |= start_bank[client] & {3{w2a_hit[lane][client]}};
        lane_wrap_at[lane] |= wrap_at[client] & {3{w2a_hit[lane][client]}};
        lane_row[lane] |= row[client] & {ROW_BITS{w2a_hit[lane][client]}};
        lane_row_next[lane] |= row_next[client] & {ROW_BITS{w2a_hit[lane][client]}};
      end
    end
  end

  // apply the held flag to insertion
  // A client with all eight lanes and a held half-word would complete five words with an idle,
  // so W2A also registers the insertion for a held half-word, with that case removed.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      insert_idle[lane] = w2a_held[lane] ? w2a_insert_held[lane] : w2a_insert[lane];
      insert_before[lane] = w2a_held[lane] ? w2a_insert_before_held[lane] : w2a_insert_before[lane];
      surviving[lane] = w2a_accepted[lane] && !w2a_delete[lane];
      rank_odd[lane] = w2a_before_odd[lane] ^ w2a_held[lane] ^ w2a_delete_before[lane] ^ insert_before[lane];
      word_with_idle[lane] = insert_idle[lane] && !rank_odd[lane];
      word[lane] = surviving[lane] && (rank_odd[lane] || insert_idle[lane]);
    end

    for (int lane = 0; lane < LANES; lane++) begin
      logic later_surviving;

      later_surviving = 1'b0;
      for (int other = lane + 1; other < LANES; other++) begin
        later_surviving |= w2a_same[other][lane] && surviving[other];
      end
      last_surviving[lane] = surviving[lane] && !later_surviving;
    end
  end

  // rank blocks as one-hot counts for the word position
  // The rank is the count of earlier accepted blocks, moved by the held half-word, an earlier
  // inserted idle and an earlier deleted block. Deletion and insertion never meet in one client.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic down;
      logic stay;
      logic up;
      logic up_two;
      logic [RANKS+2:0] base;

      down = w2a_delete_before[lane] && !w2a_held[lane];
      stay = w2a_held[lane] ? w2a_delete_before[lane] : !w2a_delete_before[lane] && !insert_before[lane];
      up = w2a_held[lane] ? !w2a_delete_before[lane] && !insert_before[lane] : insert_before[lane];
      up_two = w2a_held[lane] && insert_before[lane];

      base = '0;
      base[LANES+1:2] = w2a_before[lane];
      for (int count = 0; count < RANKS; count++) begin
        rank[lane][count] = (down && base[count+3]) || (stay && base[count+2]) || (up && base[count+1]) || (up_two && base[count]);
      end
      for (int index = 0; index < 4; index++) begin
        word_index[lane][index] = rank[lane][2*index] || rank[lane][2*index+1];
      end
    end
  end

  // choose the first half: the previous surviving block or its idle, else the held half-word
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic nearest_deleted;
      logic nearest_inserted;
      logic [LANES-1:0] previous;

      nearest_deleted = |(w2a_nearest[lane] & w2a_delete);
      nearest_inserted = |(w2a_nearest[lane] & insert_idle);
      previous = nearest_deleted ? w2a_second[lane] & w2a_accepted : w2a_nearest[lane] & w2a_accepted;
      take_lane[lane] = previous & {LANES{!nearest_inserted && !word_with_idle[lane]}};
      take_idle[lane] = nearest_inserted && !word_with_idle[lane];
      take_held[lane] = !(|previous) && !word_with_idle[lane];
    end
  end

  // form the words
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic held_block;
      logic held_idle_block;

      held_block = take_held[lane] && !lane_held_idle[lane];
      held_idle_block = take_held[lane] && lane_held_idle[lane];
      first_payload[lane] = (w2a_payload[lane] & {HALF_BITS{word_with_idle[lane]}}) | (lane_held_payload[lane] & {HALF_BITS{held_block}}) | (IDLE_PAYLOAD & {HALF_BITS{take_idle[lane] || held_idle_block}});
      first_control[lane] = (word_with_idle[lane] && w2a_control[lane]) || (held_block && lane_held_control[lane]) || take_idle[lane] || held_idle_block;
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

  // count each client's blocks at its last accepted lane
  // Every lane works out the client's count as if it were the client's last accepted lane, as a
  // one-hot shift of its count of earlier blocks by the held half-word, one inserted idle or one
  // deleted block. The client takes the count of its last lane, which keeps binary adders off
  // the column and row updates.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic deleted;
      logic inserted;
      logic [3:0] shift;
      logic [RANKS+3:0] base;

      deleted = w2a_delete[lane] || w2a_delete_before[lane];
      inserted = insert_idle[lane] || insert_before[lane];
      shift[0] = deleted && !w2a_held[lane];
      shift[1] = w2a_held[lane] ? deleted : !deleted && !inserted;
      shift[2] = w2a_held[lane] ? !deleted && !inserted : inserted;
      shift[3] = inserted && w2a_held[lane];

      base = '0;
      base[LANES+2:3] = w2a_before[lane];
      for (int count = 0; count <= RANKS; count++) begin
        lane_end[lane][count] = (shift[0] && base[count+3]) || (shift[1] && base[count+2]) || (shift[2] && base[count+1]) || (shift[3] && base[count]);
      end
      lane_odd[lane] = 1'b0;
      for (int count = 1; count <= RANKS; count += 2) begin
        lane_odd[lane] |= lane_end[lane][count];
      end
      for (int words = 0; words <= 4; words++) begin
        lane_words[lane][words] = lane_end[lane][2*words] || lane_end[lane][2*words+1];
      end
    end

    for (int client = 0; client < CLIENTS; client++) begin
      logic found;
      logic odd;

      found = 1'b0;
      odd = 1'b0;
      client_word_count[client] = '0;
      client_contributed[client] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        logic last;

        last = w2a_last_member[lane][client];
        found |= last;
        odd |= last && lane_odd[lane];
        client_word_count[client] |= lane_words[lane] & {5{last}};
        client_contributed[client] |= w2a_member[lane][client] && !w2a_delete[lane];
      end
      if (!found) begin
        client_word_count[client] = 5'd1;
        odd = held_valid[client];
      end

      client_words[client] = '0;
      client_wrap[client] = 1'b0;
      column_next[client] = '0;
      for (int words = 0; words <= 4; words++) begin
        logic [3:0] sum;

        sum = 4'(column[client]) + 4'(words);
        client_words[client] |= 3'(words) & {3{client_word_count[client][words]}};
        client_wrap[client] |= client_word_count[client][words] && sum >= 4'(BANKS);
        column_next[client] |= (sum >= 4'(BANKS) ? 3'(sum - 4'(BANKS)) : sum[2:0]) & {3{client_word_count[client][words]}};
      end
      client_end_count[client] = {client_words[client], odd};
      next_held_valid[client] = odd && !clear_q[client];
    end
  end

  // collect each client's last block, and whether an idle follows it
  always_comb begin
    for (int client = 0; client < CLIENTS; client++) begin
      next_held_payload[client] = '0;
      next_held_control[client] = 1'b0;
      next_held_idle[client] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        logic last;

        last = w2a_member[lane][client] && last_surviving[lane];
        next_held_payload[client] |= w2a_payload[lane] & {HALF_BITS{last}};
        next_held_control[client] |= last && w2a_control[lane];
        next_held_idle[client] |= last && insert_idle[lane];
      end
    end
  end

  // update W2B client state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= '0;
      column <= '0;
    end else begin
      held_valid <= next_held_valid;
      for (int client = 0; client < CLIENTS; client++) begin
        if (clear_q[client]) begin
          column[client] <= '0;
        end else begin
          column[client] <= column_next[client];
        end
      end
    end
  end

  // Load the first row while the client is cleared, since its region may change while disabled.
  // The row is clocked only then and when the client wraps to the next row.
  for (genvar client = 0; client < CLIENTS; client++) begin : g_row
    logic row_clock;
    logic [ROW_BITS-1:0] stored_row;

    fxrx_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (clear_q[client] || client_wrap[client]),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      stored_row <= clear_q[client] ? region_first_row[client] : row_next[client];
    end

    assign row[client] = stored_row;
  end

  // hold each client's last half-word under its own clock gate
  for (genvar client = 0; client < CLIENTS; client++) begin : g_held
    logic held_clock;
    logic [HALF_BITS-1:0] stored_payload;
    logic stored_control;
    logic stored_idle;

    fxrx_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (client_contributed[client]),
      .test_enable (scan_en),
      .gated_clk   (held_clock)
    );

    always_ff @(posedge held_clock) begin
      stored_payload <= next_held_payload[client];
      stored_control <= next_held_control[client];
      stored_idle <= next_held_idle[client];
    end

    assign held_payload[client] = stored_payload;
    assign held_control[client] = stored_control;
    assign held_idle[client] = stored_idle;
  end

  // Register W2 as complements. ASAP7 flops have an inverted output only, so a register that
  // drives a port directly would need an inverter on every bit, while the inverted input is
  // folded into the logic ahead of it.
  logic [LANES-1:0] w2_valid_inverted;
  logic [CLIENTS-1:0][2:0] w2_client_words_inverted;
  logic [LANES-1:0][CLIENT_BITS-1:0] w2_client_inverted;
  logic [LANES-1:0][EPOCH_BITS-1:0] w2_epoch_inverted;
  logic [LANES-1:0][BANK_BITS-1:0] w2_bank_inverted;
  logic [LANES-1:0][ROW_BITS-1:0] w2_row_inverted;
  logic [LANES-1:0][PAYLOAD_BITS-1:0] w2_data_inverted;
  logic [LANES-1:0][1:0] w2_control_inverted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w2_valid_inverted <= '1;
      w2_client_words_inverted <= '1;
    end else begin
      w2_valid_inverted <= ~(word & ~lane_drop);
      for (int client = 0; client < CLIENTS; client++) begin
        w2_client_words_inverted[client] <= ~(client_drop[client] ? 3'd0 : client_words[client]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      w2_client_inverted[lane] <= ~w2a_client[lane];
      w2_epoch_inverted[lane] <= ~lane_epoch[lane];
      w2_bank_inverted[lane] <= ~word_bank[lane];
      w2_row_inverted[lane] <= ~word_row[lane];
      w2_data_inverted[lane] <= ~{second_payload[lane], first_payload[lane]};
      w2_control_inverted[lane] <= ~{second_control[lane], first_control[lane]};
    end
  end

  assign w2_valid = ~w2_valid_inverted;
  assign w2_client_words = ~w2_client_words_inverted;
  assign w2_client = ~w2_client_inverted;
  assign w2_epoch = ~w2_epoch_inverted;
  assign w2_bank = ~w2_bank_inverted;
  assign w2_row = ~w2_row_inverted;
  assign w2_data = ~w2_data_inverted;
  assign w2_control = ~w2_control_inverted;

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
          deleted |= w2a_hit[lane][client] && w2a_accepted[lane] && w2a_delete[lane];
          inserted |= w2a_hit[lane][client] && w2a_accepted[lane] && insert_idle[lane];
          for (int count = 0; count < RANKS; count++) begin
            if (w2a_hit[lane][client] && last_surviving[lane] && rank[lane][count]) begin
              last_end = 4'(count + 1) + 4'(insert_idle[lane]);
            end
          end
        end
        assert (clear_q[client] || !client_contributed[client] || last_end <= 4'd9)
          else $error("client %0d completes more than four words", client);
        assert (!(deleted && inserted))
          else $error("client %0d deletes and inserts in one cycle", client);
        assert (clear_q[client] || !client_contributed[client] || client_end_count[client] == last_end)
          else $error("client %0d block count differs from its last lane's rank", client);
      end
      assert ((insert_idle & (insert_idle - 1'b1)) == '0)
        else $error("more than one idle inserted in a cycle");
      for (int lane = 0; lane < LANES; lane++) begin
        assert (!word[lane] || !(rank[lane][8] || rank[lane][9]))
          else $error("lane %0d word index above three", lane);
        assert (!surviving[lane] || (rank[lane] != '0 && (rank[lane] & (rank[lane] - 1'b1)) == '0))
          else $error("lane %0d rank is not one-hot", lane);
      end
    end
  end

endmodule
