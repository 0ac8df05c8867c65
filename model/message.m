-- Gurk-TLB miss-merge protocol, message level
--
-- Two ports (two parking words and response credits on port 0, one of each on port 1), one bank
-- with one set of two ways, three blocks of two subpages, and a miss-merge table of two entries.
-- A bank operation (lookup, fill write, set invalidate) is atomic and puts its result at the
-- tail of one ordered channel, which is also the miss queue. Walks wait in the top's station
-- until the walker takes them, and fills, set invalidates and returned walk credits reach the
-- table in one order through the top's fill queue. A command that has passed the table waits in
-- the bank's output register until the bank takes it, which also stands for the bank's own
-- command queue. Every message that reaches a state that does not expect it is an error.

const
  REQUESTERS: 3;
  CREDITS: 2;
  CHANGES: 1;
  UNASKED: 1;
  QUEUE_MAX: 6;
  STATION_MAX: 3;
  FILL_QUEUE_MAX: 3;
  INFLIGHT_MAX: 4;

  -- table rules; false restores the earlier rule, to rerun the counterexample that it fails
  SET_HOLD: true;
  ANSWER_AFTER_TAKE: true;
  MISS_KEEPS_CREDIT: true;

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

  -- sent: the walk waits in the top's station; taken: the walker holds it;
  -- answered: its own fill has passed the table and its fill done has not been taken
  entry_state_t: enum {
    E_FREE,
    E_SENT,
    E_TAKEN,
    E_ANSWERED,
    E_READ_PENDING,
    E_READING,
    E_DRAINING
  };

  -- brought is a ghost for the progress check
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
    brought: boolean;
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
    fault_answer: boolean;
  end;

  way_rec_t: record
    valid: boolean;
    block: block_t;
    sub: array[sub_t] of value_t;
  end;

  -- reply and walked are ghosts: the fill is the walker's answer to a walk of that subpage
  message_kind_t: enum { MSG_MISS, MSG_FILL_DONE };

  message_t: record
    kind: message_kind_t;
    requester: requester_id_t;
    block: block_t;
    written: boolean;
    answer: boolean;
    reply: boolean;
  end;

  command_kind_t: enum { CMD_FILL, CMD_SET_INVALIDATE, CMD_WALK_CREDIT };

  command_t: record
    kind: command_kind_t;
    block: block_t;
    word: array[sub_t] of value_t;
    stale: boolean;
    answer: boolean;
    reply: boolean;
    walked: sub_t;
    ctx: ctx_t;
  end;

  walk_t: record
    block: block_t;
    sub: sub_t;
  end;

  walker_rec_t: record
    held: 0..2;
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

  station: array[0..STATION_MAX-1] of walk_t;
  station_length: 0..STATION_MAX;
  walker: array[block_t] of walker_rec_t;
  unasked_left: 0..UNASKED;

  fill_queue: array[0..FILL_QUEUE_MAX+STATION_MAX-1] of command_t;
  fill_queue_length: 0..FILL_QUEUE_MAX+STATION_MAX;
  output: command_t;
  output_full: boolean;

  ways: array[way_t] of way_rec_t;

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

function walking(e: entry_t): boolean;
begin
  return entries[e].state = E_SENT | entries[e].state = E_TAKEN
         | entries[e].state = E_ANSWERED;
end;

-- from the pass of its answer until it leaves draining, an entry holds its set
function holds_set(e: entry_t): boolean;
begin
  return entries[e].state = E_ANSWERED | entries[e].state = E_READ_PENDING
         | entries[e].state = E_READING | entries[e].state = E_DRAINING;
end;

function waiting(r: requester_id_t): boolean;
begin
  return requesters[r].location != R_IDLE & requesters[r].location != R_ABSENT;
end;

-- A port gets a response credit for each parking word, up to CREDITS. A request holds its
-- credit until its response is taken, so a credit beyond the words could never be used for a
-- request.
function credits_of(p: port_t): 0..CREDITS;
var
  n: 0..CREDITS;
begin
  n := 0;
  for r: requester_id_t do
    if requesters[r].port = p & requesters[r].location != R_ABSENT & n < CREDITS then
      n := n + 1;
    end;
  end;
  return n;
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
begin
  if station_length = STATION_MAX then
    error "walk station overflow";
  end;
  station[station_length].block := entries[e].block;
  station[station_length].sub := s;
  station_length := station_length + 1;
  entries[e].state := E_SENT;
  entries[e].walked := s;
  entries[e].stale := false;
  undefine entries[e].written;
  undefine entries[e].rearm;
  undefine entries[e].rearm_sub;
  undefine entries[e].fault_answer;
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
  case E_SENT, E_TAKEN, E_ANSWERED:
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
  if value = 0
     & !(requesters[r].source = SRC_REPLAY
         & entries[requesters[r].entry].walked = requesters[r].sub
         & entries[requesters[r].entry].fault_answer) then
    error "page fault without a walk of its subpage answered not valid";
  end;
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

procedure fill_queue_push(c: command_t);
begin
  if fill_queue_length = FILL_QUEUE_MAX + STATION_MAX then
    error "fill queue overflow";
  end;
  fill_queue[fill_queue_length] := c;
  fill_queue_length := fill_queue_length + 1;
end;

function commands_queued(): 0..FILL_QUEUE_MAX+STATION_MAX;
var
  n: 0..FILL_QUEUE_MAX+STATION_MAX;
begin
  n := 0;
  for i: 0..FILL_QUEUE_MAX+STATION_MAX-1 do
    if i < fill_queue_length then
      if fill_queue[i].kind != CMD_WALK_CREDIT then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure fill_queue_pop();
begin
  for i: 0..FILL_QUEUE_MAX+STATION_MAX-2 do
    fill_queue[i] := fill_queue[i+1];
  end;
  undefine fill_queue[FILL_QUEUE_MAX+STATION_MAX-1];
  fill_queue_length := fill_queue_length - 1;
end;

procedure output_pop();
begin
  undefine output;
  output_full := false;
end;

procedure fill_done(written: boolean);
var
  m: message_t;
  b: block_t;
begin
  b := output.block;
  -- order check: every miss of this block already in the channel read the set before this
  -- answer's write; fills nobody asked for change no entry, so their order is not checked
  if written & output.answer then
    for r: requester_id_t do
      if requesters[r].location = R_MISS_QUEUE & requesters[r].block = b then
        requesters[r].before_fill := true;
      end;
    end;
  end;
  undefine m;
  m.kind := MSG_FILL_DONE;
  m.block := b;
  m.written := written;
  m.answer := output.answer;
  m.reply := output.reply;
  enqueue(m);
  output_pop();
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
    requesters[r].brought := false;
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
      if !MISS_KEEPS_CREDIT then
        credit[requesters[r].port] := credit[requesters[r].port] + 1;
      end;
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

-- a fill that the bank would write waits while another entry holds the set
function set_free(): boolean;
begin
  return !SET_HOLD | !exists e: entry_t do
    holds_set(e) & !(output.answer & entries[e].block = output.block)
  end;
end;

rule "bank drops a stale fill"
  output_full & output.kind = CMD_FILL & output.stale
==>
begin
  fill_done(false);
end;

rule "bank writes a fill over its own block"
  output_full & output.kind = CMD_FILL & !output.stale
  & exists w: way_t do ways[w].valid & ways[w].block = output.block end
  & set_free()
==>
var
  any: boolean;
begin
  any := exists s: sub_t do output.word[s] != 0 end;
  for w: way_t do
    if ways[w].valid & ways[w].block = output.block & any then
      for s: sub_t do
        if output.word[s] != 0 then
          ways[w].sub[s] := output.word[s];
        end;
      end;
    end;
  end;
  fill_done(true);
end;

-- the victim is an invalid way, or any way of a full set, which covers the pseudo-LRU choice
ruleset w: way_t do
  rule "bank replaces a way with a fill"
    output_full & output.kind = CMD_FILL & !output.stale
    & !exists v: way_t do ways[v].valid & ways[v].block = output.block end
    & (!ways[w].valid | forall v: way_t do ways[v].valid end)
    & set_free()
  ==>
  begin
    ways[w].valid := true;
    ways[w].block := output.block;
    ways[w].sub := output.word;
    fill_done(true);
  end;
end;

rule "bank clears a context in the set"
  output_full & output.kind = CMD_SET_INVALIDATE
==>
begin
  if invalidate != I_SWEEP then
    error "set invalidate without an invalidate in progress";
  end;
  for w: way_t do
    if ways[w].valid & ctx_of(ways[w].block) = output.ctx then
      undefine ways[w];
      ways[w].valid := false;
    end;
  end;
  output_pop();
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

-- only a fill done with the answer mark ends a walk
rule "table takes a fill done"
  queue_length > 0 & queue[0].kind = MSG_FILL_DONE
==>
var
  b: block_t;
  written: boolean;
  answer: boolean;
  found: boolean;
begin
  b := queue[0].block;
  written := queue[0].written;
  answer := queue[0].answer;
  dequeue();
  if answer then
    for r: requester_id_t do
      if requesters[r].location = R_MISS_QUEUE & requesters[r].block = b
         & requesters[r].before_fill then
        error "fill done overtook an older miss";
      end;
    end;
    found := false;
    for e: entry_t do
      if entries[e].state = E_ANSWERED & entries[e].block = b then
        entries[e].state := E_READ_PENDING;
        entries[e].written := written;
        found := true;
        if !reading_busy() then
          start_readout(e);
        end;
      end;
    end;
    if !found then
      error "answer without an answered entry";
    end;
  end;
end;

-- A replay uses the credit that its request took at grant, so the allocator always takes it.
-- With the earlier rule a replay needs a free credit and is rejected to the retry list without.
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
    if MISS_KEEPS_CREDIT | credit[requesters[r].port] > 0 then
      if entries[e].inflight = INFLIGHT_MAX then
        error "in-flight count overflow";
      end;
      if !MISS_KEEPS_CREDIT then
        credit[requesters[r].port] := credit[requesters[r].port] - 1;
      end;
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

-- walker

-- the walker takes walks in the order they were sent and reads the page table as it takes one;
-- the credit of the walk goes back behind every fill handed over before the take
rule "walker takes a walk"
  station_length > 0
==>
var
  b: block_t;
  c: command_t;
begin
  b := station[0].block;
  walker[b].held := walker[b].held + 1;
  walker[b].sub := station[0].sub;
  for t: sub_t do
    walker[b].word[t] := page_table[b][t];
  end;
  for i: 0..STATION_MAX-2 do
    station[i] := station[i+1];
  end;
  undefine station[STATION_MAX-1];
  station_length := station_length - 1;
  undefine c;
  c.kind := CMD_WALK_CREDIT;
  c.block := b;
  fill_queue_push(c);
end;

-- a partial fill leaves out the subpages that were not walked
ruleset b: block_t; partial: boolean do
  rule "walker answers a walk"
    walker[b].held > 0 & commands_queued() < FILL_QUEUE_MAX
  ==>
  var
    c: command_t;
  begin
    undefine c;
    c.kind := CMD_FILL;
    c.block := b;
    for s: sub_t do
      if partial & s != walker[b].sub then
        c.word[s] := 0;
      else
        c.word[s] := walker[b].word[s];
      end;
    end;
    c.reply := true;
    c.walked := walker[b].sub;
    fill_queue_push(c);
    walker[b].held := walker[b].held - 1;
    if walker[b].held = 0 then
      undefine walker[b].sub;
      undefine walker[b].word;
    end;
  end;
end;

-- a fill that nobody asked for, of any block but one whose walk the walker holds, with any
-- subpages valid
ruleset b: block_t; mask: 0..3 do
  rule "walker sends a fill nobody asked for"
    unasked_left > 0 & walker[b].held = 0 & commands_queued() < FILL_QUEUE_MAX
  ==>
  var
    c: command_t;
  begin
    undefine c;
    c.kind := CMD_FILL;
    c.block := b;
    for s: sub_t do
      if (s = 0 & mask % 2 = 1) | (s = 1 & mask >= 2) then
        c.word[s] := page_table[b][s];
      else
        c.word[s] := 0;
      end;
    end;
    c.reply := false;
    fill_queue_push(c);
    unasked_left := unasked_left - 1;
  end;
end;

-- crossbar partition

-- A returned credit marks the oldest sent walk taken, which is the walk of the entry of its
-- block. Only the pass of a fill can tell a taken walk from a sent one, so the model takes each
-- credit as late as the rule allows, just before the next fill or set invalidate passes.
procedure take_credits();
var
  found: boolean;
begin
  while fill_queue_length > 0 & fill_queue[0].kind = CMD_WALK_CREDIT do
    found := false;
    for e: entry_t do
      if entries[e].state = E_SENT & entries[e].block = fill_queue[0].block then
        entries[e].state := E_TAKEN;
        found := true;
      end;
    end;
    if ANSWER_AFTER_TAKE & !found then
      error "walk credit for an entry without a walk sent";
    end;
    fill_queue_pop();
  end;
end;

-- A fill passes the table into the bank's output register, as stale if a walking entry of its
-- context is stale, and as the answer of the entry of its block if that entry's walk is taken.
rule "table passes a fill or set invalidate"
  commands_queued() > 0 & !output_full
==>
var
  c: command_t;
  b: block_t;
begin
  take_credits();
  c := fill_queue[0];
  fill_queue_pop();
  if c.kind = CMD_FILL then
    b := c.block;
    c.stale := exists e: entry_t do
      walking(e) & entries[e].stale & ctx_of(entries[e].block) = ctx_of(b)
    end;
    c.answer := false;
    for e: entry_t do
      if (entries[e].state = E_TAKEN | (!ANSWER_AFTER_TAKE & entries[e].state = E_SENT))
         & entries[e].block = b then
        entries[e].state := E_ANSWERED;
        entries[e].fault_answer := c.reply & c.walked = entries[e].walked
                                   & c.word[entries[e].walked] = 0;
        c.answer := true;
      end;
    end;
    if ANSWER_AFTER_TAKE & c.answer != c.reply then
      error "answer mark on a fill that is not the walk's own";
    end;
    if c.answer & !c.stale then
      for r: requester_id_t do
        if (requesters[r].location = R_MISS_QUEUE | requesters[r].location = R_PARKED
            | requesters[r].location = R_READOUT)
           & requesters[r].block = b & c.word[requesters[r].sub] != 0 then
          requesters[r].brought := true;
        end;
      end;
    end;
  end;
  output := c;
  output_full := true;
end;

-- software changes a translation and invalidates its context

-- Software changes a translation of block 0 (map, unmap or move) and starts the invalidate of
-- its context. The crossbar marks the context's entries stale in the same step, which loses
-- nothing because the walker reads the page table as it takes a walk. The set invalidate joins
-- the top's fill queue behind every fill already handed over.
ruleset s: sub_t; v: value_t do
  rule "software changes the page table and invalidates its context"
    changes_left > 0 & invalidate = I_IDLE & page_table[0][s] != v
    & commands_queued() < FILL_QUEUE_MAX
  ==>
  var
    c: ctx_t;
    command: command_t;
  begin
    changed_block := 0;
    changed_sub := s;
    changed_old := page_table[0][s];
    page_table[0][s] := v;
    changes_left := changes_left - 1;
    invalidate := I_SWEEP;
    c := ctx_of(0);
    for r: requester_id_t do
      if waiting(r) & requesters[r].block = 0 & requesters[r].sub = s then
        requesters[r].allowed[v] := true;
      end;
      if waiting(r) & ctx_of(requesters[r].block) = c then
        requesters[r].brought := false;
      end;
    end;
    for e: entry_t do
      if entries[e].state != E_FREE & ctx_of(entries[e].block) = c then
        entries[e].stale := true;
      end;
    end;
    undefine command;
    command.kind := CMD_SET_INVALIDATE;
    command.ctx := c;
    fill_queue_push(command);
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

function requests_of(p: port_t): 0..REQUESTERS;
var
  n: 0..REQUESTERS;
begin
  n := 0;
  for r: requester_id_t do
    if waiting(r) & requesters[r].port = p then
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

-- a walk on its way: in the station, with the walker, or as the walker's answer
function walks_of(b: block_t): 0..QUEUE_MAX+FILL_QUEUE_MAX+2*STATION_MAX+3;
var
  n: 0..QUEUE_MAX+FILL_QUEUE_MAX+2*STATION_MAX+3;
begin
  n := walker[b].held;
  for i: 0..STATION_MAX-1 do
    if i < station_length then
      if station[i].block = b then
        n := n + 1;
      end;
    end;
  end;
  for i: 0..FILL_QUEUE_MAX+STATION_MAX-1 do
    if i < fill_queue_length then
      if fill_queue[i].kind = CMD_FILL & fill_queue[i].block = b & fill_queue[i].reply then
        n := n + 1;
      end;
    end;
  end;
  if output_full then
    if output.kind = CMD_FILL & output.block = b & output.reply then
      n := n + 1;
    end;
  end;
  for i: 0..QUEUE_MAX-1 do
    if i < queue_length then
      if queue[i].kind = MSG_FILL_DONE & queue[i].block = b & queue[i].reply then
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
    credit[p] := credits_of(p);
    response_buffer[p] := 0;
    stalled[p] := false;
  end;
  for e: entry_t do
    free_entry(e);
  end;
  undefine queue;
  queue_length := 0;
  undefine station;
  station_length := 0;
  for b: block_t do
    undefine walker[b];
    walker[b].held := 0;
  end;
  unasked_left := 0;
  undefine fill_queue;
  fill_queue_length := 0;
  undefine output;
  output_full := false;
  for w: way_t do
    undefine ways[w];
    ways[w].valid := false;
  end;
end;

procedure remove_one_word();
var
  removed: boolean;
begin
  removed := false;
  for r: requester_id_t do
    if !removed & requesters[r].port = 0 then
      requesters[r].location := R_ABSENT;
      removed := true;
    end;
  end;
  credit[0] := credits_of(0);
end;

startstate "every port takes its responses"
begin
  initialise();
  changes_left := 0;
end;

-- with fills nobody asked for or a page-table change the run is kept short by one parking word
-- less on port 0
startstate "every port takes its responses and the walker sends a fill nobody asked for"
begin
  initialise();
  remove_one_word();
  changes_left := 0;
  unasked_left := UNASKED;
end;

startstate "every port takes its responses and the page table changes"
begin
  initialise();
  remove_one_word();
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

-- a request holds its credit from grant until the cluster takes its response; with the
-- earlier rule only a lookup in the bank holds one
invariant "credits are conserved"
  forall p: port_t do
    (MISS_KEEPS_CREDIT -> credit[p] + response_buffer[p] + requests_of(p) = credits_of(p))
    & (!MISS_KEEPS_CREDIT -> credit[p] + response_buffer[p] + lookups_of(p) = credits_of(p))
  end;

-- with the earlier answer rule an entry does not own its walk, so these two are not checked
invariant "a walking entry has exactly one walk on its way"
  ANSWER_AFTER_TAKE -> forall e: entry_t do
    walking(e) -> walks_of(entries[e].block) = 1
  end;

invariant "no walk on its way without a walking entry"
  ANSWER_AFTER_TAKE -> forall b: block_t do
    walks_of(b) > 0 -> exists e: entry_t do walking(e) & entries[e].block = b end
  end;

-- walker and progress

invariant "at most one walk of a block with the walker"
  forall b: block_t do
    walker[b].held <= 1
  end;

-- Once a written answer has brought a subpage in for a requester waiting in the table, that
-- subpage is not walked again before the requester is answered, unless its context was
-- invalidated since.
invariant "no walk again for a subpage brought in for a waiting requester"
  forall r: requester_id_t do forall e: entry_t do
    (waiting(r) & requesters[r].brought
     & (entries[e].state = E_SENT | entries[e].state = E_TAKEN))
    -> !(entries[e].block = requesters[r].block & entries[e].walked = requesters[r].sub)
  end end;

-- progress: from every state, every request of a port that takes its responses can be answered

liveness "every accepted request is answered"
  forall p: port_t do
    stalled[p] | forall r: requester_id_t do
      requesters[r].port != p | requesters[r].location = R_IDLE
      | requesters[r].location = R_ABSENT
    end
  end;
