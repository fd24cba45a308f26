-- ----------------------------------------------------------------------
-- window_pipeline.m
-- window_control pipeline, one rule per core clock edge
-- ----------------------------------------------------------------------

-- ----------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------

const
  SEQ_SPACE : 8;
  WINDOW    : 4;

  -- The scheduler drops candidates that the ack in the decode stage frees at
  -- the same edge. false lets it choose from the registered window, which
  -- replays a slot freed at that edge.
  CHOICE_BYPASS : true;

  -- Release 1.2: with CHOICE_BYPASS false, the issue stage, one edge after
  -- the choice, cancels a replay whose flit the registered oldest no
  -- longer holds. The macro still reads it, and nothing is sent.
  ISSUE_CANCEL : false;

type
  seq_t      : 0..SEQ_SPACE-1;
  distance_t : 0..SEQ_SPACE;
  slot_t     : 0..WINDOW-1;
  half_t     : 0..1;
  choice_t   : enum { NONE, SELECTIVE, TIMER, NEW };

-- ----------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------

var
  -- sib_ack_data input register
  in_ack_valid : boolean;
  in_ack_seq   : seq_t;
  in_nak_valid : boolean;
  in_nak_seq   : seq_t;

  -- window registers and NAK bitmap
  oldest     : seq_t;
  sent_limit : seq_t;
  next_seq   : seq_t;
  replay_ptr : seq_t;
  nak_bits   : array [slot_t] of boolean;

  -- bank address register (read of half 0 at the next edge)
  choice_valid  : boolean;
  choice_seq    : seq_t;
  choice_replay : boolean;

  -- read of half 1 at the next edge
  half1_valid : boolean;
  half1_seq   : seq_t;
  half1_data  : seq_t;

  -- writer, half 1 of next_seq due when set
  write_half1 : boolean;

  -- replay buffer, sequence whose half each slot holds
  slot_data : array [slot_t] of array [half_t] of seq_t;

  -- far end and acknowledgement source
  far_expected : seq_t;
  acked_upto   : seq_t;

-- ----------------------------------------------------------------------
-- Sequence arithmetic
-- ----------------------------------------------------------------------

function seq_add(a : seq_t; b : distance_t) : seq_t;
begin
  return (a + b) % SEQ_SPACE;
end;

function seq_diff(a : seq_t; b : seq_t) : distance_t;
begin
  return (a + SEQ_SPACE - b) % SEQ_SPACE;
end;

function window_count() : distance_t;
begin
  return seq_diff(next_seq, oldest);
end;

function ack_takes() : boolean;
begin
  if !in_ack_valid then
    return false;
  end;
  return seq_diff(in_ack_seq, oldest) < seq_diff(sent_limit, oldest);
end;

-- oldest after the decode stage's ack at this edge
function oldest_after_ack() : seq_t;
begin
  if ack_takes() then
    return seq_add(in_ack_seq, 1);
  end;
  return oldest;
end;

-- ----------------------------------------------------------------------
-- Scheduler choice (tx_ready assumed, one flit per two cycles)
-- ----------------------------------------------------------------------

function scheduler_kind() : choice_t;
var
  base  : seq_t;
  timer : seq_t;
  s     : seq_t;
begin
  if choice_valid then
    return NONE;
  end;

  base := oldest;
  timer := replay_ptr;
  if CHOICE_BYPASS then
    base := oldest_after_ack();
    if seq_diff(replay_ptr, oldest) < seq_diff(base, oldest) then
      timer := base;
    end;
  end;

  for i := 0 to WINDOW-1 do
    s := seq_add(base, i);
    if seq_diff(s, base) < seq_diff(sent_limit, base) & nak_bits[s % WINDOW] then
      return SELECTIVE;
    end;
  end;
  if timer != sent_limit then
    return TIMER;
  end;
  if sent_limit != next_seq then
    return NEW;
  end;
  return NONE;
end;

function scheduler_seq(kind : choice_t) : seq_t;
var
  base  : seq_t;
  timer : seq_t;
  s     : seq_t;
begin
  base := oldest;
  timer := replay_ptr;
  if CHOICE_BYPASS then
    base := oldest_after_ack();
    if seq_diff(replay_ptr, oldest) < seq_diff(base, oldest) then
      timer := base;
    end;
  end;

  if kind = SELECTIVE then
    for i := 0 to WINDOW-1 do
      s := seq_add(base, i);
      if seq_diff(s, base) < seq_diff(sent_limit, base) & nak_bits[s % WINDOW] then
        return s;
      end;
    end;
  elsif kind = TIMER then
    return timer;
  end;
  return sent_limit;
end;

-- ----------------------------------------------------------------------
-- Rebase: oldest is 0 after every edge
-- ----------------------------------------------------------------------

-- Every sequence is moved down by oldest and the slot tables are rotated to
-- match. The pipeline does not change when a constant is added to every
-- sequence, so this merges equivalent states only, eight to one.
function shifted(v : seq_t; k : seq_t) : seq_t;
begin
  return seq_diff(v, k);
end;

procedure rebase();
var
  k    : seq_t;
  bits : array [slot_t] of boolean;
  data : array [slot_t] of array [half_t] of seq_t;
begin
  k := oldest;
  for i : slot_t do
    bits[i] := nak_bits[(i + k) % WINDOW];
    for h : half_t do
      if isundefined(slot_data[(i + k) % WINDOW][h]) then
        undefine data[i][h];
      else
        data[i][h] := shifted(slot_data[(i + k) % WINDOW][h], k);
      end;
    end;
  end;
  nak_bits := bits;
  slot_data := data;

  if in_ack_valid then
    in_ack_seq := shifted(in_ack_seq, k);
  end;
  if in_nak_valid then
    in_nak_seq := shifted(in_nak_seq, k);
  end;
  if choice_valid then
    choice_seq := shifted(choice_seq, k);
  end;
  if half1_valid then
    half1_seq := shifted(half1_seq, k);
    half1_data := shifted(half1_data, k);
  end;
  oldest := 0;
  sent_limit := shifted(sent_limit, k);
  next_seq := shifted(next_seq, k);
  replay_ptr := shifted(replay_ptr, k);
  far_expected := shifted(far_expected, k);
  acked_upto := shifted(acked_upto, k);
end;

-- ----------------------------------------------------------------------
-- One core clock edge
-- ----------------------------------------------------------------------

procedure clock_edge(ack_step : distance_t; nak_step : distance_t;
                     flit_in : boolean; tx_ready : boolean;
                     expire : boolean; lose : boolean);
var
  kind        : choice_t;
  chosen      : seq_t;
  new_oldest  : seq_t;
  new_sent    : seq_t;
  new_next    : seq_t;
  new_replay  : seq_t;
  new_bits    : array [slot_t] of boolean;
  freed       : distance_t;
  slot        : slot_t;
  group_read  : array [slot_t] of boolean;
  written     : boolean;
  data1       : seq_t;
  s           : seq_t;
  issued      : boolean;
begin
  -- scheduler
  kind := NONE;
  if tx_ready then
    kind := scheduler_kind();
  end;
  new_bits := nak_bits;
  new_sent := sent_limit;
  new_replay := replay_ptr;
  if kind != NONE then
    chosen := scheduler_seq(kind);
    if kind = NEW then
      new_sent := seq_add(sent_limit, 1);
    else
      new_bits[chosen % WINDOW] := false;
    end;
    if kind != SELECTIVE then
      new_replay := seq_add(chosen, 1);
    end;
  end;

  -- cumulative ack
  new_oldest := oldest;
  if ack_takes() then
    freed := seq_diff(in_ack_seq, oldest) + 1;
    for i := 0 to WINDOW-1 do
      if i < freed then
        new_bits[seq_add(oldest, i) % WINDOW] := false;
      end;
    end;
    new_oldest := seq_add(in_ack_seq, 1);
    if seq_diff(new_replay, oldest) < freed then
      new_replay := new_oldest;
    end;
  end;

  -- selective NAK, filtered after the ack
  if in_nak_valid
     & seq_diff(in_nak_seq, new_oldest) < seq_diff(sent_limit, new_oldest) then
    new_bits[in_nak_seq % WINDOW] := true;
  end;

  -- replay timer
  if expire then
    new_replay := new_oldest;
  end;

  -- the chosen flit must still be held once this edge frees slots, or
  -- be cancelled at the issue stage
  if (kind = SELECTIVE | kind = TIMER) & !ISSUE_CANCEL then
    assert seq_diff(chosen, new_oldest) < seq_diff(new_sent, new_oldest)
      "replay chosen for a slot freed at the same edge";
  end;

  -- issue stage: a replay of a flit behind the registered oldest stops
  issued := choice_valid;
  if ISSUE_CANCEL & choice_valid & choice_replay
     & seq_diff(choice_seq, oldest) >= seq_diff(sent_limit, oldest) then
    issued := false;
  end;
  if choice_valid & choice_replay & issued then
    assert seq_diff(choice_seq, oldest) < seq_diff(sent_limit, oldest) | !ISSUE_CANCEL
      "replay issued for a slot freed at its choice";
  end;

  -- bank groups read at this edge, half 0 and half 1
  for i : slot_t do
    group_read[i] := (choice_valid & choice_seq % WINDOW = i)
                   | (half1_valid & half1_seq % WINDOW = i);
  end;

  -- replay reads, half 1 completes the flit
  new_next := next_seq;
  if half1_valid then
    data1 := slot_data[half1_seq % WINDOW][1];
    assert half1_data = half1_seq & data1 = half1_seq "replay read returns another flit";
    if !lose & half1_seq = far_expected then
      far_expected := seq_add(far_expected, 1);
    end;
  end;
  if issued then
    half1_data := slot_data[choice_seq % WINDOW][0];
    half1_seq := choice_seq;
    half1_valid := true;
  else
    undefine half1_seq;
    undefine half1_data;
    half1_valid := false;
  end;

  -- writer, held off any bank group that a read uses at this edge
  slot := next_seq % WINDOW;
  written := false;
  if !group_read[slot] then
    if write_half1 then
      assert window_count() < WINDOW "writer overwrites a held slot";
      slot_data[slot][1] := next_seq;
      new_next := seq_add(next_seq, 1);
      write_half1 := false;
      written := true;
    elsif flit_in & window_count() < WINDOW then
      slot_data[slot][0] := next_seq;
      write_half1 := true;
      written := true;
    end;
  end;

  -- single-port macros, one access per bank group and edge
  assert !(written & group_read[slot]) "bank group read and written at one edge";

  -- bank address register
  if kind != NONE then
    choice_valid := true;
    choice_seq := chosen;
    choice_replay := kind = SELECTIVE | kind = TIMER;
  else
    choice_valid := false;
    undefine choice_seq;
    choice_replay := false;
  end;

  -- acknowledgement source, acks of delivered flits and NAKs of unacked ones
  in_ack_valid := ack_step > 0;
  if ack_step > 0 then
    in_ack_seq := seq_add(acked_upto, ack_step - 1);
    acked_upto := seq_add(acked_upto, ack_step);
  else
    undefine in_ack_seq;
  end;
  in_nak_valid := nak_step > 0;
  if nak_step > 0 then
    in_nak_seq := seq_add(acked_upto, nak_step - 1);
  else
    undefine in_nak_seq;
  end;

  oldest := new_oldest;
  sent_limit := new_sent;
  next_seq := new_next;
  replay_ptr := new_replay;
  nak_bits := new_bits;
  rebase();
end;

-- ----------------------------------------------------------------------
-- Start: empty window
-- ----------------------------------------------------------------------

startstate "empty window"
begin
  in_ack_valid := false;
  undefine in_ack_seq;
  in_nak_valid := false;
  undefine in_nak_seq;
  oldest := 0;
  sent_limit := 0;
  next_seq := 0;
  replay_ptr := 0;
  for i : slot_t do
    nak_bits[i] := false;
  end;
  choice_valid := false;
  undefine choice_seq;
  choice_replay := false;
  half1_valid := false;
  undefine half1_seq;
  undefine half1_data;
  write_half1 := false;
  undefine slot_data;
  far_expected := 0;
  acked_upto := 0;
end;

-- ----------------------------------------------------------------------
-- Inputs of one cycle
-- ----------------------------------------------------------------------

ruleset ack_step : 0..WINDOW; nak_step : 0..WINDOW;
        flit_in : boolean; tx_ready : boolean; expire : boolean; lose : boolean do
  rule "clock edge"
    ack_step <= seq_diff(far_expected, acked_upto)
    & (nak_step = 0
       | seq_diff(seq_add(acked_upto, ack_step + nak_step - 1), acked_upto)
         < seq_diff(sent_limit, acked_upto))
    & (!flit_in | (!write_half1 & window_count() < WINDOW))
    & (!tx_ready | scheduler_kind() != NONE)
    & (!expire | oldest != sent_limit)
    & (!lose | half1_valid)
  ==>
  begin
    clock_edge(ack_step, nak_step, flit_in, tx_ready, expire, lose);
  end;
endruleset;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "window within bounds"
  window_count() <= WINDOW
  & seq_diff(sent_limit, oldest) <= window_count()
  & seq_diff(replay_ptr, oldest) <= seq_diff(sent_limit, oldest);

invariant "nak bits only on flits in flight"
  forall i : slot_t do
    nak_bits[i] -> seq_diff(i, oldest) % WINDOW < seq_diff(sent_limit, oldest)
  end;

invariant "held slots hold their flit"
  forall i : 0..WINDOW-1 do
    i >= window_count()
    | (slot_data[seq_add(oldest, i) % WINDOW][0] = seq_add(oldest, i)
       & (slot_data[seq_add(oldest, i) % WINDOW][1] = seq_add(oldest, i)))
  end;

invariant "acks cover delivered flits only"
  seq_diff(acked_upto, oldest) <= seq_diff(far_expected, oldest)
  & seq_diff(far_expected, oldest) <= seq_diff(sent_limit, oldest);

liveness "window drains"
  oldest = next_seq & !write_half1;
