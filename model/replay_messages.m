-- ----------------------------------------------------------------------
-- replay_messages.m
-- Replay protocol messages between block, line and far end
-- ----------------------------------------------------------------------

-- ----------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------

const
  SEQ_SPACE  : 16;
  WINDOW     : 4;
  START_SEQ  : 14;
  MAX_FLITS  : 6;
  MAX_RESETS : 2;
  LINE_DEPTH : 2;
  ACK_DEPTH  : 2;

type
  seq_t      : 0..SEQ_SPACE-1;
  distance_t : 0..SEQ_SPACE;
  slot_t     : 0..WINDOW-1;
  offset_t   : 1..WINDOW-1;
  flit_id_t  : 0..MAX_FLITS-1;
  total_t    : 0..MAX_FLITS;
  kind_t     : enum { DATA, RESTART };

  slot_entry_t : record
    seq : seq_t;
    id  : flit_id_t;
  end;

  -- before_reset marks what was in transit at the last core reset, and
  -- every answer of the far end to such a flit.
  line_flit_t : record
    kind         : kind_t;
    seq          : seq_t;
    id           : flit_id_t;
    before_reset : boolean;
  end;

  ack_message_t : record
    before_reset : boolean;
    restart_ack  : boolean;
    ack_valid    : boolean;
    ack_seq      : seq_t;
    nak_valid    : boolean;
    nak_base     : seq_t;
    nak_mask     : array [offset_t] of boolean;
  end;

-- ----------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------

var
  -- block
  next_seq        : seq_t;
  oldest          : seq_t;
  sent_limit      : seq_t;
  replay_ptr      : seq_t;
  nak_bits        : array [slot_t] of boolean;
  slots           : array [slot_t] of slot_entry_t;
  restart_pending : boolean;
  restart_quiet   : boolean;
  restart_due     : boolean;
  restart_sent    : boolean;

  -- line, block to far end
  line       : array [0..LINE_DEPTH-1] of line_flit_t;
  line_count : 0..LINE_DEPTH;

  -- far end
  far_expected : seq_t;
  far_held     : array [seq_t] of flit_id_t;

  -- acknowledgement path through the sibling
  acks      : array [0..ACK_DEPTH-1] of ack_message_t;
  ack_count : 0..ACK_DEPTH;

  -- bookkeeping
  stored_total    : total_t;
  resets_done     : 0..MAX_RESETS;
  lost            : array [flit_id_t] of boolean;
  delivered_count : total_t;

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

function in_flight(s : seq_t) : boolean;
begin
  return seq_diff(s, oldest) < seq_diff(sent_limit, oldest);
end;

function window_count() : distance_t;
begin
  return seq_diff(next_seq, oldest);
end;

function in_transit_before_reset() : boolean;
begin
  for i := 0 to LINE_DEPTH-1 do
    if i < line_count & line[i].before_reset then
      return true;
    end;
  end;
  for i := 0 to ACK_DEPTH-1 do
    if i < ack_count & acks[i].before_reset then
      return true;
    end;
  end;
  return false;
end;

function any_nak() : boolean;
begin
  for i : slot_t do
    if nak_bits[i] then
      return true;
    end;
  end;
  return false;
end;

-- ----------------------------------------------------------------------
-- Channels
-- ----------------------------------------------------------------------

procedure line_push(flit : line_flit_t);
begin
  line[line_count] := flit;
  line_count := line_count + 1;
end;

procedure line_pop();
begin
  for i := 0 to LINE_DEPTH-2 do
    line[i] := line[i+1];
  end;
  undefine line[LINE_DEPTH-1];
  line_count := line_count - 1;
end;

-- A message that finds the sibling path full is lost, which the path may do anyway.
procedure ack_push(message : ack_message_t);
begin
  if ack_count < ACK_DEPTH then
    acks[ack_count] := message;
    ack_count := ack_count + 1;
  end;
end;

procedure ack_pop();
begin
  for i := 0 to ACK_DEPTH-2 do
    acks[i] := acks[i+1];
  end;
  undefine acks[ACK_DEPTH-1];
  ack_count := ack_count - 1;
end;

-- ----------------------------------------------------------------------
-- Block
-- ----------------------------------------------------------------------

procedure send_from_slot(s : seq_t);
var
  flit : line_flit_t;
begin
  assert !isundefined(slots[s % WINDOW].seq) "replay read of a free slot";
  assert slots[s % WINDOW].seq = s "replay slot holds another sequence";
  nak_bits[s % WINDOW] := false;
  flit.kind := DATA;
  flit.seq := s;
  flit.id := slots[s % WINDOW].id;
  flit.before_reset := false;
  line_push(flit);
end;

procedure take_ack(message : ack_message_t);
var
  advance : distance_t;
  s       : seq_t;
begin
  -- A restart_ack counts only once a restart flit has been sent since the
  -- reset, so the quiet interval ignores every message.
  if restart_pending then
    if message.restart_ack & restart_sent then
      restart_pending := false;
      restart_due := false;
    end;
    return;
  end;

  -- cumulative ack
  if message.ack_valid & in_flight(message.ack_seq) then
    advance := seq_diff(message.ack_seq, oldest) + 1;
    if seq_diff(replay_ptr, oldest) < advance then
      replay_ptr := seq_add(message.ack_seq, 1);
    end;
    for i := 0 to WINDOW-1 do
      if i < advance then
        s := seq_add(oldest, i);
        assert slots[s % WINDOW].id < delivered_count "ack frees a flit the far end never delivered";
        undefine slots[s % WINDOW];
        nak_bits[s % WINDOW] := false;
      end;
    end;
    oldest := seq_add(message.ack_seq, 1);
  end;

  -- selective NAKs
  if message.nak_valid then
    if in_flight(message.nak_base) then
      nak_bits[message.nak_base % WINDOW] := true;
    end;
    for i : offset_t do
      s := seq_add(message.nak_base, i);
      if message.nak_mask[i] & in_flight(s) then
        nak_bits[s % WINDOW] := true;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- Far end
-- ----------------------------------------------------------------------

procedure deliver(id : flit_id_t);
begin
  assert id >= delivered_count "far end delivers a flit twice or out of order";
  for j : flit_id_t do
    if j >= delivered_count & j < id then
      assert lost[j] "far end skips a flit that was not lost";
    end;
  end;
  delivered_count := id + 1;
end;

-- Ack of the last flit delivered in order, and a NAK of every gap below
-- the highest sequence seen ahead of it.
procedure far_report(seen_ahead : distance_t; before_reset : boolean);
var
  message : ack_message_t;
  top     : distance_t;
begin
  top := seen_ahead;
  for i : offset_t do
    if !isundefined(far_held[seq_add(far_expected, i)]) & i > top then
      top := i;
    end;
  end;

  undefine message;
  message.before_reset := before_reset;
  message.restart_ack := false;
  message.ack_valid := true;
  message.ack_seq := seq_add(far_expected, SEQ_SPACE-1);
  message.nak_valid := top > 0;
  if top > 0 then
    message.nak_base := far_expected;
    for i : offset_t do
      message.nak_mask[i] := i < top & isundefined(far_held[seq_add(far_expected, i)]);
    end;
  end;
  ack_push(message);
end;

procedure far_receive(flit : line_flit_t; keep : boolean);
var
  message : ack_message_t;
  offset  : distance_t;
begin
  if flit.kind = RESTART then
    far_expected := flit.seq;
    undefine far_held;
    undefine message;
    message.before_reset := flit.before_reset;
    message.restart_ack := true;
    message.ack_valid := false;
    message.nak_valid := false;
    ack_push(message);
    return;
  end;

  offset := seq_diff(flit.seq, far_expected);

  if offset = 0 then
    deliver(flit.id);
    far_expected := seq_add(far_expected, 1);
    while !isundefined(far_held[far_expected]) do
      deliver(far_held[far_expected]);
      undefine far_held[far_expected];
      far_expected := seq_add(far_expected, 1);
    end;
    far_report(0, flit.before_reset);
  elsif offset < WINDOW then
    if keep then
      far_held[flit.seq] := flit.id;
    end;
    far_report(offset, flit.before_reset);
  else
    assert offset >= SEQ_SPACE - WINDOW "flit outside both windows of the far end";
    far_report(0, flit.before_reset);
  end;
end;

-- ----------------------------------------------------------------------
-- Start: link running with an empty window just before the wrap
-- ----------------------------------------------------------------------

startstate "running"
begin
  undefine slots;
  undefine line;
  undefine acks;
  undefine far_held;
  next_seq := START_SEQ;
  oldest := START_SEQ;
  sent_limit := START_SEQ;
  replay_ptr := START_SEQ;
  for i : slot_t do
    nak_bits[i] := false;
  end;
  restart_pending := false;
  restart_quiet := false;
  restart_due := false;
  restart_sent := false;
  line_count := 0;
  ack_count := 0;
  far_expected := START_SEQ;
  stored_total := 0;
  resets_done := 0;
  for j : flit_id_t do
    lost[j] := false;
  end;
  delivered_count := 0;
end;

-- ----------------------------------------------------------------------
-- Block rules
-- ----------------------------------------------------------------------

rule "store flit"
  stored_total < MAX_FLITS & window_count() < WINDOW
==>
begin
  assert isundefined(slots[next_seq % WINDOW].seq) "slot reused before the ack passed it";
  slots[next_seq % WINDOW].seq := next_seq;
  slots[next_seq % WINDOW].id := stored_total;
  stored_total := stored_total + 1;
  next_seq := seq_add(next_seq, 1);
end;

rule "schedule flit"
  line_count < LINE_DEPTH
  & (restart_due
     | (!restart_pending
        & (any_nak() | replay_ptr != sent_limit | sent_limit != next_seq)))
==>
var
  flit : line_flit_t;
  s    : seq_t;
  done : boolean;
begin
  if restart_due then
    flit.kind := RESTART;
    flit.seq := sent_limit;
    undefine flit.id;
    flit.before_reset := false;
    line_push(flit);
    restart_due := false;
    restart_sent := true;
  elsif any_nak() then
    done := false;
    for i := 0 to WINDOW-1 do
      s := seq_add(oldest, i);
      if !done & nak_bits[s % WINDOW] then
        send_from_slot(s);
        done := true;
      end;
    end;
  elsif replay_ptr != sent_limit then
    send_from_slot(replay_ptr);
    replay_ptr := seq_add(replay_ptr, 1);
  else
    send_from_slot(sent_limit);
    sent_limit := seq_add(sent_limit, 1);
    replay_ptr := sent_limit;
  end;
end;

-- The quiet interval after a core reset is one replay timer interval, which
-- is longer than the round trip of the line, the far end and the sibling
-- path. It therefore ends only once every flit in transit at the reset and
-- every answer to it has been taken or lost.
rule "quiet interval ends"
  restart_pending & restart_quiet & !in_transit_before_reset()
==>
begin
  restart_quiet := false;
  restart_due := true;
end;

rule "replay timer expires"
  (restart_pending & !restart_quiet & !restart_due)
  | (!restart_pending & oldest != sent_limit)
==>
begin
  if restart_pending then
    restart_due := true;
  else
    replay_ptr := oldest;
  end;
end;

rule "take ack message"
  ack_count > 0
==>
begin
  take_ack(acks[0]);
  ack_pop();
end;

rule "core reset"
  resets_done < MAX_RESETS
==>
begin
  for i : slot_t do
    if !isundefined(slots[i].id) then
      lost[slots[i].id] := true;
    end;
  end;
  undefine slots;
  for i : slot_t do
    nak_bits[i] := false;
  end;
  next_seq := 0;
  oldest := 0;
  sent_limit := 0;
  replay_ptr := 0;
  resets_done := resets_done + 1;
  restart_pending := true;
  restart_quiet := true;
  restart_due := false;
  restart_sent := false;

  -- in transit from before the reset
  for i := 0 to LINE_DEPTH-1 do
    if i < line_count then
      line[i].before_reset := true;
    end;
  end;
  for i := 0 to ACK_DEPTH-1 do
    if i < ack_count then
      acks[i].before_reset := true;
    end;
  end;
end;

-- ----------------------------------------------------------------------
-- Line and far end rules
-- ----------------------------------------------------------------------

ruleset keep : boolean do
  rule "far end takes flit"
    line_count > 0
  ==>
  begin
    far_receive(line[0], keep);
    line_pop();
  end;
endruleset;

rule "line loses flit"
  line_count > 0
==>
begin
  line_pop();
end;

-- A corrupted flit is dropped by the far end's check, which then NAKs its expected sequence.
rule "line corrupts flit"
  line_count > 0
==>
var
  message : ack_message_t;
begin
  undefine message;
  message.before_reset := line[0].before_reset;
  line_pop();
  message.restart_ack := false;
  message.ack_valid := true;
  message.ack_seq := seq_add(far_expected, SEQ_SPACE-1);
  message.nak_valid := true;
  message.nak_base := far_expected;
  for i : offset_t do
    message.nak_mask[i] := false;
  end;
  ack_push(message);
end;

rule "sibling loses ack message"
  ack_count > 0
==>
begin
  ack_pop();
end;

-- Idle once every flit is acknowledged, so the end of a run is no deadlock.
rule "all flits acknowledged"
  stored_total = MAX_FLITS & oldest = next_seq & !restart_pending
  & line_count = 0 & ack_count = 0
==>
begin
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "window within bounds"
  window_count() <= WINDOW
  & seq_diff(sent_limit, oldest) <= window_count()
  & seq_diff(replay_ptr, oldest) <= seq_diff(sent_limit, oldest);

invariant "nak bits only on flits in flight"
  forall i : slot_t do
    nak_bits[i] -> !isundefined(slots[i].seq) & in_flight(slots[i].seq)
  end;

invariant "slots held exactly for the window"
  forall i : slot_t do
    isundefined(slots[i].seq) = (seq_diff(i, oldest) % WINDOW >= window_count())
  end;

liveness "window drains"
  stored_total = MAX_FLITS & oldest = next_seq & !restart_pending;
