-- sizes
const
  FLOWS: 2;
  BUFFERS: 3;
  QUEUE_DEPTH: 4;
  DECISION_ENTRIES: 3;
  BYPASS_ENTRIES: 2;
  FIFO_DEPTH: 2;
  PENDING_DEPTH: 2;
  AXI_DEPTH: 3;
  RING_SIZE: 2;
  SEGMENT_LIMIT: 2;
  SEGMENT_SPAN: 8;

type
  flow_t: 0..FLOWS-1;
  buffer_t: scalarset(BUFFERS);
  segment_t: 0..SEGMENT_SPAN-1;
  count_t: 0..SEGMENT_LIMIT;
  slot_t: 0..RING_SIZE-1;
  phase_t: 0..1;
  queue_count_t: 0..QUEUE_DEPTH;
  fifo_count_t: 0..FIFO_DEPTH;
  pending_count_t: 0..PENDING_DEPTH;
  axi_count_t: 0..AXI_DEPTH;
  outstanding_t: 0..AXI_DEPTH+1;

  op_t: enum { OP_WRITE, OP_FLUSH, OP_ALONE };

  -- first and count only on OP_FLUSH and OP_ALONE, head only on OP_WRITE
  command_t: record
    op: op_t;
    buffer: buffer_t;
    flow: flow_t;
    head: boolean;
    first: segment_t;
    count: count_t;
  end;

  context_t: record
    open: boolean;
    buffer: buffer_t;
    first: segment_t;
    count: count_t;
  end;

  stage_t: enum { WAITING, REWRITING, READY };

  pending_t: record
    command: command_t;
    ahead: outstanding_t;
    stage: stage_t;
  end;

  kind_t: enum { DATA, REWRITE, ENTRY };

  write_t: record
    kind: kind_t;
    command: command_t;
    slot: slot_t;
    phase: phase_t;
    landed: boolean;
  end;

  header_t: enum { EMPTY, ORIGINAL, REWRITTEN };

  memory_t: record
    header: header_t;
    payload: count_t;
  end;

  entry_t: record
    phase: phase_t;
    unread: boolean;
    command: command_t;
  end;

  owner_t: enum { POOL, FIFO, OPEN, CLOSED };

var
  -- slice
  context: array[flow_t] of context_t;
  sent: array[flow_t] of segment_t;
  fifo: array[0..FIFO_DEPTH-1] of buffer_t;
  fifo_count: fifo_count_t;
  queue: array[0..QUEUE_DEPTH-1] of command_t;
  queue_count: queue_count_t;
  draining: boolean;
  barrier_flow: flow_t;

  -- host writer
  job: command_t;
  job_valid: boolean;
  pending: array[0..PENDING_DEPTH-1] of pending_t;
  pending_count: pending_count_t;
  data_open: outstanding_t;
  issue: slot_t;
  issue_phase: phase_t;
  acknowledged: -AXI_DEPTH..RING_SIZE;

  -- interconnect, in issue order on the queue's AXI ID
  axi: array[0..AXI_DEPTH-1] of write_t;
  axi_count: axi_count_t;

  -- host memory and host
  memory: array[buffer_t] of memory_t;
  ring: array[slot_t] of entry_t;
  consumed: slot_t;
  host_phase: phase_t;
  owner: array[buffer_t] of owner_t;

-- slice side

function queue_free(): queue_count_t;
begin
  return QUEUE_DEPTH - queue_count;
end;

procedure enqueue(command: command_t);
begin
  if queue_count = QUEUE_DEPTH then
    error "command enters a full queue";
  end;
  queue[queue_count] := command;
  queue_count := queue_count + 1;
end;

procedure close_context(f: flow_t);
var command: command_t;
begin
  if context[f].open then
    command.op := OP_FLUSH;
    command.buffer := context[f].buffer;
    command.flow := f;
    undefine command.head;
    command.first := context[f].first;
    command.count := context[f].count;
    enqueue(command);
    owner[context[f].buffer] := CLOSED;
    undefine context[f];
    context[f].open := false;
  end;
end;

function pop_buffer(): buffer_t;
var b: buffer_t;
begin
  if fifo_count = 0 then
    error "decision without a buffer id";
  end;
  b := fifo[0];
  for i := 0 to FIFO_DEPTH - 1 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    else
      undefine fifo[i];
    end;
  end;
  fifo_count := fifo_count - 1;
  if owner[b] != FIFO then
    error "buffer id popped twice";
  end;
  return b;
end;

procedure write_msdu(f: flow_t; b: buffer_t);
var command: command_t;
begin
  command.op := OP_WRITE;
  command.buffer := b;
  undefine command.flow;
  command.head := true;
  undefine command.first;
  undefine command.count;
  enqueue(command);
end;

procedure deliver_alone(f: flow_t);
var b: buffer_t;
var command: command_t;
begin
  b := pop_buffer();
  write_msdu(f, b);
  command.op := OP_ALONE;
  command.buffer := b;
  command.flow := f;
  undefine command.head;
  command.first := sent[f];
  command.count := 1;
  enqueue(command);
  owner[b] := CLOSED;
  sent[f] := sent[f] + 1;
end;

function decision_ready(): boolean;
begin
  return !draining & queue_free() >= DECISION_ENTRIES & fifo_count > 0;
end;

-- host writer side

procedure pop_queue();
begin
  for i := 0 to QUEUE_DEPTH - 1 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    else
      undefine queue[i];
    end;
  end;
  queue_count := queue_count - 1;
end;

function writer_quiet(): boolean;
begin
  return !job_valid & pending_count = 0 & axi_count = 0;
end;

function ring_full(): boolean;
begin
  return (issue + 1) % RING_SIZE = consumed;
end;

procedure send_write(kind: kind_t; command: command_t);
begin
  if axi_count = AXI_DEPTH then
    error "write beyond the outstanding limit";
  end;
  axi[axi_count].kind := kind;
  axi[axi_count].command := command;
  axi[axi_count].landed := false;
  if kind = ENTRY then
    axi[axi_count].slot := issue;
    axi[axi_count].phase := issue_phase;
  else
    undefine axi[axi_count].slot;
    undefine axi[axi_count].phase;
  end;
  axi_count := axi_count + 1;
end;

function needs_rewrite(command: command_t): boolean;
begin
  return command.op = OP_FLUSH & command.count >= 2;
end;

procedure pop_pending();
begin
  for i := 0 to PENDING_DEPTH - 1 do
    if i + 1 < pending_count then
      pending[i] := pending[i + 1];
    else
      undefine pending[i];
    end;
  end;
  pending_count := pending_count - 1;
end;

-- segment numbers are kept relative to the next one the host expects of each flow
procedure rebase(f: flow_t; n: count_t);
begin
  sent[f] := sent[f] - n;
  if context[f].open then
    context[f].first := context[f].first - n;
  end;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue_count & queue[i].op != OP_WRITE & queue[i].flow = f then
      queue[i].first := queue[i].first - n;
    end;
  end;
  for i := 0 to PENDING_DEPTH - 1 do
    if i < pending_count & pending[i].command.flow = f then
      pending[i].command.first := pending[i].command.first - n;
    end;
  end;
  for i := 0 to AXI_DEPTH - 1 do
    if i < axi_count & axi[i].kind != DATA & !axi[i].landed & axi[i].command.flow = f then
      axi[i].command.first := axi[i].command.first - n;
    end;
  end;
  for s: slot_t do
    if ring[s].unread & ring[s].command.flow = f then
      ring[s].command.first := ring[s].command.first - n;
    end;
  end;
end;

procedure land(i: axi_count_t);
var command: command_t;
begin
  command := axi[i].command;
  if axi[i].kind = ENTRY then
    if ring[axi[i].slot].unread then
      error "completion entry overwrites one the host has not read";
    end;
    ring[axi[i].slot].phase := axi[i].phase;
    ring[axi[i].slot].unread := true;
    ring[axi[i].slot].command := command;
    undefine axi[i].command;
  else
    if !(owner[command.buffer] = OPEN | owner[command.buffer] = CLOSED) then
      error "write lands in a buffer the host holds";
    end;
    alias m: memory[command.buffer] do
      if axi[i].kind = REWRITE then
        m.header := REWRITTEN;
      else
        if command.head then
          m.header := ORIGINAL;
        end;
        if m.payload = SEGMENT_LIMIT then
          error "more payload than segments";
        end;
        m.payload := m.payload + 1;
      end;
    end;
  end;
  axi[i].landed := true;
end;

startstate
begin
  for f: flow_t do
    undefine context[f];
    context[f].open := false;
    sent[f] := 0;
  end;
  undefine fifo;
  fifo_count := 0;
  undefine queue;
  queue_count := 0;
  draining := false;
  undefine barrier_flow;
  undefine job;
  job_valid := false;
  undefine pending;
  pending_count := 0;
  data_open := 0;
  issue := 0;
  issue_phase := 1;
  acknowledged := 0;
  undefine axi;
  axi_count := 0;
  for b: buffer_t do
    memory[b].header := EMPTY;
    memory[b].payload := 0;
    owner[b] := POOL;
  end;
  for s: slot_t do
    undefine ring[s];
    ring[s].phase := 0;
    ring[s].unread := false;
  end;
  consumed := 0;
  host_phase := 1;
end;

-- segment decisions, at most three commands each

ruleset f: flow_t do

  rule "merge"
    decision_ready() & context[f].open & context[f].count < SEGMENT_LIMIT
  ==>
  var command: command_t;
  begin
    command.op := OP_WRITE;
    command.buffer := context[f].buffer;
    undefine command.flow;
    command.head := false;
    undefine command.first;
    undefine command.count;
    enqueue(command);
    context[f].count := context[f].count + 1;
    sent[f] := sent[f] + 1;
  end;

  rule "merge and flush"
    decision_ready() & context[f].open & context[f].count < SEGMENT_LIMIT
  ==>
  var command: command_t;
  begin
    command.op := OP_WRITE;
    command.buffer := context[f].buffer;
    undefine command.flow;
    command.head := false;
    undefine command.first;
    undefine command.count;
    enqueue(command);
    context[f].count := context[f].count + 1;
    sent[f] := sent[f] + 1;
    close_context(f);
  end;

  -- miss, gap, change, limit or eviction
  rule "open"
    decision_ready()
  ==>
  var b: buffer_t;
  begin
    close_context(f);
    b := pop_buffer();
    write_msdu(f, b);
    context[f].open := true;
    context[f].buffer := b;
    context[f].first := sent[f];
    context[f].count := 1;
    owner[b] := OPEN;
    sent[f] := sent[f] + 1;
  end;

  -- class 1, or a class 0 segment that fails a merge rule
  rule "deliver alone"
    decision_ready()
  ==>
  begin
    close_context(f);
    deliver_alone(f);
  end;

  -- class 2 has no flow key and flushes nothing, so it is drawn on a flow with no open aggregate,
  -- whose completion order it then keeps
  rule "bypass"
    !draining & !context[f].open & queue_free() >= BYPASS_ENTRIES & fifo_count > 0
  ==>
  begin
    deliver_alone(f);
  end;

  -- age, low buffers and drain
  rule "sweep"
    context[f].open & queue_free() >= 1
  ==>
  begin
    close_context(f);
  end;

  rule "barrier arrives"
    !draining
  ==>
  begin
    draining := true;
    barrier_flow := f;
  end;

end;

rule "barrier delivered"
  draining & queue_count = 0 & writer_quiet()
  & (forall f: flow_t do !context[f].open end)
  & fifo_count > 0
==>
begin
  draining := false;
  deliver_alone(barrier_flow);
  undefine barrier_flow;
end;

-- buffer ids, writer cache to slice FIFO

ruleset b: buffer_t do
  rule "hand buffer id"
    owner[b] = POOL & fifo_count < FIFO_DEPTH
  ==>
  begin
    fifo[fifo_count] := b;
    fifo_count := fifo_count + 1;
    owner[b] := FIFO;
  end;
end;

-- commands at the writer

rule "take write"
  queue_count > 0 & queue[0].op = OP_WRITE & !job_valid
==>
begin
  job := queue[0];
  job_valid := true;
  data_open := data_open + 1;
  pop_queue();
end;

-- the mark counts data writes taken, including one not yet on AW
rule "take completion"
  queue_count > 0 & queue[0].op != OP_WRITE & pending_count < PENDING_DEPTH
==>
begin
  pending[pending_count].command := queue[0];
  pending[pending_count].ahead := data_open;
  pending[pending_count].stage := WAITING;
  pending_count := pending_count + 1;
  pop_queue();
end;

rule "issue data write"
  job_valid & axi_count < AXI_DEPTH
==>
begin
  send_write(DATA, job);
  undefine job;
  job_valid := false;
end;

rule "issue rewrite"
  pending_count > 0 & pending[0].stage = WAITING & pending[0].ahead = 0
  & needs_rewrite(pending[0].command) & axi_count < AXI_DEPTH
==>
begin
  send_write(REWRITE, pending[0].command);
  pending[0].stage := REWRITING;
end;

rule "issue completion entry"
  pending_count > 0 & axi_count < AXI_DEPTH & !ring_full()
  & (pending[0].stage = READY
     | (pending[0].stage = WAITING & pending[0].ahead = 0 & !needs_rewrite(pending[0].command)))
==>
begin
  send_write(ENTRY, pending[0].command);
  pop_pending();
  if issue = RING_SIZE - 1 then
    issue := 0;
    issue_phase := 1 - issue_phase;
  else
    issue := issue + 1;
  end;
end;

-- interconnect: a write becomes visible at any time before its B response

ruleset i: 0..AXI_DEPTH-1 do
  rule "write becomes visible"
    i < axi_count & !axi[i].landed
  ==>
  begin
    land(i);
  end;
end;

rule "B response"
  axi_count > 0 & axi[0].landed
==>
var done: write_t;
begin
  done := axi[0];
  for i := 0 to AXI_DEPTH - 1 do
    if i + 1 < axi_count then
      axi[i] := axi[i + 1];
    else
      undefine axi[i];
    end;
  end;
  axi_count := axi_count - 1;

  if done.kind = DATA then
    if data_open = 0 then
      error "B response for a data write that was never taken";
    end;
    data_open := data_open - 1;
    for i := 0 to PENDING_DEPTH - 1 do
      if i < pending_count & pending[i].ahead > 0 then
        pending[i].ahead := pending[i].ahead - 1;
      end;
    end;
  elsif done.kind = REWRITE then
    if pending_count = 0 | pending[0].stage != REWRITING
       | pending[0].command.buffer != done.command.buffer then
      error "rewrite B response that no completion waits for";
    end;
    pending[0].stage := READY;
  else
    acknowledged := acknowledged + 1;
  end;
end;

-- host

rule "host reads completion"
  ring[consumed].phase = host_phase & ring[consumed].unread
==>
var command: command_t;
begin
  command := ring[consumed].command;
  if owner[command.buffer] != CLOSED then
    error "completion names a buffer it does not own";
  end;
  if memory[command.buffer].payload != command.count then
    error "completion seen before its data landed";
  end;
  if command.count >= 2 & memory[command.buffer].header != REWRITTEN then
    error "completion seen before the header rewrite landed";
  end;
  if command.count < 2 & memory[command.buffer].header != ORIGINAL then
    error "one-segment header not as written";
  end;
  if command.first != 0 then
    error "flow's segments completed out of order";
  end;
  memory[command.buffer].header := EMPTY;
  memory[command.buffer].payload := 0;
  owner[command.buffer] := POOL;
  ring[consumed].unread := false;
  undefine ring[consumed].command;
  rebase(command.flow, command.count);
  acknowledged := acknowledged - 1;
  if consumed = RING_SIZE - 1 then
    consumed := 0;
    host_phase := 1 - host_phase;
  else
    consumed := consumed + 1;
  end;
end;

-- ownership: every buffer id is in exactly one place

function holders(b: buffer_t): 0..16;
var n: 0..16;
begin
  n := 0;
  for i := 0 to FIFO_DEPTH - 1 do
    if i < fifo_count & fifo[i] = b then
      n := n + 1;
    end;
  end;
  for f: flow_t do
    if context[f].open & context[f].buffer = b then
      n := n + 1;
    end;
  end;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue_count & queue[i].op != OP_WRITE & queue[i].buffer = b then
      n := n + 1;
    end;
  end;
  for i := 0 to PENDING_DEPTH - 1 do
    if i < pending_count & pending[i].command.buffer = b then
      n := n + 1;
    end;
  end;
  for i := 0 to AXI_DEPTH - 1 do
    if i < axi_count & axi[i].kind = ENTRY & !axi[i].landed & axi[i].command.buffer = b then
      n := n + 1;
    end;
  end;
  for s: slot_t do
    if ring[s].unread & ring[s].command.buffer = b then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "buffer id held once"
  forall b: buffer_t do
    owner[b] = POOL -> holders(b) = 0
  end
  & forall b: buffer_t do
    (owner[b] = FIFO | owner[b] = OPEN | owner[b] = CLOSED) -> holders(b) = 1
  end;

-- CQ_PROD moves at the entry's B response. A host that reads up to it instead of polling the phase
-- bit must find every entry there. acknowledged is CQ_PROD less CQ_CONS and goes below zero while the
-- host reads ahead by phase.
invariant "entries below the producer index are visible"
  forall k: 0..RING_SIZE-1 do
    k < acknowledged -> ring[(consumed + k) % RING_SIZE].unread
  end;

function data_in_flight(): outstanding_t;
var n: outstanding_t;
begin
  n := 0;
  if job_valid then
    n := 1;
  end;
  for i := 0 to AXI_DEPTH - 1 do
    if i < axi_count & axi[i].kind = DATA then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "data write count matches"
  data_open = data_in_flight();

liveness "queue drains and every buffer can come back"
  queue_count = 0 & writer_quiet() & !draining
  & forall b: buffer_t do owner[b] = POOL | owner[b] = FIFO end;

-- cases the run must reach
cover "rewrite on the bus behind a later aggregate's data write"
  exists i: 0..AXI_DEPTH-1 do
    exists j: 0..AXI_DEPTH-1 do
      i < j & j < axi_count & axi[i].kind = REWRITE & axi[j].kind = DATA
    end
  end;

cover "completion waits for a data write taken before it"
  pending_count > 0 & pending[0].ahead > 0 & axi_count > 0;

cover "merged aggregate's entry visible to the host"
  exists s: slot_t do ring[s].unread & ring[s].command.count = SEGMENT_LIMIT end;

cover "host reads an entry before its B response"
  acknowledged < 0;

cover "completion ring full with a completion waiting"
  ring_full() & pending_count > 0;

cover "slice queue full while the writer holds a completion"
  queue_count = QUEUE_DEPTH & pending_count > 0;

cover "barrier waits for the writer to go quiet"
  draining & queue_count = 0 & !writer_quiet()
  & forall f: flow_t do !context[f].open end;

cover "decision waits for a buffer id"
  !draining & fifo_count = 0 & queue_free() >= DECISION_ENTRIES;
