-- Lane fetch pipeline, one clock edge per rule firing
--
-- The lookup stage reads the cache tags, the owners' last users and the retire index, and writes
-- them at the end of the cycle. The fills arrive a fixed number of cycles after the grant, and the
-- oldest sample leaves once the filled bits of its words are set. Every register of a stage is
-- updated from the values of the previous edge, as in the hardware. The grants are free choices,
-- which covers any other lane; the two ports are the two banks, and word (bank b, address a) lives
-- in cache slot a.

const
  BANKS: 2;
  SLOTS: 2;
  PORT_DEPTH: 2;
  FIFO_DEPTH: 4;
  FILL_DELAY: 4;
  LINE_SAMPLES: 6;

  -- fault switches, each set only by its own failing run of make model
  FAULT_BUSY_OFF_BY_ONE: false;
  FAULT_SAME_CYCLE_FILL: false;
  FAULT_TWO_PUSHES: false;

type
  bank_t: 0..BANKS - 1;
  slot_t: 0..SLOTS - 1;
  index_t: 0..LINE_SAMPLES;
  value_t: 0..BANKS * SLOTS - 1;

  entry_t: record
    allocated: boolean;
    filled: boolean;
    tag: bank_t;
    data: value_t;
    used: boolean;
    last_user: index_t;
  end;

  need_t: record
    valid: boolean;
    bank: bank_t;
  end;

  sample_t: record
    index: index_t;
    need: array [slot_t] of need_t;
  end;

  fill_t: record
    valid: boolean;
    slot: slot_t;
    data: value_t;
  end;

  port_t: record
    count: 0..PORT_DEPTH;
    slot: array [0..PORT_DEPTH - 1] of slot_t;
    delay: array [1..FILL_DELAY] of fill_t;
  end;

var
  stepper_valid: boolean;
  stepper: sample_t;
  next_index: index_t;
  retire_index: index_t;
  cache: array [slot_t] of entry_t;
  ports: array [bank_t] of port_t;
  fifo: array [0..FIFO_DEPTH - 1] of sample_t;
  fifo_count: 0..FIFO_DEPTH;

function word_value(bank: bank_t; slot: slot_t): value_t;
begin
  return bank * SLOTS + slot;
end;

function slot_busy(slot: slot_t): boolean;
begin
  if FAULT_BUSY_OFF_BY_ONE then
    return cache[slot].allocated & cache[slot].used & cache[slot].last_user > retire_index;
  end;
  return cache[slot].allocated & cache[slot].used & cache[slot].last_user >= retire_index;
end;

procedure clear_sample(var sample: sample_t);
begin
  undefine sample;
  for slot: slot_t do
    sample.need[slot].valid := false;
  end;
end;

procedure clear_fill(var fill: fill_t);
begin
  undefine fill;
  fill.valid := false;
end;

startstate "line start"
begin
  stepper_valid := false;
  clear_sample(stepper);
  next_index := 0;
  retire_index := 0;
  for slot: slot_t do
    undefine cache[slot];
    cache[slot].allocated := false;
    cache[slot].filled := false;
    cache[slot].used := false;
  end;
  for bank: bank_t do
    undefine ports[bank];
    ports[bank].count := 0;
    for stage: 1..FILL_DELAY do
      clear_fill(ports[bank].delay[stage]);
    end;
  end;
  for i: 0..FIFO_DEPTH - 1 do
    clear_sample(fifo[i]);
  end;
  fifo_count := 0;
end;

-- one clock edge; the parameters are this cycle's grants and the words of a sample that the
-- stepper may load
ruleset grant0: boolean; grant1: boolean; need0: 0..BANKS; need1: 0..BANKS do
  rule "clock"
    (need0 < BANKS | need1 < BANKS) &
    (ports[0].count > 0 | !grant0) & (ports[1].count > 0 | !grant1)
  ==>
  var
    grant: array [bank_t] of boolean;
    next_cache: array [slot_t] of entry_t;
    next_ports: array [bank_t] of port_t;
    next_fifo: array [0..FIFO_DEPTH - 1] of sample_t;
    next_fifo_count: 0..FIFO_DEPTH;
    next_retire: index_t;
    head: sample_t;
    ready: boolean;
    fill: fill_t;
    bank: bank_t;
    all_hit: boolean;
    push: array [bank_t] of boolean;
    push_count: 0..2;
    accept: boolean;
  begin
    grant[0] := grant0;
    grant[1] := grant1;
    next_cache := cache;
    next_ports := ports;
    next_fifo := fifo;
    next_fifo_count := fifo_count;
    next_retire := retire_index;

    -- pixel select: the oldest sample leaves once its filled bits are set
    if fifo_count > 0 then
      head := fifo[0];
      ready := true;
      for slot: slot_t do
        if head.need[slot].valid & !cache[slot].filled then
          if !(FAULT_SAME_CYCLE_FILL & ports[head.need[slot].bank].delay[FILL_DELAY].valid &
               ports[head.need[slot].bank].delay[FILL_DELAY].slot = slot) then
            ready := false;
          end;
        end;
      end;
      if ready then
        assert head.index = retire_index "samples leave in order";
        for slot: slot_t do
          if head.need[slot].valid then
            assert !isundefined(cache[slot].data) & cache[slot].tag = head.need[slot].bank &
                   cache[slot].data = word_value(head.need[slot].bank, slot)
              "a sample reads the word of its own address";
          end;
        end;
        for i: 0..FIFO_DEPTH - 2 do
          next_fifo[i] := fifo[i + 1];
        end;
        clear_sample(next_fifo[FIFO_DEPTH - 1]);
        next_fifo_count := fifo_count - 1;
        next_retire := retire_index + 1;
      end;
    end;

    -- fills: the last delay stage writes the cache
    for b: bank_t do
      fill := ports[b].delay[FILL_DELAY];
      if fill.valid then
        assert cache[fill.slot].allocated & !cache[fill.slot].filled & cache[fill.slot].tag = b
          "a fill arrives at a slot that expects it";
        next_cache[fill.slot].filled := true;
        next_cache[fill.slot].data := fill.data;
      end;
      for stage: 2..FILL_DELAY do
        next_ports[b].delay[stage] := ports[b].delay[stage - 1];
      end;
      clear_fill(next_ports[b].delay[1]);
    end;

    -- request registers: a grant takes the head, the queue moves up
    for b: bank_t do
      if grant[b] then
        next_ports[b].delay[1].valid := true;
        next_ports[b].delay[1].slot := ports[b].slot[0];
        next_ports[b].delay[1].data := word_value(b, ports[b].slot[0]);
        for i: 0..PORT_DEPTH - 2 do
          if i + 1 < ports[b].count then
            next_ports[b].slot[i] := ports[b].slot[i + 1];
          else
            undefine next_ports[b].slot[i];
          end;
        end;
        undefine next_ports[b].slot[PORT_DEPTH - 1];
        next_ports[b].count := ports[b].count - 1;
      end;
    end;

    -- lookup: reads this edge's tags and counts, writes at the next edge; a sample whose missing
-- words are all allocated in this cycle is accepted in it
    accept := false;
    if stepper_valid then
      all_hit := true;
      for b: bank_t do
        push[b] := false;
      end;
      push_count := 0;
      for slot: slot_t do
        if stepper.need[slot].valid then
          bank := stepper.need[slot].bank;
          if !(cache[slot].allocated & cache[slot].tag = bank) then
            if !slot_busy(slot) & ports[bank].count < PORT_DEPTH & (!push[bank] | FAULT_TWO_PUSHES) then
              assert !(exists i: 0..FIFO_DEPTH - 1 do i < fifo_count & fifo[i].need[slot].valid endexists)
                "no entry overwritten while a sample needs it";
              next_cache[slot].allocated := true;
              next_cache[slot].filled := false;
              next_cache[slot].tag := bank;
              undefine next_cache[slot].data;
              if !push[bank] then
                next_ports[bank].slot[next_ports[bank].count] := slot;
                next_ports[bank].count := next_ports[bank].count + 1;
              end;
              push[bank] := true;
            else
              all_hit := false;
            end;
          end;
        end;
      end;
      if all_hit & fifo_count < FIFO_DEPTH then
        accept := true;
        for slot: slot_t do
          if stepper.need[slot].valid then
            next_cache[slot].used := true;
            next_cache[slot].last_user := stepper.index;
          end;
        end;
        next_fifo[next_fifo_count] := stepper;
        next_fifo_count := next_fifo_count + 1;
      end;
    end;

    -- stepper: load the next sample when the lookup takes this one
    if !stepper_valid | accept then
      if next_index < LINE_SAMPLES then
        stepper_valid := true;
        clear_sample(stepper);
        stepper.index := next_index;
        next_index := next_index + 1;
        if need0 < BANKS then
          stepper.need[0].valid := true;
          stepper.need[0].bank := need0;
        end;
        if need1 < BANKS then
          stepper.need[1].valid := true;
          stepper.need[1].bank := need1;
        end;
      else
        stepper_valid := false;
        clear_sample(stepper);
      end;
    end;

    -- forget last users behind the retire index, which no longer decide anything
    for slot: slot_t do
      if next_cache[slot].used & next_cache[slot].last_user < next_retire then
        next_cache[slot].used := false;
        undefine next_cache[slot].last_user;
      end;
    end;

    cache := next_cache;
    ports := next_ports;
    fifo := next_fifo;
    fifo_count := next_fifo_count;
    retire_index := next_retire;
  end;
end;

-- line start once the lane is empty: the cache is cleared and the stepper starts again
rule "next line"
  next_index = LINE_SAMPLES & !stepper_valid & fifo_count = 0 &
  ports[0].count = 0 & ports[1].count = 0 &
  forall b: bank_t do forall stage: 1..FILL_DELAY do !ports[b].delay[stage].valid endforall endforall
==>
begin
  next_index := 0;
  retire_index := 0;
  for slot: slot_t do
    undefine cache[slot];
    cache[slot].allocated := false;
    cache[slot].filled := false;
    cache[slot].used := false;
  end;
end;
