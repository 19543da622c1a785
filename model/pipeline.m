-- one queue slice cycle by cycle, the writer with its replay log and two
-- per-chip queues, the event unit with arm state and one host line read

const
  QUEUES: 2;
  BUFFERS: 2;
  RUN_CAP: 2;
  COMPLETIONS: 3;       -- completions offered in a whole run
  MODULO: 8;            -- flush and line counts wrap here
  HALF: MODULO / 2;
  RING: 4;              -- ring of four lines per queue
  FIRST_INDEX: RING - 1;
  CHIP_DEPTH: 2;        -- requests per chip queue
  LOG_DEPTH: 2;         -- merged writes not yet pushed
  LOW_WATER: 1;         -- reclaim while open runs exceed BUFFERS - LOW_WATER
  OTHER_LINES: 1;       -- lines of queues outside the model
  LINES: 2 * COMPLETIONS;

type
  Queue: 0..QUEUES - 1;
  Buffer: 0..BUFFERS - 1;
  Chip: 0..1;
  Flow: 0..1;
  Wrap: 0..MODULO - 1;
  Index: 0..RING - 1;
  Length: 1..RUN_CAP;
  Unsignaled: 0..COMPLETIONS;
  LineNumber: 0..LINES;
  Pending: 0..COMPLETIONS;

  OpKind: enum { BUBBLE, COMPLETION, TIMER, RECLAIM };

  Op: record
    kind: OpKind;
    cq: Queue;
    flow: Flow;
  end;

  Context: record
    producer_index: Index;
    unsignaled: Unsignaled;
    run_open: boolean;
    run_buffer: Buffer;
    run_length: Length;
    run_flow: Flow;
  end;

  Flush: record
    cq: Queue;
    buffer: Buffer;
    length: Length;
    position: Index;         -- ring position of the first line
    number: LineNumber;      -- checker: line count of the queue before it
  end;

  EventRequest: record
    cq: Queue;
    producer_index: Index;
    flush_mark: Wrap;
    covered: LineNumber;     -- checker: lines of the queue that it covers
  end;

  EntryKind: enum { LINE, EVENT, OTHER, READ };

  Entry: record
    kind: EntryKind;
    cq: Queue;
    number: LineNumber;      -- line number, or lines covered by an event
    buffer: Buffer;
    depend: boolean;
    depend_index: Wrap;
    snapshot: Wrap;
  end;

  Release: record
    buffer: Buffer;
    lines: 1..2;
    chip: array [0..1] of Chip;
    index: array [0..1] of Wrap;
  end;

var
  -- pipeline registers
  stage0: Op;
  stage1: Op;
  stage1_read: Context;        -- context RAM output
  stage2: Op;
  stage2_context: Context;     -- after the bypass
  stage3: Op;
  stage3_context: Context;
  stage3_flush_count: 0..2;
  stage3_flush: array [0..1] of Flush;
  stage3_event: boolean;
  stage3_request: EventRequest;
  stage4: Op;                  -- register after S3, context only
  stage4_context: Context;

  -- slice tables
  context_ram: array [Queue] of Context;
  deadline: array [Queue] of boolean;
  free_mask: array [Buffer] of boolean;
  open_order: array [0..QUEUES - 1] of Queue;
  open_count: 0..QUEUES;
  completions_left: 0..COMPLETIONS;
  others_left: 0..OTHER_LINES;

  -- slice outputs
  flush_fifo: array [0..BUFFERS - 1] of Flush;
  flush_count: 0..BUFFERS;
  flushes_pushed: Wrap;
  event_fifo: array [0..COMPLETIONS - 1] of EventRequest;
  event_count: 0..COMPLETIONS;

  -- event unit
  armed: array [Queue] of boolean;
  pending: array [Queue] of boolean;
  pending_request: array [Queue] of EventRequest;
  event_writes: array [0..COMPLETIONS - 1] of EventRequest;
  event_write_count: 0..COMPLETIONS;

  -- writer
  flushes_merged: Wrap;
  order_valid: array [Queue] of boolean;
  order_chip: array [Queue] of Chip;
  order_index: array [Queue] of Wrap;
  sent: array [Chip] of Wrap;
  releases: array [0..BUFFERS - 1] of Release;
  release_count: 0..BUFFERS;
  event_chip: Chip;
  log: array [0..LOG_DEPTH - 1] of Entry;
  log_chip: array [0..LOG_DEPTH - 1] of Chip;
  log_count: 0..LOG_DEPTH;

  -- controllers
  chip_queue: array [Chip] of array [0..CHIP_DEPTH - 1] of Entry;
  chip_count: array [Chip] of 0..CHIP_DEPTH;
  issued: array [Chip] of Wrap;

  -- checker
  expected: array [Queue] of Context;
  lines_made: array [Queue] of LineNumber;
  lines_issued: array [Queue] of LineNumber;
  signaled: array [Queue] of boolean;
  host_waiting: array [Queue] of boolean;
  lines_merged: array [Queue] of LineNumber;
  lines_reported: array [Queue] of LineNumber;   -- lines covered by the last event issued
  read_left: 0..1;

-- functions

function InWindow(value: Wrap; low: Wrap; high: Wrap): boolean;
var
  distance: 0..MODULO - 1;
begin
  -- value lies in (low, high] modulo MODULO
  distance := (value + MODULO - low) % MODULO;
  return distance >= 1 & distance <= (high + MODULO - low) % MODULO;
end;

-- the issued count can run past the snapshot while a line waits behind
-- another request, so the test is anchored at the snapshot: the predecessor
-- is waited for only while the issued count is at most HALF behind it
function Behind(index: Wrap; issued_count: Wrap; snapshot: Wrap): boolean;
var
  lag: 0..MODULO - 1;
begin
  lag := (snapshot + MODULO - issued_count) % MODULO;
  return lag >= 1 & lag <= HALF & (snapshot + MODULO - index) % MODULO < lag;
end;

function LineChip(cq: Queue; position: Index): Chip;
begin
  return (position + cq) % 2;
end;

function Lines(length: Length): 1..2;
begin
  return (length = 1) ? 1 : 2;
end;

function FreeBuffers(): 0..BUFFERS;
var
  count: 0..BUFFERS;
begin
  count := 0;
  for b: Buffer do
    if free_mask[b] then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function CompletionsInFlight(): 0..3;
var
  count: 0..3;
begin
  count := 0;
  if stage0.kind = COMPLETION then count := count + 1; endif;
  if stage1.kind = COMPLETION then count := count + 1; endif;
  if stage2.kind = COMPLETION then count := count + 1; endif;
  return count;
end;

function ReclaimDue(): boolean;
begin
  return open_count > BUFFERS - LOW_WATER
    & stage0.kind != RECLAIM & stage1.kind != RECLAIM & stage2.kind != RECLAIM;
end;

function TimerInFlight(cq: Queue): boolean;
begin
  return (stage0.kind = TIMER & stage0.cq = cq) | (stage1.kind = TIMER & stage1.cq = cq)
       | (stage2.kind = TIMER & stage2.cq = cq) | (stage3.kind = TIMER & stage3.cq = cq);
end;

function BufferReferenced(b: Buffer): boolean;
begin
  return (exists q: Queue do expected[q].run_open & expected[q].run_buffer = b endexists)
    | (exists i: 0..BUFFERS - 1 do i < flush_count & flush_fifo[i].buffer = b endexists)
    | (exists i: 0..1 do i < stage3_flush_count & stage3_flush[i].buffer = b endexists)
    | (exists i: 0..BUFFERS - 1 do i < release_count & releases[i].buffer = b endexists)
    | (exists i: 0..LOG_DEPTH - 1 do i < log_count & log[i].kind = LINE & log[i].buffer = b endexists)
    | (exists c: Chip do exists i: 0..CHIP_DEPTH - 1 do
         i < chip_count[c] & chip_queue[c][i].kind = LINE & chip_queue[c][i].buffer = b
       endexists endexists);
end;

function EventInFlight(cq: Queue): boolean;
begin
  return (exists i: 0..COMPLETIONS - 1 do i < event_write_count & event_writes[i].cq = cq endexists)
    | (exists i: 0..LOG_DEPTH - 1 do i < log_count & log[i].kind = EVENT & log[i].cq = cq endexists)
    | (exists c: Chip do exists i: 0..CHIP_DEPTH - 1 do
         i < chip_count[c] & chip_queue[c][i].kind = EVENT & chip_queue[c][i].cq = cq
       endexists endexists);
end;

procedure CleanContext(var context: Context);
begin
  if !context.run_open then
    undefine context.run_buffer;
    undefine context.run_length;
    undefine context.run_flow;
  endif;
end;

procedure CleanOp(var op: Op);
begin
  if op.kind = BUBBLE then
    undefine op.cq;
  endif;
  if op.kind != COMPLETION then
    undefine op.flow;
  endif;
end;

procedure PushChip(c: Chip; entry: Entry);
begin
  assert chip_count[c] < CHIP_DEPTH "chip queue overfilled";
  chip_queue[c][chip_count[c]] := entry;
  chip_count[c] := chip_count[c] + 1;
end;

-- the merge decides order, predecessor and snapshot, and the log keeps that order
procedure PushLog(c: Chip; entry: Entry);
begin
  assert log_count < LOG_DEPTH "log overfilled";
  log[log_count] := entry;
  log_chip[log_count] := c;
  log_count := log_count + 1;
end;

procedure PopLog();
begin
  for i: 0..LOG_DEPTH - 2 do
    if i + 1 < log_count then
      log[i] := log[i + 1];
      log_chip[i] := log_chip[i + 1];
    endif;
  endfor;
  log_count := log_count - 1;
  undefine log[log_count];
  undefine log_chip[log_count];
end;

procedure PopChip(c: Chip);
begin
  for i: 0..CHIP_DEPTH - 2 do
    if i + 1 < chip_count[c] then
      chip_queue[c][i] := chip_queue[c][i + 1];
    endif;
  endfor;
  chip_count[c] := chip_count[c] - 1;
  undefine chip_queue[c][chip_count[c]];
end;

procedure EmitEvent(request: EventRequest);
begin
  assert event_write_count < COMPLETIONS "event write queue overfilled";
  event_writes[event_write_count] := request;
  event_write_count := event_write_count + 1;
  signaled[request.cq] := false;
end;

procedure RemoveOpen(cq: Queue);
var
  found: boolean;
begin
  found := false;
  for i: 0..QUEUES - 2 do
    if open_order[i] = cq then
      found := true;
    endif;
    if found & i + 1 < open_count then
      open_order[i] := open_order[i + 1];
    endif;
  endfor;
  open_count := open_count - 1;
  undefine open_order[open_count];
end;

-- S2 work: decision, allocation, new context, flush and event requests

procedure CloseRun(var context: Context; cq: Queue; var count: 0..2; var flushes: array [0..1] of Flush);
begin
  flushes[count].cq := cq;
  flushes[count].buffer := context.run_buffer;
  flushes[count].length := context.run_length;
  flushes[count].position := context.producer_index;
  flushes[count].number := lines_made[cq];
  assert context.producer_index = (FIRST_INDEX + lines_made[cq]) % RING "producer index lost an update";
  count := count + 1;
  lines_made[cq] := lines_made[cq] + Lines(context.run_length);
  context.producer_index := (context.producer_index + Lines(context.run_length)) % RING;
  context.run_open := false;
  CleanContext(context);
  RemoveOpen(cq);
end;

procedure Signal(var context: Context; cq: Queue; var count: 0..2);
begin
  if context.run_open then
    CloseRun(context, cq, count, stage3_flush);
  endif;
  context.unsignaled := 0;
  stage3_event := true;
  stage3_request.cq := cq;
  stage3_request.producer_index := context.producer_index;
  stage3_request.flush_mark := (flushes_pushed + count) % MODULO;
  stage3_request.covered := lines_made[cq];
end;

procedure StageTwo();
var
  context: Context;
  cq: Queue;
  count: 0..2;
  found: boolean;
begin
  stage3 := stage2;
  stage3_flush_count := 0;
  undefine stage3_flush;
  stage3_event := false;
  undefine stage3_request;
  undefine stage3_context;
  if stage2.kind = BUBBLE then
    return;
  endif;

  cq := stage2.cq;
  context := stage2_context;
  assert context = expected[cq] "stale context reached S2";
  count := 0;

  switch stage2.kind
  case COMPLETION:
    if context.run_open & (context.run_flow != stage2.flow | context.run_length = RUN_CAP) then
      CloseRun(context, cq, count, stage3_flush);
    endif;
    if context.run_open then
      context.run_length := context.run_length + 1;
    else
      -- allocation sees the mask after the op ahead took its buffer
      found := false;
      for b: Buffer do
        if !found & free_mask[b] then
          found := true;
          assert !BufferReferenced(b) "buffer bound twice";
          free_mask[b] := false;
          context.run_buffer := b;
        endif;
      endfor;
      assert found "completion reached S2 without a free buffer";
      context.run_open := true;
      context.run_length := 1;
      context.run_flow := stage2.flow;
      open_order[open_count] := cq;
      open_count := open_count + 1;
    endif;
    context.unsignaled := context.unsignaled + 1;
    -- queue 0 signals every second completion, queue 1 only on its timer
    if cq = 0 & context.unsignaled >= 2 then
      Signal(context, cq, count);
    endif;

  case TIMER:
    if context.unsignaled > 0 then
      Signal(context, cq, count);
    endif;

  case RECLAIM:
    if context.run_open then
      CloseRun(context, cq, count, stage3_flush);
    endif;

  else
    error "unknown operation in S2";
  endswitch;

  stage3_flush_count := count;
  stage3_context := context;
  expected[cq] := context;
end;

-- event unit and writer, on the engine clock

procedure EventUnitTakes();
var
  request: EventRequest;
begin
  request := event_fifo[0];
  for i: 0..COMPLETIONS - 2 do
    if i + 1 < event_count then
      event_fifo[i] := event_fifo[i + 1];
    endif;
  endfor;
  event_count := event_count - 1;
  undefine event_fifo[event_count];

  assert request.producer_index = (FIRST_INDEX + request.covered) % RING "event carries a wrong producer index";
  signaled[request.cq] := true;
  if armed[request.cq] then
    armed[request.cq] := false;
    EmitEvent(request);
  else
    pending[request.cq] := true;
    pending_request[request.cq] := request;
  endif;
end;

-- writer

function FlushMergeable(): boolean;
begin
  return flush_count > 0 & log_count + Lines(flush_fifo[0].length) <= LOG_DEPTH;
end;

procedure MergeFlush();
var
  flush: Flush;
  entry: Entry;
  c: Chip;
  release: Release;
begin
  flush := flush_fifo[0];
  for i: 0..BUFFERS - 2 do
    if i + 1 < flush_count then
      flush_fifo[i] := flush_fifo[i + 1];
    endif;
  endfor;
  flush_count := flush_count - 1;
  undefine flush_fifo[flush_count];

  undefine release;
  release.buffer := flush.buffer;
  release.lines := Lines(flush.length);
  for i: 0..1 do
    if i < Lines(flush.length) then
      c := LineChip(flush.cq, (flush.position + i) % RING);
      sent[c] := (sent[c] + 1) % MODULO;
      undefine entry;
      entry.kind := LINE;
      entry.cq := flush.cq;
      entry.number := flush.number + i;
      entry.buffer := flush.buffer;
      -- a predecessor on the other chip is waited for through its snapshot
      entry.depend := order_valid[flush.cq] & order_chip[flush.cq] != c;
      if entry.depend then
        entry.depend_index := order_index[flush.cq];
        entry.snapshot := sent[order_chip[flush.cq]];
      endif;
      PushLog(c, entry);
      order_valid[flush.cq] := true;
      order_chip[flush.cq] := c;
      order_index[flush.cq] := sent[c];
      release.chip[i] := c;
      release.index[i] := sent[c];
    endif;
  endfor;
  releases[release_count] := release;
  release_count := release_count + 1;
  flushes_merged := (flushes_merged + 1) % MODULO;
  lines_merged[flush.cq] := flush.number + Lines(flush.length);
end;

function EventMergeable(): boolean;
begin
  return event_write_count > 0 & log_count < LOG_DEPTH
    & !InWindow(event_writes[0].flush_mark, flushes_merged, flushes_pushed);
end;

procedure MergeEvent();
var
  request: EventRequest;
  entry: Entry;
begin
  request := event_writes[0];
  for i: 0..COMPLETIONS - 2 do
    if i + 1 < event_write_count then
      event_writes[i] := event_writes[i + 1];
    endif;
  endfor;
  event_write_count := event_write_count - 1;
  undefine event_writes[event_write_count];

  undefine entry;
  entry.kind := EVENT;
  entry.cq := request.cq;
  entry.number := request.covered;
  entry.depend := order_valid[request.cq] & order_chip[request.cq] != event_chip;
  if entry.depend then
    entry.depend_index := order_index[request.cq];
    entry.snapshot := sent[order_chip[request.cq]];
  endif;
  PushLog(event_chip, entry);
  event_chip := 1 - event_chip;
end;

function ReleaseReady(): boolean;
begin
  return release_count > 0
    & !(exists i: 0..1 do
          i < releases[0].lines
          & InWindow(releases[0].index[i], issued[releases[0].chip[i]], sent[releases[0].chip[i]])
        endexists);
end;

procedure ReleaseBuffer();
begin
  assert !free_mask[releases[0].buffer] "buffer released twice";
  free_mask[releases[0].buffer] := true;
  for i: 0..BUFFERS - 2 do
    if i + 1 < release_count then
      releases[i] := releases[i + 1];
    endif;
  endfor;
  release_count := release_count - 1;
  undefine releases[release_count];
end;

-- one engine cycle of the slice

procedure Cycle(admit: Op);
var
  read: Context;
  bypass: Context;
  ahead: Op;
  write_op: Op;
  write_context: Context;
begin
  -- S0 read sees the RAM before this cycle's write
  if stage0.kind != BUBBLE then
    read := context_ram[stage0.cq];
  else
    undefine read;
  endif;

  -- S3 leaves: RAM write, flush and event requests
  write_op := stage3;
  write_context := stage3_context;
  if write_op.kind != BUBBLE then
    context_ram[write_op.cq] := write_context;
    deadline[write_op.cq] := write_context.unsignaled > 0;
    for i: 0..1 do
      if i < stage3_flush_count then
        assert flush_count < BUFFERS "flush FIFO overfilled";
        flush_fifo[flush_count] := stage3_flush[i];
        flush_count := flush_count + 1;
        flushes_pushed := (flushes_pushed + 1) % MODULO;
      endif;
    endfor;
    if stage3_event then
      assert event_count < COMPLETIONS "event FIFO overfilled";
      event_fifo[event_count] := stage3_request;
      event_count := event_count + 1;
    endif;
  endif;

  -- S2 work, its result goes to S3
  ahead := stage2;
  StageTwo();

  -- S1 to S2 bypass, newest source first
  if stage1.kind != BUBBLE then
    if ahead.kind != BUBBLE & ahead.cq = stage1.cq then
      bypass := stage3_context;
    elsif write_op.kind != BUBBLE & write_op.cq = stage1.cq then
      bypass := write_context;
    elsif stage4.kind != BUBBLE & stage4.cq = stage1.cq then
      bypass := stage4_context;
    else
      bypass := stage1_read;
    endif;
  else
    undefine bypass;
  endif;

  -- writer and event unit, one merge per cycle
  if ReleaseReady() then
    ReleaseBuffer();
  endif;
  if FlushMergeable() then
    MergeFlush();
  elsif EventMergeable() then
    MergeEvent();
  endif;
  if event_count > 0 then
    EventUnitTakes();
  endif;

  stage4 := write_op;
  if write_op.kind != BUBBLE then
    stage4_context := write_context;
  else
    undefine stage4_context;
  endif;

  stage2 := stage1;
  stage2_context := bypass;
  stage1 := stage0;
  stage1_read := read;
  stage0 := admit;
  CleanOp(stage0);
  if admit.kind = COMPLETION then
    completions_left := completions_left - 1;
  endif;
end;

startstate "slice after configuration"
var
  empty: Context;
begin
  undefine empty;
  empty.producer_index := FIRST_INDEX;
  empty.unsignaled := 0;
  empty.run_open := false;

  undefine stage0; stage0.kind := BUBBLE;
  undefine stage1; stage1.kind := BUBBLE;
  undefine stage1_read;
  undefine stage2; stage2.kind := BUBBLE;
  undefine stage2_context;
  undefine stage3; stage3.kind := BUBBLE;
  undefine stage3_context;
  stage3_flush_count := 0;
  undefine stage3_flush;
  stage3_event := false;
  undefine stage3_request;
  undefine stage4; stage4.kind := BUBBLE;
  undefine stage4_context;

  for q: Queue do
    context_ram[q] := empty;
    expected[q] := empty;
    deadline[q] := false;
    armed[q] := false;
    pending[q] := false;
    undefine pending_request[q];
    order_valid[q] := false;
    undefine order_chip[q];
    undefine order_index[q];
    lines_made[q] := 0;
    lines_issued[q] := 0;
    signaled[q] := false;
    host_waiting[q] := false;
    lines_merged[q] := 0;
    lines_reported[q] := 0;
  endfor;
  read_left := 1;
  for b: Buffer do
    free_mask[b] := true;
  endfor;
  undefine open_order;
  open_count := 0;
  completions_left := COMPLETIONS;
  others_left := OTHER_LINES;

  undefine flush_fifo;
  flush_count := 0;
  undefine event_fifo;
  event_count := 0;
  undefine event_writes;
  event_write_count := 0;
  undefine releases;
  release_count := 0;
  event_chip := 0;
  undefine log;
  undefine log_chip;
  log_count := 0;
  undefine chip_queue;

  -- counts start next to the wrap so that it is reached early
  flushes_pushed := MODULO - 1;
  flushes_merged := MODULO - 1;
  for c: Chip do
    sent[c] := MODULO - 2;
    issued[c] := MODULO - 2;
    chip_count[c] := 0;
  endfor;
end;

-- slice cycle with each kind of admitted operation

rule "cycle, bubble"
  true
==>
var
  op: Op;
begin
  undefine op;
  op.kind := BUBBLE;
  Cycle(op);
end;

ruleset cq: Queue; flow: Flow do
  rule "cycle, completion admitted"
    completions_left > 0 & FreeBuffers() > CompletionsInFlight() & !ReclaimDue()
  ==>
  var
    op: Op;
  begin
    op.kind := COMPLETION;
    op.cq := cq;
    op.flow := flow;
    Cycle(op);
  end;
end;

ruleset cq: Queue do
  rule "cycle, timer admitted"
    deadline[cq] & !TimerInFlight(cq)
  ==>
  var
    op: Op;
  begin
    undefine op;
    op.kind := TIMER;
    op.cq := cq;
    Cycle(op);
  end;
end;

rule "cycle, reclaim admitted"
  ReclaimDue()
==>
var
  op: Op;
begin
  undefine op;
  op.kind := RECLAIM;
  op.cq := open_order[0];
  Cycle(op);
end;

-- host

ruleset cq: Queue do
  rule "host arms queue"
    !armed[cq] & !host_waiting[cq]
  ==>
  begin
    host_waiting[cq] := true;
    if pending[cq] then
      pending[cq] := false;
      EmitEvent(pending_request[cq]);
      undefine pending_request[cq];
    else
      armed[cq] := true;
    endif;
  end;
end;

-- lines of the other queues of the slice keep the counts moving
ruleset c: Chip do
  rule "writer merges another queue's line"
    log_count < LOG_DEPTH & others_left > 0
  ==>
  var
    entry: Entry;
  begin
    undefine entry;
    entry.kind := OTHER;
    entry.depend := false;
    sent[c] := (sent[c] + 1) % MODULO;
    PushLog(c, entry);
    others_left := others_left - 1;
  end;
end;

-- the push stage sends the log head to its chip, any number of cycles after
-- its merge
rule "writer pushes the log head"
  log_count > 0 & chip_count[log_chip[0]] < CHIP_DEPTH
==>
begin
  PushChip(log_chip[0], log[0]);
  PopLog();
end;

-- the host reads the last line that an issued event reported. the read
-- bypasses the merge and the log and enters its chip queue between two pushes.
function ReadableLines(cq: Queue): LineNumber;
begin
  return lines_reported[cq];
end;

ruleset cq: Queue do
  rule "host reads a reported line"
    read_left > 0 & ReadableLines(cq) > 0
    & chip_count[LineChip(cq, (FIRST_INDEX + ReadableLines(cq) - 1) % RING)] < CHIP_DEPTH
  ==>
  var
    entry: Entry;
  begin
    undefine entry;
    entry.kind := READ;
    entry.cq := cq;
    entry.number := ReadableLines(cq) - 1;
    entry.depend := false;
    PushChip(LineChip(cq, (FIRST_INDEX + entry.number) % RING), entry);
    read_left := 0;
  end;
end;

-- controllers

ruleset c: Chip do
  rule "controller issues head"
    chip_count[c] > 0
    & !(chip_queue[c][0].depend
        & Behind(chip_queue[c][0].depend_index, issued[1 - c], chip_queue[c][0].snapshot))
  ==>
  var
    entry: Entry;
  begin
    entry := chip_queue[c][0];
    PopChip(c);
    switch entry.kind
    case LINE:
      assert entry.number = lines_issued[entry.cq] "line issued ahead of its predecessor";
      lines_issued[entry.cq] := lines_issued[entry.cq] + 1;
      issued[c] := (issued[c] + 1) % MODULO;
    case OTHER:
      issued[c] := (issued[c] + 1) % MODULO;
    case EVENT:
      assert lines_issued[entry.cq] >= entry.number "event written ahead of its lines";
      host_waiting[entry.cq] := false;
      lines_reported[entry.cq] := entry.number;
    case READ:
      assert lines_issued[entry.cq] > entry.number "line read before its write";
    else
      error "unknown request at a controller";
    endswitch;
  end;
end;

-- properties

invariant "no lost wake-up"
  forall q: Queue do
    (host_waiting[q] & signaled[q]) -> EventInFlight(q)
  endforall;

invariant "armed queue holds nothing pending"
  forall q: Queue do
    armed[q] -> !pending[q]
  endforall;

invariant "every buffer has one owner"
  forall b: Buffer do
    free_mask[b] -> !BufferReferenced(b)
  endforall;

liveness "slice drains"
  completions_left = 0
  & stage0.kind = BUBBLE & stage1.kind = BUBBLE & stage2.kind = BUBBLE & stage3.kind = BUBBLE
  & (forall q: Queue do !expected[q].run_open & expected[q].unsignaled = 0 & !pending[q]
       & lines_issued[q] = lines_made[q] endforall)
  & flush_count = 0 & event_count = 0 & event_write_count = 0 & release_count = 0
  & log_count = 0 & (forall c: Chip do chip_count[c] = 0 endforall);
