-- Bowfin-FEX release and close protocol

const
  HANDLES: 2;
  SLOTS: 2;
  INGRESS_PLACES: 2;
  QUEUE_ENTRIES: 2;
  WHEEL_COMMANDS: 2;
  RELEASE_PLACES: 2;
  EXPORT_SLOTS: 2;
  UPDATES_PER_FLOW: 1;
  MAX_PACKETS: 3;
  DUPLICATES: true;

  -- design variants, VARIANT selects one
  DESIGN: 0;
  NEW_FLOW_IGNORES_INSERTION: 1;
  UPDATE_MERGES_INTO_NEW_FLOW: 4;
  NEW_FLOW_MERGES: 6;
  RELEASE_REPEATS: 7;
  VARIANT: DESIGN;

type
  handle_t: 0..HANDLES - 1;
  slot_t: 0..SLOTS - 1;
  generation_t: 0..1;
  packets_t: 0..MAX_PACKETS;
  kind_t: enum { UPDATE, NEW_FLOW, CLOSE };

  -- Generation, counted and expected are ghost fields for the checks. Counted is the number
  -- of packets that must reach the flow's record, and expected is the count a close must find.
  item_t: record
    kind: kind_t;
    handle: handle_t;
    packets: packets_t;
    counted: packets_t;
    generation: generation_t;
    expected: packets_t;
  end;

  ingress_t: record
    items: array [0..INGRESS_PLACES + EXPORT_SLOTS - 1] of item_t;
    count: 0..INGRESS_PLACES + EXPORT_SLOTS;
  end;

  queue_t: record
    entries: array [0..QUEUE_ENTRIES - 1] of item_t;
    count: 0..QUEUE_ENTRIES;
  end;

  flow_state_t: record
    active: boolean;
    packets: packets_t;
    link: handle_t;
    generation: generation_t;
  end;

  port_kind_t: enum { SWEEP_READ, LINK_WRITE };
  port_t: record
    valid: boolean;
    kind: port_kind_t;
    handle: handle_t;
    link: handle_t;
  end;

  command_kind_t: enum { SLOT_START, INSERT };
  command_t: record
    kind: command_kind_t;
    slot: slot_t;
    handle: handle_t;
  end;

  wheel_t: record
    head_valid: array [slot_t] of boolean;
    head: array [slot_t] of handle_t;
    tail: array [slot_t] of handle_t;
    commands: array [0..WHEEL_COMMANDS - 1] of command_t;
    count: 0..WHEEL_COMMANDS;
  end;

  sweeper_phase_t: enum { IDLE, STARTING, READ, WAIT_DATA, DECIDE };
  sweeper_t: record
    phase: sweeper_phase_t;
    slot: slot_t;
    current: handle_t;
    tail: handle_t;
    next: handle_t;
  end;

  release_t: record
    handles: array [0..RELEASE_PLACES - 1] of handle_t;
    count: 0..RELEASE_PLACES;
    repeat: boolean;
  end;

  owner_t: enum { POOL, LIVE };
  classifier_t: record
    owner: owner_t;
    generation: generation_t;
    sent: 0..UPDATES_PER_FLOW;
    accepted: packets_t;
    stale_allowed: boolean;
    duplicate_allowed: boolean;
  end;

var
  classifier: array [handle_t] of classifier_t;
  ingress: ingress_t;
  queue: queue_t;
  flow: array [handle_t] of flow_state_t;
  held: item_t;
  held_valid: boolean;
  insertion_valid: boolean;
  insertion: handle_t;
  port: port_t;
  read_data_valid: boolean;
  read_data: flow_state_t;
  wheel: wheel_t;
  sweeper: sweeper_t;
  release: release_t;
  exports_reserved: 0..EXPORT_SLOTS;
  exports_queued: 0..EXPORT_SLOTS;

  -- ghost state
  on_wheel: array [handle_t] of 0..2;
  released: array [handle_t] of boolean;

-- shared procedures

function add_packets(a: packets_t; b: packets_t): packets_t;
begin
  if a + b > MAX_PACKETS then
    return MAX_PACKETS;
  end;
  return a + b;
end;

procedure ingress_push(item: item_t);
begin
  assert ingress.count < INGRESS_PLACES + EXPORT_SLOTS "ingress order overflow";
  ingress.items[ingress.count] := item;
  ingress.count := ingress.count + 1;
end;

procedure ingress_pop();
begin
  for i := 0 to INGRESS_PLACES + EXPORT_SLOTS - 1 do
    if i + 1 < ingress.count then
      ingress.items[i] := ingress.items[i + 1];
    end;
  end;
  ingress.count := ingress.count - 1;
  undefine ingress.items[ingress.count];
end;

procedure queue_pop();
begin
  for i := 0 to QUEUE_ENTRIES - 1 do
    if i + 1 < queue.count then
      queue.entries[i] := queue.entries[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.entries[queue.count];
end;

procedure wheel_push(command: command_t);
begin
  wheel.commands[wheel.count] := command;
  wheel.count := wheel.count + 1;
end;

procedure wheel_pop();
begin
  for i := 0 to WHEEL_COMMANDS - 1 do
    if i + 1 < wheel.count then
      wheel.commands[i] := wheel.commands[i + 1];
    end;
  end;
  wheel.count := wheel.count - 1;
  undefine wheel.commands[wheel.count];
end;

procedure release_pop();
begin
  for i := 0 to RELEASE_PLACES - 1 do
    if i + 1 < release.count then
      release.handles[i] := release.handles[i + 1];
    end;
  end;
  release.count := release.count - 1;
  undefine release.handles[release.count];
end;

function can_merge(tail: item_t; item: item_t): boolean;
begin
  if item.kind = CLOSE | tail.kind = CLOSE | tail.handle != item.handle then
    return false;
  end;
  if item.kind = NEW_FLOW then
    return VARIANT = NEW_FLOW_MERGES;
  end;
  if tail.kind = NEW_FLOW then
    return VARIANT = UPDATE_MERGES_INTO_NEW_FLOW;
  end;
  return true;
end;

procedure start_insertion(handle: handle_t);
begin
  assert !insertion_valid "insertion register overwritten";
  insertion_valid := true;
  insertion := handle;
  on_wheel[handle] := on_wheel[handle] + 1;
end;

startstate "reset"
begin
  for h: handle_t do
    classifier[h].owner := POOL;
    classifier[h].generation := 0;
    classifier[h].sent := 0;
    classifier[h].accepted := 0;
    classifier[h].stale_allowed := false;
    classifier[h].duplicate_allowed := false;
    flow[h].active := false;
    flow[h].packets := 0;
    flow[h].link := 0;
    flow[h].generation := 0;
    on_wheel[h] := 0;
    released[h] := false;
  end;
  undefine ingress.items;
  ingress.count := 0;
  undefine queue.entries;
  queue.count := 0;
  undefine held;
  held_valid := false;
  insertion_valid := false;
  undefine insertion;
  port.valid := false;
  undefine port.kind;
  undefine port.handle;
  undefine port.link;
  read_data_valid := false;
  undefine read_data;
  for s: slot_t do
    wheel.head_valid[s] := false;
  end;
  undefine wheel.head;
  undefine wheel.tail;
  undefine wheel.commands;
  wheel.count := 0;
  sweeper.phase := IDLE;
  sweeper.slot := 0;
  undefine sweeper.current;
  undefine sweeper.tail;
  undefine sweeper.next;
  undefine release.handles;
  release.count := 0;
  release.repeat := false;
  exports_reserved := 0;
  exports_queued := 0;
end;

-- classifier

ruleset h: handle_t do

  rule "classifier starts a flow"
    classifier[h].owner = POOL & ingress.count < INGRESS_PLACES
  ==>
  var item: item_t;
  begin
    classifier[h].owner := LIVE;
    classifier[h].generation := (classifier[h].generation + 1) % 2;
    classifier[h].sent := 0;
    classifier[h].accepted := 1;
    classifier[h].stale_allowed := false;
    classifier[h].duplicate_allowed := DUPLICATES;
    released[h] := false;
    item.kind := NEW_FLOW;
    item.handle := h;
    item.packets := 1;
    item.counted := 1;
    item.generation := classifier[h].generation;
    undefine item.expected;
    ingress_push(item);
  end;

  rule "classifier sends an update"
    classifier[h].owner = LIVE & classifier[h].sent < UPDATES_PER_FLOW
    & ingress.count < INGRESS_PLACES
  ==>
  var item: item_t;
  begin
    classifier[h].sent := classifier[h].sent + 1;
    classifier[h].accepted := add_packets(classifier[h].accepted, 1);
    item.kind := UPDATE;
    item.handle := h;
    item.packets := 1;
    item.counted := 1;
    item.generation := classifier[h].generation;
    undefine item.expected;
    ingress_push(item);
  end;

  -- An update that was on its way when the handle came back must be dropped.
  rule "classifier sends a stale update"
    classifier[h].owner = POOL & classifier[h].stale_allowed
    & ingress.count < INGRESS_PLACES
  ==>
  var item: item_t;
  begin
    classifier[h].stale_allowed := false;
    item.kind := UPDATE;
    item.handle := h;
    item.packets := 1;
    item.counted := 0;
    item.generation := classifier[h].generation;
    undefine item.expected;
    ingress_push(item);
  end;

  rule "classifier repeats a new flow"
    classifier[h].owner = LIVE & classifier[h].duplicate_allowed
    & ingress.count < INGRESS_PLACES
  ==>
  var item: item_t;
  begin
    classifier[h].duplicate_allowed := false;
    item.kind := NEW_FLOW;
    item.handle := h;
    item.packets := 1;
    item.counted := 0;
    item.generation := classifier[h].generation;
    undefine item.expected;
    ingress_push(item);
  end;

end;

-- ingress to bank queue

rule "ingress dispatches"
  ingress.count > 0
  & (queue.count < QUEUE_ENTRIES
     | (queue.count > 0 & can_merge(queue.entries[queue.count - 1], ingress.items[0])))
==>
var item: item_t;
var tail: 0..QUEUE_ENTRIES - 1;
begin
  item := ingress.items[0];
  ingress_pop();

  if queue.count > 0 & can_merge(queue.entries[queue.count - 1], item) then
    tail := queue.count - 1;
    if item.kind = NEW_FLOW then
      queue.entries[tail].kind := NEW_FLOW;
      queue.entries[tail].generation := item.generation;
    end;
    queue.entries[tail].packets := add_packets(queue.entries[tail].packets, item.packets);
    queue.entries[tail].counted := add_packets(queue.entries[tail].counted, item.counted);
  else
    queue.entries[queue.count] := item;
    queue.count := queue.count + 1;
  end;
end;

-- bank

rule "bank takes the sweeper port"
  port.valid & !held_valid & !read_data_valid
==>
begin
  if port.kind = SWEEP_READ then
    read_data_valid := true;
    read_data := flow[port.handle];
  else
    assert flow[port.handle].active "link write to a free flow";
    flow[port.handle].link := port.link;
  end;
  port.valid := false;
  undefine port.kind;
  undefine port.handle;
  undefine port.link;
end;

rule "bank executes the queue head"
  queue.count > 0 & !held_valid
  & (queue.entries[0].kind != NEW_FLOW | !insertion_valid
     | VARIANT = NEW_FLOW_IGNORES_INSERTION)
==>
var item: item_t;
begin
  item := queue.entries[0];
  queue_pop();

  switch item.kind
  case UPDATE:
    if flow[item.handle].active then
      flow[item.handle].packets := add_packets(flow[item.handle].packets, item.packets);
    else
      assert item.counted = 0 "accepted update dropped";
    end;

  case NEW_FLOW:
    if flow[item.handle].active then
      assert item.counted = 0 "accepted update dropped with a duplicate new flow";
    else
      assert item.counted > 0 "stale update started a flow";
      assert item.packets = item.counted "stale update counted in a new flow";
      flow[item.handle].active := true;
      flow[item.handle].packets := item.packets;
      flow[item.handle].generation := item.generation;
      if insertion_valid then
        held := item;
        held_valid := true;
      else
        start_insertion(item.handle);
      end;
    end;

  case CLOSE:
    assert flow[item.handle].active "close found no flow";
    assert flow[item.handle].generation = item.generation "close found another flow";
    assert flow[item.handle].packets = item.expected "exported count differs from accepted updates";
    assert exports_queued < EXPORT_SLOTS "export queue overflow";
    flow[item.handle].active := false;
    exports_queued := exports_queued + 1;
  end;
end;

-- Without the issue rule a new flow waits at the end of the pipeline, and the bank stalls.
rule "bank hands the held insertion on"
  held_valid & !insertion_valid
==>
begin
  start_insertion(held.handle);
  undefine held;
  held_valid := false;
end;

-- wheel

rule "wheel takes an insertion"
  insertion_valid & wheel.count < WHEEL_COMMANDS
==>
var command: command_t;
begin
  command.kind := INSERT;
  command.handle := insertion;
  undefine command.slot;
  wheel_push(command);
  insertion_valid := false;
  undefine insertion;
end;

rule "wheel starts a slot"
  wheel.count > 0 & wheel.commands[0].kind = SLOT_START
==>
var slot: slot_t;
begin
  slot := wheel.commands[0].slot;
  wheel_pop();
  assert sweeper.phase = STARTING "slot start without a sweeper";
  sweeper.slot := slot;
  if wheel.head_valid[slot] then
    sweeper.current := wheel.head[slot];
    sweeper.tail := wheel.tail[slot];
    sweeper.phase := READ;
  else
    sweeper.phase := IDLE;
  end;
  wheel.head_valid[slot] := false;
  undefine wheel.head[slot];
  undefine wheel.tail[slot];
end;

-- Insertion prepends one slot ahead of the sweeper and sends the link through the sweeper port.
rule "wheel inserts"
  wheel.count > 0 & wheel.commands[0].kind = INSERT & !port.valid
==>
var handle: handle_t;
var target: slot_t;
begin
  handle := wheel.commands[0].handle;
  wheel_pop();
  target := (sweeper.slot + 1) % SLOTS;
  port.valid := true;
  port.kind := LINK_WRITE;
  port.handle := handle;
  if wheel.head_valid[target] then
    port.link := wheel.head[target];
  else
    port.link := handle;
    wheel.tail[target] := handle;
  end;
  wheel.head_valid[target] := true;
  wheel.head[target] := handle;
end;

-- sweeper

rule "sweeper ticks"
  sweeper.phase = IDLE & wheel.count < WHEEL_COMMANDS
==>
var command: command_t;
begin
  command.kind := SLOT_START;
  command.slot := (sweeper.slot + 1) % SLOTS;
  undefine command.handle;
  wheel_push(command);
  sweeper.phase := STARTING;
end;

rule "sweeper reads a flow"
  sweeper.phase = READ & !port.valid
==>
begin
  port.valid := true;
  port.kind := SWEEP_READ;
  port.handle := sweeper.current;
  undefine port.link;
  sweeper.phase := WAIT_DATA;
end;

rule "sweeper takes the read data"
  sweeper.phase = WAIT_DATA & read_data_valid
==>
begin
  assert read_data.active "swept a free handle";
  assert on_wheel[sweeper.current] = 1 "swept a flow that is not filed once";
  sweeper.next := read_data.link;
  read_data_valid := false;
  undefine read_data;
  sweeper.phase := DECIDE;
end;

procedure sweeper_advance();
begin
  on_wheel[sweeper.current] := on_wheel[sweeper.current] - 1;
  if sweeper.current = sweeper.tail then
    sweeper.phase := IDLE;
    undefine sweeper.current;
    undefine sweeper.tail;
  else
    sweeper.current := sweeper.next;
    sweeper.phase := READ;
  end;
  undefine sweeper.next;
end;

rule "sweeper expires a flow"
  sweeper.phase = DECIDE & exports_reserved < EXPORT_SLOTS
  & release.count < RELEASE_PLACES
==>
begin
  exports_reserved := exports_reserved + 1;
  release.handles[release.count] := sweeper.current;
  release.count := release.count + 1;
  sweeper_advance();
end;

rule "sweeper reinserts a flow"
  sweeper.phase = DECIDE & wheel.count < WHEEL_COMMANDS
==>
var command: command_t;
begin
  command.kind := INSERT;
  command.handle := sweeper.current;
  undefine command.slot;
  wheel_push(command);
  on_wheel[sweeper.current] := on_wheel[sweeper.current] + 1;
  sweeper_advance();
end;

-- release port and close token

rule "classifier takes a release"
  release.count > 0
==>
var handle: handle_t;
var token: item_t;
begin
  handle := release.handles[0];
  assert classifier[handle].owner = LIVE & !released[handle] "handle released twice";
  classifier[handle].owner := POOL;
  classifier[handle].stale_allowed := true;
  classifier[handle].duplicate_allowed := false;
  released[handle] := true;

  token.kind := CLOSE;
  token.handle := handle;
  token.packets := 0;
  token.counted := 0;
  token.generation := classifier[handle].generation;
  token.expected := classifier[handle].accepted;
  ingress_push(token);

  if VARIANT = RELEASE_REPEATS & !release.repeat then
    release.repeat := true;
  else
    release.repeat := false;
    release_pop();
  end;
end;

-- export

rule "packetizer takes a record"
  exports_queued > 0
==>
begin
  exports_queued := exports_queued - 1;
  exports_reserved := exports_reserved - 1;
end;

-- properties

invariant "pool handle not live in the block"
  forall h: handle_t do
    classifier[h].owner = POOL -> on_wheel[h] = 0
  end;

invariant "handle filed at most once"
  forall h: handle_t do
    on_wheel[h] <= 1
  end;

invariant "export slot reserved for every record"
  exports_queued <= exports_reserved;

liveness "block drains"
  ingress.count = 0 & queue.count = 0 & !held_valid & !insertion_valid
  & wheel.count = 0 & !port.valid & !read_data_valid
  & sweeper.phase = IDLE
  & release.count = 0 & exports_queued = 0;
