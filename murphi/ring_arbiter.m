-- SDRAM arbiter pipeline, cycle by cycle

const
  SLOTS:     2;
  FRAMES:    3;
  LENGTH:    3;
  BURST:     2;
  BUFFER:    2;
  RD_DEPTH:  3;
  LATENCY:   2;
  REFRESH_WAIT: 2 + BURST + 1 + 3 + LATENCY + 3;
  USB_RESETS:   1;
  CORE_RESETS:  1;

type
  count_t:  0..FRAMES;
  frame_t:  0..FRAMES-1;
  slot_t:   0..SLOTS-1;
  offset_t: 0..LENGTH;
  word_t: record
    frame:  frame_t;
    offset: 0..LENGTH-1;
  end;
  front_t: enum { F_IDLE, F_OPEN, F_DRAIN, F_ABANDON };
  arbiter_t: enum { A_IDLE, A_ACTIVE, A_WRITE, A_STOP, A_READ, A_PRECHARGE, A_REFRESH };
  return_t: record
    valid:  boolean;
    slot:   slot_t;
    offset: 0..LENGTH-1;
    burst_end: boolean;
  end;

var
  -- write FIFO source: frames in order, any of them may be aborted
  source_frame:  count_t;
  source_offset: 0..LENGTH-1;
  source_skip:   boolean;
  core_resets:   0..CORE_RESETS;
  expect_sync:   boolean;

  -- front end
  front:         front_t;
  front_frame:   frame_t;
  front_length:  offset_t;
  buffer:        array [0..BUFFER-1] of 0..LENGTH-1;
  buffer_count:  0..BUFFER;

  -- ring state and tables
  write_count:   count_t;
  release_count: count_t;
  read_count:    count_t;
  length_table:  array [slot_t] of offset_t;
  memory:        array [slot_t] of array [0..LENGTH-1] of word_t;
  slot_frame:    array [slot_t] of frame_t;

  -- arbiter
  arbiter:       arbiter_t;
  wait_cycles:   0..2;
  burst_length:  0..BURST;
  burst_done:    0..BURST;
  burst_offset:  offset_t;
  write_offset:  offset_t;
  read_offset:   offset_t;
  read_length:   offset_t;
  length_reg:    offset_t;
  burst_next:    0..BURST;
  settle:        0..2;
  count_q:       0..BUFFER;
  write_want:    boolean;
  write_size:    0..BURST;
  want_write:    boolean;
  want_read:     boolean;
  want_refresh:  boolean;
  full_q:        boolean;
  just_closed: boolean;
  abandon_age:   0..3;
  writing:       boolean;
  reading:       boolean;
  returns:       array [0..LATENCY-1] of return_t;
  tokens:        0..BURST;
  refresh_pending: boolean;
  refresh_age:   0..REFRESH_WAIT;

  -- read FIFO toward the bridge
  rd_queue:      array [0..RD_DEPTH-1] of word_t;
  rd_count:      0..RD_DEPTH;
  rd_dropping:   boolean;
  resync:        boolean;
  usb_resets:    0..USB_RESETS;

  -- bridge and release poll
  taken:         count_t;
  bridge_offset: offset_t;
  taken_applied: count_t;
  next_out:      count_t;
  aborted:       array [frame_t] of boolean;

procedure clear_returns();
begin
  for i: 0..LATENCY-1 do
    undefine returns[i];
    returns[i].valid := false;
  end;
end;

function rd_room(): 0..RD_DEPTH;
var flight: 0..LATENCY + BURST;
begin
  flight := 0;
  for i: 0..LATENCY-1 do
    if returns[i].valid then
      flight := flight + 1;
    end;
  end;
  if reading then
    flight := flight + (burst_length - burst_done);
  end;
  if rd_count + flight >= RD_DEPTH then
    return 0;
  end;
  return RD_DEPTH - rd_count - flight;
end;

procedure flush_buffer();
begin
  for i: 0..BUFFER-1 do
    undefine buffer[i];
  end;
  buffer_count := 0;
end;

procedure free_slot(s: slot_t);
begin
  for i: 0..LENGTH-1 do
    undefine memory[s][i];
  end;
  undefine slot_frame[s];
  undefine length_table[s];
end;

startstate
begin
  source_frame := 0;
  source_offset := 0;
  source_skip := false;
  core_resets := 0;
  expect_sync := false;
  front := F_IDLE;
  undefine front_frame;
  front_length := 0;
  flush_buffer();
  write_count := 0;
  release_count := 0;
  read_count := 0;
  for s: slot_t do
    free_slot(s);
  end;
  arbiter := A_IDLE;
  wait_cycles := 0;
  burst_length := 0;
  burst_done := 0;
  burst_offset := 0;
  write_offset := 0;
  read_offset := 0;
  read_length := 0;
  undefine length_reg;
  burst_next := 0;
  settle := 0;
  count_q := 0;
  write_want := false;
  write_size := 0;
  want_write := false;
  want_read := false;
  want_refresh := false;
  full_q := false;
  just_closed := false;
  abandon_age := 0;
  writing := false;
  reading := false;
  clear_returns();
  tokens := 0;
  refresh_pending := false;
  refresh_age := 0;
  for i: 0..RD_DEPTH-1 do
    undefine rd_queue[i];
  end;
  rd_count := 0;
  rd_dropping := false;
  resync := false;
  usb_resets := 0;
  taken := 0;
  bridge_offset := 0;
  taken_applied := 0;
  next_out := 0;
  for f: frame_t do
    aborted[f] := false;
  end;
end;

-- one clk_sdram cycle; the environment picks the inputs

ruleset offer: boolean; abort: boolean; take: boolean; answer: boolean; tick: boolean do
rule "cycle"
  !(abort & !offer) & !(answer & taken = taken_applied & !resync)
==>
var
  pop: boolean;
  slot: slot_t;
  word: word_t;
  head: return_t;
  table_entry: offset_t;
  table_ok: boolean;
  old_front: front_t;
  old_count: 0..BUFFER;
  old_count_q: 0..BUFFER;
  old_write_want: boolean;
  old_read_ready: boolean;
  old_refresh: boolean;
  moved: boolean;
  started: boolean;
  closed: boolean;
  table_count_start: count_t;
  table_offset_start: offset_t;
begin
  started := false;
  closed := false;
  table_count_start := read_count;
  table_offset_start := read_offset;
  -- values registered at the end of the previous cycle
  table_ok := read_count < write_count;
  if table_ok then
    table_entry := length_table[read_count % SLOTS];
  else
    undefine table_entry;
  end;
  old_front := front;
  old_count := buffer_count;
  old_count_q := count_q;
  old_write_want := write_want;
  old_read_ready := read_count < write_count & !resync & settle = 2 & tokens = BURST & rd_room() >= BURST;
  old_refresh := refresh_pending;

  -- read data returns and is pushed toward the bridge
  head := returns[0];
  for i: 0..LATENCY-2 do
    if returns[i+1].valid then
      returns[i] := returns[i+1];
    else
      undefine returns[i];
      returns[i].valid := false;
    end;
  end;
  undefine returns[LATENCY-1];
  returns[LATENCY-1].valid := false;
  if head.valid then
    assert memory[head.slot][head.offset].frame = slot_frame[head.slot] "read returned another frame's word";
    assert memory[head.slot][head.offset].offset = head.offset "read returned the wrong word";
    if !rd_dropping then
      assert rd_count < RD_DEPTH "read FIFO overflow";
      rd_queue[rd_count] := memory[head.slot][head.offset];
      rd_count := rd_count + 1;
    end;
    -- the read pointers move with the word that completes a burst
    if head.burst_end then
      if head.offset + 1 = read_length then
        read_offset := 0;
        read_count := read_count + 1;
      else
        read_offset := head.offset + 1;
      end;
    end;
  end;

  -- bridge takes one word
  if take & rd_count > 0 & !rd_dropping then
    word := rd_queue[0];
    for i: 0..RD_DEPTH-2 do
      if isundefined(rd_queue[i+1].frame) then
        undefine rd_queue[i];
      else
        rd_queue[i] := rd_queue[i+1];
      end;
    end;
    undefine rd_queue[RD_DEPTH-1];
    rd_count := rd_count - 1;
    if word.offset = 0 then
      assert word.frame >= next_out "frame repeated or out of order at the bridge";
      for f: frame_t do
        if f >= next_out & f < word.frame then
          assert aborted[f] "frame skipped without an abort";
        end;
      end;
      next_out := word.frame;
    end;
    assert word.frame = next_out "frame words mixed at the bridge";
    assert word.offset = bridge_offset "word out of order at the bridge";
    if word.offset = LENGTH - 1 then
      bridge_offset := 0;
      next_out := next_out + 1;
      taken := taken + 1;
    else
      bridge_offset := bridge_offset + 1;
    end;
  end;

  -- release poll answer
  if answer then
    assert taken - taken_applied <= read_count - release_count "release of a frame not yet sent";
    while taken_applied < taken do
      free_slot(release_count % SLOTS);
      release_count := release_count + 1;
      taken_applied := taken_applied + 1;
    end;
    -- restart after a bridge reset once no read data is in flight
    if resync & !reading then
      read_count := release_count;
      read_offset := 0;
      resync := false;
      rd_dropping := false;
    end;
  end;

  -- refresh timer
  if tick & !refresh_pending then
    refresh_pending := true;
    refresh_age := 0;
  elsif refresh_pending then
    assert refresh_age < REFRESH_WAIT "refresh waited too long";
    refresh_age := refresh_age + 1;
  end;
  if tokens < BURST then
    tokens := tokens + 1;
  end;

  -- arbiter
  switch arbiter
  case A_IDLE:
    if want_refresh then
      arbiter := A_REFRESH;
      wait_cycles := 1;
    elsif want_write then
      -- a request seen late may start a burst for a frame just abandoned
      burst_length := write_size;
      burst_done := 0;
      burst_offset := write_offset;
      writing := true;
      arbiter := A_ACTIVE;
      wait_cycles := 1;
    elsif want_read then
      started := true;
      if read_offset = 0 then
        assert !isundefined(length_reg) "length read before it was written";
        read_length := length_reg;
      end;
      burst_length := burst_next;
      burst_done := 0;
      burst_offset := read_offset;
      tokens := 0;
      reading := true;
      arbiter := A_ACTIVE;
      wait_cycles := 1;
    end;
  case A_ACTIVE:
    if wait_cycles > 0 then
      wait_cycles := wait_cycles - 1;
    elsif writing then
      arbiter := A_WRITE;
    else
      arbiter := A_READ;
    end;
  case A_WRITE:
    slot := write_count % SLOTS;
    assert front != F_IDLE "write burst without an open slot";
    assert isundefined(slot_frame[slot]) | front = F_ABANDON | slot_frame[slot] = front_frame "write into another frame's slot";
    assert buffer_count > 0 "write burst ran out of words";
    assert front != F_IDLE "write burst after the frame was closed";
    memory[slot][burst_offset + burst_done].frame := front_frame;
    memory[slot][burst_offset + burst_done].offset := buffer[0];
    for i: 0..BUFFER-2 do
      if isundefined(buffer[i+1]) then
        undefine buffer[i];
      else
        buffer[i] := buffer[i+1];
      end;
    end;
    undefine buffer[BUFFER-1];
    buffer_count := buffer_count - 1;
    burst_done := burst_done + 1;
    if burst_done = burst_length then
      write_offset := write_offset + burst_length;
      arbiter := A_STOP;
    end;
  case A_STOP:
    arbiter := A_PRECHARGE;
    wait_cycles := 2;
  case A_READ:
    slot := read_count % SLOTS;
    assert read_count < write_count "read of a slot not committed";
    returns[LATENCY-1].valid := true;
    returns[LATENCY-1].slot := slot;
    returns[LATENCY-1].offset := burst_offset + burst_done;
    returns[LATENCY-1].burst_end := (burst_done + 1 = burst_length);
    burst_done := burst_done + 1;
    if burst_done = burst_length then
      arbiter := A_PRECHARGE;
      wait_cycles := 2;
    end;
  case A_PRECHARGE:
    if wait_cycles > 0 then
      wait_cycles := wait_cycles - 1;
    elsif reading then
      -- hold the arbiter until the last read word has returned
      if forall i: 0..LATENCY-1 do !returns[i].valid end then
        reading := false;
        arbiter := A_IDLE;
      end;
    else
      writing := false;
      arbiter := A_IDLE;
    end;
  case A_REFRESH:
    if wait_cycles > 0 then
      wait_cycles := wait_cycles - 1;
    else
      refresh_pending := false;
      arbiter := A_IDLE;
    end;
  end;

  -- front end takes one word from the write FIFO
  pop := false;
  switch front
  case F_IDLE:
    if offer & !expect_sync & source_frame < FRAMES then
      if abort then
        pop := true;
        aborted[source_frame] := true;
      elsif !full_q & !just_closed then
        assert write_count - release_count < SLOTS "trailing full flag let a header into a full ring";
        slot := write_count % SLOTS;
        assert isundefined(slot_frame[slot]) "header into a used slot";
        pop := true;
        front := F_OPEN;
        front_frame := source_frame;
        front_length := 1;
        buffer[buffer_count] := 0;
        buffer_count := buffer_count + 1;
        write_offset := 0;
      end;
    end;
  case F_OPEN:
    if offer & buffer_count < BUFFER then
      pop := true;
      if abort then
        front := F_ABANDON;
        aborted[source_frame] := true;
      else
        buffer[buffer_count] := source_offset;
        buffer_count := buffer_count + 1;
        front_length := front_length + 1;
        if source_offset = LENGTH - 1 then
          front := F_DRAIN;
        end;
      end;
    end;
  case F_DRAIN:
    if buffer_count = 0 & !writing then
      slot := write_count % SLOTS;
      for i: 0..LENGTH-1 do
        assert !isundefined(memory[slot][i].frame) "commit before every word was written";
      end;
      slot_frame[slot] := front_frame;
      length_table[slot] := front_length;
      write_count := write_count + 1;
      closed := true;
      front := F_IDLE;
      undefine front_frame;
      front_length := 0;
    end;
  case F_ABANDON:
    -- let every write request raised for the frame run out first
    if abandon_age < 3 then
      abandon_age := abandon_age + 1;
    elsif !writing then
      abandon_age := 0;
      free_slot(write_count % SLOTS);
      flush_buffer();
      closed := true;
      front := F_IDLE;
      undefine front_frame;
      front_length := 0;
    end;
  end;
  -- registered stages
  moved := read_count != table_count_start | read_offset != table_offset_start;
  if table_ok then
    length_reg := table_entry;
  else
    undefine length_reg;
  end;
  if read_offset = 0 then
    if table_ok then
      if table_entry > BURST then burst_next := BURST; else burst_next := table_entry; end;
    end;
  else
    if read_length - read_offset > BURST then burst_next := BURST; else burst_next := read_length - read_offset; end;
  end;
  if moved | started | read_count = write_count then
    settle := 0;
  elsif settle < 2 then
    settle := settle + 1;
  end;
  count_q := old_count;
  write_want := (old_front = F_OPEN & old_count_q >= BURST) | (old_front = F_DRAIN & old_count_q > 0);
  if old_count_q > BURST then write_size := BURST; else write_size := old_count_q; end;
  want_refresh := old_refresh;
  want_write := !old_refresh & old_write_want;
  want_read := !old_refresh & !old_write_want & old_read_ready;
  full_q := write_count - release_count = SLOTS;
  just_closed := closed;

  if pop then
    if abort | source_offset = LENGTH - 1 then
      source_frame := source_frame + 1;
      source_offset := 0;
    else
      source_offset := source_offset + 1;
    end;
  end;
end;
end;

-- a core reset flushes the write FIFO and cuts the open frame

rule "core reset"
  core_resets < CORE_RESETS
==>
begin
  core_resets := core_resets + 1;
  if front = F_OPEN then
    front := F_ABANDON;
  end;
  if source_offset > 0 then
    aborted[source_frame] := true;
    source_frame := source_frame + 1;
    source_offset := 0;
  end;
  expect_sync := true;
end;

rule "sync word"
  expect_sync & front != F_OPEN
==>
begin
  expect_sync := false;
end;

-- a bridge reset flushes the read FIFO; frames not taken are sent again

rule "bridge reset"
  usb_resets < USB_RESETS
==>
begin
  usb_resets := usb_resets + 1;
  for i: 0..RD_DEPTH-1 do
    undefine rd_queue[i];
  end;
  rd_count := 0;
  bridge_offset := 0;
  rd_dropping := true;
  resync := true;
end;

invariant "stored slots are never the open slot"
  front != F_IDLE -> write_count - release_count < SLOTS;

invariant "reads stay behind the commit pointer"
  release_count <= read_count & read_count <= write_count;

liveness "frames keep leaving"
  next_out = FRAMES | source_frame = FRAMES & write_count = release_count & front = F_IDLE;
