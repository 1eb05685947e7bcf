-- Bowfin-FEX bank pipeline

const
  ROWS: 2;
  DEPTH: 2;
  LANDING: 3;
  BUFFER_ENTRIES: 2;
  GUARANTEE: 8;
  WAIT_LIMIT: 9;
  MERGE_LIMIT: 2;
  PACKET_MODULUS: 4;
  TRACK_DATA: true;
  CHECK_CREDITS: true;
  ARRIVALS: 3 * ROWS;
  QUIET_LIMIT: 12;
  MODEL_INGRESS: true;
  CHECK_DRAIN: true;

  -- design variants, VARIANT selects one
  DESIGN: 0;
  NO_QUEUE_GUARANTEE: 2;
  NO_LANDING_ENTRIES: 5;
  SWEEPER_BEFORE_FULL_BUFFER: 8;
  DRAIN_DURING_STALL: 9;
  VARIANT: DESIGN;

  ENTRIES: DEPTH + LANDING;

type
  row_t: 0..ROWS - 1;
  packets_t: 0..PACKET_MODULUS - 1;
  count_t: 1..MERGE_LIMIT;
  wait_t: 0..WAIT_LIMIT + 1;
  kind_t: enum { UPDATE, NEW_FLOW, CLOSE, SWEEP_READ, LINK_WRITE };

  -- arrivals: 0 none, an update for each row, then a new flow and a close for each row
  arrival_t: 0..ARRIVALS;
  -- sweeper port requests: 0 none, then a sweep read and a link write for each row
  request_t: 0..2 * ROWS;

  op_t: record
    kind: kind_t;
    row: row_t;
    count: count_t;
  end;

  -- Every link write and update flips a bit, so that a lost one shows.
  state_word_t: record
    link: 0..1;
    active: boolean;
    flags: 0..1;
  end;

  stage_t: record
    valid: boolean;
    op: op_t;
    packets: packets_t;
    state: state_word_t;
  end;

  buffer_entry_t: record
    row: row_t;
    has_record: boolean;
    packets: packets_t;
    state: state_word_t;
  end;

var
  -- ingress
  waiting_valid: boolean;
  waiting: op_t;
  transport_valid: boolean;
  transport: op_t;
  credits: 0..ENTRIES;
  return_near: 0..2;
  return_far: 0..2;

  -- bank queue
  queue: array [0..ENTRIES - 1] of op_t;
  queue_count: 0..ENTRIES;
  queue_wait: wait_t;

  -- sweeper port
  port_valid: boolean;
  port: op_t;

  -- pipeline and write buffer
  read_stage: stage_t;
  buffer: array [0..BUFFER_ENTRIES - 1] of buffer_entry_t;
  buffer_count: 0..BUFFER_ENTRIES;
  insertion_valid: boolean;
  quiet: 0..QUIET_LIMIT;

  -- macros
  record_macro: array [row_t] of packets_t;
  state_macro: array [row_t] of state_word_t;

  -- ghost copy, updated in issue order
  ghost_packets: array [row_t] of packets_t;
  ghost_state: array [row_t] of state_word_t;

-- shared procedures

function make_arrival(code: arrival_t): op_t;
var op: op_t;
begin
  undefine op;
  op.count := 1;
  if code <= ROWS then
    op.kind := UPDATE;
    op.row := code - 1;
  else
    op.row := (code - ROWS - 1) / 2;
    if (code - ROWS - 1) % 2 = 0 then
      op.kind := NEW_FLOW;
    else
      op.kind := CLOSE;
    end;
  end;
  return op;
end;

function make_request(code: request_t): op_t;
var op: op_t;
begin
  undefine op;
  op.count := 1;
  if code <= ROWS then
    op.kind := SWEEP_READ;
    op.row := code - 1;
  else
    op.kind := LINK_WRITE;
    op.row := code - ROWS - 1;
  end;
  return op;
end;

function reads_record(kind: kind_t): boolean;
begin
  return kind = UPDATE | kind = CLOSE | kind = SWEEP_READ;
end;

-- Take the youngest buffered value of each field, else the macro data captured at the read.
function forward_packets(stage: stage_t): packets_t;
var value: packets_t;
begin
  value := stage.packets;
  for i := 0 to BUFFER_ENTRIES - 1 do
    if i < buffer_count then
      if buffer[i].row = stage.op.row & buffer[i].has_record then
        value := buffer[i].packets;
      end;
    end;
  end;
  return value;
end;

function forward_state(stage: stage_t): state_word_t;
var value: state_word_t;
begin
  value := stage.state;
  for i := 0 to BUFFER_ENTRIES - 1 do
    if i < buffer_count then
      if buffer[i].row = stage.op.row then
        value := buffer[i].state;
      end;
    end;
  end;
  return value;
end;

function state_equal(a: state_word_t; b: state_word_t): boolean;
begin
  return a.link = b.link & a.active = b.active & a.flags = b.flags;
end;

-- Compare the youngest buffered value of each field, else the macro word, with the ghost copy.
function row_current(row: row_t): boolean;
var packets: packets_t;
var state: state_word_t;
begin
  packets := record_macro[row];
  state := state_macro[row];
  for i := 0 to BUFFER_ENTRIES - 1 do
    if i < buffer_count then
      if buffer[i].row = row then
        if buffer[i].has_record then
          packets := buffer[i].packets;
        end;
        state := buffer[i].state;
      end;
    end;
  end;
  return packets = ghost_packets[row] & state_equal(state, ghost_state[row]);
end;

function head_eligible(): boolean;
begin
  if queue_count = 0 then
    return false;
  end;
  if queue[0].kind = NEW_FLOW then
    return !insertion_valid & !(read_stage.valid & read_stage.op.kind = NEW_FLOW);
  end;
  return true;
end;

procedure buffer_push(entry: buffer_entry_t);
begin
  assert buffer_count < BUFFER_ENTRIES "write buffer overflow, write lost";
  buffer[buffer_count] := entry;
  buffer_count := buffer_count + 1;
end;

procedure buffer_drain();
begin
  if buffer[0].has_record then
    record_macro[buffer[0].row] := buffer[0].packets;
  end;
  state_macro[buffer[0].row] := buffer[0].state;
  for i := 0 to BUFFER_ENTRIES - 1 do
    if i + 1 < buffer_count then
      buffer[i] := buffer[i + 1];
    end;
  end;
  buffer_count := buffer_count - 1;
  undefine buffer[buffer_count];
end;

procedure queue_pop();
begin
  for i := 0 to ENTRIES - 1 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

startstate "initialized"
begin
  waiting_valid := false;
  undefine waiting;
  transport_valid := false;
  undefine transport;
  if VARIANT = NO_LANDING_ENTRIES then
    credits := DEPTH;
  else
    credits := ENTRIES;
  end;
  return_near := 0;
  return_far := 0;
  undefine queue;
  queue_count := 0;
  queue_wait := 0;
  port_valid := false;
  undefine port;
  read_stage.valid := false;
  undefine read_stage.op;
  undefine read_stage.packets;
  undefine read_stage.state;
  undefine buffer;
  buffer_count := 0;
  insertion_valid := false;
  quiet := 0;
  for r: row_t do
    record_macro[r] := 0;
    state_macro[r].link := 0;
    state_macro[r].active := false;
    state_macro[r].flags := 0;
    ghost_packets[r] := 0;
    ghost_state[r] := state_macro[r];
  end;
end;

ruleset arrival: arrival_t; request: request_t; insertion_taken: boolean; close_ready: boolean do
rule "clock"
  (!insertion_taken | insertion_valid)
  & (arrival = 0 | !waiting_valid | credits + return_far > 0)
  & (close_ready | (read_stage.valid & read_stage.op.kind = CLOSE))
==>
var packets: packets_t;
var state: state_word_t;
var stalled: boolean;
var writes: boolean;
var entry: buffer_entry_t;
var drain: boolean;
var issue_queue: boolean;
var issue_port: boolean;
var issued: op_t;
var eligible: boolean;
var returns: 0..2;
var merged: boolean;
var dispatched: boolean;
begin
  -- forward into the merge stage
  stalled := false;
  writes := false;
  if read_stage.valid then
    if reads_record(read_stage.op.kind) then
      packets := forward_packets(read_stage);
    end;
    state := forward_state(read_stage);
    stalled := read_stage.op.kind = CLOSE & state.active & !close_ready;
  end;

  -- Choose the port cycle. The write buffer is held while the merge stage is stalled,
  -- because a drain would take away data that the stalled operation still forwards.
  drain := false;
  issue_queue := false;
  issue_port := false;
  eligible := head_eligible() & !stalled;
  if buffer_count = BUFFER_ENTRIES & VARIANT != SWEEPER_BEFORE_FULL_BUFFER
     & (!stalled | VARIANT = DRAIN_DURING_STALL) then
    drain := true;
  elsif eligible & queue_wait >= GUARANTEE - 1 & VARIANT != NO_QUEUE_GUARANTEE then
    issue_queue := true;
  elsif port_valid & !stalled then
    issue_port := true;
  elsif eligible then
    issue_queue := true;
  elsif buffer_count > 0 & (!stalled | VARIANT = DRAIN_DURING_STALL) then
    drain := true;
  end;

  -- check and finish the merge stage
  if read_stage.valid & !stalled then
    if reads_record(read_stage.op.kind) then
      assert packets = ghost_packets[read_stage.op.row] "stale record read";
    end;
    assert state_equal(state, ghost_state[read_stage.op.row]) "stale state read";

    writes := false;
    entry.row := read_stage.op.row;
    entry.has_record := false;
    switch read_stage.op.kind
    case UPDATE:
      if state.active then
        writes := true;
        entry.has_record := true;
        entry.packets := packets;
        if TRACK_DATA then
          entry.packets := (packets + read_stage.op.count) % PACKET_MODULUS;
          state.flags := 1 - state.flags;
        end;
      end;
    case NEW_FLOW:
      if !state.active then
        writes := true;
        entry.has_record := true;
        entry.packets := 0;
        if TRACK_DATA then
          entry.packets := read_stage.op.count;
        end;
        state.active := true;
        state.flags := 0;
        assert !insertion_valid | insertion_taken "insertion register overwritten";
      end;
    case CLOSE:
      if state.active then
        writes := true;
        state.active := false;
      end;
    case LINK_WRITE:
      writes := true;
      if TRACK_DATA then
        state.link := 1 - state.link;
      end;
    case SWEEP_READ:
    end;

    if writes then
      entry.state := state;
      if entry.has_record then
        ghost_packets[entry.row] := entry.packets;
      else
        undefine entry.packets;
      end;
      ghost_state[entry.row] := state;
    end;
  end;

  -- drain one buffer entry into the macros
  if drain then
    buffer_drain();
  end;
  if read_stage.valid & !stalled & writes then
    buffer_push(entry);
  end;

  -- new flow loads the insertion register
  if insertion_taken then
    insertion_valid := false;
  end;
  if read_stage.valid & !stalled & read_stage.op.kind = NEW_FLOW & writes then
    insertion_valid := true;
  end;

  -- read the macros for the issued operation
  if read_stage.valid & !stalled then
    read_stage.valid := false;
    undefine read_stage.op;
    undefine read_stage.packets;
    undefine read_stage.state;
  end;
  returns := 0;
  if issue_queue | issue_port then
    if issue_queue then
      issued := queue[0];
      queue_pop();
      returns := 1;
    else
      issued := port;
      port_valid := false;
      undefine port;
    end;
    read_stage.valid := true;
    read_stage.op := issued;
    read_stage.state := state_macro[issued.row];
    if reads_record(issued.kind) then
      read_stage.packets := record_macro[issued.row];
    end;
  end;

  -- count cycles that the queue head was passed over
  if issue_queue | !head_eligible() then
    queue_wait := 0;
  elsif !stalled & queue_wait <= WAIT_LIMIT then
    queue_wait := queue_wait + 1;
  end;

  -- land the transport register in the queue
  merged := false;
  if transport_valid then
    if queue_count > 0 then
      if transport.kind = UPDATE & queue[queue_count - 1].kind = UPDATE
         & queue[queue_count - 1].row = transport.row
         & queue[queue_count - 1].count < MERGE_LIMIT then
        queue[queue_count - 1].count := queue[queue_count - 1].count + 1;
        merged := true;
      end;
    end;
    if !merged then
      assert queue_count < ENTRIES "bank queue overflow";
      queue[queue_count] := transport;
      queue_count := queue_count + 1;
    end;
    if merged then
      returns := returns + 1;
    end;
    transport_valid := false;
    undefine transport;
  end;

  -- return credits over two registers
  if MODEL_INGRESS then
    credits := credits + return_far;
    return_far := return_near;
    return_near := returns;
  end;

  -- dispatch from the skid register
  dispatched := false;
  if waiting_valid then
    if credits > 0 then
      credits := credits - 1;
      transport_valid := true;
      transport := waiting;
      waiting_valid := false;
      undefine waiting;
      dispatched := true;
    else
      assert !CHECK_CREDITS | queue_count >= DEPTH "credit stall with the queue not full";
    end;
  end;

  -- count cycles without new work
  if !CHECK_DRAIN then
  elsif arrival = 0 & request = 0 & close_ready & (insertion_taken | !insertion_valid) then
    if quiet < QUIET_LIMIT then
      quiet := quiet + 1;
    end;
  else
    quiet := 0;
  end;

  -- accept the next update and sweeper request
  if arrival != 0 & !MODEL_INGRESS then
    if queue_count < ENTRIES then
      queue[queue_count] := make_arrival(arrival);
      queue_count := queue_count + 1;
    end;
  elsif arrival != 0 then
    if !waiting_valid then
      waiting_valid := true;
      waiting := make_arrival(arrival);
    end;
  end;
  if request != 0 then
    if !port_valid then
      port_valid := true;
      port := make_request(request);
    end;
  end;
end;
end;

-- properties

invariant "no write lost"
  forall r: row_t do
    row_current(r)
  end;

invariant "queue head waits at most the limit"
  queue_wait <= WAIT_LIMIT;

-- A bank that gets no new work must be empty after QUIET_LIMIT cycles.
invariant "bank drains"
  CHECK_DRAIN & quiet = QUIET_LIMIT
  -> !waiting_valid & !transport_valid & queue_count = 0 & !port_valid
     & !read_stage.valid & buffer_count = 0;
