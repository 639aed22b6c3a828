-- Raker-ICE scheduler pipeline

const
  BEATS_PER_WORD: 2;
  WORDS_PER_SLICE: 4;
  SLICE_BEATS: 8;
  LANE_STAGES: 6;
  STORE_PLACES: 10;
  QUEUE_DEPTH: 2;
  ENTRY_COUNT: 2;
  SET_COUNT: 2;
  PARAMETER_WORDS: 2;
  SEQUENCE_COUNT: 8;
  LLR_STALLS: true;
  SENSE_GAPS: true;
  HOST_REWRITES: false;

type
  beat_index: 0..SLICE_BEATS - 1;
  word_index: 0..WORDS_PER_SLICE - 1;
  half_index: 0..1;
  stage_index: 1..LANE_STAGES;
  place_index: 0..STORE_PLACES - 1;
  slot_index: 0..QUEUE_DEPTH - 1;
  entry_index: 0..ENTRY_COUNT - 1;
  set_index: 0..SET_COUNT - 1;
  parameter_word: 0..PARAMETER_WORDS - 1;
  sequence: 0..SEQUENCE_COUNT - 1;

  beat: record
    valid: boolean;
    sequence: sequence;
    index: beat_index;
    flag: boolean;
  end;

  llr_beat: record
    sequence: sequence;
    index: beat_index;
  end;

  request: record
    sequence: sequence;
    flag: boolean;
    set: set_index;
    entry: entry_index;
  end;

  fill_phase: enum { FILLING, LAST_BEAT, LAST_WRITE, COMPLETE };

  entry_state: record
    references: 0..QUEUE_DEPTH;
    phase: fill_phase;
  end;

  read_register: record
    valid: boolean;
    entry: entry_index;
    word: word_index;
    sequence: sequence;
  end;

  plane_half: record
    uses: 0..BEATS_PER_WORD;
    sequence: sequence;
    word: word_index;
  end;

  load_phase: enum { FREE, LOADING, FULL };

  parameter_copy: record
    phase: load_phase;
    sequence: sequence;
    set: set_index;
    generation: boolean;
    next: parameter_word;
    words: array [parameter_word] of boolean;
  end;

  host_phase: enum { HOST_IDLE, HOST_LOCKED, HOST_DONE };

var
  -- request queue and beat counter
  queue: array [slot_index] of request;
  queue_count: 0..QUEUE_DEPTH;
  next_sequence: sequence;
  beat_count: beat_index;
  head_swapped: boolean;
  word0_issued: boolean;
  entries: array [entry_index] of entry_state;

  -- sense port, lanes, egress
  sense_ready: boolean;
  sense_port: beat;
  lanes: array [stage_index] of beat;
  store: array [place_index] of llr_beat;
  store_count: 0..STORE_PLACES;
  credit: 0..STORE_PLACES;
  expected_out: llr_beat;

  -- cache read schedule
  read_issue: read_register;
  sram_out: read_register;
  plane_strobe: boolean;
  strobe_half: half_index;
  halves: array [half_index] of plane_half;

  -- parameter sets
  storage: array [set_index] of array [parameter_word] of boolean;
  lock: array [set_index] of boolean;
  shadow: parameter_copy;
  active: parameter_copy;
  write_valid: boolean;
  host: host_phase;
  host_set: set_index;
  host_word: 0..PARAMETER_WORDS;
  host_generation: boolean;

  -- environment moves in this cycle
  request_moved: boolean;
  host_moved: boolean;

  -- full-rate check
  steady: boolean;
  started: boolean;

-- Common functions

function slice_ready_to_load(): boolean;
var slot: 0..QUEUE_DEPTH;
begin
  slot := head_swapped ? 1 : 0;
  return slot < queue_count & !lock[queue[slot].set] & !write_valid;
end;

-- The host's lock reaches the scheduler at an edge, after sense_ready for the
-- next edge was registered, so one first beat may still be accepted then.
function lock_set_since_edge(s: set_index): boolean;
begin
  return host_moved & host = HOST_LOCKED & host_set = s & host_word = 0 & !write_valid;
end;

function entry_complete(e: entry_index): boolean;
begin
  return entries[e].phase = LAST_WRITE | entries[e].phase = COMPLETE;
end;

function beats_in_flight(): 0..LANE_STAGES + 1;
var count: 0..LANE_STAGES + 1;
begin
  count := sense_port.valid ? 1 : 0;
  for stage: stage_index do
    if lanes[stage].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure clear_beat(var b: beat);
begin
  undefine b;
  b.valid := false;
end;

-- Renumber every slice so that the oldest slice on the LLR port is 0.
procedure renumber();
begin
  for s: slot_index do
    if s < queue_count then
      queue[s].sequence := (queue[s].sequence + SEQUENCE_COUNT - 1) % SEQUENCE_COUNT;
    end;
  end;
  next_sequence := (next_sequence + SEQUENCE_COUNT - 1) % SEQUENCE_COUNT;
  if sense_port.valid then
    sense_port.sequence := (sense_port.sequence + SEQUENCE_COUNT - 1) % SEQUENCE_COUNT;
  end;
  for stage: stage_index do
    if lanes[stage].valid then
      lanes[stage].sequence := (lanes[stage].sequence + SEQUENCE_COUNT - 1) % SEQUENCE_COUNT;
    end;
  end;
  for place: place_index do
    if place < store_count then
      store[place].sequence := (store[place].sequence + SEQUENCE_COUNT - 1) % SEQUENCE_COUNT;
    end;
  end;
  if read_issue.valid then
    read_issue.sequence := (read_issue.sequence + SEQUENCE_COUNT - 1) % SEQUENCE_COUNT;
  end;
  if sram_out.valid then
    sram_out.sequence := (sram_out.sequence + SEQUENCE_COUNT - 1) % SEQUENCE_COUNT;
  end;
  for h: half_index do
    if halves[h].uses > 0 then
      halves[h].sequence := (halves[h].sequence + SEQUENCE_COUNT - 1) % SEQUENCE_COUNT;
    end;
  end;
  if shadow.phase != FREE then
    shadow.sequence := (shadow.sequence + SEQUENCE_COUNT - 1) % SEQUENCE_COUNT;
  end;
  if !isundefined(active.sequence) then
    active.sequence := (active.sequence + SEQUENCE_COUNT - 1) % SEQUENCE_COUNT;
  end;
end;

-- Level select in the cycle after a beat enters the beat registers

procedure level_select(b: beat);
var h: half_index;
begin
  assert active.phase = FULL & active.sequence = b.sequence
    "beat uses the parameter copy of another slice";
  for w: parameter_word do
    assert active.words[w] = active.generation "beat uses a parameter set that is not whole";
  end;
  if b.flag then
    h := (b.index / BEATS_PER_WORD) % 2;
    assert halves[h].uses > 0 "plane half empty at level select";
    assert halves[h].sequence = b.sequence & halves[h].word = b.index / BEATS_PER_WORD
      "plane half holds another word at level select";
    halves[h].uses := halves[h].uses - 1;
    if halves[h].uses = 0 then
      undefine halves[h].sequence;
      undefine halves[h].word;
    end;
  end;
end;

-- Clock edge

ruleset sense_valid: boolean; llr_ready: boolean; fill_done: 0..ENTRY_COUNT do
  rule "clock edge"
    (llr_ready | LLR_STALLS) & (sense_valid | SENSE_GAPS)
    & (fill_done = ENTRY_COUNT | entries[fill_done].phase = FILLING)
  ==>
  var
    accept: boolean;
    transfer: boolean;
    next_count: 0..SLICE_BEATS;
    credit_ok: boolean;
    slice_ok: boolean;
    swap: boolean;
    loading: boolean;
    target: 0..QUEUE_DEPTH;
  begin
    accept := sense_ready & sense_valid;
    transfer := store_count > 0 & llr_ready;
    loading := shadow.phase = LOADING;

    -- track the full-rate condition
    if !sense_valid | !llr_ready then
      steady := false;
    end;
    if accept & beat_count = 0
       & !(queue_count = QUEUE_DEPTH & (!queue[1].flag | entry_complete(queue[1].entry))) then
      steady := false;
    end;
    assert !(steady & started & !accept) "bubble in the sense stream at full rate";
    if accept & steady then
      started := true;
    end;

    -- check the accepted beat against its slice
    if accept & beat_count = 0 then
      assert queue_count > 0 "beat accepted with no request";
      assert !lock[queue[0].set] | lock_set_since_edge(queue[0].set)
        "first beat accepted while its parameter set is locked";
      assert shadow.phase = FULL & shadow.sequence = queue[0].sequence
        "first beat accepted before its parameter set is in the shadow";
      assert !queue[0].flag | (word0_issued & entry_complete(queue[0].entry))
        "first beat accepted before its word 0 read";
    end;

    -- level select of the beat in the beat registers
    if lanes[1].valid then
      level_select(lanes[1]);
    end;

    -- capture the plane words on the read strobe
    if plane_strobe then
      assert sram_out.valid "strobe without SRAM output";
      assert halves[strobe_half].uses = 0 "plane half overwritten while beats still need it";
      halves[strobe_half].uses := BEATS_PER_WORD;
      halves[strobe_half].sequence := sram_out.sequence;
      halves[strobe_half].word := sram_out.word;
    end;

    -- SRAM samples the registered read
    if read_issue.valid then
      assert entries[read_issue.entry].references > 0 "read of an unreferenced entry";
      assert entries[read_issue.entry].phase = COMPLETE
        "read of an entry whose last word is not written";
    end;
    sram_out := read_issue;
    plane_strobe := read_issue.valid;
    undefine strobe_half;
    if read_issue.valid then
      strobe_half := read_issue.word % 2;
    end;

    -- issue the next read
    undefine read_issue;
    read_issue.valid := false;
    if sense_port.valid & sense_port.flag & sense_port.index % BEATS_PER_WORD = 0
       & sense_port.index < SLICE_BEATS - BEATS_PER_WORD then
      assert queue_count > 0 & queue[0].sequence = sense_port.sequence "read for a lost slice";
      read_issue.valid := true;
      read_issue.entry := queue[0].entry;
      read_issue.word := sense_port.index / BEATS_PER_WORD + 1;
      read_issue.sequence := sense_port.sequence;
    end;
    target := beat_count = 0 ? 0 : 1;
    if !word0_issued & (beat_count = 0 | beat_count = SLICE_BEATS - 1)
       & target < queue_count then
      if !queue[target].flag then
        word0_issued := true;
      elsif entry_complete(queue[target].entry) then
        assert !read_issue.valid "two reads in one cycle";
        read_issue.valid := true;
        read_issue.entry := queue[target].entry;
        read_issue.word := 0;
        read_issue.sequence := queue[target].sequence;
        word0_issued := true;
      end;
    end;

    -- load the shadow copy, one word a cycle
    if shadow.phase = LOADING then
      assert storage[shadow.set][shadow.next] = shadow.generation
        "register write interleaved with a shadow load";
      shadow.words[shadow.next] := storage[shadow.set][shadow.next];
      if shadow.next = PARAMETER_WORDS - 1 then
        shadow.phase := FULL;
        undefine shadow.next;
      else
        shadow.next := shadow.next + 1;
      end;
    elsif shadow.phase = FREE & slice_ready_to_load() then
      target := head_swapped ? 1 : 0;
      shadow.phase := LOADING;
      shadow.sequence := queue[target].sequence;
      shadow.set := queue[target].set;
      shadow.generation := storage[shadow.set][0];
      for w: parameter_word do
        assert storage[shadow.set][w] = shadow.generation "shadow load of a set that is not whole";
      end;
      shadow.next := 0;
    end;

    -- complete a register write when no load runs
    if write_valid & !loading then
      storage[host_set][host_word] := host_generation;
      host_word := host_word + 1;
      write_valid := false;
    end;

    -- swap at the first beat entering the beat registers
    swap := sense_port.valid & sense_port.index = 0;
    if swap then
      assert shadow.phase = FULL & shadow.sequence = sense_port.sequence
        "swap without the shadow of the slice";
      active := shadow;
      undefine shadow;
      shadow.phase := FREE;
      head_swapped := true;
    end;

    -- egress port and store
    if transfer then
      assert store[0].sequence = expected_out.sequence & store[0].index = expected_out.index
        "LLR beat lost or sent twice";
      for place: place_index do
        if place + 1 < store_count then
          store[place] := store[place + 1];
        end;
      end;
      store_count := store_count - 1;
      undefine store[store_count];
      if expected_out.index = SLICE_BEATS - 1 then
        expected_out.index := 0;
        renumber();
      else
        expected_out.index := expected_out.index + 1;
      end;
    end;
    if lanes[LANE_STAGES].valid then
      assert store_count < STORE_PLACES "egress store overflow";
      assert !steady | store_count = 0 "beat late at the LLR port at full rate";
      store[store_count].sequence := lanes[LANE_STAGES].sequence;
      store[store_count].index := lanes[LANE_STAGES].index;
      store_count := store_count + 1;
    end;

    -- credit test for the next cycle
    credit_ok := credit - (accept ? 1 : 0) >= 1;
    credit := credit - (accept ? 1 : 0) + (transfer ? 1 : 0);

    -- shift the lanes
    for offset: 0..LANE_STAGES - 2 do
      lanes[LANE_STAGES - offset] := lanes[LANE_STAGES - offset - 1];
      if lanes[LANE_STAGES - offset].valid then
        undefine lanes[LANE_STAGES - offset].flag;
      end;
    end;
    lanes[1] := sense_port;

    -- sense port register
    clear_beat(sense_port);
    if accept then
      sense_port.valid := true;
      sense_port.sequence := queue[0].sequence;
      sense_port.index := beat_count;
      sense_port.flag := queue[0].flag;
    end;

    -- beat counter, reference drop after the last beat
    next_count := beat_count + (accept ? 1 : 0);
    if next_count = 1 & accept then
      word0_issued := false;
    end;
    if next_count = SLICE_BEATS then
      if queue[0].flag then
        entries[queue[0].entry].references := entries[queue[0].entry].references - 1;
      end;
      if queue_count = 2 then
        queue[0] := queue[1];
      end;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
      beat_count := 0;
      head_swapped := false;
    else
      beat_count := next_count;
    end;

    -- sense_ready for the next cycle
    if beat_count > 0 then
      slice_ok := true;
    else
      slice_ok := queue_count > 0
                  & shadow.phase = FULL & shadow.sequence = queue[0].sequence
                  & !lock[queue[0].set]
                  & (!queue[0].flag | (word0_issued & entry_complete(queue[0].entry)));
    end;
    sense_ready := credit_ok & slice_ok;

    -- fill write path
    for e: entry_index do
      switch entries[e].phase
      case LAST_BEAT:
        entries[e].phase := LAST_WRITE;
      case LAST_WRITE:
        entries[e].phase := COMPLETE;
      else
      end;
    end;
    if fill_done < ENTRY_COUNT then
      entries[fill_done].phase := LAST_BEAT;
    end;

    request_moved := false;
    host_moved := false;
  end;
end;

-- Requests enter the queue

ruleset flag: boolean; set: set_index; e: entry_index; allocate: boolean do
  rule "request enters queue"
    !request_moved & queue_count < QUEUE_DEPTH
    & (flag | (e = 0 & !allocate))
    & (!allocate | entries[e].references = 0)
  ==>
  begin
    queue[queue_count].sequence := next_sequence;
    queue[queue_count].flag := flag;
    queue[queue_count].set := set;
    if flag then
      queue[queue_count].entry := e;
      entries[e].references := entries[e].references + 1;
      if allocate then
        entries[e].phase := FILLING;
      end;
    end;
    queue_count := queue_count + 1;
    next_sequence := (next_sequence + 1) % SEQUENCE_COUNT;
    request_moved := true;
  end;
end;

-- Parameter rewrite under the lock

-- Rewrite set 0 once. The sets are alike, and a second rewrite would reuse the one-bit
-- generation and hide a mix of versions.
ruleset set: 0..0 do
  rule "host sets lock"
    HOST_REWRITES & !host_moved & host = HOST_IDLE
  ==>
  begin
    host := HOST_LOCKED;
    host_set := set;
    host_word := 0;
    host_generation := !storage[set][0];
    lock[set] := true;
    host_moved := true;
    steady := false;
  end;
end;

rule "host writes next word"
  !host_moved & host = HOST_LOCKED & !write_valid & host_word < PARAMETER_WORDS
==>
begin
  write_valid := true;
  host_moved := true;
  steady := false;
end;

rule "host clears lock"
  !host_moved & host = HOST_LOCKED & !write_valid & host_word = PARAMETER_WORDS
==>
begin
  lock[host_set] := false;
  host := HOST_DONE;
  undefine host_set;
  undefine host_word;
  undefine host_generation;
  host_moved := true;
  steady := false;
end;

startstate "reset"
begin
  undefine queue;
  queue_count := 0;
  next_sequence := 0;
  beat_count := 0;
  head_swapped := false;
  word0_issued := false;
  for e: entry_index do
    entries[e].references := 0;
    entries[e].phase := COMPLETE;
  end;
  sense_ready := false;
  clear_beat(sense_port);
  for stage: stage_index do
    clear_beat(lanes[stage]);
  end;
  undefine store;
  store_count := 0;
  credit := STORE_PLACES;
  expected_out.sequence := 0;
  expected_out.index := 0;
  undefine read_issue;
  read_issue.valid := false;
  undefine sram_out;
  sram_out.valid := false;
  plane_strobe := false;
  undefine strobe_half;
  for h: half_index do
    undefine halves[h];
    halves[h].uses := 0;
  end;
  for s: set_index do
    for w: parameter_word do
      storage[s][w] := false;
    end;
    lock[s] := false;
  end;
  undefine shadow;
  shadow.phase := FREE;
  undefine active;
  active.phase := FREE;
  write_valid := false;
  host := HOST_IDLE;
  undefine host_set;
  undefine host_word;
  undefine host_generation;
  request_moved := false;
  host_moved := false;
  steady := true;
  started := false;
end;

-- Properties

invariant "credit counts the free places"
  credit + store_count + beats_in_flight() = STORE_PLACES;

cover "full-rate slice switch"
  steady & started & sense_port.valid & sense_port.index = 0
  & lanes[1].valid & lanes[1].index = SLICE_BEATS - 1;
