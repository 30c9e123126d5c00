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
  input  logic [CLIENTS-1:0] client_read_at_last,
  input  logic [CLIENTS-1:0] client_read_before_last,
  input  logic [CLIENTS-1:0][ROW_BITS-1:0] region_first_row,
  input  logic [CLIENTS-1:0][ROW_BITS-1:0] region_last_row,
  input  logic [CLIENTS-1:0][PACE_BITS-1:0] pace_limit,
  input  logic [CLIENTS-1:0] client_credit_armed,

  // credit counters loaded at the next edge
  input  logic [CLIENTS-1:0] credit_load,
  input  logic [CREDIT_BITS-1:0] credit_load_value,

  // pace and credits that the contexts add at the next edge
  input  logic [CLIENTS-1:0][PACE_ADD_BITS-1:0] pace_add,
  input  logic [CLIENTS-1:0][2:0] credit_add,
  input  logic [CLIENTS-1:0] credit_returning,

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

  // Counts of 0 to 4 are carried as thermometer codes (bit j set when the
  // count is above j) or as one-hot codes.
  localparam int COUNT_LIMIT = 2 * GRANTS;
  localparam int CANDIDATES = GRANTS;
  localparam int REACH = COUNT_LIMIT + GRANTS;

  typedef logic [GRANTS-1:0] count_t;
  typedef logic [GRANTS:0] hot_t;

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
  function automatic hot_t count_onehot(input count_t a);
    logic [GRANTS+1:0] x;
    hot_t hot;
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
  // R1a, availability
  // ---------------------------------------------------------------------

  // one-hot copies of the grant counts, registered by R2
  hot_t [CLIENTS-1:0] granted_hot_q;
  hot_t [CLIENTS-1:0] granted_read_hot_q;

  // The flags are computed for the contexts of the next cycle: the pace and
  // credits that arrive at the next edge are added and the grants absorbed
  // there are taken off. Readable words are taken as they are now, because
  // they can only grow. A flag only decides a pick, never a grant.
  hot_t [CLIENTS-1:0] ready;
  hot_t [CLIENTS-1:0] credit_ready;
  hot_t [CLIENTS-1:0] ready_q;
  hot_t [CLIENTS-1:0] credit_ready_q;

  // A client owed three words of pace beyond its grants is behind and is
  // picked ahead of the others. Its own rate then sets how often it is
  // picked, not the number of clients that request. Local-fault pairs are
  // owed pace too, so filling and fault clients can be behind.
  localparam int BEHIND_WORDS = 3;

  hot_t [CLIENTS-1:0] behind;
  hot_t [CLIENTS-1:0] behind_q;

  // A client owed six words lags, and may take the lead from another.
  localparam int LAG_WORDS = 6;

  hot_t [CLIENTS-1:0] lagging;
  hot_t [CLIENTS-1:0] lagging_q;

  // credits with the returns that arrive at the next edge
  logic [CLIENTS-1:0][CREDIT_BITS:0] credit_total;

  // the lead, which takes no picks of R1b's rotation
  logic [CLIENTS-1:0] lead_q;
  logic [CLIENTS-1:0] running;

  for (genvar c = 0; c < CLIENTS; c++) begin : g_running
    assign running[c] = (client_state[c] == STATE_RUNNING);
  end

  // compare with every grant count of the next cycle
  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      logic local_fault;
      logic [PACE_BITS:0] pace_total;
      logic [4:0] used;
      logic [4:0] reads;
      local_fault = (client_state[c] == STATE_FILLING) || (client_state[c] == STATE_FAULT);
      pace_total = {1'b0, client_pace[c]} + (PACE_BITS + 1)'(pace_add[c]);
      credit_total[c] = {1'b0, client_credits[c]} + (CREDIT_BITS + 1)'(client_credit_armed[c] ? credit_add[c] : 3'd0);
      for (int x = 0; x <= GRANTS; x++) begin
        used = 5'(grant_count[c]) + 5'(x);
        reads = 5'(grant_read_count[c]) + 5'(x);
        ready[c][x] = (pace_total[PACE_BITS:1] > PACE_BITS'(used))
                      && (running[c] ? (5'(client_readable[c]) > reads) : local_fault);
        credit_ready[c][x] = (credit_total[c] > (CREDIT_BITS + 1)'(used));
        behind[c][x] = ({1'b0, pace_total[PACE_BITS:1]} >= 7'(used) + 7'(BEHIND_WORDS));
        lagging[c][x] = ({1'b0, pace_total[PACE_BITS:1]} >= 7'(used) + 7'(LAG_WORDS));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
      credit_ready_q <= '0;
      behind_q <= '0;
      lagging_q <= '0;
    end else begin
      ready_q <= ready;
      credit_ready_q <= credit_ready;
      behind_q <= behind;
      lagging_q <= lagging;
    end
  end

  // ---------------------------------------------------------------------
  // R1b, pick
  // ---------------------------------------------------------------------

  // A credit return in the credit input register counts as a credit here,
  // because R1a could not see it yet. The return is then granted as soon as
  // R1c finds it in the context.
  logic [CLIENTS-1:0] request;
  logic [CLIENTS-1:0] request_behind;
  logic [CLIENTS-1:0] request_lagging;

  // take off the grants of the previous cycle
  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      request[c] = 1'b0;
      request_behind[c] = 1'b0;
      request_lagging[c] = 1'b0;
      for (int x = 0; x <= GRANTS; x++) begin
        request[c] = request[c] | (granted_hot_q[c][x] & ready_q[c][x] & (credit_ready_q[c][x] | credit_returning[c]));
        request_behind[c] = request_behind[c] | (granted_hot_q[c][x] & behind_q[c][x]);
        request_lagging[c] = request_lagging[c] | (granted_hot_q[c][x] & lagging_q[c][x]);
      end
      request[c] = request[c] & ~lead_q[c];
      request_behind[c] = request_behind[c] & request[c];
      request_lagging[c] = request_lagging[c] & request[c];
    end
  end

  // Clients behind their pace are picked first, the others after them.
  // Each group has a priority of its own that rotates past its last pick:
  // requests at or above its pointer come first. A pointer is kept as a
  // mask of the clients at or above it, which is a suffix in every cycle.
  logic [CLIENTS-1:0] behind_mask_q;
  logic [CLIENTS-1:0] behind_mask_next;
  logic [CLIENTS-1:0] priority_mask_q;
  logic [CLIENTS-1:0] priority_mask_next;
  logic [CLIENTS-1:0] behind_after_last;
  logic [CLIENTS-1:0] after_last;

  logic [CLIENTS-1:0] other;
  logic [CLIENTS-1:0] high;
  logic [CLIENTS-1:0] low;
  logic [CLIENTS-1:0] behind_start;
  logic [CLIENTS-1:0] start;
  count_t [CLIENTS-1:0] behind_through;
  count_t [CLIENTS-1:0] other_through;
  count_t [CLIENTS-1:0] ahead;
  count_t [CLIENTS-1:0] behind_ahead;
  count_t [CLIENTS-1:0] rotation_ahead;
  count_t behind_high_total;
  count_t high_total;
  count_t behind_total;
  count_t behind_or_high_total;
  count_t rotation_total;
  count_t rotation_picks;
  logic behind_wrapped;
  logic wrapped;
  logic [CANDIDATES-1:0][CLIENTS-1:0] pick;
  logic [CANDIDATES-1:0][CLIENTS-1:0] pick_q;
  logic [CANDIDATES-1:0][CLIENTS-1:0] candidate_onehot_q;

  assign other = request & ~request_behind;
  assign high = other & priority_mask_q;
  assign low = other & ~priority_mask_q;

  // find each pointer's client
  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      behind_start[c] = behind_mask_q[c] & ((c == 0) || !behind_mask_q[(c == 0) ? 0 : c - 1]);
      start[c] = priority_mask_q[c] & ((c == 0) || !priority_mask_q[(c == 0) ? 0 : c - 1]);
    end
  end

  // Count each group's requests in a parallel prefix that starts again at
  // the pointer, so one network counts both sides of it. A client's count
  // then covers the requests from the pointer, or from client 0 below it.
  always_comb begin
    logic [CLIENTS-1:0] behind_open;
    logic [CLIENTS-1:0] other_open;
    for (int c = 0; c < CLIENTS; c++) begin
      behind_through[c] = {{(GRANTS-1){1'b0}}, request_behind[c]};
      other_through[c] = {{(GRANTS-1){1'b0}}, other[c]};
      behind_open[c] = ~behind_start[c];
      other_open[c] = ~start[c];
    end
    for (int span = 1; span < CLIENTS; span = span * 2) begin
      for (int c = CLIENTS - 1; c >= span; c--) begin
        behind_through[c] = count_sum(behind_through[c], behind_through[c-span] & {GRANTS{behind_open[c]}});
        other_through[c] = count_sum(other_through[c], other_through[c-span] & {GRANTS{other_open[c]}});
        behind_open[c] = behind_open[c] & behind_open[c-span];
        other_open[c] = other_open[c] & other_open[c-span];
      end
    end
  end

  // An empty mask has no requests above its pointer.
  assign behind_high_total = behind_through[CLIENTS-1] & {GRANTS{behind_mask_q[CLIENTS-1]}};
  assign high_total = other_through[CLIENTS-1] & {GRANTS{priority_mask_q[CLIENTS-1]}};

  // Count three unions in trees of their own, so that no sum of totals
  // lies on the path to the picks.
  always_comb begin
    count_t [CLIENTS-1:0] behind_tree;
    count_t [CLIENTS-1:0] behind_or_high_tree;
    count_t [CLIENTS-1:0] rotation_tree;
    for (int c = 0; c < CLIENTS; c++) begin
      behind_tree[c] = {{(GRANTS-1){1'b0}}, request_behind[c]};
      behind_or_high_tree[c] = {{(GRANTS-1){1'b0}}, request_behind[c] | high[c]};
      rotation_tree[c] = {{(GRANTS-1){1'b0}}, other[c]};
    end
    for (int span = 1; span < CLIENTS; span = span * 2) begin
      for (int c = 0; c + span < CLIENTS; c = c + 2 * span) begin
        behind_tree[c] = count_sum(behind_tree[c], behind_tree[c+span]);
        behind_or_high_tree[c] = count_sum(behind_or_high_tree[c], behind_or_high_tree[c+span]);
        rotation_tree[c] = count_sum(rotation_tree[c], rotation_tree[c+span]);
      end
    end
    behind_total = behind_tree[0];
    behind_or_high_total = behind_or_high_tree[0];
    rotation_total = rotation_tree[0];
  end

  // The rotation of the others gets the picks that the lead and the clients
  // behind leave. A planned lead takes the first pick, and the last pick of
  // the rotation is dropped.
  logic lead_pick;
  count_t behind_kept;
  count_t ahead_of_rotation;

  always_comb begin
    behind_kept = behind_total;
    ahead_of_rotation = behind_total;
    if (lead_pick) begin
      behind_kept[GRANTS-1] = 1'b0;
      ahead_of_rotation = {behind_total[GRANTS-2:0], 1'b1};
    end
    for (int j = 0; j < GRANTS; j++) begin
      rotation_picks[j] = rotation_total[j] & ~ahead_of_rotation[GRANTS-1-j];
    end
  end

  assign behind_wrapped = |(behind_kept & ~behind_high_total);
  assign wrapped = |(rotation_picks & ~high_total);

  // place each request
  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      count_t behind_before;
      count_t other_before;
      behind_before = (c == 0 || behind_start[c]) ? '0 : behind_through[(c == 0) ? 0 : c - 1];
      other_before = (c == 0 || start[c]) ? '0 : other_through[(c == 0) ? 0 : c - 1];
      behind_ahead[c] = behind_mask_q[c] ? behind_before : count_sum(behind_high_total, behind_before);
      rotation_ahead[c] = priority_mask_q[c] ? other_before : count_sum(high_total, other_before);
      if (request_behind[c]) begin
        ahead[c] = behind_ahead[c];
      end else if (priority_mask_q[c]) begin
        ahead[c] = count_sum(behind_total, other_before);
      end else begin
        ahead[c] = count_sum(behind_or_high_total, other_before);
      end
      pick[0][c] = request[c] & ~ahead[c][0];
      for (int k = 1; k < CANDIDATES; k++) begin
        pick[k][c] = request[c] & ahead[c][k-1] & ~ahead[c][k];
      end
      behind_after_last[c] = &(behind_ahead[c] | ~behind_kept);
      after_last[c] = &(rotation_ahead[c] | ~rotation_picks);
    end
  end

  // A client read at a high rate meets the banks that the writes take in
  // most cycles, so one running client at a time is made the lead, and its
  // reads are planned two cycles ahead. The plan for an SRAM cycle is fixed
  // when R1b picks the lead, as the words that its pace, readable words and
  // credits allow beyond the grants in flight, up to four and within R1c's
  // count limit. The banks of those words are registered as read_reserve,
  // which keeps the writes of that SRAM cycle off them, and R2 grants the
  // lead as candidate 0 exactly the words planned. The lead takes no
  // other picks. A plan needs every grant of the lead in flight to be
  // planned too, so a new lead waits up to two cycles.
  //
  // Whether the lead takes the first pick is registered in the cycle
  // before, from that cycle's plan and the pace and credits that arrive at
  // its edge, so the plan stays off R1b's path. A lead short only of
  // credits is picked as well when a return for it is in the credit input
  // register, as any other client would be, and its plan counts that
  // return. A lead picked with nothing left to plan is granted no word.
  //
  // The first client behind in R1b's order becomes the lead when there is
  // none, or when the lead has stopped running. A lagging client takes over
  // when the lead could be planned no word or has held the lead for TENURE
  // cycles, the first one after the lead in client order.
  localparam int TENURE = 16;

  logic [CLIENTS-1:0] in_flight;
  logic [CLIENTS-1:0] lead_next;
  logic [CLIENTS-1:0] new_lead;
  logic [CLIENTS-1:0] lead_last_q;
  logic [CLIENTS-1:0] new_lead_q;
  logic [CLIENTS-1:0] next_lagging_q;
  logic lagging_seen_q;
  logic lead_idle_q;
  logic lead_fresh;
  logic [4:0] lead_age_q;
  logic [1:0] lead_hold_q;
  logic lead_running;
  logic lead_armed;
  logic lead_load;
  logic lead_go_q;
  logic lead_go;
  logic lead_wait_q;
  logic lead_wait;
  logic lead_returning;
  count_t lead_possible;
  count_t lead_plan;
  logic [BANKS-1:0] lead_banks;
  logic plan_r1c_q;
  count_t plan_r1c_hot_q;
  logic plan_r2_q;
  count_t plan_r2_hot_q;
  logic plan_miss;

  // find the clients in R1c
  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      in_flight[c] = 1'b0;
      for (int k = 0; k < CANDIDATES; k++) begin
        in_flight[c] = in_flight[c] | pick_q[k][c];
      end
    end
  end

  // plan the lead's words and banks
  always_comb begin
    logic [PACE_BITS-1:0] pace;
    logic [PACE_ADD_BITS-1:0] pace_arriving;
    logic [GRANT_COUNT_BITS-1:0] sent;
    logic [GRANT_COUNT_BITS-1:0] read;
    logic [READABLE_BITS-1:0] readable;
    logic [CREDIT_BITS:0] credits;
    logic [BANKS-1:0] base_hot;
    logic in_r1c;
    logic in_r2;
    logic r1c_planned;
    logic r2_planned;
    logic [GRANT_COUNT_BITS-1:0] planned_r1c;
    logic [GRANT_COUNT_BITS-1:0] planned_r2;
    logic [4:0] planned;
    logic [4:0] sent_ahead;
    logic [4:0] read_ahead;
    logic [BANKS-1:0] bank_hot;
    logic [PACE_BITS:0] pace_next;
    hot_t more;
    hot_t more_uncredited;
    hot_t plan_hot;
    logic accounted;

    lead_running = 1'b0;
    lead_load = 1'b0;
    pace = '0;
    pace_arriving = '0;
    sent = '0;
    read = '0;
    readable = '0;
    credits = '0;
    base_hot = '0;
    in_r1c = 1'b0;
    in_r2 = 1'b0;
    for (int c = 0; c < CLIENTS; c++) begin
      lead_running |= lead_q[c] & running[c];
      lead_load |= lead_q[c] & credit_load[c];
      pace |= {PACE_BITS{lead_q[c]}} & client_pace[c];
      pace_arriving |= {PACE_ADD_BITS{lead_q[c]}} & pace_add[c];
      sent |= {GRANT_COUNT_BITS{lead_q[c]}} & grant_count[c];
      read |= {GRANT_COUNT_BITS{lead_q[c]}} & grant_read_count[c];
      readable |= {READABLE_BITS{lead_q[c]}} & client_readable[c];
      credits |= {(CREDIT_BITS + 1){lead_q[c]}} & credit_total[c];
      for (int b = 0; b < BANKS; b++) begin
        base_hot[(b + 3 * c) % BANKS] |= lead_q[c] & (client_read_column[c] == 3'(b));
      end
      in_r1c |= lead_q[c] & in_flight[c];
      for (int k = 0; k < CANDIDATES; k++) begin
        in_r2 |= lead_q[c] & candidate_onehot_q[k][c];
      end
    end

    // take off the grants in flight
    r1c_planned = plan_r1c_q & |(pick_q[0] & lead_q);
    r2_planned = plan_r2_q & |(candidate_onehot_q[0] & lead_q);
    planned_r1c = r1c_planned ? count_binary(plan_r1c_hot_q) : '0;
    planned_r2 = r2_planned ? count_binary(plan_r2_hot_q) : '0;
    planned = 5'(planned_r1c) + 5'(planned_r2);
    sent_ahead = 5'(sent) + planned;
    read_ahead = 5'(read) + planned;
    accounted = (!in_r1c || r1c_planned) && (!in_r2 || r2_planned);
    lead_armed = lead_running && !lead_load && (lead_hold_q == '0) && accounted;
    for (int j = 0; j < GRANTS; j++) begin
      lead_possible[j] = lead_armed
                         && ({1'b0, pace[PACE_BITS-1:1]} >= 6'(sent_ahead) + 6'(j + 1))
                         && (5'(readable) >= read_ahead + 5'(j + 1))
                         && ({1'b0, credits} >= 10'(sent_ahead) + 10'(j + 1))
                         && (planned + 5'(j + 1) <= 5'(COUNT_LIMIT));
    end
    lead_plan = lead_possible & {GRANTS{lead_pick}};

    // predict a word beyond this plan in the next cycle
    // The pace and credits of the next cycle are those of this one with the
    // arrivals at the edge added, and its grants in flight are this cycle's
    // and this plan. The readable words are taken to move on with the reads
    // absorbed at the edge, as they do while the window is full. A
    // prediction that fails costs a pick, never a grant.
    pace_next = {1'b0, pace} + (PACE_BITS + 1)'(pace_arriving);
    for (int j = 0; j <= GRANTS; j++) begin
      more_uncredited[j] = ({1'b0, pace_next[PACE_BITS:1]} >= 7'(sent_ahead) + 7'(j + 1))
                           && (5'(readable) >= planned + 5'(j + 1));
      more[j] = more_uncredited[j] && ({1'b0, credits} >= 10'(sent_ahead) + 10'(j + 1));
    end
    plan_hot = count_onehot(lead_plan);
    lead_wait = lead_running && accounted && !lead_load && !plan_miss && (lead_hold_q <= 2'd1)
                && (5'(count_binary(lead_plan)) + 5'(planned_r1c) < 5'(COUNT_LIMIT));
    lead_go = lead_wait && |(plan_hot & more);
    lead_wait = lead_wait && |(plan_hot & more_uncredited) && !lead_go;

    // find the banks of the planned words
    // A client's banks are its columns turned by 3 * client, which is a
    // constant for each client, so the turn is done ahead of the selection.
    bank_hot = '0;
    for (int g = 0; g <= 3 * GRANTS; g++) begin
      for (int b = 0; b < BANKS; b++) begin
        bank_hot[(b + g) % BANKS] |= (read_ahead == 5'(g)) & base_hot[b];
      end
    end
    lead_banks = '0;
    for (int j = 0; j < GRANTS; j++) begin
      for (int b = 0; b < BANKS; b++) begin
        lead_banks[(b + j) % BANKS] |= bank_hot[b] & lead_plan[j];
      end
    end
  end

  // pick a lead that waits for credit when a return for it arrives
  assign lead_returning = |(lead_q & credit_returning);
  assign lead_pick = lead_go_q | (lead_wait_q & lead_returning);

  // choose the lead
  // The choice is made from the previous cycle's picks, lagging clients and
  // plan, which keeps it off R1b's path. A lead is new in the cycle after it
  // changed, and the previous lead's plan is then ignored.
  logic [CLIENTS-1:0] next_lagging;
  logic lagging_seen;

  always_comb begin
    logic [CLIENTS-1:0] after_lead;
    logic lead_seen;
    logic [CLIENTS-1:0] later;
    logic [CLIENTS-1:0] later_seen;
    logic [CLIENTS-1:0] lag_seen;
    logic hand_over;

    // find the first lagging client after the lead, or else the first
    lead_seen = 1'b0;
    for (int c = 0; c < CLIENTS; c++) begin
      after_lead[c] = lead_seen;
      lead_seen = lead_seen | lead_q[c];
    end
    later = request_lagging & running & after_lead;
    later_seen = later;
    lag_seen = request_lagging & running;
    for (int span = 1; span < CLIENTS; span = span * 2) begin
      for (int c = CLIENTS - 1; c >= span; c--) begin
        later_seen[c] = later_seen[c] | later_seen[c-span];
        lag_seen[c] = lag_seen[c] | lag_seen[c-span];
      end
    end
    if (later_seen[CLIENTS-1]) begin
      next_lagging = later & ~{later_seen[CLIENTS-2:0], 1'b0};
    end else begin
      next_lagging = request_lagging & running & ~{lag_seen[CLIENTS-2:0], 1'b0};
    end

    lagging_seen = lag_seen[CLIENTS-1];
    new_lead = pick[0] & request_behind;
    lead_fresh = (lead_q != lead_last_q);
    hand_over = (lead_idle_q || lead_age_q == 5'(TENURE)) && !lead_fresh && lagging_seen_q;
    if (!lead_running) begin
      lead_next = new_lead_q & running;
    end else if (hand_over) begin
      lead_next = next_lagging_q & running;
    end else begin
      lead_next = lead_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_q <= '0;
      lead_go_q <= 1'b0;
      lead_wait_q <= 1'b0;
      lead_last_q <= '0;
      new_lead_q <= '0;
      next_lagging_q <= '0;
      lagging_seen_q <= 1'b0;
      lead_idle_q <= 1'b0;
      lead_age_q <= '0;
      lead_hold_q <= '0;
      plan_r1c_q <= 1'b0;
      plan_r1c_hot_q <= '0;
      plan_r2_q <= 1'b0;
      plan_r2_hot_q <= '1;
      read_reserve <= '0;
    end else begin
      lead_q <= lead_next;
      lead_go_q <= lead_go && (lead_next == lead_q);
      lead_wait_q <= lead_wait && (lead_next == lead_q);
      lead_last_q <= lead_q;
      new_lead_q <= new_lead;
      next_lagging_q <= next_lagging;
      lagging_seen_q <= lagging_seen;
      lead_idle_q <= lead_armed && !lead_possible[0];
      if (lead_fresh) begin
        lead_age_q <= 5'd1;
      end else if (lead_age_q != 5'(TENURE)) begin
        lead_age_q <= lead_age_q + 1'b1;
      end

      // Hold the plans for two cycles after a credit load or a grant that
      // missed its plan, because the grants then in flight may be fewer.
      if (lead_load || plan_miss) begin
        lead_hold_q <= 2'd2;
      end else if (lead_hold_q != '0) begin
        lead_hold_q <= lead_hold_q - 1'b1;
      end
      plan_r1c_q <= lead_pick;
      plan_r1c_hot_q <= lead_plan;
      plan_r2_q <= plan_r1c_q;
      plan_r2_hot_q <= plan_r1c_q ? plan_r1c_hot_q : '1;
      read_reserve <= lead_banks;
    end
  end

  // move the pointers past their last picks
  always_comb begin
    behind_mask_next = behind_wrapped ? (behind_after_last | behind_mask_q) : (behind_after_last & behind_mask_q);
    priority_mask_next = wrapped ? (after_last | priority_mask_q) : (after_last & priority_mask_q);
  end

  // register the picks and the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      behind_mask_q <= '1;
      priority_mask_q <= '1;
      pick_q <= '0;
    end else begin
      behind_mask_q <= behind_mask_next;
      priority_mask_q <= priority_mask_next;
      for (int k = 0; k < CANDIDATES; k++) begin
        pick_q[k] <= lead_pick ? ((k == 0) ? lead_q : pick[(k == 0) ? 0 : k - 1]) : pick[k];
      end
    end
  end

  // ---------------------------------------------------------------------
  // R1c, candidates
  // ---------------------------------------------------------------------

  // The count is taken from the contexts of this cycle, not from the R1a
  // flags. R2 then bypasses one cycle of grants, and the count goes up to
  // 8 words so that R2 can take four off and still grant four.
  logic [CLIENTS-1:0] region_one_row;

  // Compare the rows ahead of the selection, which keeps the compares off the candidates' row
  // path. The contexts compare the read rows.
  for (genvar c = 0; c < CLIENTS; c++) begin : g_client
    assign region_one_row[c] = (region_first_row[c] == region_last_row[c]);
  end

  // candidate registers
  logic [CANDIDATES-1:0][CLIENT_BITS-1:0] candidate_client_q;
  logic [CANDIDATES-1:0][COUNT_LIMIT-1:0] candidate_level_q;
  logic [CANDIDATES-1:0] candidate_fault_q;
  logic [CANDIDATES-1:0][EPOCH_BITS-1:0] candidate_epoch_q;
  logic [CANDIDATES-1:0][BANKS-1:0] candidate_bank_q;
  logic [CANDIDATES-1:0][COUNT_LIMIT-1:0] candidate_later_q;
  logic [CANDIDATES-1:0][ROW_BITS-1:0] candidate_row_q;
  logic [CANDIDATES-1:0][ROW_BITS-1:0] candidate_next_row_q;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] candidate_match_q;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] candidate_follow_q;
  logic [CANDIDATES-1:0] candidate_own_bank_q;

  logic [CANDIDATES-1:0][CLIENT_BITS-1:0] candidate_client;
  logic [CANDIDATES-1:0][COUNT_LIMIT-1:0] candidate_level;
  logic [CANDIDATES-1:0] candidate_fault;
  logic [CANDIDATES-1:0][EPOCH_BITS-1:0] candidate_epoch;
  logic [CANDIDATES-1:0][BANKS-1:0] candidate_bank;
  logic [CANDIDATES-1:0][COUNT_LIMIT-1:0] candidate_later;
  logic [CANDIDATES-1:0][ROW_BITS-1:0] candidate_row;
  logic [CANDIDATES-1:0][ROW_BITS-1:0] candidate_next_row;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] candidate_match;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] candidate_follow;
  logic [CANDIDATES-1:0] candidate_own_bank;

  // select the picked clients
  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      candidate_client[k] = '0;
      candidate_fault[k] = 1'b0;
      candidate_epoch[k] = '0;
      for (int c = 0; c < CLIENTS; c++) begin
        candidate_client[k] |= {CLIENT_BITS{pick_q[k][c]}} & CLIENT_BITS'(c);
        candidate_fault[k] |= pick_q[k][c] & ~running[c];
        candidate_epoch[k] |= {EPOCH_BITS{pick_q[k][c]}} & client_epoch[c];
      end
      // find the R2 candidate of the same client, for the bypass
      for (int m = 0; m < CANDIDATES; m++) begin
        candidate_match[k][m] = |(pick_q[k] & candidate_onehot_q[m]);
        candidate_follow[k][m] = candidate_match[k][m] & ~candidate_fault_q[m];
      end
      candidate_own_bank[k] = ~|candidate_follow[k];
    end
  end

  // Each candidate takes its client's context and region first and then works out its count,
  // banks and rows, so that four candidates do the work that sixteen clients did.
  logic [CANDIDATES-1:0] pick_running;
  logic [CANDIDATES-1:0][PACE_BITS-1:0] pick_pace;
  logic [CANDIDATES-1:0][CREDIT_BITS-1:0] pick_credits;
  logic [CANDIDATES-1:0][READABLE_BITS-1:0] pick_readable;
  logic [CANDIDATES-1:0][GRANTS:0] pick_granted_hot;
  logic [CANDIDATES-1:0][2:0] pick_column;
  logic [CANDIDATES-1:0][GRANTS:0] pick_read_hot;
  logic [CANDIDATES-1:0][BANKS-1:0] pick_offset;
  logic [CANDIDATES-1:0][ROW_BITS-1:0] pick_row;
  logic [CANDIDATES-1:0][ROW_BITS-1:0] pick_first_row;
  logic [CANDIDATES-1:0] pick_at_last;
  logic [CANDIDATES-1:0] pick_before_last;
  logic [CANDIDATES-1:0] pick_one_row;

  // A counter loaded at the next edge is counted from its new value,
  // because R2 grants these candidates after the load. The written value
  // is compared once for all candidates, and each candidate then takes
  // that compare or its own.
  logic [CANDIDATES-1:0] pick_load;
  logic [COUNT_LIMIT-1:0] load_above;

  always_comb begin
    for (int x = 0; x < COUNT_LIMIT; x++) begin
      load_above[x] = (credit_load_value > CREDIT_BITS'(x));
    end
  end

  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      pick_running[k] = 1'b0;
      pick_pace[k] = '0;
      pick_credits[k] = '0;
      pick_load[k] = 1'b0;
      pick_readable[k] = '0;
      pick_granted_hot[k] = '0;
      pick_column[k] = '0;
      pick_read_hot[k] = '0;
      pick_offset[k] = '0;
      pick_row[k] = '0;
      pick_first_row[k] = '0;
      pick_at_last[k] = 1'b0;
      pick_before_last[k] = 1'b0;
      pick_one_row[k] = 1'b0;
      for (int c = 0; c < CLIENTS; c++) begin
        pick_running[k] |= pick_q[k][c] & running[c];
        pick_pace[k] |= {PACE_BITS{pick_q[k][c]}} & client_pace[c];
        pick_credits[k] |= {CREDIT_BITS{pick_q[k][c]}} & client_credits[c];
        pick_load[k] |= pick_q[k][c] & credit_load[c];
        pick_readable[k] |= {READABLE_BITS{pick_q[k][c]}} & client_readable[c];
        pick_granted_hot[k] |= {(GRANTS+1){pick_q[k][c]}} & granted_hot_q[c];
        pick_column[k] |= {3{pick_q[k][c]}} & client_read_column[c];
        pick_read_hot[k] |= {(GRANTS+1){pick_q[k][c]}} & granted_read_hot_q[c];
        pick_offset[k][(3 * c) % BANKS] |= pick_q[k][c];
        pick_row[k] |= {ROW_BITS{pick_q[k][c]}} & client_read_row[c];
        pick_first_row[k] |= {ROW_BITS{pick_q[k][c]}} & region_first_row[c];
        pick_at_last[k] |= pick_q[k][c] & client_read_at_last[c];
        pick_before_last[k] |= pick_q[k][c] & client_read_before_last[c];
        pick_one_row[k] |= pick_q[k][c] & region_one_row[c];
      end
    end
  end

  // count each candidate's words at every level, skipping the previous grants
  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      logic [REACH-1:0] pace_above;
      logic [REACH-1:0] credits_above;
      logic [REACH-1:0] readable_above;

      for (int x = 0; x < REACH; x++) begin
        pace_above[x] = (x < COUNT_LIMIT) && (pick_pace[k] >= PACE_BITS'(2 * x + 2));
        if (x >= COUNT_LIMIT) begin
          credits_above[x] = 1'b0;
        end else if (pick_load[k]) begin
          credits_above[x] = load_above[(x < COUNT_LIMIT) ? x : 0];
        end else begin
          credits_above[x] = (pick_credits[k] > CREDIT_BITS'(x));
        end
        readable_above[x] = (pick_readable[k] > READABLE_BITS'(x));
      end
      for (int n = 0; n < COUNT_LIMIT; n++) begin
        logic send_level;
        logic read_level;
        send_level = 1'b0;
        read_level = 1'b0;
        for (int g = 0; g <= GRANTS; g++) begin
          send_level = send_level | (pick_granted_hot[k][g] & pace_above[g+n] & credits_above[g+n]);
          read_level = read_level | (pick_read_hot[k][g] & readable_above[g+n]);
        end
        candidate_level[k][n] = send_level & (!pick_running[k] | read_level);
      end
    end
  end

  // move each candidate's column past the previous reads
  // Column j of client c lies in bank (j + 3c) mod 7.
  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      logic [BANKS-1:0] column_hot;
      logic [BANKS-1:0] column_after;
      logic wrap;
      logic [ROW_BITS-1:0] first_after;
      logic [ROW_BITS-1:0] row_plus_one;
      logic [ROW_BITS-1:0] row_after;
      logic [ROW_BITS-1:0] row_second;

      for (int j = 0; j < BANKS; j++) begin
        column_hot[j] = (pick_column[k] == 3'(j));
      end
      column_after = '0;
      wrap = 1'b0;
      for (int g = 0; g <= GRANTS; g++) begin
        for (int j = 0; j < BANKS; j++) begin
          column_after[(j + g) % BANKS] |= pick_read_hot[k][g] & column_hot[j];
          wrap = wrap | (pick_read_hot[k][g] & column_hot[j] & (j + g >= BANKS));
        end
      end
      candidate_bank[k] = '0;
      candidate_later[k] = '0;
      for (int j = 0; j < BANKS; j++) begin
        for (int offset = 0; offset < BANKS; offset++) begin
          candidate_bank[k][(j + offset) % BANKS] |= column_after[j] & pick_offset[k][offset];
        end
        for (int n = 0; n < COUNT_LIMIT; n++) begin
          if (j + n >= BANKS) begin
            candidate_later[k][n] |= column_after[j];
          end
        end
      end

      // rows of this lap and the next
      first_after = pick_one_row[k] ? pick_first_row[k] : pick_first_row[k] + 1'b1;
      row_plus_one = pick_row[k] + 1'b1;
      if (pick_at_last[k]) begin
        row_after = pick_first_row[k];
        row_second = first_after;
      end else if (pick_before_last[k]) begin
        row_after = row_plus_one;
        row_second = pick_first_row[k];
      end else begin
        row_after = row_plus_one;
        row_second = pick_row[k] + ROW_BITS'(2);
      end
      candidate_row[k] = wrap ? row_after : pick_row[k];
      candidate_next_row[k] = wrap ? row_second : row_after;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_onehot_q <= '0;
      candidate_level_q <= '0;
      candidate_match_q <= '0;
      candidate_follow_q <= '0;
      candidate_own_bank_q <= '1;
    end else begin
      candidate_onehot_q <= pick_q;
      candidate_level_q <= candidate_level;
      candidate_match_q <= candidate_match;
      candidate_follow_q <= candidate_follow;
      candidate_own_bank_q <= candidate_own_bank;
    end
  end

  always_ff @(posedge clk) begin
    candidate_client_q <= candidate_client;
    candidate_fault_q <= candidate_fault;
    candidate_epoch_q <= candidate_epoch;
    candidate_bank_q <= candidate_bank;
    candidate_later_q <= candidate_later;
    candidate_row_q <= candidate_row;
    candidate_next_row_q <= candidate_next_row;
  end

  // ---------------------------------------------------------------------
  // R2, grant
  // ---------------------------------------------------------------------

  // R2 registers the bank after each reading candidate's grants. A
  // candidate that follows it in the next cycle starts there, which keeps
  // the bypass off the bank lookups.
  hot_t [CANDIDATES-1:0] last_grant_hot_q;
  hot_t [CANDIDATES-1:0] last_read_hot_q;
  logic [CANDIDATES-1:0][BANKS-1:0] last_end_bank_q;

  hot_t [CANDIDATES-1:0] bypass_hot;
  hot_t [CANDIDATES-1:0] bypass_read_hot;
  logic [CANDIDATES-1:0][BANKS-1:0] first_bank;
  count_t [CANDIDATES-1:0] need;
  logic [CANDIDATES-1:0][GRANTS-1:0] word_free;
  logic [CANDIDATES-1:0][GRANTS-1:0][BANK_BITS-1:0] word_bank_number;
  logic [CANDIDATES-1:0][GRANTS-1:0] word_later;
  count_t [CANDIDATES-1:0] own_run;

  // bypass the last grants
  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      bypass_hot[k] = '0;
      bypass_read_hot[k] = '0;
      bypass_hot[k][0] = ~|candidate_match_q[k];
      bypass_read_hot[k][0] = ~|candidate_match_q[k];
      first_bank[k] = '0;
      for (int m = 0; m < CANDIDATES; m++) begin
        bypass_hot[k] |= {(GRANTS+1){candidate_match_q[k][m]}} & last_grant_hot_q[m];
        bypass_read_hot[k] |= {(GRANTS+1){candidate_match_q[k][m]}} & last_read_hot_q[m];
        first_bank[k] |= {BANKS{candidate_follow_q[k][m]}} & last_end_bank_q[m];
      end
      first_bank[k] |= {BANKS{candidate_own_bank_q[k]}} & candidate_bank_q[k];

      // next words
      for (int j = 0; j < GRANTS; j++) begin
        need[k][j] = 1'b0;
        word_later[k][j] = 1'b0;
        for (int i = 0; i <= GRANTS; i++) begin
          need[k][j] = need[k][j] | (bypass_hot[k][i] & candidate_level_q[k][i+j]);
          word_later[k][j] = word_later[k][j] | (bypass_read_hot[k][i] & candidate_later_q[k][i+j]);
        end
        word_free[k][j] = 1'b1;
        word_bank_number[k][j] = '0;
        for (int b = 0; b < BANKS; b++) begin
          word_free[k][j] = word_free[k][j] & ~(first_bank[k][(b + BANKS - j) % BANKS] & write_mask[b]);
          word_bank_number[k][j] |= {BANK_BITS{first_bank[k][(b + BANKS - j) % BANKS]}} & BANK_BITS'(b);
        end
      end

      // hold the lead to its plan
      if (k == 0) begin
        need[k] = need[k] & plan_r2_hot_q;
      end

      // longest run on its own
      for (int j = 0; j < GRANTS; j++) begin
        own_run[k][j] = need[k][j];
        for (int w = 0; w <= j; w++) begin
          own_run[k][j] = own_run[k][j] & (candidate_fault_q[k] | word_free[k][w]);
        end
      end
    end
  end

  assign plan_miss = plan_r2_q && (own_run[0] != plan_r2_hot_q);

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
  // candidates. The path that the earlier grants take then selects it in
  // one step, so that the four candidates do not form a serial chain.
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

  // path3[a][b][e]: the first three candidates are granted a, b and e words
  count_t [CANDIDATES-1:0] granted;
  hot_t [CANDIDATES-1:0] granted_hot;
  logic [GRANTS:0][GRANTS:0] path2;
  logic [GRANTS:0][GRANTS:0][GRANTS:0] path3;

  // select the grants in candidate order
  always_comb begin
    granted = '0;
    granted_hot = '0;
    path2 = '0;
    path3 = '0;
    granted[0] = own_run[0];
    granted_hot[0] = count_onehot(own_run[0]);
    for (int a = 0; a <= GRANTS; a++) begin
      hot_t second_hot;
      second_hot = count_onehot(second_choice[a]);
      granted[1] |= {GRANTS{granted_hot[0][a]}} & second_choice[a];
      granted_hot[1] |= {(GRANTS+1){granted_hot[0][a]}} & second_hot;
      for (int b = 0; a + b <= GRANTS; b++) begin
        hot_t third_hot;
        path2[a][b] = granted_hot[0][a] & second_hot[b];
        third_hot = count_onehot(third_choice[a][b]);
        granted[2] |= {GRANTS{path2[a][b]}} & third_choice[a][b];
        granted_hot[2] |= {(GRANTS+1){path2[a][b]}} & third_hot;
        for (int e = 0; a + b + e <= GRANTS; e++) begin
          path3[a][b][e] = path2[a][b] & third_hot[e];
          granted[3] |= {GRANTS{path3[a][b][e]}} & fourth_choice[a][b][e];
          granted_hot[3] |= {(GRANTS+1){path3[a][b][e]}} & count_onehot(fourth_choice[a][b][e]);
        end
      end
    end
  end

  // Grants fill the pair slots in candidate order, so each path fixes the
  // owner of every slot. Slots past the last grant are not valid, and
  // their contents do not matter.
  logic [GRANTS-1:0] slot_valid;
  logic [GRANTS-1:0][CLIENT_BITS-1:0] slot_client;
  logic [GRANTS-1:0] slot_fault;
  logic [GRANTS-1:0][BANK_BITS-1:0] slot_bank;
  logic [GRANTS-1:0][ROW_BITS-1:0] slot_row;
  logic [CANDIDATES-1:0][GRANTS-1:0][ROW_BITS-1:0] word_row;

  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      for (int w = 0; w < GRANTS; w++) begin
        word_row[k][w] = word_later[k][w] ? candidate_next_row_q[k] : candidate_row_q[k];
      end
    end
  end

  always_comb begin
    slot_valid = '0;
    slot_client = '0;
    slot_fault = '0;
    slot_bank = '0;
    slot_row = '0;
    for (int a = 0; a <= GRANTS; a++) begin
      for (int b = 0; a + b <= GRANTS; b++) begin
        for (int e = 0; a + b + e <= GRANTS; e++) begin
          for (int s = 0; s < GRANTS; s++) begin
            int k;
            int w;
            logic taken;
            if (s < a) begin
              k = 0;
              w = s;
            end else if (s < a + b) begin
              k = 1;
              w = s - a;
            end else if (s < a + b + e) begin
              k = 2;
              w = s - a - b;
            end else begin
              k = 3;
              w = s - a - b - e;
            end
            taken = path3[a][b][e] & ((k < 3) ? 1'b1 : fourth_choice[a][b][e][w]);
            slot_valid[s] = slot_valid[s] | taken;
            slot_client[s] |= {CLIENT_BITS{path3[a][b][e]}} & candidate_client_q[k];
            slot_fault[s] = slot_fault[s] | (path3[a][b][e] & candidate_fault_q[k]);
            slot_bank[s] |= {BANK_BITS{path3[a][b][e]}} & word_bank_number[k][w];
            slot_row[s] |= {ROW_BITS{path3[a][b][e]}} & word_row[k][w];
          end
        end
      end
    end
  end

  // count the grants of each client
  logic [CLIENTS-1:0][GRANT_COUNT_BITS-1:0] count_next;
  logic [CLIENTS-1:0][GRANT_COUNT_BITS-1:0] read_count_next;
  logic [CLIENTS-1:0][EPOCH_BITS-1:0] epoch_next;
  logic [CLIENTS-1:0][GRANTS:0] count_hot_next;
  logic [CLIENTS-1:0][GRANTS:0] read_hot_next;

  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      count_next[c] = '0;
      read_count_next[c] = '0;
      epoch_next[c] = '0;
      count_hot_next[c] = '0;
      read_hot_next[c] = '0;
      count_hot_next[c][0] = 1'b1;
      read_hot_next[c][0] = 1'b1;
      for (int k = 0; k < CANDIDATES; k++) begin
        count_next[c] |= {GRANT_COUNT_BITS{candidate_onehot_q[k][c]}} & count_binary(granted[k]);
        read_count_next[c] |= {GRANT_COUNT_BITS{candidate_onehot_q[k][c] & ~candidate_fault_q[k]}} & count_binary(granted[k]);
        epoch_next[c] |= {EPOCH_BITS{candidate_onehot_q[k][c]}} & candidate_epoch_q[k];
        count_hot_next[c][GRANTS:1] |= {GRANTS{candidate_onehot_q[k][c]}} & granted_hot[k][GRANTS:1];
        read_hot_next[c][GRANTS:1] |= {GRANTS{candidate_onehot_q[k][c] & ~candidate_fault_q[k]}} & granted_hot[k][GRANTS:1];
        count_hot_next[c][0] = count_hot_next[c][0] & ~(candidate_onehot_q[k][c] & ~granted_hot[k][0]);
        read_hot_next[c][0] = read_hot_next[c][0] & ~(candidate_onehot_q[k][c] & ~candidate_fault_q[k] & ~granted_hot[k][0]);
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
      granted_hot_q <= {CLIENTS{hot_t'(1)}};
      granted_read_hot_q <= {CLIENTS{hot_t'(1)}};
      last_grant_hot_q <= {CANDIDATES{hot_t'(1)}};
      last_read_hot_q <= {CANDIDATES{hot_t'(1)}};
    end else begin
      grant_valid <= slot_valid;
      grant_count <= count_next;
      grant_read_count <= read_count_next;
      grant_epoch <= epoch_next;
      granted_hot_q <= count_hot_next;
      granted_read_hot_q <= read_hot_next;
      last_grant_hot_q <= granted_hot;
      for (int k = 0; k < CANDIDATES; k++) begin
        last_read_hot_q[k] <= candidate_fault_q[k] ? hot_t'(1) : granted_hot[k];
      end
    end
  end

  // bank after the grants
  always_ff @(posedge clk) begin
    for (int k = 0; k < CANDIDATES; k++) begin
      last_end_bank_q[k] <= '0;
      for (int i = 0; i <= GRANTS; i++) begin
        for (int b = 0; b < BANKS; b++) begin
          if (granted_hot[k][i]) begin
            last_end_bank_q[k][(b + i) % BANKS] <= first_bank[k][b];
          end
        end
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
  // After a credit load the previous cycle's grants may exceed the loaded
  // value, and the context then floors its counter at 0.
  logic [CLIENTS-1:0] credit_load_q;
  logic [CLIENTS-1:0] credit_load_q2;

  always_ff @(posedge clk) begin
    credit_load_q <= rst_n ? credit_load : '0;
    credit_load_q2 <= rst_n ? credit_load_q : '0;
  end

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
        assert ((9'(pending) <= 9'(client_credits[c])) || (credit_load_q[c] && count_next[c] == '0))
          else $error("client %0d granted %0d words beyond its %0d credits", c, pending, client_credits[c]);
        assert (pending_reads <= 5'(client_readable[c]))
          else $error("client %0d read %0d words beyond its %0d readable words", c, pending_reads, client_readable[c]);
      end
      for (int c = 1; c < CLIENTS; c++) begin
        assert (!behind_mask_q[c-1] || behind_mask_q[c])
          else $error("the behind priority mask is not a suffix");
        assert (!priority_mask_q[c-1] || priority_mask_q[c])
          else $error("the priority mask is not a suffix");
      end
      assert (!plan_miss || candidate_fault_q[0] || |(candidate_onehot_q[0] & (credit_load | credit_load_q | credit_load_q2)))
        else $error("lead client %0d granted %0d words against %0d planned", candidate_client_q[0],
                    count_binary(own_run[0]), count_binary(plan_r2_hot_q));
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
