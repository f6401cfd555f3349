const
  NODE_COUNT: 2;
  LINE_COUNT: 2;              -- both lines map to the one modelled set
  VALUE_COUNT: 2;
  INBOUND_DEPTH: 2;
  EGRESS_DEPTH: 2;

  -- VARIANTS
  RECEIVER_RULE: true;        -- out_ready stays high while the receiver's own sends are blocked
  REFUSE_WHEN_DISABLED: true; -- a disabled engine refuses messages instead of holding them
  OUTBOUND_IN_ORDER: true;    -- headers from the engine reach each node in egress order
  INBOUND_IN_ORDER: true;     -- messages to the set start their handlers in arrival order

type
  Node: scalarset(NODE_COUNT);
  Line: scalarset(LINE_COUNT);
  Value: scalarset(VALUE_COUNT);

  MessageKind: enum {
    GetS, GetM, PutM, InvAck, InvAckData,
    DataS, DataM, Inv, PutAck, Retry, Refused,
    Control
  };

  -- node is the source of an inbound header and the destination of an outbound one
  Message: record
    kind: MessageKind;
    node: Node;
    line: Line;
    value: Value;
  end;

  DirectoryState: enum { DirInvalid, DirShared, DirModified, DirInvalidating, DirRecalling };

  Entry: record
    state: DirectoryState;
    tag: Line;
    sharers: array[Node] of boolean;
  end;

  CacheState: enum { I, S, M, IS_D, IM_D, SM_D, MI_A, II_A };

  CacheLine: record
    state: CacheState;
    value: Value;
  end;

var
  -- ENGINE
  inbound: array[0 .. INBOUND_DEPTH - 1] of Message;
  inbound_count: 0 .. INBOUND_DEPTH;
  egress: array[0 .. EGRESS_DEPTH - 1] of Message;
  egress_count: 0 .. EGRESS_DEPTH;
  enabled: boolean;
  handler_busy: boolean;
  invalidations: array[Node] of boolean;  -- Inv headers the running handler still has to push
  reply: Message;                         -- its reply header, undefined once pushed
  entry: Entry;
  memory: array[Line] of Value;
  control_sent: boolean;

  -- NODES
  cache: array[Node] of array[Line] of CacheLine;
  request: array[Node] of Message;        -- waiting for in_ready
  response: array[Node] of array[Line] of Message;

  -- GHOST
  last_written: array[Line] of Value;

-- QUEUES

procedure InboundPush(message: Message);
begin
  assert inbound_count < INBOUND_DEPTH "inbound overflow";
  inbound[inbound_count] := message;
  inbound_count := inbound_count + 1;
end;

procedure InboundRemove(position: 0 .. INBOUND_DEPTH - 1);
begin
  for p: 0 .. INBOUND_DEPTH - 2 do
    if p >= position & p + 1 < inbound_count then
      inbound[p] := inbound[p + 1];
    end;
  end;
  inbound_count := inbound_count - 1;
  undefine inbound[inbound_count];
end;

procedure EgressPush(message: Message);
begin
  assert egress_count < EGRESS_DEPTH "egress overflow";
  egress[egress_count] := message;
  egress_count := egress_count + 1;
end;

procedure EgressRemove(position: 0 .. EGRESS_DEPTH - 1);
begin
  for p: 0 .. EGRESS_DEPTH - 2 do
    if p >= position & p + 1 < egress_count then
      egress[p] := egress[p + 1];
    end;
  end;
  egress_count := egress_count - 1;
  undefine egress[egress_count];
end;

-- HELPERS

function Tracks(line: Line): boolean;
begin
  return entry.state != DirInvalid & entry.tag = line;
end;

function OtherSharers(node: Node): boolean;
begin
  return exists n: Node do n != node & entry.sharers[n] end;
end;

function NoSharers(): boolean;
begin
  return forall n: Node do !entry.sharers[n] end;
end;

procedure FreeEntry();
begin
  entry.state := DirInvalid;
  undefine entry.tag;
  for n: Node do
    entry.sharers[n] := false;
  end;
end;

procedure SetReply(kind: MessageKind; node: Node; line: Line);
begin
  reply.kind := kind;
  reply.node := node;
  reply.line := line;
  undefine reply.value;
  handler_busy := true;
end;

procedure InvalidateAll();
begin
  for n: Node do
    invalidations[n] := entry.sharers[n];
  end;
  handler_busy := true;
end;

procedure EndHandlerIfDone();
begin
  if isundefined(reply.kind) & forall n: Node do !invalidations[n] end then
    handler_busy := false;
  end;
end;

function Stable(state: CacheState): boolean;
begin
  return state = I | state = S | state = M;
end;

function SendsWaiting(node: Node): boolean;
begin
  return !isundefined(request[node].kind)
       | exists l: Line do !isundefined(response[node][l].kind) end;
end;

function ReceiverReady(node: Node): boolean;
begin
  return RECEIVER_RULE | !(SendsWaiting(node) & inbound_count = INBOUND_DEPTH);
end;

-- HOME HANDLERS

-- A request that finds its line busy, or that needs invalidations first, is
-- answered with Retry, because the 64-bit entry has no room to park it.
procedure HandleRequest(message: Message);
var node: Node;
    line: Line;
begin
  node := message.node;
  line := message.line;

  if entry.state = DirInvalid then
    entry.tag := line;
    entry.sharers[node] := true;
    if message.kind = GetS then
      entry.state := DirShared;
      SetReply(DataS, node, line);
    else
      entry.state := DirModified;
      SetReply(DataM, node, line);
    end;
    reply.value := memory[line];

  elsif entry.tag != line then
    switch entry.state
    case DirShared:
      cover "eviction of a shared line" true;
      entry.state := DirInvalidating;
      InvalidateAll();
    case DirModified:
      cover "eviction of a modified line" true;
      entry.state := DirRecalling;
      InvalidateAll();
    else
    end;
    SetReply(Retry, node, line);

  else
    switch entry.state
    case DirShared:
      if message.kind = GetS then
        entry.sharers[node] := true;
        SetReply(DataS, node, line);
        reply.value := memory[line];
      elsif !OtherSharers(node) then
        cover "upgrade granted at once" entry.sharers[node];
        entry.state := DirModified;
        entry.sharers[node] := true;
        SetReply(DataM, node, line);
        reply.value := memory[line];
      else
        entry.state := DirInvalidating;
        InvalidateAll();
        SetReply(Retry, node, line);
      end;
    case DirModified:
      assert !entry.sharers[node] "request from the owner";
      entry.state := DirRecalling;
      InvalidateAll();
      SetReply(Retry, node, line);
    else
      SetReply(Retry, node, line);
    end;
  end;
end;

procedure HandlePut(message: Message);
var node: Node;
    line: Line;
begin
  node := message.node;
  line := message.line;
  if Tracks(line) & entry.state = DirModified & entry.sharers[node] then
    memory[line] := message.value;
    FreeEntry();
  else
    -- a PutM that crossed an Inv: its data already came, or will come, with InvAckData
    cover "PutM crossed an invalidation" true;
    assert (Tracks(line) & entry.state = DirRecalling & entry.sharers[node])
         | cache[node][line].state = II_A
           "PutM from a node that is not the owner";
  end;
  SetReply(PutAck, node, line);
end;

procedure HandleAck(message: Message);
var node: Node;
    line: Line;
begin
  node := message.node;
  line := message.line;
  assert Tracks(line) "acknowledgement for an untracked line";
  assert entry.state = DirInvalidating | entry.state = DirRecalling "acknowledgement in a stable state";
  assert entry.sharers[node] "acknowledgement from a node that was not invalidated";
  if entry.state = DirRecalling then
    assert message.kind = InvAckData "recall answered without data";
    memory[line] := message.value;
  else
    assert message.kind = InvAck "invalidation answered with data";
  end;
  entry.sharers[node] := false;
  if NoSharers() then
    FreeEntry();
  end;
end;

-- START STATE

ruleset v: Value do
  startstate "reset"
  begin
    undefine inbound;
    inbound_count := 0;
    undefine egress;
    egress_count := 0;
    enabled := false;
    handler_busy := false;
    for n: Node do
      invalidations[n] := false;
    end;
    undefine reply;
    FreeEntry();
    control_sent := false;
    for l: Line do
      memory[l] := v;
      last_written[l] := v;
    end;
    for n: Node do
      for l: Line do
        cache[n][l].state := I;
        undefine cache[n][l].value;
        undefine response[n][l];
      end;
      undefine request[n];
    end;
  end;
end;

-- NODES

ruleset n: Node; l: Line do

  rule "load miss"
    cache[n][l].state = I & isundefined(request[n].kind)
  ==>
  begin
    request[n].kind := GetS;
    request[n].node := n;
    request[n].line := l;
    cache[n][l].state := IS_D;
  end;

  rule "store miss"
    (cache[n][l].state = I | cache[n][l].state = S) & isundefined(request[n].kind)
  ==>
  begin
    request[n].kind := GetM;
    request[n].node := n;
    request[n].line := l;
    if cache[n][l].state = I then
      cache[n][l].state := IM_D;
    else
      cache[n][l].state := SM_D;
    end;
  end;

  rule "drop shared line"
    cache[n][l].state = S
  ==>
  begin
    cache[n][l].state := I;
    undefine cache[n][l].value;
  end;

  rule "write back"
    cache[n][l].state = M & isundefined(request[n].kind)
  ==>
  begin
    request[n].kind := PutM;
    request[n].node := n;
    request[n].line := l;
    request[n].value := cache[n][l].value;
    cache[n][l].state := MI_A;
  end;

  ruleset v: Value do
    rule "store"
      cache[n][l].state = M
    ==>
    begin
      cache[n][l].value := v;
      last_written[l] := v;
    end;
  end;

  rule "send response"
    !isundefined(response[n][l].kind) & inbound_count < INBOUND_DEPTH
  ==>
  begin
    InboundPush(response[n][l]);
    undefine response[n][l];
  end;

end;

ruleset n: Node do
  rule "send request"
    !isundefined(request[n].kind) & inbound_count < INBOUND_DEPTH
  ==>
  begin
    InboundPush(request[n]);
    undefine request[n];
  end;
end;

-- CONFIGURATION

rule "send control"
  !control_sent & inbound_count < INBOUND_DEPTH
==>
var message: Message;
begin
  undefine message;
  message.kind := Control;
  InboundPush(message);
  control_sent := true;
end;

-- ENGINE

ruleset position: 0 .. INBOUND_DEPTH - 1 do
rule "dispatch"
  !handler_busy & position < inbound_count & (position = 0 | !INBOUND_IN_ORDER)
  & (enabled | REFUSE_WHEN_DISABLED | inbound[position].kind = Control)
==>
var message: Message;
begin
  message := inbound[position];
  InboundRemove(position);

  if message.kind = Control then
    enabled := true;
  elsif !enabled then
    cover "message refused while disabled" true;
    reply := message;
    reply.kind := Refused;
    handler_busy := true;
  else
    switch message.kind
    case GetS, GetM:
      HandleRequest(message);
    case PutM:
      HandlePut(message);
    case InvAck, InvAckData:
      HandleAck(message);
    else
      error "unexpected inbound header";
    end;
  end;
end;
end;

-- Only for the holding variant, where a control packet can overtake held messages in the window.
ruleset position: 0 .. INBOUND_DEPTH - 1 do
  rule "dispatch control from the window"
    !REFUSE_WHEN_DISABLED & !enabled & !handler_busy
    & position > 0 & position < inbound_count & inbound[position].kind = Control
  ==>
  begin
    InboundRemove(position);
    enabled := true;
  end;
end;

ruleset n: Node do
  rule "push invalidation"
    handler_busy & invalidations[n] & egress_count < EGRESS_DEPTH
  ==>
  var message: Message;
  begin
    undefine message;
    message.kind := Inv;
    message.node := n;
    message.line := entry.tag;
    EgressPush(message);
    invalidations[n] := false;
    EndHandlerIfDone();
  end;
end;

rule "push reply"
  handler_busy & !isundefined(reply.kind) & egress_count < EGRESS_DEPTH
==>
begin
  EgressPush(reply);
  undefine reply;
  EndHandlerIfDone();
end;

-- OUTBOUND RECEIVER

ruleset position: 0 .. EGRESS_DEPTH - 1 do
  rule "deliver"
    position < egress_count & (position = 0 | !OUTBOUND_IN_ORDER)
    & ReceiverReady(egress[position].node)
  ==>
  var message: Message;
      n: Node;
      l: Line;
  begin
    message := egress[position];
    EgressRemove(position);
    n := message.node;
    l := message.line;

    alias line: cache[n][l] do
    switch message.kind

    case DataS:
      assert line.state = IS_D "DataS not expected";
      assert message.value = last_written[l] "DataS carries a stale value";
      line.state := S;
      line.value := message.value;

    case DataM:
      assert line.state = IM_D | line.state = SM_D "DataM not expected";
      assert message.value = last_written[l] "DataM carries a stale value";
      line.state := M;
      line.value := message.value;

    case Retry, Refused:
      switch line.state
      case IS_D, IM_D:
        line.state := I;
      case SM_D:
        line.state := S;
      else
        error "Retry not expected";
      end;

    case PutAck:
      assert line.state = MI_A | line.state = II_A "PutAck not expected";
      line.state := I;
      undefine line.value;

    case Inv:
      assert isundefined(response[n][l].kind) "no room for the acknowledgement";
      response[n][l].node := n;
      response[n][l].line := l;
      response[n][l].kind := InvAck;
      switch line.state
      case I, IS_D, IM_D:
      case S:
        line.state := I;
        undefine line.value;
      case SM_D:
        cover "upgrade overtaken by an invalidation" true;
        line.state := IM_D;
        undefine line.value;
      case M:
        response[n][l].kind := InvAckData;
        response[n][l].value := line.value;
        line.state := I;
        undefine line.value;
      case MI_A:
        response[n][l].kind := InvAckData;
        response[n][l].value := line.value;
        line.state := II_A;
        undefine line.value;
      else
        error "Inv not expected";
      end;

    else
      error "unexpected outbound header";
    end;
    end;
  end;
end;

-- PROPERTIES

invariant "single writer or multiple readers"
  forall l: Line do
    forall n: Node do
      cache[n][l].state = M ->
        forall m: Node do
          m = n | (cache[m][l].state != M & cache[m][l].state != S & cache[m][l].state != SM_D)
        end
    end
  end;

invariant "every readable copy holds the last written value"
  forall n: Node do
    forall l: Line do
      (cache[n][l].state = S | cache[n][l].state = SM_D | cache[n][l].state = M)
        -> cache[n][l].value = last_written[l]
    end
  end;

invariant "an owner is tracked as the only sharer"
  forall n: Node do
    forall l: Line do
      cache[n][l].state = M ->
        (Tracks(l) & entry.sharers[n]
         & (entry.state = DirModified | entry.state = DirRecalling)
         & !OtherSharers(n))
    end
  end;

invariant "memory is current when no node owns the line"
  forall l: Line do
    (forall n: Node do
       cache[n][l].state != M & cache[n][l].state != MI_A
       & (isundefined(response[n][l].kind) | response[n][l].kind != InvAckData)
     end
     & !(Tracks(l) & entry.state = DirRecalling))
    -> memory[l] = last_written[l]
  end;

liveness "the engine and every node can return to rest"
  inbound_count = 0 & egress_count = 0 & !handler_busy
  & forall n: Node do
      isundefined(request[n].kind)
      & forall l: Line do
          Stable(cache[n][l].state) & isundefined(response[n][l].kind)
        end
    end;
