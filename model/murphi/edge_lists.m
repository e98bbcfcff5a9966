-- Edge-list ping-pong between the lanes, the sequencer and the edge store's reader
--
-- Two lanes, three lines (so the second batch leaves lane 1 idle), two lists, up to two records a
-- line and tile tags modulo 2. Every pulse of the RTL is a one-entry message slot, and a message
-- that its receiver does not expect is an error. The decoders' back-pressure is the free
-- interleaving of the two stream rules. The sequencer registers every pulse in the cycle after it,
-- so a sender waits while its slot is full.

const
  LANES: 2;
  LINES: 3;
  BATCHES: 2;
  LISTS: 2;
  MAX_RECORDS: 2;
  TAGS: 2;

  -- fault switches, each set only by its own failing run of make model
  FAULT_KEEP_COUNT: false;
  FAULT_EARLY_START: false;
  FAULT_LOST_RELEASE: false;
  FAULT_EARLY_TAG: false;

type
  lane_t: 0..LANES - 1;
  lane_cursor_t: 0..LANES;
  list_t: 0..LISTS - 1;
  batch_t: 0..BATCHES - 1;
  tag_t: 0..TAGS - 1;
  line_t: 0..LINES - 1;
  count_t: 0..MAX_RECORDS;
  slot_t: 0..MAX_RECORDS - 1;

  stamp_t: record
    tag: tag_t;
    batch: batch_t;
    line: line_t;
  end;

  descriptor_t: record
    list: list_t;
    tag: tag_t;
    batch: batch_t;
    tile_end: boolean;
    active: array [lane_t] of boolean;
    count: array [lane_t] of count_t;
  end;

  line_start_t: record
    valid: boolean;
    list: list_t;
    stamp: stamp_t;
  end;

  line_done_t: record
    valid: boolean;
    count: count_t;
  end;

  release_t: record
    valid: boolean;
    list: list_t;
  end;

  handoff_t: record
    valid: boolean;
    descriptor: descriptor_t;
  end;

  lane_state_t: enum { LANE_IDLE, LANE_WRITE };

  lane_record_t: record
    state: lane_state_t;
    list: list_t;
    stamp: stamp_t;
    target: count_t;
    written: count_t;
  end;

  stream_t: record
    lane: lane_cursor_t;
    index: count_t;
    done: boolean;
  end;

var
  -- edge-list SRAMs, one region per lane
  region: array [list_t] of array [lane_t] of array [slot_t] of stamp_t;

  -- sequencer
  seq_tag: tag_t;
  seq_batch: batch_t;
  seq_list: list_t;
  seq_running: boolean;
  list_free: array [list_t] of boolean;
  pending: array [lane_t] of boolean;
  counts: array [lane_t] of count_t;

  -- messages
  line_start: array [lane_t] of line_start_t;
  line_done: array [lane_t] of line_done_t;
  handoff: handoff_t;
  released: release_t;

  -- lanes
  lane: array [lane_t] of lane_record_t;

  -- reader and its two streams
  reader_busy: boolean;
  reader: descriptor_t;
  forward: stream_t;
  reverse: stream_t;
  expect_tag: tag_t;
  expect_batch: batch_t;

function line_of(batch: batch_t; l: lane_t): 0..BATCHES * LANES;
begin
  return batch * LANES + l;
end;

function has_line(batch: batch_t; l: lane_t): boolean;
begin
  return line_of(batch, l) < LINES;
end;

procedure check_record(list: list_t; l: lane_t; slot: slot_t);
begin
  if isundefined(region[list][l][slot].tag) then
    error "unwritten record decoded";
  end;
  if region[list][l][slot].tag != reader.tag
     | region[list][l][slot].batch != reader.batch
     | region[list][l][slot].line != line_of(reader.batch, l) then
    error "stale record decoded";
  end;
end;

startstate "reset"
begin
  seq_tag := 0;
  seq_batch := 0;
  seq_list := 0;
  seq_running := false;
  for l: list_t do
    list_free[l] := true;
  end;
  released.valid := false;
  for l: lane_t do
    pending[l] := false;
    undefine counts[l];
    line_start[l].valid := false;
    undefine line_start[l].list;
    undefine line_start[l].stamp;
    line_done[l].valid := false;
    undefine line_done[l].count;
    lane[l].state := LANE_IDLE;
    undefine lane[l].list;
    undefine lane[l].stamp;
    undefine lane[l].target;
    undefine lane[l].written;
  end;
  undefine region;
  handoff.valid := false;
  undefine handoff.descriptor;
  undefine released.list;
  reader_busy := false;
  undefine reader;
  undefine forward;
  undefine reverse;
  expect_tag := 0;
  expect_batch := 0;
end;

-- sequencer: start a batch once its list is released
rule "sequencer starts a batch"
  !seq_running & (list_free[seq_list] | FAULT_EARLY_START)
==>
begin
  for l: lane_t do
    if has_line(seq_batch, l) then
      line_start[l].valid := true;
      line_start[l].list := seq_list;
      line_start[l].stamp.tag := seq_tag;
      line_start[l].stamp.batch := seq_batch;
      line_start[l].stamp.line := line_of(seq_batch, l);
      pending[l] := true;
    else
      counts[l] := 0;
    end;
  end;
  list_free[seq_list] := false;
  seq_running := true;
  if FAULT_EARLY_TAG & seq_batch = BATCHES - 1 then
    seq_tag := (seq_tag + 1) % TAGS;
  end;
end;

-- sequencer: collect the lanes' line_done
ruleset l: lane_t do
  rule "sequencer takes line_done"
    line_done[l].valid
  ==>
  begin
    if !pending[l] then
      error "line_done from a lane without a line";
    end;
    pending[l] := false;
    if !(FAULT_KEEP_COUNT & line_done[l].count = 0 & !isundefined(counts[l])) then
      counts[l] := line_done[l].count;
    end;
    line_done[l].valid := false;
    undefine line_done[l].count;
  end;
end;

-- sequencer: hand the full list to the reader
rule "sequencer hands the list over"
  seq_running & !handoff.valid & forall l: lane_t do !pending[l] endforall
==>
begin
  handoff.valid := true;
  handoff.descriptor.list := seq_list;
  handoff.descriptor.tag := seq_tag;
  handoff.descriptor.batch := seq_batch;
  handoff.descriptor.tile_end := seq_batch = BATCHES - 1;
  for l: lane_t do
    handoff.descriptor.active[l] := has_line(seq_batch, l);
    handoff.descriptor.count[l] := counts[l];
    if !FAULT_KEEP_COUNT then
      undefine counts[l];
    end;
  end;
  seq_running := false;
  seq_list := 1 - seq_list;
  if seq_batch = BATCHES - 1 then
    seq_batch := 0;
    if !FAULT_EARLY_TAG then
      seq_tag := (seq_tag + 1) % TAGS;
    end;
  else
    seq_batch := seq_batch + 1;
  end;
end;

-- sequencer: list_released from the reader
rule "sequencer takes list_released"
  released.valid
==>
begin
  if list_free[released.list] then
    error "list released twice";
  end;
  if !(FAULT_LOST_RELEASE & seq_running) then
    list_free[released.list] := true;
  end;
  released.valid := false;
  undefine released.list;
end;

-- lane: take line_start and choose how many records the line gives
ruleset l: lane_t; n: count_t do
  rule "lane starts a line"
    line_start[l].valid
  ==>
  begin
    if lane[l].state != LANE_IDLE then
      error "line_start to a busy lane";
    end;
    lane[l].state := LANE_WRITE;
    lane[l].list := line_start[l].list;
    lane[l].stamp := line_start[l].stamp;
    lane[l].target := n;
    lane[l].written := 0;
    line_start[l].valid := false;
    undefine line_start[l].list;
    undefine line_start[l].stamp;
  end;
end;

-- lane: write one record into its region
ruleset l: lane_t do
  rule "lane writes a record"
    lane[l].state = LANE_WRITE & lane[l].written < lane[l].target
  ==>
  begin
    region[lane[l].list][l][lane[l].written] := lane[l].stamp;
    lane[l].written := lane[l].written + 1;
  end;
end;

-- lane: line_done after the last record
ruleset l: lane_t do
  rule "lane finishes a line"
    lane[l].state = LANE_WRITE & lane[l].written = lane[l].target & !line_done[l].valid
  ==>
  begin
    line_done[l].valid := true;
    line_done[l].count := lane[l].written;
    lane[l].state := LANE_IDLE;
    undefine lane[l].list;
    undefine lane[l].stamp;
    undefine lane[l].target;
    undefine lane[l].written;
  end;
end;

-- reader: take the next list, in batch order
rule "reader accepts a list"
  handoff.valid & !reader_busy
==>
begin
  if handoff.descriptor.tag != expect_tag | handoff.descriptor.batch != expect_batch then
    error "batch out of order";
  end;
  if expect_batch = BATCHES - 1 then
    expect_batch := 0;
    expect_tag := (expect_tag + 1) % TAGS;
  else
    expect_batch := expect_batch + 1;
  end;
  reader := handoff.descriptor;
  reader_busy := true;
  handoff.valid := false;
  undefine handoff.descriptor;
  forward.lane := 0;
  forward.index := 0;
  forward.done := false;
  reverse.lane := 0;
  reverse.index := 0;
  reverse.done := false;
end;

-- forward stream: one record, or the empty line's beat, per step
rule "forward stream step"
  reader_busy & !forward.done
==>
begin
  if forward.lane = LANES then
    forward.done := true;
  elsif !reader.active[forward.lane] then
    forward.lane := forward.lane + 1;
  elsif reader.count[forward.lane] = 0 then
    forward.lane := forward.lane + 1;
  else
    check_record(reader.list, forward.lane, forward.index);
    if forward.index + 1 = reader.count[forward.lane] then
      forward.lane := forward.lane + 1;
      forward.index := 0;
    else
      forward.index := forward.index + 1;
    end;
  end;
end;

-- reverse stream: the same lines, each line's records from the last one
rule "reverse stream step"
  reader_busy & !reverse.done
==>
begin
  if reverse.lane = LANES then
    reverse.done := true;
  elsif !reader.active[reverse.lane] then
    reverse.lane := reverse.lane + 1;
  elsif reader.count[reverse.lane] = 0 then
    reverse.lane := reverse.lane + 1;
  else
    check_record(reader.list, reverse.lane, reader.count[reverse.lane] - 1 - reverse.index);
    if reverse.index + 1 = reader.count[reverse.lane] then
      reverse.lane := reverse.lane + 1;
      reverse.index := 0;
    else
      reverse.index := reverse.index + 1;
    end;
  end;
end;

-- reader: release the list once both streams have sent their last line
rule "reader releases the list"
  reader_busy & forward.done & reverse.done & !released.valid
==>
begin
  released.valid := true;
  released.list := reader.list;
  reader_busy := false;
  undefine reader;
  undefine forward;
  undefine reverse;
end;

invariant "no lane writes a list that is being read"
  forall l: lane_t do
    lane[l].state = LANE_WRITE -> !(reader_busy & reader.list = lane[l].list)
  endforall;

invariant "no lane writes a list that waits for the reader"
  forall l: lane_t do
    lane[l].state = LANE_WRITE -> !(handoff.valid & handoff.descriptor.list = lane[l].list)
  endforall;

invariant "the reader holds at most one list"
  !(reader_busy & handoff.valid & handoff.descriptor.list = reader.list);
