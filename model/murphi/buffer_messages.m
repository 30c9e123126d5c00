-- Shared buffer messages

const
  CLIENTS: 2;
  BANKS: 3;
  REGION: 3;
  QUEUE_DEPTH: 2;
  ACCESS_DEPTH: 2;
  MARK_DEPTH: 2;
  EPOCHS: 2;
  FAULT_CLIENTS: 1;

  -- Planted rule errors, 0 for the design:
  -- 1 the scoreboard takes a mark of any epoch
  -- 2 a fault may wrap the epoch while a word of the epoch it reuses is queued
  -- 3 a write is decided for an earlier SRAM cycle than reads already granted
  PLANTED: 0;

type
  client_t: 0..CLIENTS-1;
  bank_t: 0..BANKS-1;
  offset_t: 0..REGION-1;
  position_t: 0..REGION-1;
  epoch_t: 0..EPOCHS-1;

  word_t: record
    client: client_t;
    offset: offset_t;
    epoch: epoch_t;
    stale: boolean;  -- checker only
  end;

  access_t: record
    write: boolean;
    word: word_t;
  end;

var
  -- client contexts and scoreboards
  epoch: array [client_t] of epoch_t;
  write_offset: array [client_t] of offset_t;
  grant_offset: array [client_t] of offset_t;
  fill: array [client_t] of 0..REGION;
  written: array [client_t] of array [position_t] of boolean;

  -- write queue in age order
  queue: array [0..QUEUE_DEPTH-1] of word_t;
  queue_count: 0..QUEUE_DEPTH;

  -- written marks on their way to the scoreboard
  marks: array [0..MARK_DEPTH-1] of word_t;
  mark_count: 0..MARK_DEPTH;

  -- SRAM accesses in SRAM cycle order, across all banks
  access: array [0..ACCESS_DEPTH-1] of access_t;
  access_count: 0..ACCESS_DEPTH;

  -- checker state, not in the design
  sram: array [client_t] of array [position_t] of word_t;
  out_next: array [client_t] of offset_t;

function bank_of(c: client_t; offset: offset_t): bank_t;
begin
  return (offset + c) % BANKS;
end;

procedure send_access(write: boolean; w: word_t);
begin
  if PLANTED = 3 & write then
    for i := ACCESS_DEPTH-1 to 1 by -1 do
      if i <= access_count then access[i] := access[i - 1]; endif;
    end;
    access[0].write := write;
    access[0].word := w;
  else
    access[access_count].write := write;
    access[access_count].word := w;
  endif;
  access_count := access_count + 1;
end;

procedure restart(c: client_t);
begin
  epoch[c] := (epoch[c] + 1) % EPOCHS;
  write_offset[c] := 0;
  grant_offset[c] := 0;
  fill[c] := 0;
  out_next[c] := 0;
  for p: position_t do written[c][p] := false; end;

  -- mark every word of the old epoch for the checker
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].client = c then queue[i].stale := true; endif;
    endif;
  end;
  for i: 0..MARK_DEPTH-1 do
    if i < mark_count then
      if marks[i].client = c then marks[i].stale := true; endif;
    endif;
  end;
  for i: 0..ACCESS_DEPTH-1 do
    if i < access_count then
      if access[i].word.client = c then access[i].word.stale := true; endif;
    endif;
  end;
  for p: position_t do
    if !isundefined(sram[c][p].client) then sram[c][p].stale := true; endif;
  end;
end;

-- true if the next epoch of c is still carried by a queued word or a mark
function epoch_in_use(c: client_t): boolean;
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].client = c & queue[i].epoch = (epoch[c] + 1) % EPOCHS then return true; endif;
    endif;
  end;
  for i: 0..MARK_DEPTH-1 do
    if i < mark_count then
      if marks[i].client = c & marks[i].epoch = (epoch[c] + 1) % EPOCHS then return true; endif;
    endif;
  end;
  return false;
end;

function fault_allowed(c: client_t): boolean;
begin
  return c < FAULT_CLIENTS & (PLANTED = 2 | !epoch_in_use(c));
end;

-- pairer: a completed word enters the queue, or overflows
ruleset c: client_t do
  rule "enqueue"
    queue_count < QUEUE_DEPTH & (fill[c] < REGION | fault_allowed(c))
  ==>
  begin
    if fill[c] = REGION then
      restart(c);
    else
      queue[queue_count].client := c;
      queue[queue_count].offset := write_offset[c];
      queue[queue_count].epoch := epoch[c];
      queue[queue_count].stale := false;
      queue_count := queue_count + 1;
      write_offset[c] := (write_offset[c] + 1) % REGION;
      fill[c] := fill[c] + 1;
    endif;
  end;
end;

-- underflow
ruleset c: client_t do
  rule "underflow"
    fill[c] = 0 & fault_allowed(c)
  ==>
  begin
    restart(c);
  end;
end;

-- queue: oldest word of a bank leaves, live words are written and marked
ruleset b: bank_t do
  rule "pick"
    access_count < ACCESS_DEPTH & mark_count < MARK_DEPTH
    & exists i: 0..QUEUE_DEPTH-1 do
        i < queue_count & bank_of(queue[i].client, queue[i].offset) = b
      endexists
  ==>
  var
    oldest: 0..QUEUE_DEPTH-1;
    w: word_t;
    found: boolean;
  begin
    found := false;
    for i: 0..QUEUE_DEPTH-1 do
      if !found & i < queue_count then
        if bank_of(queue[i].client, queue[i].offset) = b then
          oldest := i;
          found := true;
        endif;
      endif;
    end;
    w := queue[oldest];
    for i: 0..QUEUE_DEPTH-2 do
      if i >= oldest then queue[i] := queue[i + 1]; endif;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];

    if w.epoch = epoch[w.client] then
      assert !w.stale "stale word matches the epoch";
      send_access(true, w);
      marks[mark_count] := w;
      mark_count := mark_count + 1;
    endif;
  end;
end;

-- scoreboard: a mark arrives, in any order
ruleset i: 0..MARK_DEPTH-1 do
  rule "mark"
    i < mark_count
  ==>
  var
    w: word_t;
  begin
    w := marks[i];
    for j: 0..MARK_DEPTH-2 do
      if j >= i then marks[j] := marks[j + 1]; endif;
    end;
    mark_count := mark_count - 1;
    undefine marks[mark_count];

    -- A fault can land between the pick and the mark, so a mark of an
    -- older epoch is dropped.
    if w.epoch = epoch[w.client] | PLANTED = 1 then
      assert PLANTED = 1 | !w.stale "stale mark matches the epoch";
      assert !written[w.client][w.offset % REGION] "mark of a marked word";
      written[w.client][w.offset % REGION] := true;
    endif;
  end;
end;

-- arbiter: the next word of a client, only inside its readable prefix
ruleset c: client_t do
  rule "grant"
    fill[c] > 0
    & written[c][grant_offset[c] % REGION]
    & access_count < ACCESS_DEPTH
  ==>
  var
    w: word_t;
  begin
    w.client := c;
    w.offset := grant_offset[c];
    w.epoch := epoch[c];
    w.stale := false;
    send_access(false, w);
    written[c][w.offset % REGION] := false;
    grant_offset[c] := (grant_offset[c] + 1) % REGION;
    fill[c] := fill[c] - 1;
  end;
end;

-- SRAM: the oldest access is carried out
rule "sram"
    access_count > 0
  ==>
  var
    a: access_t;
    c: client_t;
    p: position_t;
  begin
    a := access[0];
    for j: 0..ACCESS_DEPTH-2 do access[j] := access[j + 1]; end;
    access_count := access_count - 1;
    undefine access[access_count];

    c := a.word.client;
    p := a.word.offset % REGION;
    if a.write then
      if !isundefined(sram[c][p].client) then
        assert sram[c][p].stale "write over an unread word";
      endif;
      sram[c][p] := a.word;
    else
      assert !isundefined(sram[c][p].client) "read of an unwritten word";
      assert sram[c][p] = a.word "read of the wrong word";

      -- Reads granted before a fault were ordered in their own epoch.
      if !a.word.stale then
        assert a.word.offset = out_next[c] "read out of order";
        out_next[c] := (out_next[c] + 1) % REGION;
      endif;
      undefine sram[c][p];
    endif;
  end;

startstate "reset"
begin
  for c: client_t do
    epoch[c] := 0;
    write_offset[c] := 0;
    grant_offset[c] := 0;
    fill[c] := 0;
    for p: position_t do written[c][p] := false; end;
    out_next[c] := 0;
  end;
  undefine queue;
  queue_count := 0;
  undefine marks;
  mark_count := 0;
  undefine access;
  access_count := 0;
  undefine sram;
end;

invariant "fill matches the offsets"
  forall c: client_t do
    fill[c] % REGION = (write_offset[c] + REGION - grant_offset[c]) % REGION
  end;

liveness "queue, marks and banks drain"
  queue_count = 0 & mark_count = 0 & access_count = 0;

liveness "every live word is granted"
  forall c: client_t do fill[c] = 0 end;
