-- Frame ring protocol

const
  SLOTS:  2;
  GROUP:  2;
  FRAMES: 4;
  DEPTH:  2;
  CORE_RESETS:  1;
  SDRAM_RESETS: 1;
  USB_RESETS:   1;
  BRIDGE_HOLDS: 1;

type
  count_t: 0..FRAMES;
  frame_t: 0..FRAMES-1;
  slot_t:  0..SLOTS-1;
  kind_t:  enum { FIRST, LAST, ABORT, SYNC };

  -- every word carries the number of the fire that made its frame
  message_t: record
    kind:  kind_t;
    value: count_t;
    flag:  boolean;
  end;

  -- dual-clock FIFO with joint reset
  fifo_t: record
    data:  array [0..DEPTH-1] of message_t;
    count: 0..DEPTH;
    write_hold: boolean;
    read_hold:  boolean;
    write_ack:  boolean;
    read_ack:   boolean;
    write_lost: boolean;
  end;

  slot_state_t: enum { EMPTY, OPEN, STORED };
  slot_record_t: record
    state: slot_state_t;
    frame: frame_t;
    flag:  boolean;
  end;

  resync_t: enum { RUN, DRAIN, ASK };

var
  -- write FIFO (core to SDRAM) and read FIFO (SDRAM to bridge)
  wfifo: fifo_t;
  rfifo: fifo_t;

  -- core domain
  fired:        count_t;
  group_pos:    0..GROUP-1;
  emitted:      count_t;
  framer_pos:   0..1;
  framer_cut:   boolean;
  port_seq:     count_t;
  in_frame:     boolean;
  cut:          boolean;
  sync_due:     boolean;
  credit_seen:  count_t;
  core_resets:  0..CORE_RESETS;

  -- SDRAM domain
  initialized:  boolean;
  fresh:        boolean;
  expect_sync:  boolean;
  next_seq:     count_t;
  credit:       count_t;
  ring:         array [slot_t] of slot_record_t;
  write_count:  count_t;
  is_open:      boolean;
  release_count: count_t;
  read_count:   count_t;
  read_pos:     0..1;
  resync:       resync_t;
  poll_req:     boolean;
  awaiting:     boolean;
  taken_applied: count_t;
  flag_due:     boolean;
  sdram_resets: 0..SDRAM_RESETS;

  -- bridge domain
  req_seen:     boolean;
  poll_ack:     boolean;
  ack_seen:     boolean;
  held_taken:   count_t;
  taken:        count_t;
  out_frame:    boolean;
  out_seq:      frame_t;
  out_flag:     boolean;
  held:         boolean;
  held_seq:     frame_t;
  held_flag:    boolean;
  report_due:   boolean;
  settled:      boolean;
  usb_resets:   0..USB_RESETS;

  -- observer
  gone:         array [frame_t] of boolean;
  lost_frame:   array [frame_t] of boolean;
  resolved:     array [frame_t] of boolean;
  after_loss:   array [frame_t] of boolean;
  unreported:   boolean;
  next_out:     count_t;

-- observer helpers

procedure kill(s: count_t);
begin
  if s < FRAMES then
    gone[s] := true;
  end;
end;

procedure resolve(s: count_t);
begin
  assert s < FRAMES "credit returned for a frame never fired";
  assert !resolved[s] "credit returned twice";
  resolved[s] := true;
end;

-- FIFO helpers

function can_write(f: fifo_t): boolean;
begin
  return !f.write_hold & f.count < DEPTH;
end;

function can_read(f: fifo_t): boolean;
begin
  return !f.read_hold & f.count > 0;
end;

procedure clear_fifo(var f: fifo_t);
begin
  for i: 0..DEPTH-1 do
    undefine f.data[i];
  end;
  f.count := 0;
end;

procedure push(var f: fifo_t; kind: kind_t; value: count_t; flag: boolean);
begin
  -- words written before the write side has seen a read-side reset are lost
  if f.write_lost & kind != SYNC then
    kill(value);
    lost_frame[value] := true;
  end;
  if !f.write_lost then
    f.data[f.count].kind  := kind;
    f.data[f.count].value := value;
    f.data[f.count].flag  := flag;
    f.count := f.count + 1;
  end;
end;

procedure drop_head(var f: fifo_t);
begin
  for i: 0..DEPTH-2 do
    f.data[i] := f.data[i+1];
  end;
  undefine f.data[DEPTH-1];
  f.count := f.count - 1;
end;

procedure reset_write_side(var f: fifo_t);
begin
  f.write_hold := true;
  f.write_ack  := true;
  f.read_ack   := false;
  f.write_lost := false;
end;

procedure reset_read_side(var f: fifo_t);
begin
  f.read_hold := true;
  f.read_ack  := true;
  f.write_ack := false;
  f.write_lost := !f.write_hold;
  clear_fifo(f);
end;

procedure init_fifo(var f: fifo_t);
begin
  clear_fifo(f);
  f.write_hold := false;
  f.read_hold  := false;
  f.write_ack  := true;
  f.read_ack   := true;
  f.write_lost := false;
end;

function ring_free(): 0..SLOTS;
begin
  assert fired - credit_seen <= SLOTS "more frames in flight than slots";
  return SLOTS - (fired - credit_seen);
end;

function frm_ready(): boolean;
begin
  return can_write(wfifo) & !sync_due;
end;

function slot_of(n: count_t): slot_t;
begin
  return n % SLOTS;
end;

-- core: hold seen at the write FIFO

procedure core_sees_hold();
begin
  if in_frame then
    in_frame := false;
    cut := true;
    kill(port_seq);
  end;
  sync_due := true;
end;

-- core: one word accepted at the frame port

procedure accept_word(kind: kind_t);
begin
  switch kind
  case FIRST:
    assert !in_frame & !cut "framer started a frame inside another";
    after_loss[port_seq] := unreported;
    push(wfifo, FIRST, port_seq, false);
    in_frame := true;
  case LAST:
    if cut then
      cut := false;
    else
      assert in_frame "last word outside a frame";
      push(wfifo, LAST, port_seq, false);
      in_frame := false;
    end;
    port_seq := port_seq + 1;
  case ABORT:
    if cut then
      cut := false;
    else
      push(wfifo, ABORT, port_seq, false);
      in_frame := false;
    end;
    kill(port_seq);
    port_seq := port_seq + 1;
  else
    error "framer sent a control word";
  end;
end;

-- SDRAM: write FIFO hold seen

procedure sdram_sees_hold();
begin
  if is_open then
    kill(ring[slot_of(write_count)].frame);
    undefine ring[slot_of(write_count)];
    ring[slot_of(write_count)].state := EMPTY;
    is_open := false;
  end;
  expect_sync := true;
end;

-- SDRAM: read FIFO hold seen, restart from the oldest unreleased frame

procedure sdram_sees_read_hold();
begin
  resync := DRAIN;
  read_pos := 0;
end;

-- SDRAM: a poll answer has arrived

procedure apply_taken(value: count_t; final: boolean);
var delta: count_t;
begin
  if isundefined(taken_applied) then
    if final then
      taken_applied := value;
    end;
  else
    assert value >= taken_applied "taken count went back";
    delta := value - taken_applied;
    assert release_count + delta <= read_count "release of a frame not yet sent";
    for i: 0..FRAMES-1 do
      if i < delta then
        assert ring[slot_of(release_count)].state = STORED "release of a slot not stored";
        assert ring[slot_of(release_count)].frame < next_out "release of a frame not yet sent";
        resolve(ring[slot_of(release_count)].frame);
        credit := credit + 1;
        undefine ring[slot_of(release_count)];
        ring[slot_of(release_count)].state := EMPTY;
        release_count := release_count + 1;
      end;
    end;
    taken_applied := value;
  end;
  if final then
    read_count := release_count;
    read_pos := 0;
  end;
end;

-- host: a frame's last word reaches the host

procedure deliver(seq: frame_t; flag: boolean);
begin
  assert seq >= next_out "frame repeated or out of order";
  for s: frame_t do
    if s >= next_out & s < seq then
      assert gone[s] "frame skipped without an abort";
    end;
  end;
  assert !gone[seq] | lost_frame[seq] "aborted frame delivered";
  if after_loss[seq] & unreported then
    assert flag "loss to an SDRAM reset not reported";
  end;
  if flag then
    unreported := false;
  end;
  next_out := seq + 1;
end;

-- bridge: read FIFO hold seen

procedure bridge_sees_hold(own_reset: boolean);
begin
  if out_frame & !own_reset then
    -- the bridge is given an abort word here
    kill(out_seq);
  end;
  out_frame := false;
  undefine out_seq;
  undefine out_flag;
  settled := false;
end;

startstate
begin
  init_fifo(wfifo);
  init_fifo(rfifo);

  fired := 0;
  group_pos := 0;
  emitted := 0;
  framer_pos := 0;
  framer_cut := false;
  port_seq := 0;
  in_frame := false;
  cut := false;
  sync_due := true;
  credit_seen := 0;
  core_resets := 0;

  initialized := false;
  fresh := true;
  expect_sync := true;
  undefine next_seq;
  credit := 0;
  for s: slot_t do
    undefine ring[s];
    ring[s].state := EMPTY;
  end;
  write_count := 0;
  is_open := false;
  release_count := 0;
  read_count := 0;
  read_pos := 0;
  resync := DRAIN;
  poll_req := false;
  awaiting := false;
  undefine taken_applied;
  flag_due := false;
  sdram_resets := 0;

  req_seen := false;
  poll_ack := false;
  ack_seen := false;
  held_taken := 0;
  taken := 0;
  out_frame := false;
  undefine out_seq;
  undefine out_flag;
  held := false;
  undefine held_seq;
  undefine held_flag;
  report_due := false;
  settled := true;
  usb_resets := 0;

  for s: frame_t do
    gone[s] := false;
    lost_frame[s] := false;
    resolved[s] := false;
    after_loss[s] := false;
  end;
  unreported := false;
  next_out := 0;
end;

-- sequencer

rule "fire"
  fired < FRAMES & (group_pos > 0 | ring_free() >= GROUP)
==>
begin
  fired := fired + 1;
  group_pos := (group_pos + 1) % GROUP;
end;

-- framer

rule "framer offers a word"
  emitted < fired & !(framer_cut & !frm_ready())
==>
begin
  if framer_cut then
    accept_word(ABORT);
    framer_cut := false;
    framer_pos := 0;
    emitted := emitted + 1;
  elsif !frm_ready() then
    -- a refused word abandons the frame
    framer_cut := true;
    kill(emitted);
  elsif framer_pos = 0 then
    accept_word(FIRST);
    framer_pos := 1;
  else
    accept_word(LAST);
    framer_pos := 0;
    emitted := emitted + 1;
  end;
end;

-- core writer

rule "writer pushes sync"
  sync_due & can_write(wfifo)
==>
begin
  if cut then
    push(wfifo, SYNC, port_seq + 1, false);
  else
    push(wfifo, SYNC, port_seq, false);
  end;
  sync_due := false;
end;

rule "core reset"
  core_resets < CORE_RESETS
==>
begin
  core_resets := core_resets + 1;
  for s: frame_t do
    if s >= port_seq & s < fired then
      kill(s);
    end;
  end;
  emitted := fired;
  framer_pos := 0;
  framer_cut := false;
  port_seq := fired;
  in_frame := false;
  cut := false;
  group_pos := 0;
  reset_write_side(wfifo);
  core_sees_hold();
end;

-- write FIFO handshake

rule "write FIFO: core side sees reset"
  !wfifo.write_ack
==>
begin
  wfifo.write_ack := true;
  if !wfifo.write_hold then
    wfifo.write_hold := true;
    core_sees_hold();
  end;
  wfifo.write_lost := false;
end;

rule "write FIFO: SDRAM side sees reset"
  !wfifo.read_ack
==>
begin
  wfifo.read_ack := true;
  if !wfifo.read_hold then
    wfifo.read_hold := true;
    sdram_sees_hold();
  end;
  clear_fifo(wfifo);
end;

rule "write FIFO: core side leaves hold"
  wfifo.write_hold & wfifo.write_ack & wfifo.read_ack
==>
begin
  wfifo.write_hold := false;
end;

rule "write FIFO: SDRAM side leaves hold"
  wfifo.read_hold & wfifo.write_ack & wfifo.read_ack
==>
begin
  wfifo.read_hold := false;
end;

-- read FIFO handshake

rule "read FIFO: SDRAM side sees reset"
  !rfifo.write_ack
==>
begin
  rfifo.write_ack := true;
  if !rfifo.write_hold then
    rfifo.write_hold := true;
    sdram_sees_read_hold();
  end;
  rfifo.write_lost := false;
end;

rule "read FIFO: bridge side sees reset"
  !rfifo.read_ack
==>
begin
  rfifo.read_ack := true;
  if !rfifo.read_hold then
    rfifo.read_hold := true;
    bridge_sees_hold(false);
  end;
  clear_fifo(rfifo);
end;

rule "read FIFO: SDRAM side leaves hold"
  rfifo.write_hold & rfifo.write_ack & rfifo.read_ack
==>
begin
  rfifo.write_hold := false;
end;

rule "read FIFO: bridge side leaves hold"
  rfifo.read_hold & rfifo.write_ack & rfifo.read_ack
==>
begin
  rfifo.read_hold := false;
end;

-- SDRAM ring manager

rule "SDRAM initialization ends"
  !initialized
==>
begin
  initialized := true;
end;

rule "ring takes a word"
  initialized & can_read(wfifo)
==>
var word: message_t;
begin
  word := wfifo.data[0];
  drop_head(wfifo);
  if expect_sync then
    assert word.kind = SYNC "frame word before the sync word";
  end;
  switch word.kind
  case SYNC:
    assert expect_sync "sync word not expected";
    if fresh then
      assert word.value >= credit "credit count would go back";
      for s: frame_t do
        if s < word.value & !resolved[s] then
          resolve(s);
          kill(s);
        end;
      end;
      credit := word.value;
      fresh := false;
    else
      assert word.value >= next_seq "sync word goes back";
      for s: frame_t do
        if s >= next_seq & s < word.value then
          resolve(s);
          kill(s);
        end;
      end;
      credit := credit + (word.value - next_seq);
    end;
    next_seq := word.value;
    expect_sync := false;
  case FIRST:
    assert !is_open "header inside an open frame";
    assert word.value = next_seq "frame number out of step";
    assert write_count - release_count < SLOTS "ring full at a header";
    assert ring[slot_of(write_count)].state = EMPTY "header into a used slot";
    ring[slot_of(write_count)].state := OPEN;
    ring[slot_of(write_count)].frame := word.value;
    -- the first frame stored after an SDRAM reset carries the lost flag
    ring[slot_of(write_count)].flag  := flag_due;
    is_open := true;
  case LAST:
    assert is_open "last word outside a frame";
    assert word.value = next_seq "frame number out of step";
    ring[slot_of(write_count)].state := STORED;
    if ring[slot_of(write_count)].flag then
      flag_due := false;
    end;
    write_count := write_count + 1;
    is_open := false;
    next_seq := next_seq + 1;
  case ABORT:
    assert word.value = next_seq "frame number out of step";
    if is_open then
      undefine ring[slot_of(write_count)];
      ring[slot_of(write_count)].state := EMPTY;
      is_open := false;
    end;
    resolve(next_seq);
    kill(next_seq);
    credit := credit + 1;
    next_seq := next_seq + 1;
  end;
end;

rule "ring sends a word"
  initialized & resync = RUN & read_count < write_count & can_write(rfifo)
==>
var slot: slot_t;
begin
  slot := slot_of(read_count);
  assert ring[slot].state = STORED "read of a slot not stored";
  if read_pos = 0 then
    push(rfifo, FIRST, ring[slot].frame, ring[slot].flag);
    read_pos := 1;
  else
    push(rfifo, LAST, ring[slot].frame, false);
    read_pos := 0;
    read_count := read_count + 1;
  end;
end;

rule "ring asks for the taken count"
  !awaiting & !rfifo.write_hold & (resync = DRAIN | resync = RUN & read_count > release_count)
==>
begin
  poll_req := !poll_req;
  awaiting := true;
  if resync = DRAIN then
    resync := ASK;
  end;
end;

rule "ring gets the taken count"
  awaiting & ack_seen = poll_req
==>
begin
  awaiting := false;
  if resync = ASK then
    apply_taken(held_taken, true);
    resync := RUN;
  else
    apply_taken(held_taken, false);
  end;
end;

rule "SDRAM reset"
  sdram_resets < SDRAM_RESETS
==>
var any: boolean;
begin
  sdram_resets := sdram_resets + 1;
  any := false;
  for s: slot_t do
    if ring[s].state != EMPTY then
      -- a frame already wholly in the read FIFO may still leave
      any := true;
      gone[ring[s].frame] := true;
      lost_frame[ring[s].frame] := true;
    end;
    undefine ring[s];
    ring[s].state := EMPTY;
  end;
  for i: 0..DEPTH-1 do
    if i < wfifo.count then
      if wfifo.data[i].kind != SYNC then
        any := true;
        kill(wfifo.data[i].value);
      end;
    end;
  end;
  unreported := true;
  flag_due := true;
  initialized := false;
  fresh := true;
  expect_sync := true;
  undefine next_seq;
  write_count := 0;
  is_open := false;
  release_count := 0;
  read_count := 0;
  read_pos := 0;
  undefine taken_applied;
  resync := DRAIN;
  awaiting := (poll_req != ack_seen);
  reset_read_side(wfifo);
  reset_write_side(rfifo);
end;

-- bridge side

rule "bridge takes a word"
  can_read(rfifo) & !(held & rfifo.data[0].kind = LAST)
==>
var word: message_t;
begin
  word := rfifo.data[0];
  drop_head(rfifo);
  switch word.kind
  case FIRST:
    assert !out_frame "header inside a frame at the bridge";
    out_frame := true;
    out_seq := word.value;
    out_flag := word.flag;
  case LAST:
    assert out_frame "last word outside a frame at the bridge";
    assert word.value = out_seq "frame words mixed at the bridge";
    -- the bridge keeps the last word until the host has taken it
    if BRIDGE_HOLDS = 1 then
      held := true;
      held_seq := out_seq;
      held_flag := out_flag;
    else
      deliver(out_seq, out_flag);
      taken := taken + 1;
    end;
    out_frame := false;
    undefine out_seq;
    undefine out_flag;
  else
    error "control word at the bridge";
  end;
end;

rule "bridge sends a frame to the host"
  held
==>
begin
  deliver(held_seq, held_flag);
  taken := taken + 1;
  held := false;
  undefine held_seq;
  undefine held_flag;
end;

rule "bridge reports a frame the host took during its reset"
  report_due
==>
begin
  taken := taken + 1;
  report_due := false;
end;

-- Answer no poll after a hold until every frame the bridge held is sent or
-- dropped, so that the count the ring restarts from is final.
rule "bridge settles after a hold"
  !settled & !rfifo.read_hold & !held & !report_due
==>
begin
  settled := true;
end;

rule "bridge answers the poll"
  req_seen != poll_ack & settled
==>
begin
  poll_ack := req_seen;
  held_taken := taken;
end;

ruleset kept: boolean do
rule "bridge reset"
  usb_resets < USB_RESETS & !(kept & !held)
==>
begin
  usb_resets := usb_resets + 1;
  -- The last word on the bridge's pins may still reach the host and is
  -- reported late. Any other frame held is dropped and sent again.
  if held then
    if kept then
      deliver(held_seq, held_flag);
      report_due := true;
    end;
    held := false;
    undefine held_seq;
    undefine held_flag;
  end;
  reset_read_side(rfifo);
  bridge_sees_hold(true);
end;
end;

-- crossings: each copy shows a value its source held, late

rule "core sees credit"   credit_seen != credit ==> begin credit_seen := credit; end;

rule "bridge sees poll"   req_seen != poll_req ==> begin req_seen := poll_req; end;
rule "ring sees answer"   ack_seen != poll_ack ==> begin ack_seen := poll_ack; end;

-- properties

invariant "open slot is not read"
  is_open -> ring[slot_of(write_count)].state = OPEN;

invariant "stored slots are not released"
  forall s: slot_t do
    ring[s].state != EMPTY -> !resolved[ring[s].frame]
  end;

invariant "ring never overfills"
  write_count - release_count <= SLOTS;

invariant "credits cover stored frames"
  fired >= credit & fired - credit <= SLOTS;

invariant "a settled frame has left or was dropped"
  forall s: frame_t do
    resolved[s] -> (s < next_out | gone[s] | held & held_seq = s)
  end;

liveness "every frame settles"
  fired = FRAMES & credit = FRAMES;
