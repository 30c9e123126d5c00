// Read arbiter

module fxrx_read_arbiter
  import fxrx_pkg::*;
#(
  parameter int CLIENTS = 16
) (
  input  logic clk,
  input  logic rst_n,

  // contexts and configuration
  input  logic [CLIENTS-1:0][1:0] client_state,
  input  logic [CLIENTS-1:0][EPOCH_BITS-1:0] client_epoch,
  input  logic [CLIENTS-1:0][PACE_BITS-1:0] client_pace,
  input  logic [CLIENTS-1:0][CREDIT_BITS-1:0] client_credits,
  input  logic [CLIENTS-1:0][2:0] client_read_column,
  input  logic [CLIENTS-1:0][ROW_BITS-1:0] client_read_row,
  input  logic [CLIENTS-1:0][READABLE_BITS-1:0] client_readable,
  input  logic [CLIENTS-1:0][ROW_BITS-1:0] region_first_row,
  input  logic [CLIENTS-1:0][ROW_BITS-1:0] region_rows,
  input  logic [CLIENTS-1:0][PACE_BITS-1:0] pace_limit,

  // banks written in this SRAM cycle, and banks kept free of writes in the next
  input  logic [BANKS-1:0] write_mask,
  output logic [BANKS-1:0] read_reserve,

  // grants
  output logic [GRANTS-1:0] grant_valid,
  output logic [GRANTS-1:0][CLIENT_BITS-1:0] grant_client,
  output logic [GRANTS-1:0] grant_fault,
  output logic [GRANTS-1:0][BANK_BITS-1:0] grant_bank,
  output logic [GRANTS-1:0][ROW_BITS-1:0] grant_row,
  output logic [CLIENTS-1:0][GRANT_COUNT_BITS-1:0] grant_count,
  output logic [CLIENTS-1:0][GRANT_COUNT_BITS-1:0] grant_read_count,
  output logic [CLIENTS-1:0][EPOCH_BITS-1:0] grant_epoch
);

  // Grant counts of 0 to 4 are carried as thermometer codes: bit j is set
  // when the count is above j. The stage 1 count goes up to 8, because stage
  // 2 takes up to one more cycle of grants off it, and is carried in binary.
  localparam int COUNT_LIMIT = 2 * GRANTS;
  localparam int CANDIDATES = GRANTS;

  typedef logic [GRANTS-1:0] count_t;

  // add two counts, saturating at 4
  function automatic count_t count_sum(input count_t a, input count_t b);
    logic [GRANTS:0] x;
    logic [GRANTS:0] y;
    count_t sum;
    x = {a, 1'b1};
    y = {b, 1'b1};
    for (int j = 1; j <= GRANTS; j++) begin
      sum[j-1] = 1'b0;
      for (int i = 0; i <= j; i++) begin
        sum[j-1] = sum[j-1] | (x[i] & y[j-i]);
      end
    end
    return sum;
  endfunction

  // one-hot value of a count
  function automatic logic [GRANTS:0] count_onehot(input count_t a);
    logic [GRANTS+1:0] x;
    logic [GRANTS:0] hot;
    x = {1'b0, a, 1'b1};
    for (int i = 0; i <= GRANTS; i++) begin
      hot[i] = x[i] & ~x[i+1];
    end
    return hot;
  endfunction

  // binary value of a count
  function automatic logic [GRANT_COUNT_BITS-1:0] count_binary(input count_t a);
    logic [GRANT_COUNT_BITS-1:0] value;
    value = '0;
    for (int j = 0; j < GRANTS; j++) begin
      if (a[j]) begin
        value = GRANT_COUNT_BITS'(j + 1);
      end
    end
    return value;
  endfunction

  // ---------------------------------------------------------------------
  // Stage 1
  // ---------------------------------------------------------------------

  logic [CLIENTS-1:0] request;
  logic [CLIENTS-1:0][3:0] request_count;
  logic [CLIENTS-1:0] request_fault;
  logic [CLIENTS-1:0][BANKS-1:0] start_bank;
  logic [CLIENTS-1:0][2:0] start_column;

  // compute each client's request less the previous grants
  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      logic [3:0] granted;
      logic [3:0] granted_reads;
      logic [3:0] pace_words;
      logic [3:0] credit_words;
      logic [3:0] send_words;
      logic [3:0] send_left;
      logic [3:0] read_left;
      logic running;
      logic local_fault;
      logic [3:0] position;

      granted = 4'(grant_count[c]);
      granted_reads = 4'(grant_read_count[c]);
      running = (client_state[c] == STATE_RUNNING);
      local_fault = (client_state[c] == STATE_FILLING) || (client_state[c] == STATE_FAULT);

      // decide the request from the comparisons alone
      pace_words = (client_pace[c] >= PACE_BITS'(2 * COUNT_LIMIT)) ? 4'(COUNT_LIMIT) : 4'(client_pace[c][PACE_BITS-1:1]);
      request[c] = (pace_words > granted)
                   && (client_credits[c] > CREDIT_BITS'(granted))
                   && (running ? (4'(client_readable[c]) > granted_reads) : local_fault);
      request_fault[c] = !running;

      // count the words, which is only needed once the client is picked
      credit_words = (client_credits[c] > CREDIT_BITS'(COUNT_LIMIT)) ? 4'(COUNT_LIMIT) : client_credits[c][3:0];
      send_words = (pace_words < credit_words) ? pace_words : credit_words;
      send_left = (send_words > granted) ? send_words - granted : 4'd0;
      read_left = (4'(client_readable[c]) > granted_reads) ? 4'(client_readable[c]) - granted_reads : 4'd0;
      request_count[c] = (running && read_left < send_left) ? read_left : send_left;

      // move the read column past the previous grants
      position = {1'b0, client_read_column[c]} + granted_reads;
      start_column[c] = (position >= 4'(BANKS)) ? 3'(position - 4'(BANKS)) : position[2:0];

      // column j of client c lies in bank (j + 3c) mod 7
      for (int b = 0; b < BANKS; b++) begin
        start_bank[c][b] = (start_column[c] == 3'((b + BANKS - (3 * c) % BANKS) % BANKS));
      end
    end
  end

  // rotating priority: requests at or above the pointer come first
  logic [CLIENTS-1:0] priority_mask_q;
  logic [CLIENTS-1:0] priority_mask_next;
  logic [CLIENTS-1:0] high;
  logic [CLIENTS-1:0] low;
  logic [CLIENTS-1:0][GRANTS-1:0] high_through;
  logic [CLIENTS-1:0][GRANTS-1:0] low_through;
  logic [CLIENTS-1:0][GRANTS-1:0] ahead;
  logic [CLIENTS-1:0] after_last;
  count_t high_total;
  count_t low_total;
  count_t picks;
  logic [CANDIDATES-1:0][CLIENTS-1:0] pick;

  assign high = request & priority_mask_q;
  assign low = request & ~priority_mask_q;

  // count the requests up to each client, in parallel prefix
  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      high_through[c] = {{(GRANTS-1){1'b0}}, high[c]};
      low_through[c] = {{(GRANTS-1){1'b0}}, low[c]};
    end
    for (int span = 1; span < CLIENTS; span = span * 2) begin
      for (int c = CLIENTS - 1; c >= span; c--) begin
        high_through[c] = count_sum(high_through[c], high_through[c-span]);
        low_through[c] = count_sum(low_through[c], low_through[c-span]);
      end
    end
  end

  assign high_total = high_through[CLIENTS-1];
  assign low_total = low_through[CLIENTS-1];
  assign picks = count_sum(high_total, low_total);

  // place each request by the requests ahead of it
  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      count_t high_before;
      count_t low_before;
      high_before = (c == 0) ? '0 : high_through[(c == 0) ? 0 : c - 1];
      low_before = (c == 0) ? '0 : low_through[(c == 0) ? 0 : c - 1];
      ahead[c] = priority_mask_q[c] ? high_before : count_sum(high_total, low_before);
      pick[0][c] = request[c] & ~ahead[c][0];
      for (int k = 1; k < CANDIDATES; k++) begin
        pick[k][c] = request[c] & ahead[c][k-1] & ~ahead[c][k];
      end
      after_last[c] = &(ahead[c] | ~picks);
    end
  end

  // With equal client rates, the write queue's long run of writes to one
  // bank moves on by one bank in the time a client reads one word, so a
  // client whose next word waits behind that run never catches up and loses
  // pace at its limit. A client within four blocks of its limit is therefore
  // rescued: its next four banks are kept free of writes for one SRAM cycle
  // and the priority starts at it. Rescues are at least eight cycles apart
  // to bound the writes they delay.
  localparam int RESCUE_WORDS = GRANTS;

  logic [CLIENTS-1:0] lagging;
  logic [CLIENTS-1:0] lagging_q;
  logic [CLIENTS-1:0] rescue_mask;
  logic [BANKS-1:0] rescue_banks;
  logic rescue;
  logic [2:0] rescue_wait_q;

  // find the clients whose pace is close to the limit
  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      lagging[c] = (client_state[c] == STATE_RUNNING)
                   && ({1'b0, client_pace[c]} + (PACE_BITS + 1)'(RESCUE_WORDS) >= {1'b0, pace_limit[c]})
                   && (client_readable[c] >= READABLE_BITS'(RESCUE_WORDS))
                   && (client_credits[c] >= CREDIT_BITS'(2 * RESCUE_WORDS))
                   && (grant_count[c] == '0);
    end
  end

  // pick the lowest lagging client of the previous cycle and its next banks
  always_comb begin
    logic found;
    found = 1'b0;
    rescue_mask = '0;
    rescue_banks = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      if (lagging_q[c] && !found) begin
        found = 1'b1;
        for (int b = 0; b < BANKS; b++) begin
          for (int w = 0; w < RESCUE_WORDS; w++) begin
            if (client_read_column[c] == 3'((b + 2 * BANKS - w - (3 * c) % BANKS) % BANKS)) begin
              rescue_banks[b] = 1'b1;
            end
          end
        end
      end
      rescue_mask[c] = found;
    end
    rescue = found && (rescue_wait_q == '0);
  end

  // move the pointer past the last pick, or to the rescued client
  always_comb begin
    if (rescue) begin
      priority_mask_next = rescue_mask;
    end else if (!high_total[GRANTS-1] && low_total[0]) begin
      priority_mask_next = after_last | priority_mask_q;
    end else begin
      priority_mask_next = after_last & priority_mask_q;
    end
  end

  // register the rescue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lagging_q <= '0;
      read_reserve <= '0;
      rescue_wait_q <= '0;
    end else begin
      lagging_q <= lagging;
      read_reserve <= rescue ? rescue_banks : '0;
      if (rescue) begin
        rescue_wait_q <= 3'd7;
      end else if (rescue_wait_q != '0) begin
        rescue_wait_q <= rescue_wait_q - 1'b1;
      end
    end
  end

  // candidate registers
  logic [CANDIDATES-1:0][CLIENTS-1:0] candidate_onehot_q;
  logic [CANDIDATES-1:0][CLIENT_BITS-1:0] candidate_client_q;
  logic [CANDIDATES-1:0][3:0] candidate_count_q;
  logic [CANDIDATES-1:0] candidate_fault_q;
  logic [CANDIDATES-1:0][EPOCH_BITS-1:0] candidate_epoch_q;
  logic [CANDIDATES-1:0][BANKS-1:0] candidate_bank_q;
  logic [CANDIDATES-1:0][2:0] candidate_column_q;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] candidate_match_q;

  logic [CANDIDATES-1:0][CLIENT_BITS-1:0] candidate_client;
  logic [CANDIDATES-1:0][3:0] candidate_count;
  logic [CANDIDATES-1:0] candidate_fault;
  logic [CANDIDATES-1:0][EPOCH_BITS-1:0] candidate_epoch;
  logic [CANDIDATES-1:0][BANKS-1:0] candidate_bank;
  logic [CANDIDATES-1:0][2:0] candidate_column;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] candidate_match;

  // select the picked clients' requests
  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      candidate_client[k] = '0;
      candidate_count[k] = '0;
      candidate_fault[k] = 1'b0;
      candidate_epoch[k] = '0;
      candidate_bank[k] = '0;
      candidate_column[k] = '0;
      for (int c = 0; c < CLIENTS; c++) begin
        candidate_client[k] |= {CLIENT_BITS{pick[k][c]}} & CLIENT_BITS'(c);
        candidate_count[k] |= {4{pick[k][c]}} & request_count[c];
        candidate_fault[k] |= pick[k][c] & request_fault[c];
        candidate_epoch[k] |= {EPOCH_BITS{pick[k][c]}} & client_epoch[c];
        candidate_bank[k] |= {BANKS{pick[k][c]}} & start_bank[c];
        candidate_column[k] |= {3{pick[k][c]}} & start_column[c];
      end
      // Note which candidate in stage 2 now is the same client, so that
      // stage 2 can take that candidate's grants off without a client lookup.
      for (int m = 0; m < CANDIDATES; m++) begin
        candidate_match[k][m] = |(pick[k] & candidate_onehot_q[m]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask_q <= '1;
      candidate_onehot_q <= '0;
      candidate_count_q <= '0;
      candidate_match_q <= '0;
    end else begin
      priority_mask_q <= priority_mask_next;
      candidate_onehot_q <= pick;
      candidate_count_q <= candidate_count;
      candidate_match_q <= candidate_match;
    end
  end

  always_ff @(posedge clk) begin
    candidate_client_q <= candidate_client;
    candidate_fault_q <= candidate_fault;
    candidate_epoch_q <= candidate_epoch;
    candidate_bank_q <= candidate_bank;
    candidate_column_q <= candidate_column;
  end

  // ---------------------------------------------------------------------
  // Stage 2
  // ---------------------------------------------------------------------

  // The contexts now hold the grants that stage 1 took off, so a candidate's
  // row is read from its context. A context clears its read position one
  // cycle after a restart, so the row is still valid when the client restarts
  // at this edge.
  logic [CANDIDATES-1:0][ROW_BITS-1:0] row;
  logic [CANDIDATES-1:0][ROW_BITS-1:0] later_row;

  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      logic [ROW_BITS-1:0] first_row;
      logic [ROW_BITS-1:0] rows;
      logic [ROW_BITS-1:0] last_row;
      row[k] = '0;
      first_row = '0;
      rows = '0;
      for (int c = 0; c < CLIENTS; c++) begin
        row[k] |= {ROW_BITS{candidate_onehot_q[k][c]}} & client_read_row[c];
        first_row |= {ROW_BITS{candidate_onehot_q[k][c]}} & region_first_row[c];
        rows |= {ROW_BITS{candidate_onehot_q[k][c]}} & region_rows[c];
      end
      last_row = first_row + rows - 1'b1;
      later_row[k] = (row[k] == last_row) ? first_row : row[k] + 1'b1;
    end
  end

  count_t [CANDIDATES-1:0] last_grant_q;
  count_t [CANDIDATES-1:0] last_read_q;

  count_t [CANDIDATES-1:0] bypass_grant;
  logic [CANDIDATES-1:0][GRANTS:0] bypass_grant_hot;
  logic [CANDIDATES-1:0][GRANTS:0] bypass_read_hot;
  count_t [CANDIDATES-1:0] need;
  logic [CANDIDATES-1:0][BANKS-1:0] first_bank;
  logic [CANDIDATES-1:0][GRANTS-1:0][BANKS-1:0] word_bank;
  logic [CANDIDATES-1:0][GRANTS-1:0][BANK_BITS-1:0] word_bank_number;
  logic [CANDIDATES-1:0][GRANTS-1:0] word_written;
  logic [CANDIDATES-1:0][GRANTS-1:0] word_later;
  count_t [CANDIDATES-1:0] own_run;

  // take this cycle's grants of the same client off each candidate
  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      count_t bypass_read;
      logic [COUNT_LIMIT-1:0] count_level;
      bypass_grant[k] = '0;
      bypass_read = '0;
      for (int m = 0; m < CANDIDATES; m++) begin
        bypass_grant[k] |= {GRANTS{candidate_match_q[k][m]}} & last_grant_q[m];
        bypass_read |= {GRANTS{candidate_match_q[k][m]}} & last_read_q[m];
      end
      bypass_grant_hot[k] = count_onehot(bypass_grant[k]);
      bypass_read_hot[k] = count_onehot(bypass_read);

      // words still wanted
      for (int j = 0; j < COUNT_LIMIT; j++) begin
        count_level[j] = (candidate_count_q[k] > 4'(j));
      end
      for (int j = 0; j < GRANTS; j++) begin
        need[k][j] = 1'b0;
        for (int i = 0; i <= GRANTS; i++) begin
          if (i + j < COUNT_LIMIT) begin
            need[k][j] = need[k][j] | (bypass_grant_hot[k][i] & count_level[i+j]);
          end
        end
      end

      // banks and rows of the next words
      for (int b = 0; b < BANKS; b++) begin
        first_bank[k][b] = 1'b0;
        for (int i = 0; i <= GRANTS; i++) begin
          first_bank[k][b] = first_bank[k][b] | (bypass_read_hot[k][i] & candidate_bank_q[k][(b + 2 * BANKS - i) % BANKS]);
        end
      end
      for (int w = 0; w < GRANTS; w++) begin
        word_bank_number[k][w] = '0;
        for (int b = 0; b < BANKS; b++) begin
          word_bank[k][w][b] = first_bank[k][(b + BANKS - w) % BANKS];
          word_bank_number[k][w] |= {BANK_BITS{word_bank[k][w][b]}} & BANK_BITS'(b);
        end
        word_written[k][w] = |(word_bank[k][w] & write_mask);
        word_later[k][w] = 1'b0;
        for (int i = 0; i <= GRANTS; i++) begin
          word_later[k][w] = word_later[k][w] | (bypass_read_hot[k][i] & ({1'b0, candidate_column_q[k]} + 4'(i + w) >= 4'(BANKS)));
        end
      end

      // longest run on its own: words wanted, banks not written
      for (int j = 0; j < GRANTS; j++) begin
        own_run[k][j] = need[k][j];
        for (int w = 0; w <= j; w++) begin
          own_run[k][j] = own_run[k][j] & (candidate_fault_q[k] | ~word_written[k][w]);
        end
      end
    end
  end

  // conflict[m][k][w][g]: word w of candidate k meets a bank of candidate m
  // when candidate m is granted g words
  logic [CANDIDATES-1:0][CANDIDATES-1:0][GRANTS-1:0][GRANTS:0] conflict;

  always_comb begin
    conflict = '0;
    for (int k = 1; k < CANDIDATES; k++) begin
      for (int m = 0; m < k; m++) begin
        logic [BANKS-1:0] offset;
        logic both_read;
        both_read = !candidate_fault_q[k] && !candidate_fault_q[m];
        // candidate m starts d banks after candidate k
        for (int d = 0; d < BANKS; d++) begin
          offset[d] = 1'b0;
          for (int b = 0; b < BANKS; b++) begin
            offset[d] = offset[d] | (first_bank[k][b] & first_bank[m][(b + d) % BANKS]);
          end
        end
        for (int w = 0; w < GRANTS; w++) begin
          for (int g = 1; g <= GRANTS; g++) begin
            for (int d = 0; d < BANKS; d++) begin
              if ((w - d + BANKS) % BANKS < g) begin
                conflict[m][k][w][g] = conflict[m][k][w][g] | (both_read & offset[d]);
              end
            end
          end
        end
      end
    end
  end

  // Candidate k's grant is worked out for every grant count of the earlier
  // candidates and selected once those are known, so that the four
  // candidates do not form a serial chain.
  count_t [GRANTS:0] second_choice;
  count_t [GRANTS:0][GRANTS:0] third_choice;
  count_t [GRANTS:0][GRANTS:0][GRANTS:0] fourth_choice;

  always_comb begin
    second_choice = '0;
    third_choice = '0;
    fourth_choice = '0;
    for (int a = 0; a <= GRANTS; a++) begin
      for (int j = 0; j < GRANTS; j++) begin
        second_choice[a][j] = own_run[1][j] && (a + j < GRANTS);
        for (int w = 0; w <= j; w++) begin
          second_choice[a][j] = second_choice[a][j] & ~conflict[0][1][w][a];
        end
      end
      for (int b = 0; a + b <= GRANTS; b++) begin
        for (int j = 0; j < GRANTS; j++) begin
          third_choice[a][b][j] = own_run[2][j] && (a + b + j < GRANTS);
          for (int w = 0; w <= j; w++) begin
            third_choice[a][b][j] = third_choice[a][b][j] & ~conflict[0][2][w][a] & ~conflict[1][2][w][b];
          end
        end
        for (int e = 0; a + b + e <= GRANTS; e++) begin
          for (int j = 0; j < GRANTS; j++) begin
            fourth_choice[a][b][e][j] = own_run[3][j] && (a + b + e + j < GRANTS);
            for (int w = 0; w <= j; w++) begin
              fourth_choice[a][b][e][j] = fourth_choice[a][b][e][j]
                                          & ~conflict[0][3][w][a]
                                          & ~conflict[1][3][w][b]
                                          & ~conflict[2][3][w][e];
            end
          end
        end
      end
    end
  end

  count_t [CANDIDATES-1:0] granted;
  logic [CANDIDATES-2:0][GRANTS:0] granted_hot;
  count_t [GRANTS:0] third_after_first;
  count_t [GRANTS:0][GRANTS:0] fourth_after_first;
  count_t [GRANTS:0] fourth_after_second;

  // select the grants in candidate order
  always_comb begin
    granted[0] = own_run[0];
    granted_hot[0] = count_onehot(granted[0]);

    granted[1] = '0;
    third_after_first = '0;
    fourth_after_first = '0;
    for (int a = 0; a <= GRANTS; a++) begin
      granted[1] |= {GRANTS{granted_hot[0][a]}} & second_choice[a];
      for (int b = 0; b <= GRANTS; b++) begin
        third_after_first[b] |= {GRANTS{granted_hot[0][a]}} & third_choice[a][b];
        for (int e = 0; e <= GRANTS; e++) begin
          fourth_after_first[b][e] |= {GRANTS{granted_hot[0][a]}} & fourth_choice[a][b][e];
        end
      end
    end
    granted_hot[1] = count_onehot(granted[1]);

    granted[2] = '0;
    fourth_after_second = '0;
    for (int b = 0; b <= GRANTS; b++) begin
      granted[2] |= {GRANTS{granted_hot[1][b]}} & third_after_first[b];
      for (int e = 0; e <= GRANTS; e++) begin
        fourth_after_second[e] |= {GRANTS{granted_hot[1][b]}} & fourth_after_first[b][e];
      end
    end
    granted_hot[2] = count_onehot(granted[2]);

    granted[3] = '0;
    for (int e = 0; e <= GRANTS; e++) begin
      granted[3] |= {GRANTS{granted_hot[2][e]}} & fourth_after_second[e];
    end
  end

  // place the grants in pair slots, in candidate order
  count_t second_base;
  count_t third_base;
  count_t grant_total;
  logic [CANDIDATES-1:0][GRANTS:0] slot_base_hot;
  logic [GRANTS-1:0] slot_valid;
  logic [GRANTS-1:0][CLIENT_BITS-1:0] slot_client;
  logic [GRANTS-1:0] slot_fault;
  logic [GRANTS-1:0][BANK_BITS-1:0] slot_bank;
  logic [GRANTS-1:0][ROW_BITS-1:0] slot_row;

  assign second_base = count_sum(granted[0], granted[1]);
  assign third_base = count_sum(second_base, granted[2]);
  assign grant_total = count_sum(third_base, granted[3]);
  assign slot_base_hot[0] = count_onehot('0);
  assign slot_base_hot[1] = count_onehot(granted[0]);
  assign slot_base_hot[2] = count_onehot(second_base);
  assign slot_base_hot[3] = count_onehot(third_base);

  always_comb begin
    for (int s = 0; s < GRANTS; s++) begin
      slot_valid[s] = grant_total[s];
      slot_client[s] = '0;
      slot_fault[s] = 1'b0;
      slot_bank[s] = '0;
      slot_row[s] = '0;
      for (int k = 0; k < CANDIDATES; k++) begin
        logic owner;
        logic owner_later;
        owner = 1'b0;
        owner_later = 1'b0;
        for (int a = 0; a <= s; a++) begin
          logic word_owner;
          word_owner = slot_base_hot[k][a] & granted[k][s-a];
          owner = owner | word_owner;
          owner_later = owner_later | (word_owner & word_later[k][s-a]);
          slot_bank[s] |= {BANK_BITS{word_owner}} & word_bank_number[k][s-a];
        end
        slot_client[s] |= {CLIENT_BITS{owner}} & candidate_client_q[k];
        slot_fault[s] |= owner & candidate_fault_q[k];
        slot_row[s] |= {ROW_BITS{owner & ~owner_later}} & row[k];
        slot_row[s] |= {ROW_BITS{owner_later}} & later_row[k];
      end
    end
  end

  // count the grants of each client
  logic [CLIENTS-1:0][GRANT_COUNT_BITS-1:0] count_next;
  logic [CLIENTS-1:0][GRANT_COUNT_BITS-1:0] read_count_next;
  logic [CLIENTS-1:0][EPOCH_BITS-1:0] epoch_next;

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      count_next[c] = '0;
      read_count_next[c] = '0;
      epoch_next[c] = '0;
      for (int k = 0; k < CANDIDATES; k++) begin
        count_next[c] |= {GRANT_COUNT_BITS{candidate_onehot_q[k][c]}} & count_binary(granted[k]);
        read_count_next[c] |= {GRANT_COUNT_BITS{candidate_onehot_q[k][c] & ~candidate_fault_q[k]}} & count_binary(granted[k]);
        epoch_next[c] |= {EPOCH_BITS{candidate_onehot_q[k][c]}} & candidate_epoch_q[k];
      end
    end
  end

  // grant registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= '0;
      grant_count <= '0;
      grant_read_count <= '0;
      grant_epoch <= '0;
      last_grant_q <= '0;
      last_read_q <= '0;
    end else begin
      grant_valid <= slot_valid;
      grant_count <= count_next;
      grant_read_count <= read_count_next;
      grant_epoch <= epoch_next;
      for (int k = 0; k < CANDIDATES; k++) begin
        last_grant_q[k] <= granted[k];
        last_read_q[k] <= candidate_fault_q[k] ? '0 : granted[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    grant_client <= slot_client;
    grant_fault <= slot_fault;
    grant_bank <= slot_bank;
    grant_row <= slot_row;
  end

  // ---------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------

  // The grants decided in this cycle and in the previous one are not yet in
  // the contexts, so together they must fit in the current context values.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int c = 0; c < CLIENTS; c++) begin
        logic [4:0] pending;
        logic [4:0] pending_reads;
        pending = 5'(grant_count[c]) + 5'(count_next[c]);
        pending_reads = ((grant_epoch[c] == client_epoch[c]) ? 5'(grant_read_count[c]) : 5'd0)
                        + ((epoch_next[c] == client_epoch[c]) ? 5'(read_count_next[c]) : 5'd0);
        if (client_state[c] != STATE_DISABLED) begin
          assert (7'({pending, 1'b0}) <= 7'(client_pace[c]))
            else $error("client %0d granted %0d words beyond its pace of %0d blocks", c, pending, client_pace[c]);
        end
        assert (9'(pending) <= 9'(client_credits[c]))
          else $error("client %0d granted %0d words beyond its %0d credits", c, pending, client_credits[c]);
        assert (pending_reads <= 5'(client_readable[c]))
          else $error("client %0d read %0d words beyond its %0d readable words", c, pending_reads, client_readable[c]);
      end
      assert (32'(count_binary(granted[0])) + 32'(count_binary(granted[1]))
              + 32'(count_binary(granted[2])) + 32'(count_binary(granted[3])) <= GRANTS)
        else $error("more than %0d grants in a cycle", GRANTS);
      for (int s = 0; s < GRANTS; s++) begin
        if (slot_valid[s] && !slot_fault[s]) begin
          assert (!write_mask[slot_bank[s]])
            else $error("read on bank %0d while it is written", slot_bank[s]);
          for (int t = s + 1; t < GRANTS; t++) begin
            assert (!(slot_valid[t] && !slot_fault[t] && slot_bank[t] == slot_bank[s]))
              else $error("two reads on bank %0d", slot_bank[s]);
          end
        end
      end
    end
  end

endmodule
