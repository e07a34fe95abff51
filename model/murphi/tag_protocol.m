-- Reads in tag rotation against split, late and lost device responses.

const
  TAGS: 2;
  BEATS: 4;
  TIMEOUT: 1;                          -- ages step at any time, so every longer timeout is covered

type
  tag_t: 0..TAGS-1;
  count_t: 0..BEATS;
  size_t: 1..BEATS;
  age_t: 0..TIMEOUT;
  generation_t: 0..1;
  state_t: enum { FREE, LOADING, ARMED, DRAINING, TIMED_OUT };
  mode_t: enum { COMPARE, COUNT, DROP };

  entry_t: record
    state: state_t;
    count: count_t;                    -- data beats received
    age: age_t;
    timeout_pending: boolean;          -- TIMEOUT record not yet written
  end;

  answer_t: record                     -- device side of one read
    live: boolean;
    generation: generation_t;
    sent: count_t;                     -- beats sent or lost
    skipped: boolean;                  -- a beat was lost or dropped
  end;

  packet_t: record                     -- packet in the framer
    active: boolean;
    tag: tag_t;
    generation: generation_t;
    beat: count_t;                     -- device beat index of the next data beat
    left: count_t;
    mode: mode_t;
    extra: boolean;
    skipped: boolean;
  end;

var
  window: array [tag_t] of entry_t;
  generation: array [tag_t] of generation_t;
  answer: array [tag_t] of answer_t;
  packet: packet_t;
  next_tag: tag_t;

-- HELPERS

function in_progress(t: tag_t): boolean;
begin
  return packet.active & packet.tag = t & packet.mode != DROP;
end;

procedure clear_entry(t: tag_t);
begin
  window[t].state := FREE;
  undefine window[t].count;
  undefine window[t].age;
  undefine window[t].timeout_pending;
end;

procedure end_packet();
begin
  undefine packet;
  packet.active := false;
end;

procedure mark_skipped(t: tag_t; g: generation_t);
begin
  if answer[t].live & answer[t].generation = g then
    answer[t].skipped := true;
  end;
end;

-- Header check, first match decides.
procedure check_header(t: tag_t; n: size_t);
begin
  switch window[t].state
  case FREE, LOADING, DRAINING:
    packet.mode := DROP;
  case TIMED_OUT:
    if window[t].count + n > BEATS then
      packet.mode := DROP;
    else
      packet.mode := COUNT;
    end;
  case ARMED:
    if window[t].count + n > BEATS then
      packet.mode := DROP;
    else
      packet.mode := COMPARE;
    end;
  end;

  if packet.mode = DROP & !packet.extra then
    mark_skipped(t, packet.generation);
  end;
end;

procedure start_packet(t: tag_t; n: size_t; extra: boolean);
begin
  packet.active := true;
  packet.tag := t;
  packet.generation := answer[t].generation;
  packet.left := n;
  packet.extra := extra;
  packet.skipped := answer[t].skipped;
  if extra then
    undefine packet.beat;
  else
    packet.beat := answer[t].sent;
  end;
  check_header(t, n);
end;

-- SEQUENCER

-- seq_ready looks one read ahead: the next tag of the rotation must be free.
rule "issue read"
  window[next_tag].state = FREE
==>
begin
  generation[next_tag] := (generation[next_tag] + 1) % 2;
  window[next_tag].state := LOADING;
  window[next_tag].count := 0;
  window[next_tag].age := 0;
  window[next_tag].timeout_pending := false;

  -- The device may answer from the first command beat on, and never after the tag is issued again.
  answer[next_tag].live := true;
  answer[next_tag].generation := generation[next_tag];
  answer[next_tag].sent := 0;
  answer[next_tag].skipped := false;

  next_tag := (next_tag + 1) % TAGS;
end;

ruleset t: tag_t do
  rule "command beats 1 to 3 written"
    window[t].state = LOADING
  ==>
  begin
    window[t].state := ARMED;
  end;
end;

-- DEVICE

ruleset t: tag_t; n: size_t do
  rule "send packet"
    !packet.active & answer[t].live & answer[t].sent + n <= BEATS
  ==>
  begin
    start_packet(t, n, false);
    answer[t].sent := answer[t].sent + n;
  end;

  rule "send extra packet"
    !packet.active & answer[t].live & answer[t].sent = BEATS
  ==>
  begin
    start_packet(t, n, true);
    undefine answer[t];
    answer[t].live := false;
  end;

  rule "lose packet"
    answer[t].live & answer[t].sent + n <= BEATS
  ==>
  begin
    answer[t].sent := answer[t].sent + n;
    answer[t].skipped := true;
  end;
end;

-- FRAMER AND CHECK STAGE

rule "data beat"
  packet.active
==>
var t: tag_t;
begin
  t := packet.tag;
  switch packet.mode
  case COMPARE:
    if window[t].state != ARMED then
      error "compared beat finds its entry not armed";
    end;
    assert packet.generation = generation[t] "beat of an old read compared against a new read";
    if !packet.extra & !packet.skipped then
      assert packet.beat = window[t].count "beat compared against another beat's row";
    end;
    window[t].count := window[t].count + 1;
    if window[t].count = BEATS then
      assert packet.extra | !packet.skipped "read with a lost beat completes";
      window[t].state := DRAINING;
      undefine window[t].age;
    end;
  case COUNT:
    if window[t].state != TIMED_OUT then
      error "late beat finds its entry not timed out";
    end;
    assert packet.generation = generation[t] "late beat counted against a new read";
    window[t].count := window[t].count + 1;
  case DROP:
  end;

  if !packet.extra then
    packet.beat := packet.beat + 1;
  end;
  packet.left := packet.left - 1;
  if packet.left = 0 then
    end_packet();
  end;
end;

-- Hunt in mid-packet: the rest of the packet is dropped.
rule "framer hunts"
  packet.active
==>
begin
  if !packet.extra & packet.mode != DROP then
    mark_skipped(packet.tag, packet.generation);
  end;
  end_packet();
end;

-- ENTRIES

ruleset t: tag_t do
  rule "age"
    (window[t].state = LOADING | window[t].state = ARMED | window[t].state = TIMED_OUT)
    & window[t].age < TIMEOUT
  ==>
  begin
    window[t].age := window[t].age + 1;
  end;

  rule "timeout"
    window[t].state = ARMED & window[t].age = TIMEOUT & !in_progress(t)
  ==>
  begin
    assert !window[t].timeout_pending "second TIMEOUT record on one read";
    window[t].state := TIMED_OUT;
    window[t].age := 0;
    window[t].timeout_pending := true;
  end;

  rule "write TIMEOUT record"
    window[t].state = TIMED_OUT & window[t].timeout_pending
  ==>
  begin
    window[t].timeout_pending := false;
  end;

  rule "timed-out entry freed"
    window[t].state = TIMED_OUT & !window[t].timeout_pending
    & (window[t].count = BEATS | (window[t].age = TIMEOUT & !in_progress(t)))
  ==>
  begin
    clear_entry(t);
  end;

  rule "draining entry freed"
    window[t].state = DRAINING
  ==>
  begin
    clear_entry(t);
  end;
end;

-- PROPERTIES

startstate "reset"
begin
  for t: tag_t do
    clear_entry(t);
    generation[t] := 0;
    undefine answer[t];
    answer[t].live := false;
  end;
  end_packet();
  next_tag := 0;
end;

invariant "count within four"
  forall t: tag_t do
    window[t].state = FREE | window[t].count <= BEATS
  end;

invariant "free entry has no packet in progress"
  forall t: tag_t do
    window[t].state != FREE | !in_progress(t)
  end;

liveness "rotation moves"
  window[next_tag].state = FREE;
