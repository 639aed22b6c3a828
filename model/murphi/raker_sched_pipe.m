-- Raker-ICE scheduler pipeline

const
  BEAT_BINS: 8;
  LANE_COUNT: 6;
  CELLS_PER_WORD: 16;
  WORDS_PER_SLICE: 4;
  SLICE_CELLS: CELLS_PER_WORD * WORDS_PER_SLICE;
  SLICE_BEATS: SLICE_CELLS / BEAT_BINS;
  LANE_CYCLES: (SLICE_CELLS + LANE_COUNT - 1) / LANE_COUNT;
  LANE_STAGES: 6;
  LATENCY: 8;
  STORE_PLACES: 9;
  QUEUE_DEPTH: 2;
  ENTRY_COUNT: 2;
  SET_COUNT: 2;
  PARAMETER_WORDS: 7;
  SEQUENCE_COUNT: 8;
  LLR_STALLS: true;
  SENSE_GAPS: true;
  HOST_REWRITES: false;

type
  beat_index: 0..SLICE_BEATS - 1;
  cell_index: 0..SLICE_CELLS - 1;
  word_index: 0..WORDS_PER_SLICE - 1;
  cycle_index: 0..LANE_CYCLES - 1;
  phase_index: 0..3;
  lane_index: 0..LANE_COUNT - 1;
  half_index: 0..1;
  stage_index: 1..LANE_STAGES;
  place_index: 0..STORE_PLACES - 1;
  slot_index: 0..QUEUE_DEPTH - 1;
  entry_index: 0..ENTRY_COUNT - 1;
  set_index: 0..SET_COUNT - 1;
  parameter_word: 0..PARAMETER_WORDS - 1;
  sequence: 0..SEQUENCE_COUNT - 1;

  held_beat: record
    sequence: sequence;
    index: beat_index;
    flag: boolean;
    age: 0..1;
  end;

  port_state: enum { PORT_EMPTY, PORT_FRESH, PORT_PARTIAL };

  sense_port_register: record
    state: port_state;
    beat: held_beat;
  end;

  remainder_register: record
    valid: boolean;
    beat: held_beat;
  end;

  lane_part: record
    old_valid: boolean;
    new_valid: boolean;
    phase: phase_index;
    cycle: cycle_index;
    sequence: sequence;
    flag: boolean;
    last: boolean;
    latency: 1..2;
  end;

  hold_register: record
    valid: boolean;
    sequence: sequence;
    cycle: cycle_index;
    phase: phase_index;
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

  -- A slice keeps its reference for one edge after it leaves the queue.
  entry_state: record
    references: 0..QUEUE_DEPTH + 1;
    phase: fill_phase;
  end;

  read_register: record
    valid: boolean;
    entry: entry_index;
    word: word_index;
    sequence: sequence;
  end;

  plane_half: record
    uses: 0..CELLS_PER_WORD;
    sequence: sequence;
    word: word_index;
  end;

  word0_state: enum { WORD0_WAIT, WORD0_DUE, WORD0_DONE };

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
  word0: word0_state;
  drop_valid: boolean;
  drop_entry: entry_index;
  entries: array [entry_index] of entry_state;

  -- sense port and ingress gearbox
  sense_ready: boolean;
  port: sense_port_register;
  rest: remainder_register;
  phase: phase_index;
  cycle: cycle_index;
  old_done: boolean;

  -- lanes, egress gearbox and store
  lanes: array [stage_index] of lane_part;
  hold: hold_register;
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

  -- full-rate and latency tracking
  steady: boolean;
  started: boolean;
  slice_edges: 0..LANE_CYCLES;
  llr_steady: boolean;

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

function lane_valid(part: lane_part; lane: lane_index): boolean;
begin
  return (part.old_valid & lane < 2 * part.phase)
         | (part.new_valid & lane >= 2 * part.phase);
end;

function in_flight(): 0..LANE_STAGES + 2;
var count: 0..LANE_STAGES + 2;
begin
  count := 0;
  if port.state != PORT_EMPTY then
    count := count + 1;
  end;
  if rest.valid then
    count := count + 1;
  end;
  for stage: stage_index do
    if lanes[stage].old_valid then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Gearbox test as the rule reads: the lane cycle issued at the next edge frees
-- P, and the lane cycle after it has a new part for the next beat.
function gear_rule(): boolean;
var
  frees: boolean;
  completes: boolean;
  next_phase: phase_index;
  next_last: boolean;
begin
  switch port.state
  case PORT_EMPTY:
    frees := true;
  case PORT_FRESH:
    frees := phase < 2;
  case PORT_PARTIAL:
    frees := phase = 3;
  end;
  if phase = 3 | (phase = 2 & rest.valid & rest.beat.index = SLICE_BEATS - 1) then
    completes := true;
  else
    completes := port.state = PORT_FRESH;
  end;
  if !completes then
    return frees & phase != 3;
  end;
  if phase = 2 & rest.valid & rest.beat.index = SLICE_BEATS - 1 then
    return frees;
  end;
  next_phase := (phase + 1) % 4;
  next_last := next_phase = 2 & port.state = PORT_FRESH & port.beat.index = SLICE_BEATS - 1;
  return frees & next_phase != 3 & !next_last;
end;

procedure clear_part(var part: lane_part);
begin
  undefine part;
  part.old_valid := false;
  part.new_valid := false;
end;

procedure clear_port();
begin
  undefine port;
  port.state := PORT_EMPTY;
end;

procedure clear_rest();
begin
  undefine rest;
  rest.valid := false;
end;

procedure clear_hold();
begin
  undefine hold;
  hold.valid := false;
end;

procedure older(var s: sequence);
begin
  s := (s + SEQUENCE_COUNT - 1) % SEQUENCE_COUNT;
end;

-- Renumber every slice so that the oldest slice on the LLR port is 0.
procedure renumber();
begin
  for s: slot_index do
    if s < queue_count then
      older(queue[s].sequence);
    end;
  end;
  older(next_sequence);
  if port.state != PORT_EMPTY then
    older(port.beat.sequence);
  end;
  if rest.valid then
    older(rest.beat.sequence);
  end;
  for stage: stage_index do
    if lanes[stage].old_valid | lanes[stage].new_valid then
      older(lanes[stage].sequence);
    end;
  end;
  if hold.valid then
    older(hold.sequence);
  end;
  for place: place_index do
    if place < store_count then
      older(store[place].sequence);
    end;
  end;
  if read_issue.valid then
    older(read_issue.sequence);
  end;
  if sram_out.valid then
    older(sram_out.sequence);
  end;
  for h: half_index do
    if halves[h].uses > 0 then
      older(halves[h].sequence);
    end;
  end;
  if shadow.phase != FREE then
    older(shadow.sequence);
  end;
  if !isundefined(active.sequence) then
    older(active.sequence);
  end;
end;

-- Level select in the cycle after a lane cycle part enters the beat registers

procedure level_select(part: lane_part);
var
  cell: cell_index;
  word: word_index;
  h: half_index;
begin
  assert active.phase = FULL & active.sequence = part.sequence
    "lane cycle uses the parameter copy of another slice";
  for w: parameter_word do
    assert active.words[w] = active.generation "lane cycle uses a parameter set that is not whole";
  end;
  if part.flag then
    for lane: lane_index do
      if lane_valid(part, lane) then
        cell := 6 * part.cycle + lane;
        word := cell / CELLS_PER_WORD;
        h := word % 2;
        assert halves[h].uses > 0 "plane window half empty at select";
        assert halves[h].sequence = part.sequence & halves[h].word = word
          "plane window half holds another word at select";
        halves[h].uses := halves[h].uses - 1;
        if halves[h].uses = 0 then
          undefine halves[h].sequence;
          undefine halves[h].word;
        end;
      end;
    end;
  end;
end;

-- Egress pack of an old part with the hold register. Position j of the LLR beat
-- comes from hold position j for j <= 7 - 2p, else from lane j - 8 + 2p.
function packed_beat(part: lane_part): beat_index;
var
  cell: 0..SLICE_CELLS + LANE_COUNT;
  lane: 0..LANE_COUNT + 1;
  k: beat_index;
begin
  assert part.phase > 0 "old part in phase 0";
  assert hold.valid & hold.sequence = part.sequence
         & hold.cycle + 1 = part.cycle & hold.phase + 1 = part.phase
    "hold register holds another lane cycle";
  k := (6 * hold.cycle + 2 * hold.phase) / BEAT_BINS;
  for j: 0..BEAT_BINS - 1 do
    if j <= 7 - 2 * part.phase then
      lane := j + 2 * hold.phase;
      assert lane < LANE_COUNT "hold position never written";
      cell := 6 * hold.cycle + lane;
    else
      lane := j + 2 * part.phase - 8;
      assert lane < 2 * part.phase "LLR position from a lane outside the old part";
      cell := 6 * part.cycle + lane;
    end;
    assert cell = BEAT_BINS * k + j "LLR position takes the wrong cell";
  end;
  return k;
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
    loading: boolean;
    last_cycle: boolean;
    has_old: boolean;
    has_new: boolean;
    old_ready: boolean;
    issue_old: boolean;
    issue_new: boolean;
    complete: boolean;
    issued: lane_part;
    leaving: lane_part;
    bin: 0..BEAT_BINS - 1;
    cell: 0..SLICE_CELLS + LANE_COUNT;
    word0_trigger: boolean;
    target: 0..QUEUE_DEPTH;
    swap: boolean;
    packed: beat_index;
    slice_sent: boolean;
    credit_ok: boolean;
    gear_ok: boolean;
    slice_ok: boolean;
    next_count: 0..SLICE_BEATS;
  begin
    accept := sense_ready & sense_valid;
    transfer := store_count > 0 & llr_ready;
    loading := shadow.phase = LOADING;

    -- Track the full-rate condition
    if !sense_valid | !llr_ready then
      steady := false;
    end;
    if accept & beat_count = 0
       & !(queue_count = QUEUE_DEPTH & (!queue[1].flag | entry_complete(queue[1].entry))) then
      steady := false;
    end;

    -- Count the edges of each slice at full rate
    if !steady then
      undefine slice_edges;
    elsif accept & beat_count = 0 then
      assert !started | slice_edges + 1 = LANE_CYCLES "slice takes more or fewer lane cycles than it holds at full rate";
      slice_edges := 0;
    elsif started then
      slice_edges := slice_edges + 1;
    end;

    -- Check a first beat against its slice
    if accept & beat_count = 0 then
      assert queue_count > 0 "beat accepted with no request";
      assert !lock[queue[0].set] | lock_set_since_edge(queue[0].set)
        "first beat accepted while its parameter set is locked";
      assert shadow.phase = FULL & shadow.sequence = queue[0].sequence
        "first beat accepted before its parameter set is in the shadow";
      assert !queue[0].flag | (word0 = WORD0_DONE & entry_complete(queue[0].entry))
        "first beat accepted before its word 0 read";
    end;

    -- Select plane bits and parameters for the part in the beat registers
    if lanes[1].old_valid | lanes[1].new_valid then
      level_select(lanes[1]);
    end;

    -- Capture the plane words on the read strobe
    if plane_strobe then
      assert sram_out.valid "strobe without SRAM output";
      assert halves[strobe_half].uses = 0 "plane window half overwritten while cells still need it";
      halves[strobe_half].uses := CELLS_PER_WORD;
      halves[strobe_half].sequence := sram_out.sequence;
      halves[strobe_half].word := sram_out.word;
    end;

    -- Let the SRAM sample the registered read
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

    -- Drop the reference of the slice whose last beat came at the last edge
    if drop_valid then
      entries[drop_entry].references := entries[drop_entry].references - 1;
      drop_valid := false;
      undefine drop_entry;
    end;

    -- Find the parts of the lane cycle that issue at this edge
    last_cycle := phase = 2 & rest.valid & rest.beat.index = SLICE_BEATS - 1;
    assert (cycle = LANE_CYCLES - 1) = last_cycle "last lane cycle not recognized";
    has_old := phase != 0;
    has_new := phase != 3 & !last_cycle;
    if phase = 3 then
      old_ready := port.state = PORT_PARTIAL;
    else
      old_ready := rest.valid;
    end;
    issue_old := has_old & !old_done & old_ready;
    issue_new := has_new & port.state = PORT_FRESH;
    assert !has_old | old_done | old_ready "old part of a lane cycle without its bins";
    assert !issue_new | !has_old | old_done | issue_old "new part issued ahead of the old part";
    assert port.state != PORT_FRESH | issue_new "beat waits in the sense port register";
    assert port.state != PORT_PARTIAL | issue_old "bins of a beat wait in the sense port register";
    assert !rest.valid | issue_old "bins of a beat wait in the remainder register";

    -- Check the bin select of every issued lane
    clear_part(issued);
    if issue_old | issue_new then
      issued.old_valid := issue_old;
      issued.new_valid := issue_new;
      issued.phase := phase;
      issued.cycle := cycle;
      issued.last := last_cycle;
      if issue_old & phase = 3 then
        issued.sequence := port.beat.sequence;
        issued.flag := port.beat.flag;
        issued.latency := port.beat.age + 1;
      elsif issue_old then
        issued.sequence := rest.beat.sequence;
        issued.flag := rest.beat.flag;
        issued.latency := rest.beat.age + 1;
      else
        issued.sequence := port.beat.sequence;
        issued.flag := port.beat.flag;
      end;
      if issue_new then
        assert port.beat.sequence = issued.sequence "lane cycle mixes two slices";
      end;
      for lane: lane_index do
        if lane_valid(issued, lane) then
          bin := (lane + 6 * phase) % BEAT_BINS;
          if (issue_new & lane >= 2 * phase) | phase = 3 then
            cell := BEAT_BINS * port.beat.index + bin;
          else
            assert bin >= 4 "old part takes a bin that the remainder register does not hold";
            cell := BEAT_BINS * rest.beat.index + bin;
          end;
          assert cell = 6 * cycle + lane "lane takes the wrong bin";
        end;
      end;
    end;

    -- Issue the read of word w + 1 when cell 16w enters the beat registers
    word0_trigger := false;
    undefine read_issue;
    read_issue.valid := false;
    if (issue_old | issue_new) & issued.flag then
      for lane: lane_index do
        if lane_valid(issued, lane) & (6 * cycle + lane) % CELLS_PER_WORD = 0 then
          if (6 * cycle + lane) / CELLS_PER_WORD < WORDS_PER_SLICE - 1 then
            assert queue_count > 0 & queue[0].sequence = issued.sequence "read for a lost slice";
            read_issue.valid := true;
            read_issue.entry := queue[0].entry;
            read_issue.word := (6 * cycle + lane) / CELLS_PER_WORD + 1;
            read_issue.sequence := issued.sequence;
          else
            word0_trigger := true;
          end;
        end;
      end;
    end;

    -- Read word 0 of the next slice once it is due and its entry is complete
    if word0_trigger then
      assert word0 = WORD0_WAIT "word 0 of the next slice read early";
      word0 := WORD0_DUE;
    end;
    target := beat_count = 0 ? 0 : 1;
    if word0 = WORD0_DUE & target < queue_count then
      if !queue[target].flag then
        word0 := WORD0_DONE;
      elsif entry_complete(queue[target].entry) then
        assert !read_issue.valid "two reads in one cycle";
        read_issue.valid := true;
        read_issue.entry := queue[target].entry;
        read_issue.word := 0;
        read_issue.sequence := queue[target].sequence;
        word0 := WORD0_DONE;
        cover "word 0 read after its trigger edge" !word0_trigger & target = 1;
      end;
    end;

    -- Load the shadow copy, one word a cycle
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

    -- Complete a register write when no load runs
    if write_valid & !loading then
      storage[host_set][host_word] := host_generation;
      host_word := host_word + 1;
      write_valid := false;
    end;

    -- Swap at the first lane cycle of a slice
    swap := issue_new & phase = 0 & port.beat.index = 0;
    if swap then
      assert cycle = 0 "swap away from the first lane cycle";
      assert queue_count > 0 & queue[0].sequence = issued.sequence "swap for a slice that is not the head";
      assert shadow.phase = FULL & shadow.sequence = issued.sequence
        "swap without the shadow of the slice";
      active := shadow;
      undefine shadow;
      shadow.phase := FREE;
      head_swapped := true;
    end;

    -- Send the head of the egress store
    slice_sent := false;
    if transfer then
      assert store[0].sequence = expected_out.sequence & store[0].index = expected_out.index
        "LLR beat lost, sent twice or out of order";
      for place: place_index do
        if place + 1 < store_count then
          store[place] := store[place + 1];
        end;
      end;
      store_count := store_count - 1;
      undefine store[store_count];
      if expected_out.index = SLICE_BEATS - 1 then
        expected_out.index := 0;
        slice_sent := true;
      else
        expected_out.index := expected_out.index + 1;
      end;
    end;

    -- Pack the part that leaves the lanes
    leaving := lanes[LANE_STAGES];
    if leaving.old_valid then
      packed := packed_beat(leaving);
      assert leaving.last = (packed = SLICE_BEATS - 1) "last lane cycle flag on the wrong beat";
      assert leaving.latency + LANE_STAGES = LATENCY "LLR beat reaches the egress late";
      assert store_count < STORE_PLACES "egress store overflow";
      assert !llr_steady | !llr_ready | store_count = 0
        "LLR beat not in the port register 8 edges after its sense beat";
      -- Count stall covers as hit in a configuration without the stall.
      cover "LLR beat of phase 1 queued behind a held port" !LLR_STALLS | leaving.phase = 1 & store_count > 0 & !llr_ready;
      cover "LLR beat of phase 2 queued behind a held port" !LLR_STALLS | leaving.phase = 2 & store_count > 0 & !llr_ready;
      cover "LLR beat of phase 3 queued behind a held port" !LLR_STALLS | leaving.phase = 3 & store_count > 0 & !llr_ready;
      store[store_count].sequence := leaving.sequence;
      store[store_count].index := packed;
      store_count := store_count + 1;
      clear_hold();
    end;
    if leaving.new_valid then
      assert !hold.valid "hold register overwritten";
      hold.valid := true;
      hold.sequence := leaving.sequence;
      hold.cycle := leaving.cycle;
      hold.phase := leaving.phase;
    end;

    -- Update the credit count, leaving out a transfer at this edge
    credit_ok := credit - (accept ? 1 : 0) >= 1;
    credit := credit - (accept ? 1 : 0) + (transfer ? 1 : 0);

    -- Shift the lanes
    for offset: 0..LANE_STAGES - 2 do
      lanes[LANE_STAGES - offset] := lanes[LANE_STAGES - offset - 1];
    end;
    if lanes[2].old_valid | lanes[2].new_valid then
      undefine lanes[2].flag;
    end;
    lanes[1] := issued;

    -- Advance the gearbox
    if issue_old & phase != 3 then
      clear_rest();
    end;
    if issue_new & phase < 2 then
      assert !rest.valid "remainder register overwritten";
      rest.valid := true;
      rest.beat := port.beat;
      rest.beat.age := 1;
      clear_port();
    elsif issue_new then
      port.state := PORT_PARTIAL;
      port.beat.age := 1;
    elsif issue_old & phase = 3 then
      clear_port();
    end;
    complete := issue_new | (issue_old & !has_new);
    assert !(steady & started) | complete "lane cycle missing at full rate";
    cover "full-rate slice switch" steady & started & last_cycle & accept;
    if complete & last_cycle then
      phase := 0;
      cycle := 0;
      old_done := false;
    elsif complete then
      phase := (phase + 1) % 4;
      cycle := cycle + 1;
      old_done := false;
    elsif issue_old then
      old_done := true;
    end;

    -- Take the sense beat into the port register
    if accept then
      assert port.state = PORT_EMPTY "sense beat overwrites bins in the sense port register";
      port.state := PORT_FRESH;
      port.beat.sequence := queue[0].sequence;
      port.beat.index := beat_count;
      port.beat.flag := queue[0].flag;
      port.beat.age := 0;
      if steady then
        started := true;
      end;
    end;

    -- Count the beat, move to the next slice after its last beat
    next_count := beat_count + (accept ? 1 : 0);
    if accept & beat_count = 0 then
      word0 := queue[0].flag ? WORD0_WAIT : WORD0_DUE;
    end;
    if next_count = SLICE_BEATS then
      assert head_swapped "slice ends before its swap";
      assert word0 != WORD0_WAIT "slice ends before the word 0 read of the next slice is due";
      if queue[0].flag then
        drop_valid := true;
        drop_entry := queue[0].entry;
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

    -- Set sense_ready for the next cycle
    gear_ok := !(port.state = PORT_FRESH
                 & (phase = 2 | (phase = 1 & port.beat.index = SLICE_BEATS - 1)));
    if beat_count > 0 then
      slice_ok := true;
    else
      slice_ok := queue_count > 0
                  & shadow.phase = FULL & shadow.sequence = queue[0].sequence
                  & !lock[queue[0].set]
                  & (!queue[0].flag | (word0 = WORD0_DONE & entry_complete(queue[0].entry)));
    end;
    sense_ready := credit_ok & gear_ok & slice_ok;
    assert gear_ok = gear_rule() "gearbox test differs from its rule";
    assert !(steady & started) | !gear_ok | (credit_ok & slice_ok)
      "sense_ready low at full rate outside the gearbox pattern";
    cover "credit holds the sense stream at phase 0" !LLR_STALLS | gear_ok & slice_ok & !credit_ok & phase = 0;
    cover "credit holds the sense stream at phase 1" !LLR_STALLS | gear_ok & slice_ok & !credit_ok & phase = 1;
    cover "credit holds the sense stream at phase 2" !LLR_STALLS | gear_ok & slice_ok & !credit_ok & phase = 2;
    cover "credit holds the sense stream at phase 3" !LLR_STALLS | gear_ok & slice_ok & !credit_ok & phase = 3;

    -- Advance the fill write path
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

    -- Track whether llr_ready has been high since the store was last empty
    if store_count = 0 then
      llr_steady := true;
    elsif !llr_ready then
      llr_steady := false;
    end;

    if slice_sent then
      renumber();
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
  word0 := WORD0_DUE;
  drop_valid := false;
  undefine drop_entry;
  for e: entry_index do
    entries[e].references := 0;
    entries[e].phase := COMPLETE;
  end;
  sense_ready := false;
  clear_port();
  clear_rest();
  phase := 0;
  cycle := 0;
  old_done := false;
  for stage: stage_index do
    clear_part(lanes[stage]);
  end;
  clear_hold();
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
  undefine slice_edges;
  llr_steady := true;
end;

-- Properties

-- Covers of stalls count as hit in a configuration without the stall.

invariant "credit counts the free places"
  credit + store_count + in_flight() = STORE_PLACES;

liveness "the head slice can always stream"
  queue_count = 0 | sense_ready;

cover "old part of phase 1 issued, new part waiting"
  !SENSE_GAPS | (phase = 1 & old_done);

cover "old part of phase 2 issued, new part waiting"
  !SENSE_GAPS | (phase = 2 & old_done);

cover "lane cycle of phase 0 waiting inside a slice"
  !SENSE_GAPS | (phase = 0 & cycle > 0 & port.state = PORT_EMPTY);
