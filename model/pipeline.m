-- Bank pipeline on one set, cycle by cycle, with its fill and invalidate engine

const
  WAYS: 2;
  SUBPAGES: 2;
  QUEUE_DEPTH: 2;
  COMMANDS: 2;
  SLOT_WAIT: 4;
  WAIT_LIMIT: 7;

type
  way_t: 0..WAYS-1;
  subpage_t: 0..SUBPAGES-1;
  ctx_t: 0..1;
  count_t: 0..COMMANDS;

  -- (ctx, tag) pairs: K1 = (0, A), K2 = (0, B), K3 = (1, A)
  key_t: enum { K1, K2, K3 };

  -- pbase, kind and attr folded into one value
  region_t: enum { R1, R2 };

  tag_word_t: record
    valid: boolean;
    key: key_t;
  end;

  sub_word_t: record
    sv: array [subpage_t] of boolean;
    region: region_t;
  end;

  tags_t: array [way_t] of tag_word_t;

  set_t: record
    tag: tags_t;
    sub: array [way_t] of sub_word_t;
  end;

  mapping_t: record
    mapped: boolean;
    region: region_t;
  end;

  command_kind_t: enum { CMD_FILL, CMD_FILL_STALE, CMD_SET_INVALIDATE };

  command_t: record
    kind: command_kind_t;
    key: key_t;
    walked: subpage_t;
    word: sub_word_t;
    ctx: ctx_t;
  end;

  engine_t: enum { START, READ_BUSY, WRITE_WAIT, WRITE_BUSY };

  slot_t: enum { EMPTY, LOOKUP, ENGINE_READ, ENGINE_WRITE };

  stage_t: record
    slot: slot_t;
    hit: boolean;
    way: way_t;
    seen: count_t;
  end;

  capture_t: record
    tags: tags_t;
    hit: boolean;
    way: way_t;
    word: sub_word_t;
  end;

var
  -- five SRAMs of the set, seen as one tag word and one subentry word per way
  sram: set_t;
  sram_out: set_t;
  plru: way_t;

  -- engine
  queue: array [0..QUEUE_DEPTH-1] of command_t;
  queued: 0..QUEUE_DEPTH;
  engine: engine_t;
  capture: capture_t;
  slot_request: boolean;

  -- pipeline
  in_valid: boolean;
  read_stage: stage_t;
  compare_stage: stage_t;

  -- crossbar side: its copy of slot_request, its lookup register, its run of lookups
  xbar_seen: boolean;
  xbar_valid: boolean;
  xbar_run: 0..SLOT_WAIT-1;

  -- commands still to arrive from the fill channel
  script: array [0..COMMANDS-1] of command_t;
  sent: count_t;

  -- ghost state
  reference: set_t;
  page_table: array [key_t] of array [subpage_t] of mapping_t;
  applied: array [0..QUEUE_DEPTH-1] of 0..2;
  writes: count_t;
  dones: count_t;
  wait: 0..WAIT_LIMIT;

function ctx_of(k: key_t): ctx_t;
begin
  if k = K3 then
    return 1;
  end;
  return 0;
end;

function any_valid(word: sub_word_t): boolean;
begin
  return exists s: subpage_t do word.sv[s] end;
end;

-- merge into a held block: keep stored subpages only within one region
function merge(stored: sub_word_t; fill: sub_word_t): sub_word_t;
var
  merged: sub_word_t;
begin
  merged := fill;
  if stored.region = fill.region then
    for s: subpage_t do
      if !fill.sv[s] then
        merged.sv[s] := stored.sv[s];
      end;
    end;
  end;
  return merged;
end;

-- an invalid way holds no other state, because no path reads it
procedure clear_way(var target: set_t; w: way_t);
begin
  target.tag[w].valid := false;
  target.tag[w].key := K1;
  for s: subpage_t do
    target.sub[w].sv[s] := false;
  end;
  target.sub[w].region := R1;
end;

function first_invalid(tags: tags_t; fallback: way_t): way_t;
begin
  for w: way_t do
    if !tags[w].valid then
      return w;
    end;
  end;
  return fallback;
end;

function same_set(a: set_t; b: set_t): boolean;
begin
  for w: way_t do
    if a.tag[w].valid != b.tag[w].valid then
      return false;
    end;
    if a.tag[w].valid then
      if a.tag[w].key != b.tag[w].key | a.sub[w].region != b.sub[w].region then
        return false;
      end;
      for s: subpage_t do
        if a.sub[w].sv[s] != b.sub[w].sv[s] then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- the engine's write, from the captured read and the head command
procedure engine_write(command: command_t);
var
  tags: tags_t;
  w: way_t;
begin
  if command.kind = CMD_FILL then
    if capture.hit then
      if any_valid(command.word) then
        sram.sub[capture.way] := merge(capture.word, command.word);
      end;
    else
      -- tag SRAM and victim's subentry SRAM in the same slot
      w := capture.way;
      tags := capture.tags;
      tags[w].valid := true;
      tags[w].key := command.key;
      sram.tag := tags;
      sram.sub[w] := command.word;
    end;
  elsif command.kind = CMD_SET_INVALIDATE then
    tags := capture.tags;
    sram.tag := tags;
    for v: way_t do
      if tags[v].valid & ctx_of(tags[v].key) = command.ctx then
        clear_way(sram, v);
      end;
    end;
  end;
end;

-- the same command on the reference contents, atomically at the write
procedure reference_write(command: command_t);
var
  found: boolean;
  w: way_t;
begin
  if command.kind = CMD_FILL then
    found := false;
    for v: way_t do
      if reference.tag[v].valid & reference.tag[v].key = command.key then
        found := true;
        w := v;
      end;
    end;
    if found then
      if any_valid(command.word) then
        reference.sub[w] := merge(reference.sub[w], command.word);
      end;
    else
      w := capture.way;
      assert !reference.tag[w].valid | (forall v: way_t do reference.tag[v].valid end)
        "victim is valid while another way is free";
      reference.tag[w].valid := true;
      reference.tag[w].key := command.key;
      reference.sub[w] := command.word;
    end;
    assert exists v: way_t do reference.tag[v].valid & reference.tag[v].key = command.key end
      "fill left no entry for its block";
    for v: way_t do
      if reference.tag[v].valid & reference.tag[v].key = command.key then
        assert reference.sub[v].sv[command.walked] = page_table[command.key][command.walked].mapped
          "walked subpage does not answer as the walk did";
      end;
    end;
  elsif command.kind = CMD_SET_INVALIDATE then
    for v: way_t do
      if reference.tag[v].valid & ctx_of(reference.tag[v].key) = command.ctx then
        clear_way(reference, v);
      end;
    end;
  end;
end;

-- a subentry word that agrees with the page table: one region, valid subpages mapped in it
function fits(k: key_t; word: sub_word_t): boolean;
begin
  for s: subpage_t do
    if word.sv[s] then
      if !page_table[k][s].mapped | page_table[k][s].region != word.region then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure set_way(w: way_t; code: 0..24);
var
  index: 0..23;
  k: key_t;
begin
  clear_way(sram, w);
  if code > 0 then
    index := code - 1;
    switch index / 8
      case 0: k := K1;
      case 1: k := K2;
      else k := K3;
    end;
    sram.tag[w].valid := true;
    sram.tag[w].key := k;
    sram.sub[w].sv[0] := index % 2 = 1;
    sram.sub[w].sv[1] := (index / 2) % 2 = 1;
    if (index / 4) % 2 = 1 then
      sram.sub[w].region := R2;
    end;
    if !any_valid(sram.sub[w]) then
      sram.sub[w].region := R1;
    end;
    if !fits(k, sram.sub[w]) then
      clear_way(sram, w);
    end;
  end;
end;

-- set contents, PLRU and the two commands are chosen at the start
ruleset
  way0: 0..24;
  way1: 0..24;
  first_lru: way_t;
  fill_key: key_t;
  walked: subpage_t;
  fill_region: region_t;
  other: boolean;
  stale: boolean;
  inv_ctx: ctx_t;
  fill_first: boolean
do
startstate "init"
var
  fill: command_t;
  invalidate: command_t;
begin
  -- K1 spans two regions, K2 lies in one, K3 has an unmapped subpage
  for k: key_t do
    for s: subpage_t do
      page_table[k][s].mapped := true;
      page_table[k][s].region := R2;
    end;
  end;
  page_table[K1][0].region := R1;
  page_table[K3][0].mapped := false;
  page_table[K3][0].region := R1;
  page_table[K3][1].region := R1;

  set_way(0, way0);
  set_way(1, way1);
  if sram.tag[0].valid & sram.tag[1].valid & sram.tag[0].key = sram.tag[1].key then
    clear_way(sram, 1);
  end;
  reference := sram;
  undefine sram_out;
  plru := first_lru;

  -- a fill takes the walked subpage's mapping, and may add another subpage of the same region
  fill.kind := CMD_FILL;
  fill.key := fill_key;
  fill.walked := walked;
  fill.word.region := fill_region;
  if page_table[fill_key][walked].mapped then
    fill.word.region := page_table[fill_key][walked].region;
  end;
  for s: subpage_t do
    fill.word.sv[s] := false;
    if page_table[fill_key][s].mapped & page_table[fill_key][s].region = fill.word.region then
      fill.word.sv[s] := s = walked | other;
    end;
  end;
  if !any_valid(fill.word) then
    fill.word.region := R1;
  end;
  undefine fill.ctx;

  -- a stale fill carries nothing that the bank reads
  if stale then
    fill.kind := CMD_FILL_STALE;
    undefine fill.key;
    undefine fill.walked;
    undefine fill.word;
  end;

  invalidate.kind := CMD_SET_INVALIDATE;
  invalidate.ctx := inv_ctx;
  undefine invalidate.key;
  undefine invalidate.walked;
  undefine invalidate.word;

  if fill_first then
    script[0] := fill;
    script[1] := invalidate;
  else
    script[0] := invalidate;
    script[1] := fill;
  end;
  sent := 0;

  undefine queue;
  queued := 0;
  engine := START;
  undefine capture;
  slot_request := false;
  in_valid := false;
  read_stage.slot := EMPTY;
  undefine read_stage.hit;
  undefine read_stage.way;
  undefine read_stage.seen;
  compare_stage := read_stage;
  xbar_seen := false;
  xbar_valid := false;
  xbar_run := 0;
  for i: 0..QUEUE_DEPTH-1 do
    applied[i] := 0;
  end;
  writes := 0;
  dones := 0;
  wait := 0;
end;
end;

-- One clock edge. A lookup that reads at this edge is known only by its outcome,
-- 0 for a miss or page fault and 1 + w for a hit in way w, because the
-- invariants already hold every key of the set to the reference. next_lookup is
-- the crossbar's choice for its lookup register, arrive brings the next command.
ruleset
  lookup_hit: 0..WAYS;
  next_lookup: boolean;
  arrive: boolean
do
rule "edge"
  (lookup_hit = 0 | (in_valid & sram.tag[lookup_hit - 1].valid & any_valid(sram.sub[lookup_hit - 1])))
  & (!next_lookup | !xbar_seen | xbar_run < SLOT_WAIT - 1)
  & (!arrive | (sent < COMMANDS & queued < QUEUE_DEPTH))
==>
var
  state: engine_t;
  held: 0..QUEUE_DEPTH;
  head: command_t;
  lru: way_t;
  taken: stage_t;
  in_valid_before: boolean;
begin
  state := engine;
  held := queued;
  in_valid_before := in_valid;
  head := queue[0];
  lru := plru;

  -- result register (E6)
  if compare_stage.slot = LOOKUP then
    assert compare_stage.seen >= dones "a lookup that read before a write left after its fill done";
    if compare_stage.hit then
      plru := (compare_stage.way + 1) % WAYS;
    end;
  elsif compare_stage.slot = ENGINE_WRITE then
    assert state = WRITE_BUSY "write slot without a write";
    if head.kind = CMD_FILL then
      assert applied[0] = 1 "fill done before its write";
      dones := dones + 1;
      plru := (capture.way + 1) % WAYS;
    elsif head.kind = CMD_SET_INVALIDATE then
      assert applied[0] = 1 "credit before the set invalidate's write";
    else
      assert applied[0] = 0 "stale fill written";
    end;
    -- pop the head and return its credit
    queue[0] := queue[1];
    undefine queue[1];
    applied[0] := applied[1];
    applied[1] := 0;
    queued := queued - 1;
    engine := START;
    undefine capture;
  end;

  -- compare register (E5), with the engine's capture of its read
  compare_stage := read_stage;
  if read_stage.slot = ENGINE_READ then
    assert state = READ_BUSY "read data without a read";
    capture.tags := sram_out.tag;
    if head.kind = CMD_FILL then
      capture.hit := false;
      capture.way := first_invalid(sram_out.tag, lru);
      for w: way_t do
        if sram_out.tag[w].valid & sram_out.tag[w].key = head.key then
          capture.hit := true;
          capture.way := w;
        end;
      end;
      capture.word := sram_out.sub[capture.way];
    end;
    undefine sram_out;
    engine := WRITE_WAIT;
  end;

  -- SRAM access (E4): lookup, engine read or engine write
  undefine taken;
  taken.slot := EMPTY;
  if in_valid then
    taken.slot := LOOKUP;
    taken.hit := lookup_hit > 0;
    if taken.hit then
      taken.way := lookup_hit - 1;
    end;
    taken.seen := writes;
  elsif held > 0 & state = START & head.kind != CMD_FILL_STALE then
    sram_out := sram;
    taken.slot := ENGINE_READ;
    engine := READ_BUSY;
  elsif held > 0 & (state = WRITE_WAIT | (state = START & head.kind = CMD_FILL_STALE)) then
    assert applied[0] = 0 "command written twice";
    engine_write(head);
    reference_write(head);
    if head.kind != CMD_FILL_STALE then
      applied[0] := 1;
    end;
    if head.kind = CMD_FILL then
      writes := writes + 1;
    end;
    taken.slot := ENGINE_WRITE;
    engine := WRITE_BUSY;
  end;
  read_stage := taken;

  -- input register (E3)
  in_valid := xbar_valid;

  -- crossbar: at most SLOT_WAIT - 1 lookups in a row while it sees slot_request
  if xbar_seen & next_lookup then
    xbar_run := xbar_run + 1;
  else
    xbar_run := 0;
  end;
  xbar_valid := next_lookup;
  xbar_seen := slot_request;

  -- slot request from the engine state before this edge
  slot_request := held > 0 & !(state = WRITE_BUSY & held = 1);

  -- fill channel
  if arrive then
    queue[queued] := script[sent];
    applied[queued] := 0;
    queued := queued + 1;
    undefine script[sent];
    sent := sent + 1;
  end;

  -- cycles in which the engine wanted a slot and found a lookup in it
  if held > 0 & in_valid_before & (state = START | state = WRITE_WAIT) then
    assert wait < WAIT_LIMIT "engine made no progress within the slot promise";
    wait := wait + 1;
  else
    wait := 0;
  end;
end;
end;

-- the reference changes whole at each write, so a lookup sees a set before or after it
invariant "SRAM contents equal the reference"
  same_set(sram, reference);

invariant "no key in two ways"
  !(sram.tag[0].valid & sram.tag[1].valid & sram.tag[0].key = sram.tag[1].key);

invariant "every valid subpage holds its page table mapping"
  forall w: way_t do
    !reference.tag[w].valid | fits(reference.tag[w].key, reference.sub[w])
  end;

invariant "fill dones never pass writes"
  dones <= writes;
