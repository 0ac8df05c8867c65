-- Gurk-TLB miss-merge protocol, message level
--
-- Two ports (two parking words on port 0, one on port 1), one bank with one set of two ways,
-- three blocks of two subpages, and a miss-merge table of two entries. A bank operation (lookup,
-- fill write, set invalidate) is atomic and puts its result at the tail of one ordered channel,
-- which is also the miss queue. Every message that reaches a state that does not expect it is
-- an error.

const
  REQUESTERS: 3;
  CREDITS: 1;
  CHANGES: 2;
  QUEUE_MAX: 6;
  BANK_QUEUE_MAX: 3;
  INFLIGHT_MAX: 4;

type
  port_t: 0..1;
  requester_id_t: scalarset(REQUESTERS);
  entry_t: scalarset(2);
  way_t: scalarset(2);
  block_t: 0..2;
  sub_t: 0..1;
  ctx_t: 0..1;

  -- 0 is not valid in the bank and in a fill, and unmapped in the page table
  value_t: 0..2;

  location_t: enum {
    R_ABSENT,
    R_IDLE,
    R_LOOKUP,
    R_MISS_QUEUE,
    R_PARKED,
    R_READOUT,
    R_RETRY,
    R_OVERFLOW
  };

  source_t: enum { SRC_NEW, SRC_REPLAY, SRC_RETRY };

  entry_state_t: enum {
    E_FREE,
    E_WALKING,
    E_READ_PENDING,
    E_READING,
    E_DRAINING
  };

  requester_t: record
    port: port_t;
    location: location_t;
    block: block_t;
    sub: sub_t;
    allowed: array[value_t] of boolean;
    source: source_t;
    may_fault: boolean;
    entry: entry_t;
    late: boolean;
    before_fill: boolean;
  end;

  entry_rec_t: record
    state: entry_state_t;
    block: block_t;
    walked: sub_t;
    stale: boolean;
    written: boolean;
    rearm: boolean;
    rearm_sub: sub_t;
    inflight: 0..INFLIGHT_MAX;
    replays: 0..REQUESTERS;
  end;

  way_rec_t: record
    valid: boolean;
    block: block_t;
    sub: array[sub_t] of value_t;
  end;

  message_kind_t: enum { MSG_MISS, MSG_FILL_DONE };

  message_t: record
    kind: message_kind_t;
    requester: requester_id_t;
    block: block_t;
    written: boolean;
  end;

  command_kind_t: enum { CMD_FILL, CMD_SET_INVALIDATE };

  command_t: record
    kind: command_kind_t;
    block: block_t;
    word: array[sub_t] of value_t;
    stale: boolean;
    ctx: ctx_t;
  end;

  walker_state_t: enum { W_IDLE, W_FILL };

  walker_rec_t: record
    state: walker_state_t;
    sub: sub_t;
    word: array[sub_t] of value_t;
  end;

  invalidate_state_t: enum { I_IDLE, I_SWEEP };

var
  page_table: array[block_t] of array[sub_t] of value_t;
  changes_left: 0..CHANGES;
  invalidate: invalidate_state_t;
  changed_block: block_t;
  changed_sub: sub_t;
  changed_old: value_t;

  requesters: array[requester_id_t] of requester_t;
  credit: array[port_t] of 0..CREDITS;
  response_buffer: array[port_t] of 0..CREDITS;
  stalled: array[port_t] of boolean;

  entries: array[entry_t] of entry_rec_t;
  queue: array[0..QUEUE_MAX-1] of message_t;
  queue_length: 0..QUEUE_MAX;

  ways: array[way_t] of way_rec_t;
  bank_queue: array[0..BANK_QUEUE_MAX-1] of command_t;
  bank_queue_length: 0..BANK_QUEUE_MAX;

  walker: array[block_t] of walker_rec_t;

-- address helpers

function ctx_of(block: block_t): ctx_t;
begin
  if block = 2 then
    return 1;
  end;
  return 0;
end;

function overflow_empty(): boolean;
begin
  return forall r: requester_id_t do
    requesters[r].location != R_OVERFLOW
  end;
end;

function entry_free(): boolean;
begin
  return exists e: entry_t do entries[e].state = E_FREE end;
end;

function reading_busy(): boolean;
begin
  return exists e: entry_t do entries[e].state = E_READING end;
end;

-- requester bookkeeping

procedure clear_requester(r: requester_id_t);
var
  p: port_t;
begin
  p := requesters[r].port;
  undefine requesters[r];
  requesters[r].port := p;
  requesters[r].location := R_IDLE;
end;

procedure free_entry(e: entry_t);
begin
  undefine entries[e];
  entries[e].state := E_FREE;
end;

procedure send_walk(e: entry_t; s: sub_t);
var
  b: block_t;
begin
  b := entries[e].block;
  if walker[b].state != W_IDLE then
    error "walk for a block whose walk is outstanding";
  end;
  -- the walker reads the page table as the walk leaves, the earliest and so the stalest read
  walker[b].state := W_FILL;
  walker[b].sub := s;
  for t: sub_t do
    walker[b].word[t] := page_table[b][t];
  end;
  entries[e].state := E_WALKING;
  entries[e].walked := s;
  entries[e].stale := false;
  undefine entries[e].written;
  undefine entries[e].rearm;
  undefine entries[e].rearm_sub;
end;

procedure link(r: requester_id_t; e: entry_t; late: boolean);
begin
  requesters[r].location := R_PARKED;
  requesters[r].entry := e;
  requesters[r].late := late;
  undefine requesters[r].source;
  undefine requesters[r].may_fault;
  undefine requesters[r].before_fill;
end;

-- a drained entry walks again for its first re-armed subpage, or is freed
procedure settle(e: entry_t);
begin
  if entries[e].state = E_DRAINING & entries[e].inflight = 0 then
    if entries[e].rearm then
      send_walk(e, entries[e].rearm_sub);
    else
      free_entry(e);
    end;
  end;
end;

-- a miss on an entry that exists: merge while it walks, otherwise re-arm it
procedure park_on(r: requester_id_t; e: entry_t);
var
  s: sub_t;
begin
  s := requesters[r].sub;
  switch entries[e].state
  case E_WALKING:
    link(r, e, false);
  case E_READ_PENDING:
    link(r, e, true);
  case E_READING, E_DRAINING:
    link(r, e, false);
    if !entries[e].rearm then
      entries[e].rearm := true;
      entries[e].rearm_sub := s;
    end;
    settle(e);
  else
    error "miss parked on a free entry";
  endswitch;
end;

-- a new or retried miss, or an overflow requester looked up again
procedure place_miss(r: requester_id_t; from_overflow: boolean);
var
  b: block_t;
  placed: boolean;
begin
  b := requesters[r].block;
  placed := false;
  for e: entry_t do
    if !placed & entries[e].state != E_FREE & entries[e].block = b then
      park_on(r, e);
      placed := true;
    end;
  end;
  if !placed & (from_overflow | overflow_empty()) then
    for e: entry_t do
      if !placed & entries[e].state = E_FREE then
        entries[e].block := b;
        entries[e].inflight := 0;
        link(r, e, false);
        send_walk(e, requesters[r].sub);
        placed := true;
      end;
    end;
  end;
  if !placed then
    requesters[r].location := R_OVERFLOW;
    undefine requesters[r].source;
    undefine requesters[r].may_fault;
    undefine requesters[r].before_fill;
    undefine requesters[r].entry;
    undefine requesters[r].late;
  end;
end;

-- the readout takes the whole list, and a list is never empty when its fill is done
procedure start_readout(e: entry_t);
begin
  if !exists r: requester_id_t do
       requesters[r].location = R_PARKED & requesters[r].entry = e
     end then
    error "fill done for an entry without requesters";
  end;
  entries[e].state := E_READING;
  entries[e].rearm := false;
  entries[e].replays := 0;
  for r: requester_id_t do
    if requesters[r].location = R_PARKED & requesters[r].entry = e then
      requesters[r].location := R_READOUT;
    end;
  end;
end;

procedure end_readout(e: entry_t);
var
  started: boolean;
begin
  if !entries[e].rearm & exists r: requester_id_t do
       requesters[r].location = R_PARKED & requesters[r].entry = e
     end then
    error "requester parked on a reading entry without a re-arm";
  end;
  entries[e].state := E_DRAINING;
  undefine entries[e].written;
  undefine entries[e].replays;
  settle(e);
  started := false;
  for f: entry_t do
    if !started & entries[f].state = E_READ_PENDING then
      start_readout(f);
      started := true;
    end;
  end;
end;

procedure respond(r: requester_id_t; value: value_t);
var
  e: entry_t;
  p: port_t;
begin
  if !requesters[r].allowed[value] then
    error "response does not match the page table after the request";
  end;
  if requesters[r].source = SRC_REPLAY then
    e := requesters[r].entry;
    if entries[e].state = E_FREE | entries[e].inflight = 0 then
      error "replay response for an entry without replays in flight";
    end;
    entries[e].inflight := entries[e].inflight - 1;
    settle(e);
  end;
  p := requesters[r].port;
  response_buffer[p] := response_buffer[p] + 1;
  clear_requester(r);
end;

procedure enqueue(m: message_t);
begin
  if queue_length = QUEUE_MAX then
    error "miss queue overflow";
  end;
  queue[queue_length] := m;
  queue_length := queue_length + 1;
end;

procedure dequeue();
begin
  for i: 0..QUEUE_MAX-2 do
    queue[i] := queue[i+1];
  end;
  undefine queue[QUEUE_MAX-1];
  queue_length := queue_length - 1;
end;

procedure bank_pop();
begin
  for i: 0..BANK_QUEUE_MAX-2 do
    bank_queue[i] := bank_queue[i+1];
  end;
  undefine bank_queue[BANK_QUEUE_MAX-1];
  bank_queue_length := bank_queue_length - 1;
end;

procedure fill_written(b: block_t);
var
  m: message_t;
begin
  -- order check: every miss of this block already in the channel read the set before this write
  for r: requester_id_t do
    if requesters[r].location = R_MISS_QUEUE & requesters[r].block = b then
      requesters[r].before_fill := true;
    end;
  end;
  undefine m;
  m.kind := MSG_FILL_DONE;
  m.block := b;
  m.written := true;
  enqueue(m);
end;

-- ports

-- requests go to both subpages of block 0 and to subpage 0 of blocks 1 and 2
ruleset r: requester_id_t; b: block_t; s: sub_t do
  rule "port sends a request"
    requesters[r].location = R_IDLE & credit[requesters[r].port] > 0 & (b = 0 | s = 0)
  ==>
  begin
    credit[requesters[r].port] := credit[requesters[r].port] - 1;
    requesters[r].location := R_LOOKUP;
    requesters[r].block := b;
    requesters[r].sub := s;
    requesters[r].source := SRC_NEW;
    requesters[r].may_fault := false;
    for v: value_t do
      requesters[r].allowed[v] := false;
    end;
    requesters[r].allowed[page_table[b][s]] := true;
    if invalidate != I_IDLE & changed_block = b & changed_sub = s then
      requesters[r].allowed[changed_old] := true;
    end;
  end;
end;

ruleset p: port_t do
  rule "cluster takes a response"
    response_buffer[p] > 0 & !stalled[p]
  ==>
  begin
    response_buffer[p] := response_buffer[p] - 1;
    credit[p] := credit[p] + 1;
  end;
end;

-- bank

ruleset r: requester_id_t do
  rule "bank looks up"
    requesters[r].location = R_LOOKUP
  ==>
  var
    found: boolean;
    value: value_t;
    m: message_t;
  begin
    found := false;
    value := 0;
    for w: way_t do
      if ways[w].valid & ways[w].block = requesters[r].block then
        found := true;
        value := ways[w].sub[requesters[r].sub];
      end;
    end;
    if found & value != 0 then
      respond(r, value);
    elsif found & requesters[r].may_fault then
      respond(r, 0);
    else
      credit[requesters[r].port] := credit[requesters[r].port] + 1;
      requesters[r].location := R_MISS_QUEUE;
      requesters[r].before_fill := false;
      undefine requesters[r].may_fault;
      if requesters[r].source != SRC_REPLAY then
        undefine requesters[r].entry;
      end;
      undefine m;
      m.kind := MSG_MISS;
      m.requester := r;
      enqueue(m);
    end;
  end;
end;

rule "bank writes a fill over its own block or drops a stale one"
  bank_queue_length > 0 & bank_queue[0].kind = CMD_FILL
  & (bank_queue[0].stale
     | exists w: way_t do ways[w].valid & ways[w].block = bank_queue[0].block end)
==>
var
  m: message_t;
  b: block_t;
  any: boolean;
begin
  b := bank_queue[0].block;
  if bank_queue[0].stale then
    undefine m;
    m.kind := MSG_FILL_DONE;
    m.block := b;
    m.written := false;
    enqueue(m);
  else
    any := exists s: sub_t do bank_queue[0].word[s] != 0 end;
    for w: way_t do
      if ways[w].valid & ways[w].block = b & any then
        for s: sub_t do
          if bank_queue[0].word[s] != 0 then
            ways[w].sub[s] := bank_queue[0].word[s];
          end;
        end;
      end;
    end;
    fill_written(b);
  end;
  bank_pop();
end;

ruleset w: way_t do
  rule "bank replaces a way with a fill"
    bank_queue_length > 0 & bank_queue[0].kind = CMD_FILL & !bank_queue[0].stale
    & !exists v: way_t do ways[v].valid & ways[v].block = bank_queue[0].block end
  ==>
  var
    b: block_t;
  begin
    b := bank_queue[0].block;
    ways[w].valid := true;
    ways[w].block := b;
    ways[w].sub := bank_queue[0].word;
    fill_written(b);
    bank_pop();
  end;
end;

rule "bank clears a context in the set"
  bank_queue_length > 0 & bank_queue[0].kind = CMD_SET_INVALIDATE
==>
begin
  if invalidate != I_SWEEP then
    error "set invalidate without an invalidate in progress";
  end;
  for w: way_t do
    if ways[w].valid & ctx_of(ways[w].block) = bank_queue[0].ctx then
      undefine ways[w];
      ways[w].valid := false;
    end;
  end;
  bank_pop();
  invalidate := I_IDLE;
  undefine changed_block;
  undefine changed_sub;
  undefine changed_old;
end;

-- miss-merge table

rule "table takes a miss"
  queue_length > 0 & queue[0].kind = MSG_MISS
==>
var
  r: requester_id_t;
  e: entry_t;
begin
  r := queue[0].requester;
  dequeue();
  if requesters[r].location != R_MISS_QUEUE then
    error "miss from a requester that is not in the queue";
  end;
  if requesters[r].source = SRC_REPLAY then
    e := requesters[r].entry;
    if (entries[e].state != E_READING & entries[e].state != E_DRAINING)
       | entries[e].block != requesters[r].block | entries[e].inflight = 0 then
      error "replay miss for an entry that did not replay it";
    end;
    entries[e].inflight := entries[e].inflight - 1;
    park_on(r, e);
  else
    place_miss(r, false);
  end;
end;

rule "table takes a fill done"
  queue_length > 0 & queue[0].kind = MSG_FILL_DONE
==>
var
  b: block_t;
  written: boolean;
  found: boolean;
begin
  b := queue[0].block;
  written := queue[0].written;
  dequeue();
  for r: requester_id_t do
    if requesters[r].location = R_MISS_QUEUE & requesters[r].block = b
       & requesters[r].before_fill then
      error "fill done overtook an older miss";
    end;
  end;
  found := false;
  for e: entry_t do
    if entries[e].state = E_WALKING & entries[e].block = b then
      entries[e].state := E_READ_PENDING;
      entries[e].written := written;
      found := true;
      if !reading_busy() then
        start_readout(e);
      end;
    end;
  end;
  if !found then
    error "fill done without a walking entry";
  end;
end;

-- the allocator takes a replay when its port has a credit, and rejects it to the retry list
-- otherwise
ruleset r: requester_id_t do
  rule "readout replays a requester"
    requesters[r].location = R_READOUT
  ==>
  var
    e: entry_t;
    may_fault: boolean;
  begin
    e := requesters[r].entry;
    if entries[e].state != E_READING then
      error "readout of an entry that is not reading";
    end;
    may_fault := entries[e].written & requesters[r].sub = entries[e].walked
                 & !requesters[r].late;
    -- bounded progress: a readout presents each parked requester once
    if entries[e].replays = REQUESTERS then
      error "readout presents more replays than there are parking words";
    end;
    entries[e].replays := entries[e].replays + 1;
    if credit[requesters[r].port] > 0 then
      if entries[e].inflight = INFLIGHT_MAX then
        error "in-flight count overflow";
      end;
      credit[requesters[r].port] := credit[requesters[r].port] - 1;
      entries[e].inflight := entries[e].inflight + 1;
      requesters[r].location := R_LOOKUP;
      requesters[r].source := SRC_REPLAY;
      requesters[r].may_fault := may_fault;
      undefine requesters[r].late;
    else
      requesters[r].location := R_RETRY;
      undefine requesters[r].entry;
      undefine requesters[r].late;
    end;
    if !exists q: requester_id_t do
         requesters[q].location = R_READOUT & requesters[q].entry = e
       end then
      end_readout(e);
    end;
  end;

  rule "retry list issues a lookup"
    requesters[r].location = R_RETRY & credit[requesters[r].port] > 0
  ==>
  begin
    credit[requesters[r].port] := credit[requesters[r].port] - 1;
    requesters[r].location := R_LOOKUP;
    requesters[r].source := SRC_RETRY;
    requesters[r].may_fault := false;
  end;

  rule "overflow list takes a free entry"
    requesters[r].location = R_OVERFLOW & entry_free()
  ==>
  begin
    place_miss(r, true);
  end;
end;

-- walker and fill forwarding

-- a partial fill leaves out the subpages that were not walked
ruleset b: block_t; partial: boolean do
  rule "crossbar forwards a fill"
    walker[b].state = W_FILL & bank_queue_length < BANK_QUEUE_MAX
  ==>
  var
    found: boolean;
    stale: boolean;
  begin
    found := false;
    stale := false;
    for e: entry_t do
      if entries[e].state = E_WALKING & entries[e].block = b then
        found := true;
        stale := entries[e].stale;
      end;
    end;
    if !found then
      error "fill without a walking entry";
    end;
    undefine bank_queue[bank_queue_length];
    bank_queue[bank_queue_length].kind := CMD_FILL;
    bank_queue[bank_queue_length].block := b;
    for s: sub_t do
      if partial & s != walker[b].sub then
        bank_queue[bank_queue_length].word[s] := 0;
      else
        bank_queue[bank_queue_length].word[s] := walker[b].word[s];
      end;
    end;
    bank_queue[bank_queue_length].stale := stale;
    bank_queue_length := bank_queue_length + 1;
    undefine walker[b];
    walker[b].state := W_IDLE;
  end;
end;

-- software changes a translation and invalidates its context

-- Software changes a translation of block 0 (map, unmap or move) and starts the invalidate of
-- its context. The
-- crossbar marks the context's entries stale in the same step, which loses nothing because the
-- walker reads the page table as the walk leaves.
ruleset s: sub_t; v: value_t do
  rule "software changes the page table and invalidates its context"
    changes_left > 0 & invalidate = I_IDLE & page_table[0][s] != v
    & bank_queue_length < BANK_QUEUE_MAX
  ==>
  var
    c: ctx_t;
  begin
    changed_block := 0;
    changed_sub := s;
    changed_old := page_table[0][s];
    page_table[0][s] := v;
    changes_left := changes_left - 1;
    invalidate := I_SWEEP;
    for r: requester_id_t do
      if requesters[r].location != R_IDLE & requesters[r].location != R_ABSENT
         & requesters[r].block = 0 & requesters[r].sub = s then
        requesters[r].allowed[v] := true;
      end;
    end;
    c := ctx_of(0);
    for e: entry_t do
      if entries[e].state != E_FREE & ctx_of(entries[e].block) = c then
        entries[e].stale := true;
      end;
    end;
    undefine bank_queue[bank_queue_length];
    bank_queue[bank_queue_length].kind := CMD_SET_INVALIDATE;
    bank_queue[bank_queue_length].ctx := c;
    bank_queue_length := bank_queue_length + 1;
  end;
end;

-- counts for the ownership checks

function replays_of(e: entry_t): 0..REQUESTERS;
var
  n: 0..REQUESTERS;
begin
  n := 0;
  for r: requester_id_t do
    if (requesters[r].location = R_LOOKUP | requesters[r].location = R_MISS_QUEUE)
       & requesters[r].source = SRC_REPLAY & requesters[r].entry = e then
      n := n + 1;
    end;
  end;
  return n;
end;

function lookups_of(p: port_t): 0..REQUESTERS;
var
  n: 0..REQUESTERS;
begin
  n := 0;
  for r: requester_id_t do
    if requesters[r].location = R_LOOKUP & requesters[r].port = p then
      n := n + 1;
    end;
  end;
  return n;
end;

function fills_of(b: block_t): 0..QUEUE_MAX+BANK_QUEUE_MAX+1;
var
  n: 0..QUEUE_MAX+BANK_QUEUE_MAX+1;
begin
  n := 0;
  if walker[b].state != W_IDLE then
    n := n + 1;
  end;
  for i: 0..BANK_QUEUE_MAX-1 do
    if i < bank_queue_length then
      if bank_queue[i].kind = CMD_FILL & bank_queue[i].block = b then
        n := n + 1;
      end;
    end;
  end;
  for i: 0..QUEUE_MAX-1 do
    if i < queue_length then
      if queue[i].kind = MSG_FILL_DONE & queue[i].block = b then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- start states, with no port or one port that never takes its responses

procedure initialise();
var
  n: 0..REQUESTERS;
begin
  page_table[0][0] := 1;
  page_table[0][1] := 0;
  page_table[1][0] := 1;
  page_table[1][1] := 2;
  page_table[2][0] := 0;
  page_table[2][1] := 2;
  changes_left := CHANGES;
  invalidate := I_IDLE;
  undefine changed_block;
  undefine changed_sub;
  undefine changed_old;
  -- two parking words on port 0, one on port 1
  n := 0;
  for r: requester_id_t do
    undefine requesters[r];
    requesters[r].location := R_IDLE;
    if n < 2 then
      requesters[r].port := 0;
    else
      requesters[r].port := 1;
    end;
    n := n + 1;
  end;
  for p: port_t do
    credit[p] := CREDITS;
    response_buffer[p] := 0;
    stalled[p] := false;
  end;
  for e: entry_t do
    free_entry(e);
  end;
  undefine queue;
  queue_length := 0;
  for w: way_t do
    undefine ways[w];
    ways[w].valid := false;
  end;
  undefine bank_queue;
  bank_queue_length := 0;
  for b: block_t do
    undefine walker[b];
    walker[b].state := W_IDLE;
  end;
end;

startstate "every port takes its responses"
begin
  initialise();
  changes_left := 0;
end;

-- with a page-table change the run is kept short by one parking word less on port 0
startstate "every port takes its responses and the page table changes"
var
  removed: boolean;
begin
  initialise();
  removed := false;
  for r: requester_id_t do
    if !removed & requesters[r].port = 0 then
      requesters[r].location := R_ABSENT;
      removed := true;
    end;
  end;
end;

ruleset p: port_t do
  startstate "one port never takes its responses"
  begin
    initialise();
    stalled[p] := true;
    changes_left := 0;
  end;
end;

-- ownership

invariant "one entry per block"
  forall e: entry_t do forall f: entry_t do
    (e != f & entries[e].state != E_FREE & entries[f].state != E_FREE)
    -> entries[e].block != entries[f].block
  end end;

invariant "a parked requester belongs to a live entry of its block"
  forall r: requester_id_t do
    (requesters[r].location = R_PARKED | requesters[r].location = R_READOUT)
    -> (entries[requesters[r].entry].state != E_FREE
        & entries[requesters[r].entry].block = requesters[r].block)
  end;

invariant "only the reading entry is read out"
  forall r: requester_id_t do
    requesters[r].location = R_READOUT
    -> entries[requesters[r].entry].state = E_READING
  end;

invariant "one readout at a time"
  forall e: entry_t do forall f: entry_t do
    (e != f & entries[e].state = E_READING) -> entries[f].state != E_READING
  end end;

invariant "in-flight count matches the replays in flight"
  forall e: entry_t do
    entries[e].state != E_FREE -> entries[e].inflight = replays_of(e)
  end;

invariant "credits are conserved"
  forall p: port_t do
    credit[p] + response_buffer[p] + lookups_of(p) = CREDITS
  end;

invariant "a walking entry has exactly one walk or fill on its way"
  forall e: entry_t do
    entries[e].state = E_WALKING -> fills_of(entries[e].block) = 1
  end;

invariant "no walk or fill without a walking entry"
  forall b: block_t do
    fills_of(b) > 0 -> exists e: entry_t do
      entries[e].state = E_WALKING & entries[e].block = b
    end
  end;

-- progress: from every state, every request of a port that takes its responses can be answered

liveness "every accepted request is answered"
  forall p: port_t do
    stalled[p] | forall r: requester_id_t do
      requesters[r].port != p | requesters[r].location = R_IDLE
      | requesters[r].location = R_ABSENT
    end
  end;
