-- Message model of one tile and its mesh ports: index, lookup, request, response, fan-out, retire

const
  TRACKER_ENTRIES: 3;
  COALESCER_ENTRIES: 2;
  ROWS: 2;
  PORTS: 2;
  REQ_CREDITS: 1;
  MESH_REQ_CREDITS: 1;
  RX_DEPTH: 1;
  RSP_DEPTH: 1;
  RMW_DEPTH: 2;
  MESH_RESPONSES: 4;

  -- Set to false to let the core reset end while pre-reset responses are still in the mesh
  RESET_WAITS_FOR_MESH: true;

  -- Set to false to let a repeated response meet its entry after the entry is allocated again
  STALE_REACHES_CHECK_FIRST: true;

  -- Set to false to open the scratchpad port while retired adds are still in the RMW unit
  SPM_WAITS_FOR_RMW: true;

  -- Set to false to let a lookup hit a line in the cycle its response is taken
  ARRIVING_LINE_MISSES: true;

type
  TrackerIndex: 0..TRACKER_ENTRIES - 1;
  TrackerCount: 0..TRACKER_ENTRIES;
  SequenceNumber: 0..2 * TRACKER_ENTRIES - 1;
  CoalescerEntry: scalarset(COALESCER_ENTRIES);
  Row: scalarset(ROWS);
  Port: scalarset(PORTS);
  QueueSlot: scalarset(REQ_CREDITS);
  BufferIndex: scalarset(RSP_DEPTH);
  OpSlot: scalarset(RMW_DEPTH);
  MeshSlot: scalarset(MESH_RESPONSES);
  EntryState: enum { Free, Pending };

  -- row, entry and sequence are model bookkeeping for the checks, not tracker fields
  TrackerEntry: record
    valid: boolean;
    done: boolean;
    row: Row;
    entry: CoalescerEntry;
    sequence: SequenceNumber;
  end;

  CoalescerLine: record
    state: EntryState;
    row: Row;
    waiters: array [TrackerIndex] of boolean;
  end;

  BufferEntry: record
    valid: boolean;
    data: Row;
    waiters: array [TrackerIndex] of boolean;
  end;

  Request: record
    valid: boolean;
    entry: CoalescerEntry;
    row: Row;
  end;

  -- pre_reset and repeated are model bookkeeping, not flit fields
  Response: record
    valid: boolean;
    port: Port;
    entry: CoalescerEntry;
    data: Row;
    pre_reset: boolean;
    repeated: boolean;
  end;

  -- row, sequence and retired are model bookkeeping: the index's own row, its acceptance
  -- and whether it has retired (the sequence is dropped then)
  AddOp: record
    valid: boolean;
    data: Row;
    row: Row;
    sequence: SequenceNumber;
    retired: boolean;
  end;

var
  in_reset: boolean;
  faults_allowed: boolean;

  -- core side
  next_sequence: SequenceNumber;
  expected_sequence: SequenceNumber;

  -- tracker
  tracker: array [TrackerIndex] of TrackerEntry;
  alloc_pointer: TrackerIndex;
  retire_pointer: TrackerIndex;
  tracker_count: TrackerCount;

  -- coalescer, one bank
  coalescer: array [CoalescerEntry] of CoalescerLine;

  -- request path
  tile_req_credits: 0..REQ_CREDITS;
  top_queue: array [QueueSlot] of Request;
  port_req_credits: array [Port] of 0..MESH_REQ_CREDITS;
  router_request: array [Port] of Request;

  -- mesh, responses in flight outside the router ports
  mesh: array [MeshSlot] of Response;

  -- response path
  router_rsp_credits: array [Port] of 0..RX_DEPTH;
  receive_buffer: array [Port] of Response;
  top_rsp_credits: 0..RSP_DEPTH;
  tile_response: Response;
  buffer: array [BufferIndex] of BufferEntry;

  -- RMW unit, taken adds waiting for their write
  rmw: array [OpSlot] of AddOp;

-- Helpers

procedure ClearRequest(var request: Request);
begin
  request.valid := false;
  undefine request.entry;
  undefine request.row;
end;

procedure ClearResponse(var response: Response);
begin
  response.valid := false;
  undefine response.port;
  undefine response.entry;
  undefine response.data;
  undefine response.pre_reset;
  undefine response.repeated;
end;

procedure ClearTrackerEntry(t: TrackerIndex);
begin
  tracker[t].valid := false;
  undefine tracker[t].done;
  undefine tracker[t].row;
  undefine tracker[t].entry;
  undefine tracker[t].sequence;
end;

procedure ClearCoalescerLine(c: CoalescerEntry);
begin
  coalescer[c].state := Free;
  undefine coalescer[c].row;
  for t: TrackerIndex do
    coalescer[c].waiters[t] := false;
  end;
end;

procedure ClearBufferEntry(b: BufferIndex);
begin
  buffer[b].valid := false;
  undefine buffer[b].data;
  for t: TrackerIndex do
    buffer[b].waiters[t] := false;
  end;
end;

procedure ClearOp(o: OpSlot);
begin
  rmw[o].valid := false;
  undefine rmw[o].data;
  undefine rmw[o].row;
  undefine rmw[o].sequence;
  undefine rmw[o].retired;
end;

-- Cluster state and the routers' cluster-facing ports, as after rst_n
procedure ResetLink();
begin
  next_sequence := 0;
  expected_sequence := 0;

  for t: TrackerIndex do
    ClearTrackerEntry(t);
  end;
  alloc_pointer := 0;
  retire_pointer := 0;
  tracker_count := 0;

  for c: CoalescerEntry do
    ClearCoalescerLine(c);
  end;

  tile_req_credits := REQ_CREDITS;
  for q: QueueSlot do
    ClearRequest(top_queue[q]);
  end;
  for p: Port do
    port_req_credits[p] := MESH_REQ_CREDITS;
    ClearRequest(router_request[p]);
    router_rsp_credits[p] := RX_DEPTH;
    ClearResponse(receive_buffer[p]);
  end;

  top_rsp_credits := RSP_DEPTH;
  ClearResponse(tile_response);
  for b: BufferIndex do
    ClearBufferEntry(b);
  end;

  for o: OpSlot do
    ClearOp(o);
  end;
end;

function NextSequence(s: SequenceNumber): SequenceNumber;
begin
  return (s + 1) % (2 * TRACKER_ENTRIES);
end;

function PendingForRow(r: Row): boolean;
begin
  return exists c: CoalescerEntry do
    coalescer[c].state = Pending & coalescer[c].row = r
  end;
end;

function WaiterCount(c: CoalescerEntry): TrackerCount;
var
  count: TrackerCount;
begin
  count := 0;
  for t: TrackerIndex do
    if coalescer[c].waiters[t] then
      count := count + 1;
    end;
  end;
  return count;
end;

function BufferWaiterCount(b: BufferIndex): TrackerCount;
var
  count: TrackerCount;
begin
  count := 0;
  for t: TrackerIndex do
    if buffer[b].waiters[t] then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Repeated response for c between the router port and the tile's check
function RepeatInPath(c: CoalescerEntry): boolean;
begin
  return (tile_response.valid & tile_response.repeated & tile_response.entry = c)
       | (exists p: Port do
            receive_buffer[p].valid & receive_buffer[p].repeated & receive_buffer[p].entry = c
          end);
end;

-- Requests and responses of the tile's own requests that carry tag c
function Outstanding(c: CoalescerEntry): 0..8;
var
  count: 0..8;
begin
  count := 0;
  for q: QueueSlot do
    if top_queue[q].valid & top_queue[q].entry = c then
      count := count + 1;
    end;
  end;
  for p: Port do
    if router_request[p].valid & router_request[p].entry = c then
      count := count + 1;
    end;
    if receive_buffer[p].valid & !receive_buffer[p].pre_reset & !receive_buffer[p].repeated
       & receive_buffer[p].entry = c then
      count := count + 1;
    end;
  end;
  for m: MeshSlot do
    if mesh[m].valid & !mesh[m].pre_reset & mesh[m].entry = c then
      count := count + 1;
    end;
  end;
  if tile_response.valid & !tile_response.pre_reset & !tile_response.repeated
     & tile_response.entry = c then
    count := count + 1;
  end;
  return count;
end;

-- Masks that fan-out will still see: Pending lines and buffered responses
function Holders(t: TrackerIndex): 0..8;
var
  count: 0..8;
begin
  count := 0;
  for c: CoalescerEntry do
    if coalescer[c].state = Pending & coalescer[c].waiters[t] then
      count := count + 1;
    end;
  end;
  for b: BufferIndex do
    if buffer[b].waiters[t] then
      count := count + 1;
    end;
  end;
  return count;
end;

function QueueCount(): 0..REQ_CREDITS;
var
  count: 0..REQ_CREDITS;
begin
  count := 0;
  for q: QueueSlot do
    if top_queue[q].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function BufferCount(): 0..RSP_DEPTH;
var
  count: 0..RSP_DEPTH;
begin
  count := 0;
  for b: BufferIndex do
    if buffer[b].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

startstate "reset released"
  in_reset := false;
  faults_allowed := true;
  for m: MeshSlot do
    ClearResponse(mesh[m]);
  end;
  ResetLink();
end;

-- Index acceptance and lookup

ruleset r: Row do
  rule "index hits a pending entry"
    !in_reset & tracker_count < TRACKER_ENTRIES & PendingForRow(r)
  ==>
  begin
    for c: CoalescerEntry do
      if coalescer[c].state = Pending & coalescer[c].row = r then
        coalescer[c].waiters[alloc_pointer] := true;
        tracker[alloc_pointer].entry := c;
      end;
    end;
    tracker[alloc_pointer].valid := true;
    tracker[alloc_pointer].done := false;
    tracker[alloc_pointer].row := r;
    tracker[alloc_pointer].sequence := next_sequence;
    next_sequence := NextSequence(next_sequence);
    alloc_pointer := (alloc_pointer + 1) % TRACKER_ENTRIES;
    tracker_count := tracker_count + 1;
  end;
end;

ruleset r: Row; c: CoalescerEntry do
  rule "index misses and allocates"
    !in_reset & tracker_count < TRACKER_ENTRIES & !PendingForRow(r)
    & coalescer[c].state = Free & tile_req_credits > 0
    & (!STALE_REACHES_CHECK_FIRST | !RepeatInPath(c))
  ==>
  var
    placed: boolean;
  begin
    -- the mask is loaded with the new waiter alone, not added to what the line held
    coalescer[c].state := Pending;
    coalescer[c].row := r;
    for t: TrackerIndex do
      coalescer[c].waiters[t] := (t = alloc_pointer);
    end;

    tracker[alloc_pointer].valid := true;
    tracker[alloc_pointer].done := false;
    tracker[alloc_pointer].row := r;
    tracker[alloc_pointer].entry := c;
    tracker[alloc_pointer].sequence := next_sequence;
    next_sequence := NextSequence(next_sequence);
    alloc_pointer := (alloc_pointer + 1) % TRACKER_ENTRIES;
    tracker_count := tracker_count + 1;

    -- request to the top's queue
    tile_req_credits := tile_req_credits - 1;
    assert QueueCount() < REQ_CREDITS "request queue overflow";
    placed := false;
    for q: QueueSlot do
      if !placed & !top_queue[q].valid then
        top_queue[q].valid := true;
        top_queue[q].entry := c;
        top_queue[q].row := r;
        placed := true;
      end;
    end;
  end;
end;

-- Request path

ruleset q: QueueSlot; p: Port do
  rule "top sends a request on a port with credit"
    !in_reset & top_queue[q].valid & port_req_credits[p] > 0
  ==>
  begin
    assert !router_request[p].valid "request at a full router buffer";
    router_request[p] := top_queue[q];
    port_req_credits[p] := port_req_credits[p] - 1;
    ClearRequest(top_queue[q]);
    assert tile_req_credits < REQ_CREDITS "tile request credit overflow";
    tile_req_credits := tile_req_credits + 1;
  end;
end;

ruleset p: Port; m: MeshSlot do
  rule "mesh takes a request"
    !in_reset & router_request[p].valid & !mesh[m].valid
  ==>
  begin
    mesh[m].valid := true;
    mesh[m].port := p;
    mesh[m].entry := router_request[p].entry;
    mesh[m].data := router_request[p].row;
    mesh[m].pre_reset := false;
    mesh[m].repeated := false;
    ClearRequest(router_request[p]);
    assert port_req_credits[p] < MESH_REQ_CREDITS "mesh request credit overflow";
    port_req_credits[p] := port_req_credits[p] + 1;
  end;
end;

-- Responses, in any order, each on its request's port

ruleset m: MeshSlot do
  rule "router port delivers a response"
    !in_reset & mesh[m].valid & router_rsp_credits[mesh[m].port] > 0
  ==>
  var
    p: Port;
  begin
    p := mesh[m].port;
    assert !receive_buffer[p].valid "response at a full receive buffer";
    receive_buffer[p] := mesh[m];
    router_rsp_credits[p] := router_rsp_credits[p] - 1;
    ClearResponse(mesh[m]);
  end;

  rule "router port discards a response during reset"
    in_reset & mesh[m].valid
  ==>
  begin
    ClearResponse(mesh[m]);
  end;
end;

-- A faulty mesh repeats a response for an entry that is not waiting for one
ruleset p: Port; c: CoalescerEntry; r: Row do
  rule "mesh repeats a response"
    faults_allowed & !in_reset & coalescer[c].state != Pending
    & router_rsp_credits[p] > 0 & !receive_buffer[p].valid
  ==>
  begin
    receive_buffer[p].valid := true;
    receive_buffer[p].port := p;
    receive_buffer[p].entry := c;
    receive_buffer[p].data := r;
    receive_buffer[p].pre_reset := false;
    receive_buffer[p].repeated := true;
    router_rsp_credits[p] := router_rsp_credits[p] - 1;
  end;
end;

ruleset p: Port do
  rule "crossbar passes a response to the tile"
    !in_reset & receive_buffer[p].valid & !tile_response.valid & top_rsp_credits > 0
  ==>
  begin
    tile_response := receive_buffer[p];
    top_rsp_credits := top_rsp_credits - 1;
    ClearResponse(receive_buffer[p]);
    assert router_rsp_credits[p] < RX_DEPTH "mesh response credit overflow";
    router_rsp_credits[p] := router_rsp_credits[p] + 1;
  end;
end;

-- The waiter mask moves to the response buffer and the line is free for the next miss
ruleset b: BufferIndex do
  rule "tile takes a response"
    !in_reset & tile_response.valid & coalescer[tile_response.entry].state = Pending & !buffer[b].valid
  ==>
  var
    c: CoalescerEntry;
  begin
    c := tile_response.entry;
    buffer[b].valid := true;
    buffer[b].data := tile_response.data;
    for t: TrackerIndex do
      buffer[b].waiters[t] := coalescer[c].waiters[t];
    end;
    ClearCoalescerLine(c);
    ClearResponse(tile_response);
  end;
end;

-- In the RTL a lookup in the response-register cycle writes its waiter bit at the same edge as the
-- copy, which takes the mask without it. The line must therefore miss in that cycle, and this step,
-- which lets it hit, is for the variant only.
ruleset b: BufferIndex do
  rule "index hits a line in the cycle its response is taken"
    !ARRIVING_LINE_MISSES & !in_reset & tracker_count < TRACKER_ENTRIES
    & tile_response.valid & coalescer[tile_response.entry].state = Pending & !buffer[b].valid
  ==>
  var
    c: CoalescerEntry;
  begin
    c := tile_response.entry;
    buffer[b].valid := true;
    buffer[b].data := tile_response.data;
    for t: TrackerIndex do
      buffer[b].waiters[t] := coalescer[c].waiters[t];
    end;
    ClearResponse(tile_response);

    coalescer[c].state := Free;
    coalescer[c].waiters[alloc_pointer] := true;

    tracker[alloc_pointer].valid := true;
    tracker[alloc_pointer].done := false;
    tracker[alloc_pointer].row := coalescer[c].row;
    tracker[alloc_pointer].entry := c;
    tracker[alloc_pointer].sequence := next_sequence;
    next_sequence := NextSequence(next_sequence);
    alloc_pointer := (alloc_pointer + 1) % TRACKER_ENTRIES;
    tracker_count := tracker_count + 1;
  end;
end;

rule "tile drops a stale response"
  !in_reset & tile_response.valid & coalescer[tile_response.entry].state != Pending
==>
begin
  assert tile_response.repeated | tile_response.pre_reset
    "response of an outstanding request dropped as stale";
  assert top_rsp_credits < RSP_DEPTH "tile response credit overflow";
  top_rsp_credits := top_rsp_credits + 1;
  ClearResponse(tile_response);
end;

-- Fan-out, one waiter at a time in any order. The RMW unit takes the add with its
-- row, and the tracker marks the index done then, before the add is written.

ruleset b: BufferIndex; t: TrackerIndex; o: OpSlot do
  rule "fan-out issues a waiter"
    !in_reset & buffer[b].valid & buffer[b].waiters[t] & !rmw[o].valid
  ==>
  begin
    assert tracker[t].valid "waiter without its index";
    assert !tracker[t].done "row added twice";
    rmw[o].valid := true;
    rmw[o].data := buffer[b].data;
    rmw[o].row := tracker[t].row;
    rmw[o].sequence := tracker[t].sequence;
    rmw[o].retired := false;
    tracker[t].done := true;
    buffer[b].waiters[t] := false;

    -- last waiter frees the buffer entry
    if BufferWaiterCount(b) = 0 then
      ClearBufferEntry(b);
      assert top_rsp_credits < RSP_DEPTH "tile response credit overflow";
      top_rsp_credits := top_rsp_credits + 1;
    end;
  end;
end;

-- Write of an add, retired or not

ruleset o: OpSlot do
  rule "RMW writes an add"
    !in_reset & rmw[o].valid
  ==>
  begin
    assert rmw[o].data = rmw[o].row "wrong row added";
    ClearOp(o);
  end;
end;

-- The scratchpad port opens only on an empty tile, and a read then sees every retired add

rule "core reads the scratchpad"
  !in_reset & tracker_count = 0 & BufferCount() = 0
  & (!SPM_WAITS_FOR_RMW | forall o: OpSlot do !rmw[o].valid end)
==>
begin
  assert forall o: OpSlot do !rmw[o].valid end "scratchpad read misses a retired add";
end;

-- Retirement in index order

rule "tracker retires an index"
  !in_reset & tracker[retire_pointer].valid & tracker[retire_pointer].done
==>
begin
  assert tracker[retire_pointer].sequence = expected_sequence "retirement out of index order";
  expected_sequence := NextSequence(expected_sequence);
  for o: OpSlot do
    if rmw[o].valid & !rmw[o].retired & rmw[o].sequence = tracker[retire_pointer].sequence then
      rmw[o].retired := true;
      undefine rmw[o].sequence;
    end;
  end;
  ClearTrackerEntry(retire_pointer);
  retire_pointer := (retire_pointer + 1) % TRACKER_ENTRIES;
  tracker_count := tracker_count - 1;
end;

-- Core reset as a link reset

rule "core reset asserted"
  faults_allowed & !in_reset
==>
begin
  in_reset := true;
  ResetLink();
  for m: MeshSlot do
    if mesh[m].valid then
      mesh[m].pre_reset := true;
    end;
  end;
end;

rule "core reset released"
  in_reset & (!RESET_WAITS_FOR_MESH | forall m: MeshSlot do !mesh[m].valid end)
==>
begin
  in_reset := false;
end;

-- From here on no reset and no repeated response
rule "faults end"
  faults_allowed
==>
begin
  faults_allowed := false;
end;

-- Ownership

-- An entry that is answered or freed while its request is still out is caught when
-- that response arrives and is dropped
invariant "an entry has at most one outstanding request, and one while pending"
  forall c: CoalescerEntry do
    Outstanding(c) <= 1
    & (coalescer[c].state = Pending -> Outstanding(c) = 1)
  end;

invariant "one pending entry per row"
  forall c: CoalescerEntry do forall d: CoalescerEntry do
    (c != d & coalescer[c].state = Pending & coalescer[d].state = Pending)
      -> coalescer[c].row != coalescer[d].row
  end end;

invariant "a pending entry or a buffered response has a waiter"
  (forall c: CoalescerEntry do
     coalescer[c].state = Pending -> WaiterCount(c) > 0
   end)
  & (forall b: BufferIndex do
       buffer[b].valid = (BufferWaiterCount(b) > 0)
     end);

invariant "a waiting index is in exactly one waiter mask"
  forall t: TrackerIndex do
    Holders(t) = ((tracker[t].valid & !tracker[t].done) ? 1 : 0)
  end;

invariant "a waiter is on the entry of its own row"
  forall c: CoalescerEntry do forall t: TrackerIndex do
    coalescer[c].waiters[t]
      -> (tracker[t].valid & tracker[t].entry = c & coalescer[c].row = tracker[t].row)
  end end;

invariant "an add in the RMW unit is for a done or retired index, once"
  forall o: OpSlot do
    (rmw[o].valid & !rmw[o].retired)
      -> ((exists t: TrackerIndex do
             tracker[t].valid & tracker[t].done & tracker[t].sequence = rmw[o].sequence
           end)
          & forall p: OpSlot do
              (p != o & rmw[p].valid & !rmw[p].retired) -> rmw[p].sequence != rmw[o].sequence
            end)
  end;

invariant "tracker count matches its entries"
  tracker_count % TRACKER_ENTRIES = (alloc_pointer + TRACKER_ENTRIES - retire_pointer) % TRACKER_ENTRIES
  & forall t: TrackerIndex do
      tracker[t].valid = ((t + TRACKER_ENTRIES - retire_pointer) % TRACKER_ENTRIES < tracker_count)
    end;

-- Credits

invariant "tile request credits conserved"
  tile_req_credits + QueueCount() = REQ_CREDITS;

invariant "mesh request credits conserved"
  forall p: Port do
    port_req_credits[p] + (router_request[p].valid ? 1 : 0) = MESH_REQ_CREDITS
  end;

invariant "mesh response credits conserved"
  forall p: Port do
    router_rsp_credits[p] + (receive_buffer[p].valid ? 1 : 0) = RX_DEPTH
  end;

invariant "tile response credits conserved"
  top_rsp_credits + (tile_response.valid ? 1 : 0) + BufferCount() = RSP_DEPTH;

-- Every accepted index can still retire without a further reset or repeat
liveness "every accepted index retires"
  tracker_count = 0;
