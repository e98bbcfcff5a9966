-- Bank grant and retry between two lanes and two banks, with the word-cache fills
--
-- Each lane has one request register per bank (the port), a two-entry direct-mapped word cache and a
-- queue of samples that have passed lookup. Word (bank b, address a) lives in cache slot a. A grant
-- sends one read message per granted lane into that port's return channel, and the lane takes the
-- messages in order. A read message that the cache does not expect is an error. Rules interleave
-- freely, so every delay of the fixed-latency hardware is one of the orders explored here.

const
  LANES: 2;
  BANKS: 2;
  SLOTS: 2;
  QUEUE_DEPTH: 2;
  CHANNEL_DEPTH: 2;
  LINE_SAMPLES: 2;

  -- fault switches, each set only by its own failing run of make model
  FAULT_NO_BUSY: false;
  FAULT_ANY_ADDRESS: false;
  FAULT_DROP_REFUSED: false;
  FAULT_EARLY_LINE: false;

type
  lane_t: 0..LANES - 1;
  bank_t: 0..BANKS - 1;
  slot_t: 0..SLOTS - 1;
  index_t: 0..LINE_SAMPLES;
  queue_count_t: 0..QUEUE_DEPTH;
  channel_count_t: 0..CHANNEL_DEPTH;

  entry_state_t: enum { Empty, Pending, Filled };

  entry_t: record
    state: entry_state_t;
    tag: bank_t;
    data: 0..BANKS * SLOTS - 1;
    last_user: index_t;
    used: boolean;
  end;

  -- words of one sample: at most one per slot, any bank
  need_t: record
    valid: boolean;
    bank: bank_t;
  end;

  sample_t: record
    index: index_t;
    need: array [slot_t] of need_t;
  end;

  request_t: record
    valid: boolean;
    slot: slot_t;
  end;

  read_t: record
    slot: slot_t;
    data: 0..BANKS * SLOTS - 1;
  end;

  lane_state_t: record
    looking: boolean;
    lookup: sample_t;
    next_index: index_t;
    retire_index: index_t;
    cache: array [slot_t] of entry_t;
    queue: array [0..QUEUE_DEPTH - 1] of sample_t;
    queue_count: queue_count_t;
    request: array [bank_t] of request_t;
    channel: array [bank_t] of array [0..CHANNEL_DEPTH - 1] of read_t;
    channel_count: array [bank_t] of channel_count_t;
  end;

var
  lanes: array [lane_t] of lane_state_t;
  priority: array [bank_t] of lane_t;

function word_value(bank: bank_t; slot: slot_t): 0..BANKS * SLOTS - 1;
begin
  return bank * SLOTS + slot;
end;

-- the lookup's view of ownership: the last sample that referenced the slot has not retired
function slot_busy(lane: lane_t; slot: slot_t): boolean;
begin
  if FAULT_NO_BUSY then
    return false;
  end;
  return lanes[lane].cache[slot].used & lanes[lane].cache[slot].last_user >= lanes[lane].retire_index;
end;

-- the property: some sample that passed lookup still reads the slot
function slot_needed(lane: lane_t; slot: slot_t): boolean;
begin
  for i: 0..QUEUE_DEPTH - 1 do
    if i < lanes[lane].queue_count & lanes[lane].queue[i].need[slot].valid then
      return true;
    end;
  end;
  return false;
end;

function slot_hit(lane: lane_t; slot: slot_t; bank: bank_t): boolean;
begin
  return lanes[lane].cache[slot].state != Empty & lanes[lane].cache[slot].tag = bank;
end;

procedure clear_sample(var sample: sample_t);
begin
  undefine sample;
  for slot: slot_t do
    sample.need[slot].valid := false;
  end;
end;

procedure clear_lane(lane: lane_t);
begin
  undefine lanes[lane];
  lanes[lane].looking := false;
  clear_sample(lanes[lane].lookup);
  lanes[lane].next_index := 0;
  lanes[lane].retire_index := 0;
  for slot: slot_t do
    lanes[lane].cache[slot].state := Empty;
    lanes[lane].cache[slot].used := false;
  end;
  lanes[lane].queue_count := 0;
  for bank: bank_t do
    lanes[lane].request[bank].valid := false;
    lanes[lane].channel_count[bank] := 0;
  end;
end;

procedure push_read(lane: lane_t; bank: bank_t; slot: slot_t);
var count: channel_count_t;
begin
  count := lanes[lane].channel_count[bank];
  assert count < CHANNEL_DEPTH "return channel overflow";
  lanes[lane].channel[bank][count].slot := slot;
  lanes[lane].channel[bank][count].data := word_value(bank, slot);
  lanes[lane].channel_count[bank] := count + 1;
  lanes[lane].request[bank].valid := false;
  undefine lanes[lane].request[bank].slot;
end;

startstate "reset"
begin
  for lane: lane_t do
    clear_lane(lane);
  end;
  for bank: bank_t do
    priority[bank] := 0;
  end;
end;

-- stepper: the next sample enters lookup with any legal set of words
ruleset lane: lane_t; need0: 0..BANKS; need1: 0..BANKS do
  rule "step"
    !lanes[lane].looking & lanes[lane].next_index < LINE_SAMPLES & (need0 < BANKS | need1 < BANKS)
  ==>
  begin
    lanes[lane].looking := true;
    lanes[lane].lookup.index := lanes[lane].next_index;
    lanes[lane].next_index := lanes[lane].next_index + 1;
    if need0 < BANKS then
      lanes[lane].lookup.need[0].valid := true;
      lanes[lane].lookup.need[0].bank := need0;
    end;
    if need1 < BANKS then
      lanes[lane].lookup.need[1].valid := true;
      lanes[lane].lookup.need[1].bank := need1;
    end;
  end;
end;

-- lookup: allocate at most one missing word per port, accept once every word hits or is
-- allocated by this step
ruleset lane: lane_t do
  rule "lookup"
    lanes[lane].looking
  ==>
  var
    all_hit: boolean;
    port_used: array [bank_t] of boolean;
    bank: bank_t;
  begin
    all_hit := true;
    for b: bank_t do
      port_used[b] := false;
    end;
    for slot: slot_t do
      if lanes[lane].lookup.need[slot].valid then
        bank := lanes[lane].lookup.need[slot].bank;
        if !slot_hit(lane, slot, bank) then
          if !slot_busy(lane, slot) & !lanes[lane].request[bank].valid & !port_used[bank] then
            assert !slot_needed(lane, slot) "no entry overwritten while a sample needs it";
            lanes[lane].cache[slot].state := Pending;
            lanes[lane].cache[slot].tag := bank;
            undefine lanes[lane].cache[slot].data;
            lanes[lane].request[bank].valid := true;
            lanes[lane].request[bank].slot := slot;
            port_used[bank] := true;
          else
            all_hit := false;
          end;
        end;
      end;
    end;
    if all_hit & lanes[lane].queue_count < QUEUE_DEPTH then
      for slot: slot_t do
        if lanes[lane].lookup.need[slot].valid then
          lanes[lane].cache[slot].last_user := lanes[lane].lookup.index;
          lanes[lane].cache[slot].used := true;
        end;
      end;
      lanes[lane].queue[lanes[lane].queue_count] := lanes[lane].lookup;
      lanes[lane].queue_count := lanes[lane].queue_count + 1;
      lanes[lane].looking := false;
      clear_sample(lanes[lane].lookup);
    end;
  end;
end;

-- arbiter: one grant per bank, rotating priority, equal addresses share the read
ruleset bank: bank_t do
  rule "grant"
    exists lane: lane_t do lanes[lane].request[bank].valid endexists
  ==>
  var
    winner: lane_t;
    slot: slot_t;
    found: boolean;
    candidate: lane_t;
  begin
    found := false;
    for offset: 0..LANES - 1 do
      candidate := (priority[bank] + offset) % LANES;
      if !found & lanes[candidate].request[bank].valid then
        winner := candidate;
        found := true;
      end;
    end;
    slot := lanes[winner].request[bank].slot;
    for lane: lane_t do
      if lanes[lane].request[bank].valid then
        if lanes[lane].request[bank].slot = slot | FAULT_ANY_ADDRESS then
          push_read(lane, bank, slot);
        elsif FAULT_DROP_REFUSED then
          lanes[lane].request[bank].valid := false;
          undefine lanes[lane].request[bank].slot;
        end;
      end;
    end;
    priority[bank] := (winner + 1) % LANES;
  end;
end;

-- return channel: the read arrives at the lane and fills its slot
ruleset lane: lane_t; bank: bank_t do
  rule "fill"
    lanes[lane].channel_count[bank] > 0
  ==>
  var
    read: read_t;
  begin
    read := lanes[lane].channel[bank][0];
    assert lanes[lane].cache[read.slot].state = Pending & lanes[lane].cache[read.slot].tag = bank
      "read arrives at a slot that expects it";
    lanes[lane].cache[read.slot].state := Filled;
    lanes[lane].cache[read.slot].data := read.data;
    for i: 0..CHANNEL_DEPTH - 2 do
      lanes[lane].channel[bank][i] := lanes[lane].channel[bank][i + 1];
    end;
    undefine lanes[lane].channel[bank][CHANNEL_DEPTH - 1];
    lanes[lane].channel_count[bank] := lanes[lane].channel_count[bank] - 1;
  end;
end;

-- retire: the oldest sample reads its words once all are filled
ruleset lane: lane_t do
  rule "retire"
    lanes[lane].queue_count > 0 &
    forall slot: slot_t do
      !lanes[lane].queue[0].need[slot].valid | lanes[lane].cache[slot].state = Filled
    endforall
  ==>
  var
    sample: sample_t;
  begin
    sample := lanes[lane].queue[0];
    assert sample.index = lanes[lane].retire_index "samples leave in order";
    for slot: slot_t do
      if sample.need[slot].valid then
        assert lanes[lane].cache[slot].data = word_value(sample.need[slot].bank, slot)
          "a sample reads the word of its own address";
      end;
    end;
    for i: 0..QUEUE_DEPTH - 2 do
      lanes[lane].queue[i] := lanes[lane].queue[i + 1];
    end;
    clear_sample(lanes[lane].queue[QUEUE_DEPTH - 1]);
    lanes[lane].queue_count := lanes[lane].queue_count - 1;
    lanes[lane].retire_index := lanes[lane].retire_index + 1;

    -- a last user behind the retire index no longer matters: forget it to keep states apart
    for slot: slot_t do
      if lanes[lane].cache[slot].used & lanes[lane].cache[slot].last_user < lanes[lane].retire_index then
        lanes[lane].cache[slot].used := false;
        undefine lanes[lane].cache[slot].last_user;
      end;
    end;
  end;
end;

-- line start: the sequencer starts the next line once the lane has retired its last sample
ruleset lane: lane_t do
  rule "line start"
    lanes[lane].next_index = LINE_SAMPLES & !lanes[lane].looking &
    (lanes[lane].queue_count = 0 | FAULT_EARLY_LINE)
  ==>
  begin
    lanes[lane].looking := false;
    clear_sample(lanes[lane].lookup);
    lanes[lane].next_index := 0;
    lanes[lane].retire_index := 0;
    for slot: slot_t do
      undefine lanes[lane].cache[slot];
      lanes[lane].cache[slot].state := Empty;
      lanes[lane].cache[slot].used := false;
    end;
    for i: 0..QUEUE_DEPTH - 1 do
      clear_sample(lanes[lane].queue[i]);
    end;
    lanes[lane].queue_count := 0;
  end;
end;

invariant "requests only for pending slots"
  forall lane: lane_t do
    forall bank: bank_t do
      !lanes[lane].request[bank].valid |
      (lanes[lane].cache[lanes[lane].request[bank].slot].state = Pending &
       lanes[lane].cache[lanes[lane].request[bank].slot].tag = bank)
    endforall
  endforall;
