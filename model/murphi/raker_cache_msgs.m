-- Raker-ICE cache messages

const
  ENTRY_COUNT: 2;
  TAG_COUNT: 3;
  PLANE_COUNT: 1;
  WORD_COUNT: 2;
  QUEUE_DEPTH: 3;

type
  entry_id: scalarset(ENTRY_COUNT);
  tag_id: scalarset(TAG_COUNT);
  plane_id: 0..PLANE_COUNT - 1;
  word_id: 0..WORD_COUNT - 1;
  beat_index: 0..WORD_COUNT;
  slot_id: 0..QUEUE_DEPTH - 1;
  sequence_value: 0..QUEUE_DEPTH;
  plane_mask: array [plane_id] of boolean;

  entry_state: record
    held: boolean;
    tag: tag_id;
    marked: boolean;
    references: 0..QUEUE_DEPTH;
    valid: plane_mask;
    pending: plane_mask;
    filling: boolean;
    stale: boolean;
  end;

  request: record
    tag: tag_id;
    entry: entry_id;
    sequence: sequence_value;
    old_data_allowed: boolean;
  end;

  decoder_transfer: record
    active: boolean;
    tag: tag_id;
    plane: plane_id;
    sent: beat_index;
    stale: boolean;
  end;

  fill_state: record
    busy: boolean;
    write: boolean;
    entry: entry_id;
    tag: tag_id;
    plane: plane_id;
    count: 0..WORD_COUNT + 1;
    bad: boolean;
    good: boolean;
  end;

var
  entries: array [entry_id] of entry_state;
  queue: array [slot_id] of request;
  queue_count: 0..QUEUE_DEPTH;
  head_step: 0..WORD_COUNT;
  port_full: boolean;
  port: request;
  fill_request_full: boolean;
  fill_request_tag: tag_id;
  fill_request_planes: plane_mask;
  fill: fill_state;
  decoder: decoder_transfer;
  owed: array [tag_id] of plane_mask;
  draining: boolean;

-- Entry table

procedure drop_entry(e: entry_id);
begin
  -- Forget answers owed to a tag that no entry holds, since they would be dropped.
  if entries[e].held then
    for p: plane_id do
      owed[entries[e].tag][p] := false;
    end;
  end;

  entries[e].held := false;
  undefine entries[e].tag;
  entries[e].marked := false;
  entries[e].references := 0;
  for p: plane_id do
    entries[e].valid[p] := false;
    entries[e].pending[p] := false;
  end;
  entries[e].filling := false;
  entries[e].stale := false;
end;

function eligible(e: entry_id): boolean;
begin
  return !entries[e].held
         | (entries[e].references = 0 & !entries[e].filling & !entries[e].marked);
end;

function tag_held(t: tag_id): boolean;
begin
  return exists e: entry_id do entries[e].held & entries[e].tag = t end;
end;

function reference_count(e: entry_id): 0..QUEUE_DEPTH;
var count: 0..QUEUE_DEPTH;
begin
  count := 0;
  for s: slot_id do
    if s < queue_count & queue[s].entry = e then
      count := count + 1;
    end;
  end;
  return count;
end;

function all_valid(e: entry_id): boolean;
begin
  return forall p: plane_id do entries[e].valid[p] end;
end;

-- Queue

procedure enqueue();
begin
  queue[queue_count] := port;
  queue_count := queue_count + 1;
  port_full := false;
  undefine port;
end;

procedure pop_head();
begin
  for s: slot_id do
    if s + 1 < queue_count then
      queue[s] := queue[s + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
  head_step := 0;
  for s: slot_id do
    if s < queue_count then
      queue[s].sequence := queue[s].sequence - 1;
    end;
  end;
  if port_full then
    port.sequence := port.sequence - 1;
  end;
end;

-- Fill port

procedure clear_fill();
begin
  fill.busy := false;
  fill.write := false;
  undefine fill.entry;
  undefine fill.tag;
  undefine fill.plane;
  undefine fill.count;
  undefine fill.bad;
  undefine fill.good;
end;

procedure close_transfer();
var e: entry_id;
begin
  if fill.write then
    e := fill.entry;
    if fill.count = WORD_COUNT & !fill.bad then
      assert fill.good "valid plane without one whole transfer of its tag";
      entries[e].valid[fill.plane] := true;

      -- Forget an answer owed to a valid plane, since it would be dropped.
      owed[fill.tag][fill.plane] := false;
    else
      entries[e].pending[fill.plane] := true;
    end;
    entries[e].filling := false;
    if entries[e].marked & entries[e].references = 0 then
      drop_entry(e);
    end;
  end;
  clear_fill();
end;

procedure receive_beat(tag: tag_id; plane: plane_id; word: beat_index;
                       last: boolean; stale: boolean);
var e: entry_id;
begin
  -- decide at the first beat
  if !fill.busy then
    fill.busy := true;
    for candidate: entry_id do
      if entries[candidate].held & entries[candidate].tag = tag
         & !entries[candidate].valid[plane] then
        fill.write := true;
        fill.entry := candidate;
      end;
    end;
    if fill.write then
      fill.tag := tag;
      fill.plane := plane;
      fill.count := 0;
      fill.bad := false;
      fill.good := true;
      e := fill.entry;
      assert !entries[e].filling "second transfer into one entry";
      entries[e].filling := true;
    end;
  end;

  -- write the beat
  if fill.write then
    e := fill.entry;
    assert entries[e].held & entries[e].tag = fill.tag "write into a reallocated entry";
    assert !entries[e].valid[fill.plane] "write into a valid plane";
    if tag != fill.tag | plane != fill.plane then
      fill.bad := true;
    end;
    if fill.count < WORD_COUNT then
      fill.good := fill.good & tag = fill.tag & plane = fill.plane & word = fill.count;
      entries[e].stale := entries[e].stale | stale;
    end;
    if fill.count <= WORD_COUNT then
      fill.count := fill.count + 1;
    end;
  end;

  if last then
    close_transfer();
  end;
end;

procedure send_beat(tag: tag_id; plane: plane_id; last: boolean);
begin
  receive_beat(tag, plane, decoder.sent, last, decoder.stale);
  if last then
    undefine decoder;
    decoder.active := false;
  else
    decoder.sent := decoder.sent + 1;
  end;
end;

procedure start_transfer(t: tag_id; p: plane_id; last: boolean);
begin
  decoder.active := true;
  decoder.tag := t;
  decoder.plane := p;
  decoder.sent := 0;
  decoder.stale := false;
  send_beat(t, p, last);
end;

-- Core reset

procedure reset_core();
begin
  for e: entry_id do
    drop_entry(e);
  end;
  undefine queue;
  queue_count := 0;
  head_step := 0;
  port_full := false;
  undefine port;
  fill_request_full := false;
  undefine fill_request_tag;
  undefine fill_request_planes;
  clear_fill();
end;

startstate "reset"
begin
  for e: entry_id do
    entries[e].held := false;
    drop_entry(e);
  end;
  reset_core();
  undefine decoder;
  decoder.active := false;
  for t: tag_id do
    for p: plane_id do
      owed[t][p] := false;
    end;
  end;
  draining := false;
end;

-- Request port

ruleset t: tag_id do
  rule "accept request"
    !draining & !port_full
  ==>
  begin
    port_full := true;
    port.tag := t;
    port.sequence := queue_count;
    port.old_data_allowed := false;
  end;
end;

-- Lookup and allocation

ruleset e: entry_id do
  rule "hit"
    port_full & queue_count < QUEUE_DEPTH
    & entries[e].held & entries[e].tag = port.tag & !entries[e].marked
  ==>
  begin
    entries[e].references := entries[e].references + 1;
    port.entry := e;
    enqueue();
  end;

  -- Any eligible entry may be the victim, which covers every LRU order.
  rule "miss"
    port_full & queue_count < QUEUE_DEPTH
    & !tag_held(port.tag) & eligible(e)
  ==>
  begin
    assert entries[e].references = 0 & !entries[e].filling "reallocation of an entry in use";
    drop_entry(e);
    entries[e].held := true;
    entries[e].tag := port.tag;
    entries[e].references := 1;
    for p: plane_id do
      entries[e].pending[p] := true;
    end;
    port.entry := e;
    enqueue();
  end;
end;

-- Fill request stream

ruleset e: entry_id do
  rule "issue fill request"
    !fill_request_full & entries[e].held
    & (exists p: plane_id do entries[e].pending[p] end)
  ==>
  begin
    fill_request_full := true;
    fill_request_tag := entries[e].tag;
    fill_request_planes := entries[e].pending;
    for p: plane_id do
      entries[e].pending[p] := false;
    end;
  end;
end;

rule "decoder takes fill request"
  fill_request_full
==>
begin
  if tag_held(fill_request_tag) then
    for p: plane_id do
      if fill_request_planes[p] then
        owed[fill_request_tag][p] := true;
      end;
    end;
  end;
  fill_request_full := false;
  undefine fill_request_tag;
  undefine fill_request_planes;
end;

-- Decoder transfers

ruleset t: tag_id; p: plane_id do
  rule "decoder answers request"
    !decoder.active & owed[t][p]
  ==>
  begin
    owed[t][p] := false;
    start_transfer(t, p, WORD_COUNT = 1);
  end;

  rule "decoder sends unrequested transfer"
    !draining & !decoder.active & !owed[t][p]
  ==>
  begin
    start_transfer(t, p, WORD_COUNT = 1);
  end;

  rule "decoder sends one-beat transfer"
    !draining & !decoder.active & WORD_COUNT > 1
  ==>
  begin
    start_transfer(t, p, true);
  end;
end;

rule "decoder sends next beat"
  decoder.active & decoder.sent < WORD_COUNT
==>
begin
  send_beat(decoder.tag, decoder.plane, decoder.sent = WORD_COUNT - 1);
end;

-- Malformed continuations
rule "decoder ends transfer early"
  !draining & decoder.active & decoder.sent < WORD_COUNT - 1
==>
begin
  send_beat(decoder.tag, decoder.plane, true);
end;

rule "decoder sends beat past the end"
  decoder.active & decoder.sent <= WORD_COUNT & (!draining | decoder.sent = WORD_COUNT)
==>
begin
  send_beat(decoder.tag, decoder.plane, decoder.sent = WORD_COUNT);
end;

ruleset t: tag_id; p: plane_id; last: boolean do
  rule "decoder changes tag or plane"
    !draining & decoder.active & (t != decoder.tag | p != decoder.plane)
    & (last | decoder.sent < WORD_COUNT)
  ==>
  begin
    send_beat(t, p, last);
  end;
end;

-- Slice at the queue head

procedure read_word(w: word_id);
var e: entry_id;
begin
  e := queue[0].entry;
  assert entries[e].held & entries[e].tag = queue[0].tag "read of an entry that changed tag";
  for p: plane_id do
    assert entries[e].valid[p] "read of a missing plane";
  end;
  assert !entries[e].stale | queue[0].old_data_allowed
    "read of data from before an invalidate command";
  head_step := w + 1;
end;

rule "start head slice"
  queue_count > 0 & head_step = 0 & all_valid(queue[0].entry)
==>
begin
  assert queue[0].sequence = 0 "request served out of order";
  read_word(0);
end;

rule "read next word"
  queue_count > 0 & head_step > 0 & head_step < WORD_COUNT
==>
begin
  read_word(head_step);
end;

rule "accept last beat"
  queue_count > 0 & head_step = WORD_COUNT
==>
var e: entry_id;
begin
  e := queue[0].entry;
  assert entries[e].references > 0 "release of an unreferenced entry";
  entries[e].references := entries[e].references - 1;
  if entries[e].references = 0 & entries[e].marked & !entries[e].filling then
    drop_entry(e);
  end;
  pop_head();
end;

-- Invalidate command

procedure invalidate(t: tag_id);
begin
  for e: entry_id do
    if entries[e].held & entries[e].tag = t then
      entries[e].stale := true;
      if entries[e].references = 0 & !entries[e].filling then
        drop_entry(e);
      else
        entries[e].marked := true;
      end;
    end;
  end;
  for s: slot_id do
    if s < queue_count & queue[s].tag = t then
      queue[s].old_data_allowed := true;
    end;
  end;
  if port_full & port.tag = t then
    port.old_data_allowed := true;
  end;

  -- The erase is already done, so only the transfer on the port still carries old data.
  if decoder.active & decoder.tag = t then
    decoder.stale := true;
  end;
end;

ruleset t: tag_id do
  rule "invalidate tag"
    !draining
  ==>
  begin
    invalidate(t);
  end;
end;

rule "invalidate all"
  !draining
==>
begin
  for t: tag_id do
    invalidate(t);
  end;
end;

-- Core reset at any point

rule "core reset"
  !draining
==>
begin
  reset_core();

  -- The decoder sees fill_ready low and abandons its transfer.
  undefine decoder;
  decoder.active := false;
end;

-- Progress

rule "stop new traffic"
  !draining
==>
begin
  draining := true;
end;

liveness "every accepted request completes"
  !draining | (queue_count = 0 & !port_full);

-- Properties

invariant "one entry per tag"
  forall a: entry_id do
    forall b: entry_id do
      (a != b & entries[a].held & entries[b].held) -> entries[a].tag != entries[b].tag
    end
  end;

invariant "references count the queued requests"
  forall e: entry_id do
    entries[e].references = reference_count(e)
  end;

invariant "queued requests keep their entry"
  forall s: slot_id do
    s < queue_count
      -> (entries[queue[s].entry].held & entries[queue[s].entry].tag = queue[s].tag)
  end;

invariant "transfer in progress matches the fill port"
  forall e: entry_id do
    entries[e].filling = (fill.busy & fill.write & fill.entry = e)
  end;

invariant "marked entry is still in use"
  forall e: entry_id do
    entries[e].marked -> (entries[e].references > 0 | entries[e].filling)
  end;

invariant "every missing plane is asked for"
  forall e: entry_id do
    forall p: plane_id do
      (entries[e].held & !entries[e].valid[p])
        -> (entries[e].pending[p]
            | (fill_request_full & fill_request_tag = entries[e].tag
               & fill_request_planes[p])
            | owed[entries[e].tag][p]
            | (fill.busy & fill.write & fill.entry = e & fill.plane = p))
    end
  end;

-- Collisions reached

cover "request held behind a marked entry"
  port_full
  & (exists e: entry_id do
       entries[e].held & entries[e].marked & entries[e].tag = port.tag
     end);

cover "request held with every entry in use"
  port_full & queue_count < QUEUE_DEPTH & !tag_held(port.tag)
  & (forall e: entry_id do !eligible(e) end);

cover "transfer written into a marked entry"
  fill.write & entries[fill.entry].marked;

cover "malformed transfer written"
  fill.write & fill.bad;

cover "older request reads data from before an invalidate command"
  queue_count > 0 & head_step > 0 & entries[queue[0].entry].stale;
