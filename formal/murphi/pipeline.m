const
  SET_COUNT: 2;
  WAY_COUNT: 2;
  CONTEXT_COUNT: 3;
  PENDING_DEPTH: 4;
  PROGRAM_LENGTH: 2;
  CONFIG_PACKETS: true;
  HOLD_LIMIT: 0;                   -- cycles the issue rule alone may hold back a ready context
  CHECK_LIVENESS: true;

  -- VARIANTS
  COMPARE_STAGE: 3;                -- stage that merges the pending buffer into the read data
  FORWARD_DRAINING: true;          -- the compare also sees the entry that drains in its cycle
  ISSUE_RULE: false;               -- S0 keeps room in the pending buffer for every write in flight
  BARRIER_WAITS_FOR_BUFFER: true;
  BARRIER_WAITS_FOR_SWEEP: true;

  -- A nonzero witness turns one event into an error, so a failing run shows that
  -- the event can happen at the configured size.
  WITNESS: 0;
  WITNESS_MERGE: 1;                -- a write merges into a pending entry
  WITNESS_BESIDE_DRAIN: 2;         -- a write to the draining entry takes a new one
  WITNESS_THREE_PENDING: 3;        -- three entries are pending

type
  SetIndex: scalarset(SET_COUNT);
  Way: scalarset(WAY_COUNT);
  ContextIndex: 0 .. CONTEXT_COUNT - 1;

  -- An entry value is reduced to whether it is the latest write in program order.
  Data: boolean;
  WayData: array[Way] of Data;

  Operation: enum { Nothing, Read, Write };

  -- Lookup reads, Update reads and writes the read way back, Reply has no directory operation
  Program: enum { Lookup, Update, Reply };

  Stage: record
    context: ContextIndex;
    operation: Operation;
    set: SetIndex;
    way: Way;
    last: boolean;              -- end bit
    ways: WayData;              -- read data from the end of S2 until the compare
  end;

  PendingEntry: record
    set: SetIndex;
    way: Way;
    data: Data;
  end;

  Context: record
    running: boolean;
    set: SetIndex;
    way: Way;
    program: Program;
    issued: 0 .. PROGRAM_LENGTH;
  end;

  ConfigKind: enum { RawWrite, RawRead };

  ConfigPacket: record
    kind: ConfigKind;
    set: SetIndex;
    way: Way;
  end;

var
  s1: Stage;
  s2: Stage;
  s3: Stage;
  s4: Stage;
  contexts: array[ContextIndex] of Context;
  last_issued: ContextIndex;
  pending: array[0 .. PENDING_DEPTH - 1] of PendingEntry;   -- oldest first
  pending_count: 0 .. PENDING_DEPTH;
  array_data: array[SetIndex] of WayData;
  swept: array[SetIndex] of boolean;
  config: ConfigPacket;
  held: 0 .. HOLD_LIMIT;

-- PROGRAMS

function ProgramLength(program: Program): 1 .. PROGRAM_LENGTH;
begin
  if program = Update then
    return 2;
  end;
  return 1;
end;

function ProgramOperation(program: Program; index: 0 .. PROGRAM_LENGTH - 1): Operation;
begin
  switch program
  case Lookup:
    return Read;
  case Update:
    if index = 0 then
      return Read;
    end;
    return Write;
  else
    return Nothing;
  end;
end;

-- STATUS

procedure Witness(event: 1 .. 3);
begin
  if WITNESS = event then
    error "witness event reached";
  end;
end;

function Valid(stage: Stage): boolean;
begin
  return !isundefined(stage.operation);
end;

function IsWrite(stage: Stage): boolean;
begin
  return Valid(stage) & stage.operation = Write;
end;

function IsRead(stage: Stage): boolean;
begin
  return Valid(stage) & stage.operation = Read;
end;

function InFlight(stage: Stage; context: ContextIndex): boolean;
begin
  return Valid(stage) & stage.context = context;
end;

function SweepDone(): boolean;
begin
  return forall s: SetIndex do swept[s] end;
end;

function PipelineEmpty(): boolean;
begin
  return !Valid(s1) & !Valid(s2) & !Valid(s3) & !Valid(s4);
end;

function AllIdle(): boolean;
begin
  return forall c: ContextIndex do !contexts[c].running end;
end;

function SetHeld(set: SetIndex): boolean;
begin
  return exists c: ContextIndex do contexts[c].running & contexts[c].set = set end;
end;

-- a context issues again in the cycle after its previous instruction's S3
function Ready(context: ContextIndex): boolean;
begin
  return contexts[context].running
       & contexts[context].issued < ProgramLength(contexts[context].program)
       & !InFlight(s1, context) & !InFlight(s2, context) & !InFlight(s3, context);
end;

function IssueAllowed(): boolean;
var count: 0 .. PENDING_DEPTH + 5;
begin
  count := pending_count + 1;
  if Valid(s1) then count := count + 1; end;
  if IsWrite(s2) then count := count + 1; end;
  if IsWrite(s3) then count := count + 1; end;
  if IsWrite(s4) then count := count + 1; end;
  return count <= PENDING_DEPTH | !ISSUE_RULE;
end;

function ConfigCanAct(): boolean;
begin
  return !isundefined(config.kind)
       & AllIdle() & PipelineEmpty()
       & (pending_count = 0 | !BARRIER_WAITS_FOR_BUFFER)
       & (SweepDone() | !BARRIER_WAITS_FOR_SWEEP);
end;

-- DIRECTORY

-- The compare sees every entry valid at the start of the cycle. Entry 0 is the
-- one that drains in this cycle when drain_now is set.
procedure MergePending(var stage: Stage; drain_now: boolean);
begin
  for p: 0 .. PENDING_DEPTH - 1 do
    if p < pending_count & pending[p].set = stage.set
       & (p > 0 | !drain_now | FORWARD_DRAINING) then
      if p = 0 & drain_now then
        cover "read forwarded from the draining entry" true;
      end;
      stage.ways[pending[p].way] := pending[p].data;
    end;
  end;
  for w: Way do
    assert stage.ways[w] "read missed the latest directory write";
  end;
end;

-- a newer value of an entry makes every other copy of it stale
procedure Supersede(set: SetIndex; way: Way);
begin
  if !isundefined(array_data[set][way]) then
    array_data[set][way] := false;
  end;
  for p: 0 .. PENDING_DEPTH - 1 do
    if p < pending_count & pending[p].set = set & pending[p].way = way then
      pending[p].data := false;
    end;
  end;
  if IsRead(s3) & s3.set = set & !isundefined(s3.ways[way]) then
    s3.ways[way] := false;
  end;
  if IsRead(s4) & s4.set = set & !isundefined(s4.ways[way]) then
    s4.ways[way] := false;
  end;
end;

procedure PendingWrite(set: SetIndex; way: Way; drain_now: boolean);
var merged: boolean;
begin
  Supersede(set, way);
  merged := false;
  for p: 0 .. PENDING_DEPTH - 1 do
    if p < pending_count & pending[p].set = set & pending[p].way = way then
      if p = 0 & drain_now then
        Witness(WITNESS_BESIDE_DRAIN);
      else
        Witness(WITNESS_MERGE);
        pending[p].data := true;
        merged := true;
      end;
    end;
  end;

  -- a new entry never reuses the slot that drains in the same cycle
  if !merged then
    assert pending_count < PENDING_DEPTH "pending-write buffer overflow";
    pending[pending_count].set := set;
    pending[pending_count].way := way;
    pending[pending_count].data := true;
    pending_count := pending_count + 1;
    if pending_count = 3 then
      Witness(WITNESS_THREE_PENDING);
    end;
  end;
end;

procedure Drain();
begin
  array_data[pending[0].set][pending[0].way] := pending[0].data;
  for p: 0 .. PENDING_DEPTH - 2 do
    if p + 1 < pending_count then
      pending[p] := pending[p + 1];
    end;
  end;
  pending_count := pending_count - 1;
  undefine pending[pending_count];
end;

procedure ConfigAct();
begin
  alias packet: config do
    if packet.kind = RawWrite then
      Supersede(packet.set, packet.way);
      array_data[packet.set][packet.way] := true;
    else
      assert !isundefined(array_data[packet.set][packet.way]) & array_data[packet.set][packet.way]
        "raw read missed the latest directory write";
    end;
  end;
  undefine config;
end;

-- ONE CORE CYCLE

procedure Cycle(stall: boolean);
var next_s1: Stage;
    next_s2: Stage;
    next_s3: Stage;
    next_s4: Stage;
    config_acts: boolean;
    drain_now: boolean;
    found: boolean;
    candidate: ContextIndex;
    selected: ContextIndex;
begin
  undefine next_s1;
  undefine next_s2;
  undefine next_s3;
  undefine next_s4;

  -- the array port is free when no set index is sent and no raw access acts
  config_acts := ConfigCanAct();
  drain_now := pending_count > 0 & !IsRead(s2) & !config_acts;

  -- S3 execute, against the buffer as it stands before this cycle's S4 write
  if Valid(s3) then
    next_s4 := s3;
    if IsRead(s3) then
      assert !(IsWrite(s4) & s4.set = s3.set) "read passed an older write to its set";
      if COMPARE_STAGE = 3 then
        MergePending(next_s4, drain_now);
        undefine next_s4.ways;
      end;
    end;
  end;

  -- S4 write
  if IsRead(s4) & COMPARE_STAGE = 4 then
    MergePending(s4, drain_now);
  elsif IsWrite(s4) then
    PendingWrite(s4.set, s4.way, drain_now);
  end;

  -- S2 read, the ways sample the set index at the end of the cycle
  if Valid(s2) then
    next_s3 := s2;
    if IsRead(s2) then
      for w: Way do
        next_s3.ways[w] := array_data[s2.set][w];
      end;
    end;
  end;

  -- S1 fetch, the end bit releases the context and its set
  if Valid(s1) then
    next_s2 := s1;
    if s1.last then
      alias context: contexts[s1.context] do
        context.running := false;
        undefine context.set;
        undefine context.way;
        undefine context.program;
        undefine context.issued;
      end;
    end;
  end;

  -- S0 select, round robin from the context after the last to issue
  if !stall & !IssueAllowed() & exists c: ContextIndex do Ready(c) end then
    assert held < HOLD_LIMIT "issue rule holds back a ready context too long";
    held := held + 1;
  else
    held := 0;
  end;

  found := false;
  if !stall & IssueAllowed() then
    for offset: 1 .. CONTEXT_COUNT do
      candidate := (last_issued + offset) % CONTEXT_COUNT;
      if !found & Ready(candidate) then
        found := true;
        selected := candidate;
      end;
    end;
  end;
  if found then
    alias context: contexts[selected] do
      next_s1.context := selected;
      next_s1.operation := ProgramOperation(context.program, context.issued);
      next_s1.set := context.set;
      next_s1.way := context.way;
      next_s1.last := context.issued + 1 = ProgramLength(context.program);
      context.issued := context.issued + 1;
    end;
    last_issued := selected;
  end;

  if drain_now then
    Drain();
  end;

  if config_acts then
    ConfigAct();
  end;

  s1 := next_s1;
  s2 := next_s2;
  s3 := next_s3;
  s4 := next_s4;
end;

-- START STATE

startstate "core reset"
begin
  undefine s1;
  undefine s2;
  undefine s3;
  undefine s4;
  for c: ContextIndex do
    undefine contexts[c];
    contexts[c].running := false;
  end;
  last_issued := CONTEXT_COUNT - 1;
  undefine pending;
  pending_count := 0;
  undefine array_data;
  for s: SetIndex do
    swept[s] := false;
  end;
  undefine config;
  held := 0;
end;

-- RULES

-- The sweep writes one set, all ways, per cycle. Its order is left free.
ruleset s: SetIndex do
  rule "sweep cycle"
    !swept[s]
  ==>
  begin
    if ConfigCanAct() then
      ConfigAct();
    end;

    -- an entry written before the sweep reached it is overwritten, so it goes stale
    for w: Way do
      array_data[s][w] := isundefined(array_data[s][w]);
    end;
    swept[s] := true;
  end;
end;

-- stall stands for egress back-pressure, which can stop S0 in any cycle
ruleset stall: boolean do
  rule "cycle"
    SweepDone()
  ==>
  begin
    Cycle(stall);
  end;

  ruleset c: ContextIndex; s: SetIndex; w: Way; program: Program do
    rule "cycle with dispatch"
      SweepDone() & isundefined(config.kind) & !contexts[c].running & !SetHeld(s)
    ==>
    begin
      Cycle(stall);
      alias context: contexts[c] do
        context.running := true;
        context.set := s;
        context.way := w;
        context.program := program;
        context.issued := 0;
      end;
    end;
  end;
end;

ruleset kind: ConfigKind; s: SetIndex; w: Way do
  rule "configuration packet arrives"
    CONFIG_PACKETS & isundefined(config.kind)
  ==>
  begin
    config.kind := kind;
    config.set := s;
    config.way := w;
  end;
end;

-- PROPERTIES

invariant "at most three pending writes"
  pending_count <= 3;

invariant "one pending entry per set and way"
  forall p: 0 .. PENDING_DEPTH - 1 do
    forall q: 0 .. PENDING_DEPTH - 1 do
      (p < q & q < pending_count)
        -> !(pending[p].set = pending[q].set & pending[p].way = pending[q].way)
    end
  end;

invariant "one running handler per set"
  forall c: ContextIndex do
    forall d: ContextIndex do
      (c != d & contexts[c].running & contexts[d].running) -> contexts[c].set != contexts[d].set
    end
  end;

liveness "the pipeline can drain and every configuration packet acts"
  !CHECK_LIVENESS
  | (AllIdle() & PipelineEmpty() & pending_count = 0 & isundefined(config.kind) & SweepDone());
