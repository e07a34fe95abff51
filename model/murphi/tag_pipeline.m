-- Tag window pipeline, one rule firing per core cycle.
-- Left out: configuration packets, the capture side before the FIFO output, the log contents and
-- drain, the memory BIST, and the stages after the store read. Port A takes a beat in every cycle,
-- so the ingress queue is modelled as the one register that it holds then.

const
  TAGS: 2;
  AGE_PATTERNS: 4;         -- 2 to the power TAGS
  BEATS: 4;
  TIMEOUT: 1;              -- each age steps in any cycle or not, so every longer timeout is covered
  HEADER_QUEUE: 4;

  -- FIFO output choices, then one choice for each header tag and size
  NO_BEAT: 0;
  IDLE_BEAT: 1;
  BAD_CODE: 2;
  OVERFLOW: 3;
  FIRST_HEADER: 4;
  FIFO_CHOICES: FIRST_HEADER + TAGS * BEATS;

type
  tag_t: 0..TAGS-1;
  count_t: 0..BEATS;
  index_t: 0..BEATS-1;
  size_t: 1..BEATS;
  age_t: 0..TIMEOUT;
  queue_t: 0..HEADER_QUEUE;
  age_steps_t: 0..AGE_PATTERNS-1;  -- one bit for each tag
  state_t: enum { FREE, LOADING, ARMED, DRAINING, TIMED_OUT };
  mode_t: enum { COMPARE, COUNT, DROP };
  slot_t: enum { EMPTY, HEADER, DATA };
  framer_t: enum { HUNT, WAIT_HEADER, IN_DATA };
  fifo_t: 0..FIFO_CHOICES-1;
  sequencer_t: enum { NO_VALID, SEND, SEND_BAD_TAG };
  command_t: enum { NO_BEAT_SEEN, HEADER_SEEN, BODY_SEEN };

  entry_t: record
    state: state_t;
    count: count_t;
    age: age_t;
    timeout_pending: boolean;
  end;

  framer_reg_t: record
    state: framer_t;
    tag: tag_t;
    left: count_t;
  end;

  stage1_t: record                 -- framer output register
    slot: slot_t;
    tag: tag_t;
    size: size_t;
    last: boolean;
  end;

  packet_t: record                 -- header decision held for the data beats
    active: boolean;
    tag: tag_t;
    mode: mode_t;
  end;

  port_a_t: record
    valid: boolean;
    tag: tag_t;
    beat: index_t;
  end;

var
  window: array [tag_t] of entry_t;
  framer: framer_reg_t;
  stage1: stage1_t;
  packet: packet_t;

  -- record sources
  beat_fail: boolean;
  header_queue: queue_t;
  protocol_pending: boolean;
  overflow_pending: boolean;

  -- ingress
  seq_ready: boolean;
  edge: command_t;                 -- beat transferred in the last cycle
  edge_tag: tag_t;
  position: index_t;               -- beat index of the next command beat
  refusing: boolean;               -- current read was refused
  load_tag: tag_t;
  port_a: port_a_t;
  rotation: tag_t;

-- HELPERS

function in_progress(t: tag_t): boolean;
begin
  return framer.state = IN_DATA & framer.tag = t;
end;

function at_check(t: tag_t): boolean;
begin
  return (stage1.slot = HEADER | stage1.slot = DATA) & stage1.tag = t;
end;

function aging(e: entry_t): boolean;
begin
  return (e.state = LOADING | e.state = ARMED | e.state = TIMED_OUT) & e.age < TIMEOUT;
end;

function steps(pattern: age_steps_t; t: tag_t): boolean;
var v: age_steps_t;
begin
  v := pattern;
  for i: tag_t do
    if i < t then
      v := v / 2;
    end;
  end;
  return v % 2 = 1;
end;

function upcoming_position(): index_t;
begin
  if edge = NO_BEAT_SEEN then
    return position;
  end;
  return (position + 1) % BEATS;
end;

-- Input choices that lead to the same step as another choice are left out.
function useful_input(sequencer: sequencer_t; fifo: fifo_t; fail: boolean): boolean;
begin
  if (sequencer != NO_VALID & !seq_ready)
     | (sequencer = SEND_BAD_TAG & upcoming_position() != 0) then
    return false;
  end;
  switch framer.state
  case HUNT:
    if fifo >= BAD_CODE & fifo != OVERFLOW then
      return false;
    end;
  case WAIT_HEADER:
    if fifo = IDLE_BEAT then
      return false;
    end;
  case IN_DATA:
    if fifo = IDLE_BEAT | fifo = BAD_CODE | fifo > FIRST_HEADER then
      return false;
    end;
  end;
  return !fail | stage1.slot != EMPTY;
end;

procedure clear_entry(var e: entry_t);
begin
  e.state := FREE;
  undefine e.count;
  undefine e.age;
  undefine e.timeout_pending;
end;

-- CORE CYCLE

ruleset sequencer: sequencer_t; fifo: fifo_t; age_steps: age_steps_t; fail: boolean do
rule "core cycle"
  useful_input(sequencer, fifo, fail)
  & forall t: tag_t do !steps(age_steps, t) | aging(window[t]) end
==>
var
  next: array [tag_t] of entry_t;
  next_packet: packet_t;
  next_stage1: stage1_t;
  next_framer: framer_reg_t;
  next_port_a: port_a_t;
  next_position: index_t;
  next_rotation: tag_t;
  header_possible: boolean;
  header_record: boolean;
  framing_record: boolean;
  written: boolean;
  port_b_valid: boolean;
  port_b_tag: tag_t;
  port_b_beat: index_t;
  freed: boolean;
  n: count_t;
  header_tag: tag_t;
  header_size: size_t;
  written_entry: array [tag_t] of boolean;
begin
  next := window;
  for t: tag_t do
    written_entry[t] := false;
  end;
  next_packet := packet;
  header_record := false;
  framing_record := false;

  -- RECORD ARBITER
  written := false;
  if beat_fail then
    written := true;
  elsif header_queue > 0 then
    header_queue := header_queue - 1;
    written := true;
  elsif protocol_pending then
    protocol_pending := false;
    written := true;
  elsif overflow_pending then
    overflow_pending := false;
    written := true;
  else
    for t: tag_t do
      if !written & window[t].state = TIMED_OUT & window[t].timeout_pending then
        next[t].timeout_pending := false;
        written := true;
      end;
    end;
  end;
  port_b_valid := false;
  undefine port_b_tag;
  undefine port_b_beat;

  -- STAGE 2 HEADER CHECK
  if stage1.slot = HEADER then
    next_packet.active := true;
    next_packet.tag := stage1.tag;
    switch window[stage1.tag].state
    case FREE, LOADING, DRAINING:
      next_packet.mode := DROP;
      header_record := true;
    case TIMED_OUT:
      if window[stage1.tag].count + stage1.size > BEATS then
        next_packet.mode := DROP;
      else
        next_packet.mode := COUNT;
      end;
      header_record := true;
    case ARMED:
      if window[stage1.tag].count + stage1.size > BEATS then
        next_packet.mode := DROP;
        header_record := true;
      else
        next_packet.mode := COMPARE;
        header_record := fail;
      end;
    end;
  end;

  -- STAGE 2 DATA BEAT
  if stage1.slot = DATA then
    if !packet.active | packet.tag != stage1.tag then
      error "data beat without its header";
    end;
    switch packet.mode
    case COMPARE:
      if window[stage1.tag].state != ARMED then
        error "compared beat finds its entry not armed";
      end;
      n := window[stage1.tag].count;
      port_b_valid := true;
      port_b_tag := stage1.tag;
      port_b_beat := n;
      written_entry[stage1.tag] := true;
      next[stage1.tag].count := n + 1;
      if n + 1 = BEATS then
        next[stage1.tag].state := DRAINING;
        undefine next[stage1.tag].age;
      end;
    case COUNT:
      if window[stage1.tag].state != TIMED_OUT then
        error "late beat finds its entry not timed out";
      end;
      written_entry[stage1.tag] := true;
      next[stage1.tag].count := window[stage1.tag].count + 1;
    case DROP:
    end;
    if stage1.last then
      undefine next_packet;
      next_packet.active := false;
    end;
  end;

  -- TIMEOUT COMPARE AND FREE STEP
  for t: tag_t do
    if window[t].state = ARMED & window[t].age = TIMEOUT & !in_progress(t) & !at_check(t) then
      assert !window[t].timeout_pending "TIMEOUT record overwritten";
      assert !written_entry[t] "entry written twice in one cycle";
      written_entry[t] := true;
      next[t].state := TIMED_OUT;
      next[t].age := 0;
      next[t].timeout_pending := true;
    end;

    freed := window[t].state = DRAINING
             | (window[t].state = TIMED_OUT & !window[t].timeout_pending
                & (window[t].count = BEATS
                   | (window[t].age = TIMEOUT & !in_progress(t) & !at_check(t))));
    if freed then
      assert window[t].state != TIMED_OUT | !window[t].timeout_pending "TIMEOUT record lost";
      if at_check(t) & packet.active & packet.tag = t & packet.mode != DROP then
        error "entry freed while a beat of it is at the check stage";
      end;
      if in_progress(t) & next_packet.active & next_packet.tag = t & next_packet.mode != DROP then
        error "entry freed while a packet of it is in the framer";
      end;
      assert !written_entry[t] "entry written twice in one cycle";
      written_entry[t] := true;
      clear_entry(next[t]);
    end;
  end;

  -- PORT A WRITE
  if port_a.valid then
    if window[port_a.tag].state != LOADING then
      error "port A writes an entry that is not loading";
    end;
    if port_b_valid & port_b_tag = port_a.tag & port_b_beat = port_a.beat then
      error "port A and port B on one address";
    end;
    if port_a.beat = BEATS - 1 then
      assert !written_entry[port_a.tag] "entry written twice in one cycle";
      written_entry[port_a.tag] := true;
      next[port_a.tag].state := ARMED;
    end;
  end;

  -- INGRESS DECODE
  next_position := position;
  next_rotation := rotation;
  undefine next_port_a;
  next_port_a.valid := false;
  switch edge
  case HEADER_SEEN:
    assert position = 0 "header out of place";
    if edge_tag = rotation then
      if window[edge_tag].state != FREE then
        error "tag issued while in use";
      end;
      assert !written_entry[edge_tag] "entry written twice in one cycle";
      written_entry[edge_tag] := true;
      next[edge_tag].state := LOADING;
      next[edge_tag].count := 0;
      next[edge_tag].age := 0;
      next[edge_tag].timeout_pending := false;
      next_rotation := (rotation + 1) % TAGS;
      refusing := false;
      load_tag := edge_tag;
      next_port_a.valid := true;
      next_port_a.tag := edge_tag;
      next_port_a.beat := 0;
    else
      protocol_pending := true;
      refusing := true;
      undefine load_tag;
    end;
    next_position := 1;
  case BODY_SEEN:
    if !refusing then
      next_port_a.valid := true;
      next_port_a.tag := load_tag;
      next_port_a.beat := position;
    end;
    next_position := (position + 1) % BEATS;
    if next_position = 0 then
      undefine refusing;
      undefine load_tag;
    end;
  case NO_BEAT_SEEN:
  end;

  -- FRAMER
  next_framer := framer;
  undefine next_stage1;
  next_stage1.slot := EMPTY;
  if fifo = OVERFLOW then
    overflow_pending := true;
    undefine next_framer;
    next_framer.state := HUNT;
  else
    switch framer.state
    case HUNT:
      if fifo = IDLE_BEAT then
        next_framer.state := WAIT_HEADER;
      end;
    case WAIT_HEADER:
      if fifo >= FIRST_HEADER then
        header_tag := (fifo - FIRST_HEADER) / BEATS;
        header_size := (fifo - FIRST_HEADER) % BEATS + 1;
        next_stage1.slot := HEADER;
        next_stage1.tag := header_tag;
        next_stage1.size := header_size;
        next_framer.state := IN_DATA;
        next_framer.tag := header_tag;
        next_framer.left := header_size;
      elsif fifo = BAD_CODE then
        framing_record := true;
        next_framer.state := HUNT;
      end;
    case IN_DATA:
      if fifo != NO_BEAT then
        next_stage1.slot := DATA;
        next_stage1.tag := framer.tag;
        next_stage1.last := framer.left = 1;
        next_framer.left := framer.left - 1;
        if framer.left = 1 then
          undefine next_framer;
          next_framer.state := WAIT_HEADER;
        end;
      end;
    end;
  end;

  -- NEW RECORDS
  beat_fail := port_b_valid & fail;
  if header_record then
    header_queue := header_queue + 1;
  end;
  if framing_record then
    header_queue := header_queue + 1;
  end;

  -- AGES
  for t: tag_t do
    if steps(age_steps, t) & aging(next[t]) & next[t].age = window[t].age then
      next[t].age := next[t].age + 1;
    end;
  end;

  -- SEQUENCER TRANSFER
  -- The sequencer's next beat is the one after the beat in the edge register.
  header_possible := next_position = 0 | (seq_ready & next_position = BEATS - 1);
  undefine edge_tag;
  edge := NO_BEAT_SEEN;
  if sequencer != NO_VALID & seq_ready then
    if next_position = 0 then
      edge := HEADER_SEEN;
      if sequencer = SEND then
        edge_tag := next_rotation;
      else
        edge_tag := (next_rotation + 1) % TAGS;
      end;
    else
      edge := BODY_SEEN;
    end;
  end;

  -- READY LOOK-AHEAD
  seq_ready := !header_possible | next[next_rotation].state = FREE;

  window := next;
  packet := next_packet;
  stage1 := next_stage1;
  framer := next_framer;
  port_a := next_port_a;
  position := next_position;
  rotation := next_rotation;
end;
end;

-- PROPERTIES

startstate "reset"
begin
  for t: tag_t do
    clear_entry(window[t]);
  end;
  undefine framer;
  framer.state := HUNT;
  undefine stage1;
  stage1.slot := EMPTY;
  undefine packet;
  packet.active := false;
  beat_fail := false;
  header_queue := 0;
  protocol_pending := false;
  overflow_pending := false;
  seq_ready := false;
  edge := NO_BEAT_SEEN;
  undefine edge_tag;
  position := 0;
  undefine refusing;
  undefine load_tag;
  undefine port_a;
  port_a.valid := false;
  rotation := 0;
end;

-- Only a BIST start, which the model leaves out, lets a second header record wait.
invariant "header queue holds one record at most"
  header_queue <= 1;

invariant "count within four"
  forall t: tag_t do
    window[t].state = FREE | window[t].state = LOADING | window[t].count <= BEATS
  end;

liveness "rotation moves"
  window[rotation].state = FREE;
