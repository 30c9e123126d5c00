-- Shared buffer pipeline

const
  CLIENTS: 2;
  BANKS: 3;
  ROWS: 1;
  REGION: 3;
  QUEUE_DEPTH: 3;
  ENQUEUE_MAX: 2;
  WRITE_PORTS: 2;
  GRANTS: 2;
  START: 2;
  EPOCHS: 2;
  PACE_MAX: 2;
  PACE_STEP: 2;

  -- The R1c count saturates at two cycles of grants, because R2 subtracts
  -- up to one cycle of grants from it before granting.
  REQUEST_LIMIT: 4;

  -- Client 0 can fault when FAULT_CLIENTS is 1. The progress run sets it
  -- to 0, since a fault empties a client and would meet every progress
  -- property by itself.
  FAULT_CLIENTS: 1;

  -- Client 1 always has pace and credits to spare, and sends no words
  -- when ACTIVE_CLIENTS is 1.
  PACED_CLIENTS: 1;
  ACTIVE_CLIENTS: 2;

  -- Planted rule errors, 0 for the design:
  -- 1 R2 without the bypass
  -- 2 grant, pick and candidate registers not flushed on a fault
  -- 3 R1c count saturated at one cycle of grants
  -- 4 written mark wins over the fault clear in one edge
  -- 5 R1c without the subtraction of the previous grants
  -- 6 a client requests only with two readable words
  PLANTED: 0;

type
  client_t: 0..CLIENTS-1;
  bank_t: 0..BANKS-1;
  offset_t: 0..REGION-1;
  fill_t: 0..REGION;
  grant_t: 0..GRANTS;
  request_t: 0..REQUEST_LIMIT;
  available_t: 0..GRANTS+1;
  epoch_t: 0..EPOCHS-1;
  pace_t: 0..PACE_MAX;
  level_t: -8..8;
  state_t: enum { filling, running };

  entry_t: record
    client: client_t;
    offset: offset_t;
    epoch: epoch_t;
    current: boolean;
    stale: boolean;  -- checker only
  end;

  candidate_t: record
    client: client_t;
    count: request_t;
  end;

  context_t: record
    state: state_t;
    epoch: epoch_t;
    write_offset: offset_t;
    read_offset: offset_t;
    fill: fill_t;
    pace: pace_t;
    written: array [offset_t] of boolean;
  end;

var
  -- design state
  context: array [client_t] of context_t;
  queue: array [0..QUEUE_DEPTH-1] of entry_t;
  queue_count: 0..QUEUE_DEPTH;
  bank_pointer: bank_t;
  picked: array [0..WRITE_PORTS-1] of entry_t;
  available: array [client_t] of available_t;
  picks: array [0..CLIENTS-1] of client_t;
  candidates: array [0..CLIENTS-1] of candidate_t;
  client_pointer: client_t;
  granted: array [client_t] of grant_t;
  granted_live: array [client_t] of boolean;

  -- checker state, not in the design
  stored: array [client_t] of array [offset_t] of boolean;
  out_next: array [client_t] of offset_t;
  pace_left: array [client_t] of pace_t;
  back_to_back: boolean;
  closed: boolean;

function bank_of(c: client_t; offset: offset_t): bank_t;
begin
  return (offset + c) % BANKS;
end;

function smaller(a: level_t; b: level_t): level_t;
begin
  if a < b then return a; else return b; endif;
end;

function readable(c: client_t): 0..REGION;
var n: 0..REGION;
begin
  n := 0;
  while n < REGION & context[c].written[(context[c].read_offset + n) % REGION] do
    n := n + 1;
  end;
  return n;
end;

-- words enqueued and not yet granted, counting every grant decided so far
function true_fill(c: client_t): level_t;
var pending: grant_t;
begin
  pending := (granted_live[c] ? granted[c] : 0);
  return context[c].fill - pending;
end;

-- Arrival patterns of one cycle: words of client 0, words of client 1, and
-- the client whose words come first in lane order.
function arrivals_of(pattern: 0..6; c: client_t): 0..ENQUEUE_MAX;
begin
  switch pattern
    case 0: return 0;
    case 1: return (c = 0 ? 1 : 0);
    case 2: return (c = 0 ? 2 : 0);
    case 3: return (c = 1 ? 1 : 0);
    case 4: return (c = 1 ? 2 : 0);
    else return 1;
  endswitch;
end;

-- Only client 0 has a pace counter and can underflow.
ruleset pattern: 0..6; add0: 0..PACE_STEP; underflow0: boolean do
rule "cycle"
  (closed -> pattern = 0)
  & queue_count + arrivals_of(pattern, 0) + arrivals_of(pattern, 1) <= QUEUE_DEPTH
  & context[0].pace + add0 <= PACE_MAX
  & (0 >= PACED_CLIENTS -> add0 = 0)
  & (underflow0 -> (0 < FAULT_CLIENTS & context[0].state = running & context[0].fill = 0))
  & (0 >= FAULT_CLIENTS -> context[0].fill - granted[0] + arrivals_of(pattern, 0) <= REGION)
  & context[1].fill - granted[1] + arrivals_of(pattern, 1) <= REGION
  & (1 >= ACTIVE_CLIENTS -> arrivals_of(pattern, 1) = 0)
==>
var
  enqueue: array [client_t] of 0..ENQUEUE_MAX;
  add: array [client_t] of 0..PACE_STEP;
  fault: array [client_t] of boolean;
  busy: array [bank_t] of boolean;
  grants: array [client_t] of grant_t;
  total: grant_t;
  want: 0..REQUEST_LIMIT;
  start: offset_t;
  offset: offset_t;
  c: client_t;
  b: bank_t;
  k: 0..REQUEST_LIMIT;
  n: 0..CLIENTS;
  count: level_t;
  pace_free: level_t;
  ready: level_t;
  next_candidates: array [0..CLIENTS-1] of candidate_t;
  next_available: array [client_t] of available_t;
  next_picks: array [0..CLIENTS-1] of client_t;
  next_picked: array [0..WRITE_PORTS-1] of entry_t;
  ports: 0..WRITE_PORTS;
  taken: array [0..QUEUE_DEPTH-1] of boolean;
  oldest: 0..QUEUE_DEPTH;
  last_bank: bank_t;
  marks: array [client_t] of array [offset_t] of boolean;
  accepted: array [client_t] of 0..ENQUEUE_MAX;
  arrivals: array [0..ENQUEUE_MAX-1] of client_t;
  arrival_count: 0..ENQUEUE_MAX;
  kept: array [0..QUEUE_DEPTH-1] of entry_t;
  kept_count: 0..QUEUE_DEPTH;
  absorbed: grant_t;
  lead: client_t;
begin
  lead := (pattern = 6 ? 1 : 0);
  for i: client_t do
    enqueue[i] := arrivals_of(pattern, i);
    add[i] := 0;
    fault[i] := false;
  end;
  add[0] := add0;
  fault[0] := underflow0;
  back_to_back := false;

  -- take banks written in this SRAM cycle
  for i: bank_t do busy[i] := false; end;
  for i: 0..WRITE_PORTS-1 do
    if !isundefined(picked[i].client) then
      b := bank_of(picked[i].client, picked[i].offset);
      assert !busy[b] "two writes on one bank";
      busy[b] := true;
      if picked[i].stale then
        stored[picked[i].client][picked[i].offset] := false;
      else
        assert !stored[picked[i].client][picked[i].offset] "write over an unread word";
        stored[picked[i].client][picked[i].offset] := true;
      endif;
    endif;
  end;

  -- mark the written words, ignoring an old epoch
  for i: client_t do for p: offset_t do marks[i][p] := false; end; end;
  for i: 0..WRITE_PORTS-1 do
    if !isundefined(picked[i].client) then
      c := picked[i].client;
      if picked[i].epoch = context[c].epoch then
        assert !picked[i].stale "stale mark matches the epoch";
        assert !context[c].written[picked[i].offset] "mark of a marked word";
        marks[c][picked[i].offset] := true;
      endif;
    endif;
  end;

  -- R2: grant runs on free banks
  total := 0;
  for i: client_t do grants[i] := 0; end;
  for i: 0..CLIENTS-1 do
    if !isundefined(candidates[i].client) then
      c := candidates[i].client;
      if PLANTED = 1 then
        want := candidates[i].count;
      elsif candidates[i].count > granted[c] then
        want := candidates[i].count - granted[c];
      else
        want := 0;
      endif;
      if granted_live[c] then
        start := (context[c].read_offset + granted[c]) % REGION;
      else
        start := context[c].read_offset;
      endif;
      k := 0;
      while k < want & total < GRANTS & !busy[bank_of(c, (start + k) % REGION)] do
        offset := (start + k) % REGION;
        b := bank_of(c, offset);
        busy[b] := true;
        assert offset = out_next[c] "read out of order";
        assert stored[c][offset] "read of an unwritten or stale word";
        assert true_fill(c) > k "grant beyond fill";
        assert pace_left[c] > 0 "grant beyond pace or credits";
        pace_left[c] := pace_left[c] - 1;
        stored[c][offset] := false;
        out_next[c] := (offset + 1) % REGION;
        k := k + 1;
        total := total + 1;
      end;
      grants[c] := k;
      if k = GRANTS & granted[c] = GRANTS then
        back_to_back := true;
      endif;
    endif;
  end;

  -- R1c: request counts of the picked clients less the previous grants
  for i: 0..CLIENTS-1 do undefine next_candidates[i]; end;
  n := 0;
  for j: 0..CLIENTS-1 do
    if !isundefined(picks[j]) then
      c := picks[j];
      if context[c].state = running then
        pace_free := context[c].pace;
        ready := readable(c);
        if PLANTED != 5 then
          pace_free := pace_free - granted[c];
          if granted_live[c] then
            ready := ready - granted[c];
          endif;
        endif;
        count := smaller(smaller(pace_free, ready), (PLANTED = 3 ? GRANTS : REQUEST_LIMIT));
        if PLANTED = 6 & ready < 2 then
          count := 0;
        endif;
        if count > 0 then
          next_candidates[n].client := c;
          next_candidates[n].count := count;
          n := n + 1;
        endif;
      endif;
    endif;
  end;

  -- R1b: pick the clients whose flags exceed the previous grants
  for i: 0..CLIENTS-1 do undefine next_picks[i]; end;
  n := 0;
  for j: 0..CLIENTS-1 do
    c := (client_pointer + j) % CLIENTS;
    if available[c] > granted[c] then
      next_picks[n] := c;
      n := n + 1;
    endif;
  end;
  if n > 0 then
    client_pointer := (next_picks[0] + 1) % CLIENTS;
  endif;

  -- R1a: flags of the next cycle, with this cycle's pace added
  for i: client_t do
    next_available[i] := 0;
    if context[i].state = running then
      if i < PACED_CLIENTS then
        pace_free := context[i].pace - granted[i] + add[i];
      else
        pace_free := PACE_MAX;
      endif;
      ready := readable(i);
      if granted_live[i] then
        ready := ready - granted[i];
      endif;
      count := smaller(smaller(pace_free, ready), GRANTS + 1);
      if count > 0 then
        next_available[i] := count;
      endif;
    endif;
  end;

  -- pick writes for the next SRAM cycle
  for i: 0..QUEUE_DEPTH-1 do taken[i] := false; end;
  for i: 0..WRITE_PORTS-1 do undefine next_picked[i]; end;
  ports := 0;
  last_bank := bank_pointer;
  for j: 0..BANKS-1 do
    b := (bank_pointer + j) % BANKS;
    if ports < WRITE_PORTS then
      oldest := QUEUE_DEPTH;
      for i := QUEUE_DEPTH-1 to 0 by -1 do
        if i < queue_count then
          if queue[i].current & bank_of(queue[i].client, queue[i].offset) = b then
            oldest := i;
          endif;
        endif;
      end;
      if oldest < QUEUE_DEPTH then
        taken[oldest] := true;
        last_bank := b;
        next_picked[ports] := queue[oldest];
        ports := ports + 1;
      endif;
    endif;
  end;
  if ports > 0 then
    bank_pointer := (last_bank + 1) % BANKS;
  endif;

  -- compact the queue
  kept_count := 0;
  for i: 0..QUEUE_DEPTH-1 do undefine kept[i]; end;
  for i: 0..QUEUE_DEPTH-1 do
    -- entries of an old epoch are freed here without a write
    if i < queue_count & !taken[i] & queue[i].current then
      kept[kept_count] := queue[i];
      kept_count := kept_count + 1;
    endif;
  end;

  -- enqueue completed words in lane order
  arrival_count := 0;
  for j: 0..CLIENTS-1 do
    c := (lead + j) % CLIENTS;
    for i: 1..ENQUEUE_MAX do
      if i <= enqueue[c] then
        arrivals[arrival_count] := c;
        arrival_count := arrival_count + 1;
      endif;
    end;
  end;
  for i: client_t do accepted[i] := 0; end;
  for i: 0..ENQUEUE_MAX-1 do
    if i < arrival_count then
      c := arrivals[i];
      if !fault[c] then
        if context[c].fill - (granted_live[c] ? granted[c] : 0) + accepted[c] + 1 > REGION then
          fault[c] := true;
        else
          kept[kept_count].client := c;
          kept[kept_count].offset := (context[c].write_offset + accepted[c]) % REGION;
          kept[kept_count].epoch := context[c].epoch;
          kept[kept_count].current := true;
          kept[kept_count].stale := false;
          kept_count := kept_count + 1;
          accepted[c] := accepted[c] + 1;
        endif;
      endif;
    endif;
  end;
  queue := kept;
  queue_count := kept_count;

  -- update the contexts at the clock edge
  for i: client_t do
    absorbed := granted[i];
    if i < PACED_CLIENTS then
      context[i].pace := context[i].pace - absorbed + add[i];
      pace_left[i] := pace_left[i] + add[i];
    else
      context[i].pace := PACE_MAX;
      pace_left[i] := PACE_MAX - grants[i];
    endif;
    if granted_live[i] then
      for m: 1..GRANTS do
        if m <= absorbed then
          context[i].written[(context[i].read_offset + m - 1) % REGION] := false;
        endif;
      end;
      context[i].read_offset := (context[i].read_offset + absorbed) % REGION;
      context[i].fill := context[i].fill - absorbed;
    endif;
    context[i].write_offset := (context[i].write_offset + accepted[i]) % REGION;
    context[i].fill := context[i].fill + accepted[i];
    for p: offset_t do
      if marks[i][p] then context[i].written[p] := true; endif;
    end;
    if context[i].state = filling & context[i].fill >= START then
      context[i].state := running;
    endif;
  end;

  -- fault: new epoch, restart at zero
  for i: client_t do
    if fault[i] then
      context[i].epoch := (context[i].epoch + 1) % EPOCHS;
      context[i].state := filling;
      context[i].write_offset := 0;
      context[i].read_offset := 0;
      context[i].fill := 0;
      for p: offset_t do
        if !(PLANTED = 4 & marks[i][p]) then
          context[i].written[p] := false;
        endif;
        stored[i][p] := false;
      end;
      out_next[i] := 0;
      for q: 0..QUEUE_DEPTH-1 do
        if q < queue_count then
          if queue[q].client = i then
            queue[q].current := false;
            queue[q].stale := true;
          endif;
        endif;
      end;
      for q: 0..WRITE_PORTS-1 do
        if !isundefined(next_picked[q].client) then
          if next_picked[q].client = i then next_picked[q].stale := true; endif;
        endif;
      end;
    endif;
  end;

  -- register the stage results
  for i: client_t do
    granted[i] := grants[i];
    granted_live[i] := !fault[i] | PLANTED = 2;
  end;
  for i: 0..CLIENTS-1 do
    if !isundefined(next_candidates[i].client) then
      if fault[next_candidates[i].client] & PLANTED != 2 then
        undefine next_candidates[i];
      endif;
    endif;
  end;
  for i: 0..CLIENTS-1 do
    if !isundefined(next_picks[i]) then
      if fault[next_picks[i]] & PLANTED != 2 then
        undefine next_picks[i];
      endif;
    endif;
  end;
  for i: client_t do
    if fault[i] then
      next_available[i] := 0;
    endif;
  end;
  -- close gaps left by a flushed candidate or pick
  if isundefined(next_candidates[0].client) & !isundefined(next_candidates[1].client) then
    next_candidates[0] := next_candidates[1];
    undefine next_candidates[1];
  endif;
  if isundefined(next_picks[0]) & !isundefined(next_picks[1]) then
    next_picks[0] := next_picks[1];
    undefine next_picks[1];
  endif;
  candidates := next_candidates;
  available := next_available;
  picks := next_picks;
  picked := next_picked;
end;
end;

-- End the input for good once both clients run, so that the progress run
-- must drain without help. A filling client holds its words until its start
-- threshold, which would never come.
rule "close input"
  FAULT_CLIENTS = 0 & !closed & forall c: client_t do context[c].state = running end
==>
begin
  closed := true;
end;

startstate "reset"
begin
  for c: client_t do
    context[c].state := filling;
    context[c].epoch := 0;
    context[c].write_offset := 0;
    context[c].read_offset := 0;
    context[c].fill := 0;
    context[c].pace := (c < PACED_CLIENTS ? 0 : PACE_MAX);
    for p: offset_t do context[c].written[p] := false; end;
    granted[c] := 0;
    granted_live[c] := true;
    out_next[c] := 0;
    pace_left[c] := context[c].pace;
  end;
  undefine queue;
  queue_count := 0;
  bank_pointer := 0;
  undefine picked;
  undefine candidates;
  undefine picks;
  for c: client_t do available[c] := 0; end;
  client_pointer := 0;
  for c: client_t do for p: offset_t do stored[c][p] := false; end; end;
  back_to_back := false;
  closed := false;
end;

invariant "fill matches the offsets"
  forall c: client_t do
    context[c].fill % REGION = (context[c].write_offset + REGION - context[c].read_offset) % REGION
  end;

invariant "pace register matches the grants"
  forall c: client_t do
    context[c].pace - granted[c] = pace_left[c]
  end;

invariant "no mark outside the unread words"
  forall c: client_t do forall p: offset_t do
    context[c].written[p] ->
      (p + REGION - context[c].read_offset) % REGION < context[c].fill
  end end;

-- Only the full-rate run has the pace and region for two full grants in a
-- row.
cover "one client granted the full width in two consecutive cycles"
  back_to_back | PACE_MAX < 2 * GRANTS;

-- progress properties, checked in the run without faults
liveness "without input, the queue drains and every enqueued word is read"
  closed & queue_count = 0 & forall c: client_t do true_fill(c) = 0 end;
