-- Home agent message model

const
  AGENT_COUNT: 3;
  LINE_COUNT: 2;
  QUEUE_DEPTH: 3;
  COMMAND_DEPTH: 2;

  -- Rule switches, each true in the checked model
  GRANT_AFTER_INVALIDATION: true;
  FLUSH_SNOOP: true;

type
  Agent: 0..AGENT_COUNT-1;
  Line: 0..LINE_COUNT-1;
  Group: 0..1;
  Value: boolean;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;
  CommandIndex: 0..COMMAND_DEPTH-1;
  CommandCount: 0..COMMAND_DEPTH;

  CacheState: enum { CacheI, CacheS, CacheOClean, CacheODirty, CacheE, CacheM };
  RequestKind: enum { RdShared, RdUnique, Upgrade, WrBack, Evict };
  EntryState: enum { Invalid, Exclusive, Shared, SharedCoarse, Owned, OwnedCoarse };
  SnoopKind: enum { SnpShared, SnpUnique, SnpInval, SnpFlush };
  CompletionKind: enum { CompUpgrade, CompWrBack, CompStale, CompEvict };
  GrantKind: enum { GrantNone, GrantMemRd, GrantSnpUnique, GrantCompUpgrade };
  HeldState: enum { HeldI, HeldS, HeldO };

  Cache: record
    state: CacheState;
    value: Value;
    busy: boolean;
    request: RequestKind;
  end;

  SnoopMessage: record
    valid: boolean;
    kind: SnoopKind;
    requester: Agent;
  end;

  ResponseMessage: record
    valid: boolean;
    ack: boolean;
    state: HeldState;
    forwarded: boolean;
  end;

  DataMessage: record
    valid: boolean;
    value: Value;
    exclusive: boolean;
    dirty: boolean;
  end;

  CompletionMessage: record
    valid: boolean;
    kind: CompletionKind;
  end;

  WriteDataQueue: record
    count: CommandCount;
    value: array [CommandIndex] of Value;
  end;

  Command: record
    write: boolean;
    agent: Agent;
    exclusive: boolean;
  end;

  CommandQueue: record
    count: CommandCount;
    entry: array [CommandIndex] of Command;
  end;

  Entry: record
    state: EntryState;
    owner: Agent;
    hasPointer: boolean;
    pointer: Agent;
    groups: array [Group] of boolean;
  end;

  Way: record
    line: Line;
    entry: Entry;
  end;

  Waiting: record
    agent: Agent;
    kind: RequestKind;
  end;

  RequestQueue: record
    count: QueueCount;
    entry: array [QueueIndex] of Waiting;
  end;

  Transaction: record
    active: boolean;
    backInvalidation: boolean;
    requester: Agent;
    invalidating: array [Agent] of boolean;
    grant: GrantKind;
    grantExclusive: boolean;
    owner: Agent;
    ownerWait: boolean;
    ownerSnoop: SnoopKind;
    ackWait: boolean;
  end;

var
  cache: array [Agent] of array [Line] of Cache;
  memory: array [Line] of Value;

  snoopChannel: array [Agent] of array [Line] of SnoopMessage;
  responseChannel: array [Agent] of array [Line] of ResponseMessage;
  dataChannel: array [Agent] of array [Line] of DataMessage;
  completionChannel: array [Agent] of array [Line] of CompletionMessage;
  writeData: array [Agent] of array [Line] of WriteDataQueue;
  commands: array [Line] of CommandQueue;

  way: Way;
  queue: array [Line] of RequestQueue;
  transaction: array [Line] of Transaction;

-- Entry helpers

function GroupOf(agent: Agent): Group;
begin
  if agent = 2 then
    return 1;
  end;
  return 0;
end;

function IsCoarse(state: EntryState): boolean;
begin
  return state = SharedCoarse | state = OwnedCoarse;
end;

function HasOwner(state: EntryState): boolean;
begin
  return state = Exclusive | state = Owned | state = OwnedCoarse;
end;

function EntryOf(line: Line): Entry;
var
  invalid: Entry;
begin
  if way.entry.state != Invalid & way.line = line then
    return way.entry;
  end;
  undefine invalid;
  invalid.state := Invalid;
  return invalid;
end;

function StateOf(line: Line): EntryState;
begin
  if way.entry.state != Invalid & way.line = line then
    return way.entry.state;
  end;
  return Invalid;
end;

function IsOwner(entry: Entry; agent: Agent): boolean;
begin
  return HasOwner(entry.state) & entry.owner = agent;
end;

function IsListed(entry: Entry; agent: Agent): boolean;
begin
  if IsOwner(entry, agent) then
    return true;
  end;
  return (entry.state = Shared | entry.state = Owned)
    & entry.hasPointer & entry.pointer = agent;
end;

function IsCovered(entry: Entry; agent: Agent): boolean;
begin
  if IsListed(entry, agent) then
    return true;
  end;
  return IsCoarse(entry.state) & entry.groups[GroupOf(agent)];
end;

function IsHolder(line: Line; agent: Agent): boolean;
var
  entry: Entry;
begin
  entry := EntryOf(line);
  return IsCovered(entry, agent);
end;

function IsOwnerState(state: CacheState): boolean;
begin
  return state = CacheOClean | state = CacheODirty | state = CacheE | state = CacheM;
end;

function IsDirtyState(state: CacheState): boolean;
begin
  return state = CacheODirty | state = CacheM;
end;

-- Agent helpers

function IsActive(agent: Agent; line: Line): boolean;
begin
  return cache[agent][line].state != CacheI
    & !(cache[agent][line].busy
        & (cache[agent][line].request = WrBack | cache[agent][line].request = Evict));
end;

function IsKeeping(agent: Agent; line: Line): boolean;
begin
  return cache[agent][line].busy
    & (cache[agent][line].request = WrBack | cache[agent][line].request = Evict);
end;

-- Stale every other copy
procedure Write(writer: Agent; line: Line);
begin
  for agent: Agent do
    if !isundefined(cache[agent][line].value) then
      cache[agent][line].value := false;
    end;
    if dataChannel[agent][line].valid then
      dataChannel[agent][line].value := false;
    end;
    for index: CommandIndex do
      if index < writeData[agent][line].count then
        writeData[agent][line].value[index] := false;
      end;
    end;
  end;
  memory[line] := false;
  cache[writer][line].value := true;
end;

procedure DropLine(agent: Agent; line: Line);
begin
  cache[agent][line].state := CacheI;
  if !IsKeeping(agent, line) then
    undefine cache[agent][line].value;
  end;
end;

procedure FinishRequest(agent: Agent; line: Line);
begin
  cache[agent][line].busy := false;
  undefine cache[agent][line].request;
  if cache[agent][line].state = CacheI then
    undefine cache[agent][line].value;
  end;
end;

procedure SendResponse(agent: Agent; line: Line; ack: boolean; state: HeldState; forwarded: boolean);
begin
  assert !responseChannel[agent][line].valid "response channel overflow";
  responseChannel[agent][line].valid := true;
  responseChannel[agent][line].ack := ack;
  if ack then
    undefine responseChannel[agent][line].state;
    undefine responseChannel[agent][line].forwarded;
  else
    responseChannel[agent][line].state := state;
    responseChannel[agent][line].forwarded := forwarded;
  end;
end;

procedure SendWriteData(agent: Agent; line: Line);
begin
  assert writeData[agent][line].count < COMMAND_DEPTH "write data overflow";
  writeData[agent][line].value[writeData[agent][line].count] := cache[agent][line].value;
  writeData[agent][line].count := writeData[agent][line].count + 1;
end;

procedure SendData(agent: Agent; line: Line; value: Value; exclusive: boolean; dirty: boolean);
begin
  assert !dataChannel[agent][line].valid "data channel overflow";
  dataChannel[agent][line].valid := true;
  dataChannel[agent][line].value := value;
  dataChannel[agent][line].exclusive := exclusive;
  dataChannel[agent][line].dirty := dirty;
end;

-- Home helpers

function WriteCount(line: Line; agent: Agent): CommandCount;
var
  count: CommandCount;
begin
  count := 0;
  for index: CommandIndex do
    if index < commands[line].count & commands[line].entry[index].write
       & commands[line].entry[index].agent = agent then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure SendSnoop(agent: Agent; line: Line; kind: SnoopKind; requester: Agent);
begin
  assert !snoopChannel[agent][line].valid "snoop channel overflow";
  snoopChannel[agent][line].valid := true;
  snoopChannel[agent][line].kind := kind;
  snoopChannel[agent][line].requester := requester;
end;

procedure SendCompletion(agent: Agent; line: Line; kind: CompletionKind);
begin
  assert !completionChannel[agent][line].valid "completion channel overflow";
  completionChannel[agent][line].valid := true;
  completionChannel[agent][line].kind := kind;
end;

procedure PushCommand(line: Line; write: boolean; agent: Agent; exclusive: boolean);
var
  slot: CommandCount;
begin
  slot := commands[line].count;
  assert slot < COMMAND_DEPTH "memory command queue overflow";
  commands[line].entry[slot].write := write;
  commands[line].entry[slot].agent := agent;
  if write then
    undefine commands[line].entry[slot].exclusive;
  else
    commands[line].entry[slot].exclusive := exclusive;
  end;
  commands[line].count := slot + 1;
end;

procedure StoreEntry(line: Line; entry: Entry);
begin
  if entry.state = Invalid then
    if way.entry.state != Invalid & way.line = line then
      undefine way;
      way.entry.state := Invalid;
    end;
  else
    assert way.entry.state = Invalid | way.line = line "directory way taken";
    way.line := line;
    way.entry := entry;
    if !HasOwner(entry.state) then
      undefine way.entry.owner;
    end;
    if IsCoarse(entry.state) then
      undefine way.entry.hasPointer;
      undefine way.entry.pointer;
    else
      undefine way.entry.groups;
      if !entry.hasPointer then
        undefine way.entry.pointer;
      end;
    end;
  end;
end;

procedure StartTransaction(line: Line; requester: Agent);
begin
  undefine transaction[line];
  transaction[line].active := true;
  transaction[line].backInvalidation := false;
  transaction[line].requester := requester;
  for agent: Agent do
    transaction[line].invalidating[agent] := false;
  end;
  transaction[line].grant := GrantNone;
  transaction[line].ownerWait := false;
  transaction[line].ackWait := false;
end;

procedure Invalidate(line: Line; agent: Agent; kind: SnoopKind);
begin
  SendSnoop(agent, line, kind, agent);
  transaction[line].invalidating[agent] := true;
end;

procedure SnoopOwner(line: Line; owner: Agent; kind: SnoopKind; requester: Agent);
begin
  SendSnoop(owner, line, kind, requester);
  transaction[line].owner := owner;
  transaction[line].ownerWait := true;
  transaction[line].ownerSnoop := kind;
end;

procedure InvalidateOthers(line: Line; entry: Entry; requester: Agent);
begin
  for agent: Agent do
    if agent != requester & !IsOwner(entry, agent) & IsCovered(entry, agent) then
      Invalidate(line, agent, SnpInval);
    end;
  end;
end;

procedure SendGrant(line: Line);
var
  requester: Agent;
begin
  requester := transaction[line].requester;
  switch transaction[line].grant
  case GrantMemRd:
    PushCommand(line, false, requester, transaction[line].grantExclusive);
  case GrantSnpUnique:
    SnoopOwner(line, transaction[line].owner, SnpUnique, requester);
  case GrantCompUpgrade:
    SendCompletion(requester, line, CompUpgrade);
  end;
  transaction[line].grant := GrantNone;
  undefine transaction[line].grantExclusive;
end;

function InvalidationsDone(line: Line): boolean;
begin
  return forall agent: Agent do !transaction[line].invalidating[agent] end;
end;

procedure Advance(line: Line);
begin
  if transaction[line].grant != GrantNone
     & (InvalidationsDone(line) | !GRANT_AFTER_INVALIDATION) then
    SendGrant(line);
  end;
  if transaction[line].grant = GrantNone & InvalidationsDone(line)
     & !transaction[line].ownerWait & !transaction[line].ackWait then
    undefine transaction[line];
    transaction[line].active := false;
  end;
end;

procedure AddSharer(var entry: Entry; agent: Agent);
begin
  if IsCoarse(entry.state) then
    entry.groups[GroupOf(agent)] := true;
  elsif entry.hasPointer then
    for group: Group do
      entry.groups[group] := false;
    end;
    entry.groups[GroupOf(entry.pointer)] := true;
    entry.groups[GroupOf(agent)] := true;
    entry.hasPointer := false;
    undefine entry.pointer;
    if entry.state = Shared then
      entry.state := SharedCoarse;
    else
      entry.state := OwnedCoarse;
    end;
  else
    entry.hasPointer := true;
    entry.pointer := agent;
  end;
end;

procedure MakeExclusive(var entry: Entry; agent: Agent);
begin
  undefine entry;
  entry.state := Exclusive;
  entry.owner := agent;
  entry.hasPointer := false;
end;

-- Back-invalidation of the way's line
procedure BackInvalidate(line: Line);
var
  entry: Entry;
begin
  entry := way.entry;
  undefine transaction[line];
  transaction[line].active := true;
  transaction[line].backInvalidation := true;
  for agent: Agent do
    transaction[line].invalidating[agent] := false;
  end;
  transaction[line].grant := GrantNone;
  transaction[line].ownerWait := false;
  transaction[line].ackWait := false;
  for agent: Agent do
    if IsOwner(entry, agent) then
      PushCommand(line, true, agent, false);
      if FLUSH_SNOOP then
        Invalidate(line, agent, SnpFlush);
      else
        Invalidate(line, agent, SnpInval);
      end;
    elsif IsCovered(entry, agent) then
      Invalidate(line, agent, SnpInval);
    end;
  end;
  undefine way;
  way.entry.state := Invalid;
  cover "back-invalidation" true;
  if entry.state = OwnedCoarse then
    cover "back-invalidation of an OwnedCoarse line" true;
  end;
end;

-- Transaction rules of the home
procedure Serve(line: Line; requester: Agent; request: RequestKind);
var
  entry: Entry;
  listed: boolean;
  kind: RequestKind;
begin
  kind := request;
  entry := EntryOf(line);
  listed := IsListed(entry, requester);
  StartTransaction(line, requester);

  -- Upgrade from a listed holder
  if kind = Upgrade then
    if entry.state = Exclusive & entry.owner = requester then
      transaction[line].grant := GrantCompUpgrade;
      transaction[line].ackWait := true;
    elsif (entry.state = Shared | entry.state = Owned) & listed
          | entry.state = OwnedCoarse & IsOwner(entry, requester) then
      for agent: Agent do
        if agent != requester & IsCovered(entry, agent) then
          Invalidate(line, agent, SnpInval);
        end;
      end;
      transaction[line].grant := GrantCompUpgrade;
      transaction[line].ackWait := true;
      MakeExclusive(entry, requester);
    else
      cover "Upgrade served as RdUnique" true;
      kind := RdUnique;
    end;
  end;

  switch kind
  case RdShared, RdUnique:
    if listed then
      error "read from a listed agent";
    end;
    transaction[line].ackWait := true;
    if entry.state = Invalid then
      transaction[line].grant := GrantMemRd;
      transaction[line].grantExclusive := true;
      MakeExclusive(entry, requester);
    elsif kind = RdShared then
      switch entry.state
      case Exclusive:
        SnoopOwner(line, entry.owner, SnpShared, requester);
        entry.state := Owned;
        entry.hasPointer := true;
        entry.pointer := requester;
      case Shared, SharedCoarse:
        transaction[line].grant := GrantMemRd;
        transaction[line].grantExclusive := false;
        AddSharer(entry, requester);
        if entry.state = SharedCoarse then
          cover "SharedCoarse reached" true;
        end;
      case Owned, OwnedCoarse:
        SnoopOwner(line, entry.owner, SnpShared, requester);
        AddSharer(entry, requester);
        if entry.state = OwnedCoarse then
          cover "OwnedCoarse reached" true;
        end;
      end;
    else
      InvalidateOthers(line, entry, requester);
      if HasOwner(entry.state) then
        transaction[line].grant := GrantSnpUnique;
        transaction[line].owner := entry.owner;
      else
        transaction[line].grant := GrantMemRd;
        transaction[line].grantExclusive := true;
      end;
      MakeExclusive(entry, requester);
    end;

  case WrBack, Evict:
    if IsOwner(entry, requester) then
      if kind = WrBack then
        PushCommand(line, true, requester, false);
        SendCompletion(requester, line, CompWrBack);
      else
        SendCompletion(requester, line, CompEvict);
      end;
      switch entry.state
      case Exclusive:
        entry.state := Invalid;
      case Owned:
        if entry.hasPointer then
          entry.state := Shared;
          undefine entry.owner;
        else
          entry.state := Invalid;
        end;
      case OwnedCoarse:
        entry.state := SharedCoarse;
        undefine entry.owner;
      end;
    elsif listed then
      assert kind = Evict "WrBack from a sharer";
      SendCompletion(requester, line, CompEvict);
      entry.hasPointer := false;
      undefine entry.pointer;
      if entry.state = Shared then
        entry.state := Invalid;
      end;
    elsif kind = WrBack then
      cover "WrBack answered with CompStale" true;
      SendCompletion(requester, line, CompStale);
    else
      cover "Evict from an agent that is not listed" true;
      SendCompletion(requester, line, CompEvict);
    end;
  end;

  StoreEntry(line, entry);
  Advance(line);
end;

-- Progress helpers
function CanServe(line: Line): boolean;
begin
  return queue[line].count > 0 & !transaction[line].active
    & commands[line].count < COMMAND_DEPTH
    & (queue[line].entry[0].kind = WrBack | queue[line].entry[0].kind = Evict
       | way.entry.state = Invalid | way.line = line
       | !transaction[way.line].active & commands[way.line].count < COMMAND_DEPTH);
end;

function CanMove(): boolean;
begin
  return exists line: Line do
      CanServe(line)
      | commands[line].count > 0
        & (!commands[line].entry[0].write
           | writeData[commands[line].entry[0].agent][line].count > 0)
      | exists agent: Agent do
          snoopChannel[agent][line].valid | responseChannel[agent][line].valid
          | dataChannel[agent][line].valid | completionChannel[agent][line].valid
        end
    end;
end;

function HasWork(): boolean;
begin
  return exists line: Line do
      transaction[line].active | queue[line].count > 0 | commands[line].count > 0
      | exists agent: Agent do
          cache[agent][line].busy | writeData[agent][line].count > 0
        end
    end;
end;

-- Queue helpers
procedure PopRequest(line: Line);
begin
  for index: QueueIndex do
    if index < QUEUE_DEPTH - 1 then
      queue[line].entry[index] := queue[line].entry[index + 1];
    end;
  end;
  undefine queue[line].entry[QUEUE_DEPTH - 1];
  queue[line].count := queue[line].count - 1;
end;

procedure PopCommand(line: Line);
begin
  for index: CommandIndex do
    if index < COMMAND_DEPTH - 1 then
      commands[line].entry[index] := commands[line].entry[index + 1];
    end;
  end;
  undefine commands[line].entry[COMMAND_DEPTH - 1];
  commands[line].count := commands[line].count - 1;
end;

startstate "reset"
begin
  for line: Line do
    memory[line] := true;
    commands[line].count := 0;
    undefine commands[line].entry;
    queue[line].count := 0;
    undefine queue[line].entry;
    undefine transaction[line];
    transaction[line].active := false;
    for agent: Agent do
      cache[agent][line].state := CacheI;
      undefine cache[agent][line].value;
      cache[agent][line].busy := false;
      undefine cache[agent][line].request;
      undefine snoopChannel[agent][line];
      snoopChannel[agent][line].valid := false;
      undefine responseChannel[agent][line];
      responseChannel[agent][line].valid := false;
      undefine dataChannel[agent][line];
      dataChannel[agent][line].valid := false;
      undefine completionChannel[agent][line];
      completionChannel[agent][line].valid := false;
      writeData[agent][line].count := 0;
      undefine writeData[agent][line].value;
    end;
  end;
  undefine way;
  way.entry.state := Invalid;
end;

ruleset agent: Agent; line: Line do

  -- Agent sends a request
  ruleset kind: RequestKind do
    -- Only the last agent uses line 1, which keeps the state count near ten million
    rule "agent sends a request"
      (line = 0 | agent = AGENT_COUNT - 1)
      & (forall other: Line do !cache[agent][other].busy end)
      & (cache[agent][line].state = CacheI & (kind = RdShared | kind = RdUnique)
         | cache[agent][line].state = CacheS & (kind = Upgrade | kind = Evict)
         | cache[agent][line].state = CacheOClean & (kind = Upgrade | kind = Evict)
         | cache[agent][line].state = CacheODirty & (kind = Upgrade | kind = WrBack)
         | cache[agent][line].state = CacheE & kind = Evict
         | cache[agent][line].state = CacheM & kind = WrBack)
    ==>
    var
      count: QueueCount;
    begin
      cache[agent][line].busy := true;
      cache[agent][line].request := kind;
      count := queue[line].count;
      assert count < QUEUE_DEPTH "request queue overflow";
      queue[line].entry[count].agent := agent;
      queue[line].entry[count].kind := kind;
      queue[line].count := count + 1;
    end;
  end;

  -- Agent writes its unique copy
  rule "agent writes"
    !cache[agent][line].busy
    & (cache[agent][line].state = CacheE | cache[agent][line].state = CacheM)
  ==>
  begin
    cache[agent][line].state := CacheM;
    Write(agent, line);
  end;

  -- Agent answers a snoop
  rule "agent receives a snoop"
    snoopChannel[agent][line].valid
  ==>
  var
    snoop: SnoopMessage;
    state: CacheState;
    dirty: boolean;
  begin
    snoop := snoopChannel[agent][line];
    undefine snoopChannel[agent][line];
    snoopChannel[agent][line].valid := false;
    state := cache[agent][line].state;

    if IsKeeping(agent, line) & state != CacheI then
      cover "snoop answered from a kept copy" true;
      if snoop.kind = SnpShared & cache[agent][line].request = WrBack then
        cover "WrBack crossing SnpShared" true;
      end;
      if snoop.kind = SnpUnique & cache[agent][line].request = Evict then
        cover "Evict crossing SnpUnique" true;
      end;
    end;
    if cache[agent][line].busy & cache[agent][line].request = Upgrade
       & snoop.kind = SnpInval & state != CacheI then
      cover "Upgrade crossing SnpInval" true;
    end;

    switch snoop.kind
    case SnpShared:
      if !IsOwnerState(state) then
        error "SnpShared to an agent without an owned copy";
      end;
      dirty := IsDirtyState(state);
      SendData(snoop.requester, line, cache[agent][line].value, false, dirty);
      if dirty then
        cache[agent][line].state := CacheODirty;
      else
        cache[agent][line].state := CacheOClean;
      end;
      SendResponse(agent, line, false, HeldO, true);
    case SnpUnique:
      if !IsOwnerState(state) then
        error "SnpUnique to an agent without an owned copy";
      end;
      SendData(snoop.requester, line, cache[agent][line].value, true, IsDirtyState(state));
      DropLine(agent, line);
      SendResponse(agent, line, false, HeldI, true);
    case SnpInval:
      if IsOwnerState(state) & !FLUSH_SNOOP then
        SendWriteData(agent, line);
      end;
      DropLine(agent, line);
      SendResponse(agent, line, false, HeldI, false);
    case SnpFlush:
      if !IsOwnerState(state) then
        error "SnpFlush to an agent without an owned copy";
      end;
      SendWriteData(agent, line);
      DropLine(agent, line);
      SendResponse(agent, line, false, HeldI, false);
    end;
  end;

  -- Agent receives data
  rule "agent receives data"
    dataChannel[agent][line].valid
  ==>
  var
    data: DataMessage;
  begin
    data := dataChannel[agent][line];
    undefine dataChannel[agent][line];
    dataChannel[agent][line].valid := false;
    if !cache[agent][line].busy
       | !(cache[agent][line].request = RdShared | cache[agent][line].request = RdUnique
           | cache[agent][line].request = Upgrade) then
      error "data without a read";
    end;
    assert data.value "read returns stale data";
    if cache[agent][line].request = Upgrade then
      cache[agent][line].state := CacheM;
    elsif !data.exclusive then
      cache[agent][line].state := CacheS;
    elsif data.dirty then
      cache[agent][line].state := CacheM;
    else
      cache[agent][line].state := CacheE;
    end;
    cache[agent][line].value := data.value;
    FinishRequest(agent, line);
    SendResponse(agent, line, true, HeldI, false);
  end;

  -- Agent receives a completion
  rule "agent receives a completion"
    completionChannel[agent][line].valid
  ==>
  var
    kind: CompletionKind;
    request: RequestKind;
  begin
    kind := completionChannel[agent][line].kind;
    undefine completionChannel[agent][line];
    completionChannel[agent][line].valid := false;
    if !cache[agent][line].busy then
      error "completion without a request";
    end;
    request := cache[agent][line].request;
    switch kind
    case CompUpgrade:
      if request != Upgrade then
        error "CompUpgrade without an Upgrade";
      end;
      if !(cache[agent][line].state = CacheS | cache[agent][line].state = CacheOClean
           | cache[agent][line].state = CacheODirty | cache[agent][line].state = CacheE
           | cache[agent][line].state = CacheM) then
        error "CompUpgrade to an agent that holds no copy";
      end;
      cache[agent][line].state := CacheM;
      FinishRequest(agent, line);
      SendResponse(agent, line, true, HeldI, false);
    case CompWrBack:
      if request != WrBack then
        error "CompWrBack without a WrBack";
      end;
      SendWriteData(agent, line);
      cache[agent][line].state := CacheI;
      FinishRequest(agent, line);
    case CompStale:
      if request != WrBack then
        error "CompStale without a WrBack";
      end;
      cache[agent][line].state := CacheI;
      FinishRequest(agent, line);
    case CompEvict:
      if request != Evict then
        error "CompEvict without an Evict";
      end;
      cache[agent][line].state := CacheI;
      FinishRequest(agent, line);
    end;
  end;

  -- Home receives a response
  rule "home receives a response"
    responseChannel[agent][line].valid
  ==>
  var
    response: ResponseMessage;
  begin
    response := responseChannel[agent][line];
    undefine responseChannel[agent][line];
    responseChannel[agent][line].valid := false;
    if !transaction[line].active then
      error "response to an idle line";
    end;
    if response.ack then
      if !transaction[line].ackWait | transaction[line].requester != agent then
        error "unexpected acknowledge";
      end;
      transaction[line].ackWait := false;
    elsif transaction[line].invalidating[agent] then
      if response.state != HeldI | response.forwarded then
        error "unexpected invalidation response";
      end;
      transaction[line].invalidating[agent] := false;
    elsif transaction[line].ownerWait & transaction[line].owner = agent then
      if transaction[line].ownerSnoop = SnpShared then
        if response.state != HeldO | !response.forwarded then
          error "unexpected SnpShared response";
        end;
      elsif response.state != HeldI | !response.forwarded then
        error "unexpected SnpUnique response";
      end;
      transaction[line].ownerWait := false;
    else
      error "unexpected snoop response";
    end;
    Advance(line);
  end;

  -- Memory controller takes write data
  rule "memory takes write data"
    writeData[agent][line].count > 0
    & commands[line].count > 0
    & commands[line].entry[0].write
    & commands[line].entry[0].agent = agent
  ==>
  begin
    memory[line] := writeData[agent][line].value[0];
    for index: CommandIndex do
      if index + 1 < writeData[agent][line].count then
        writeData[agent][line].value[index] := writeData[agent][line].value[index + 1];
      end;
    end;
    undefine writeData[agent][line].value[writeData[agent][line].count - 1];
    writeData[agent][line].count := writeData[agent][line].count - 1;
    PopCommand(line);
  end;

end;

ruleset line: Line do

  -- Home starts the oldest waiting request
  rule "home serves a request"
    queue[line].count > 0 & !transaction[line].active
    & commands[line].count < COMMAND_DEPTH
    & (queue[line].entry[0].kind = WrBack | queue[line].entry[0].kind = Evict
       | way.entry.state = Invalid | way.line = line
       | !transaction[way.line].active & commands[way.line].count < COMMAND_DEPTH)
  ==>
  var
    waiting: Waiting;
  begin
    assert CanServe(line) "serve guard and progress check differ";
    waiting := queue[line].entry[0];
    PopRequest(line);
    if (waiting.kind = RdShared | waiting.kind = RdUnique | waiting.kind = Upgrade)
       & way.entry.state != Invalid & way.line != line then
      BackInvalidate(way.line);
    end;
    Serve(line, waiting.agent, waiting.kind);
  end;

  -- Memory controller reads
  rule "memory reads"
    commands[line].count > 0 & !commands[line].entry[0].write
  ==>
  var
    command: Command;
  begin
    command := commands[line].entry[0];
    SendData(command.agent, line, memory[line], command.exclusive, false);
    PopCommand(line);
  end;

end;

-- Ownership
ruleset line: Line do
  invariant "single writer"
    forall writer: Agent do
      (IsActive(writer, line)
       & (cache[writer][line].state = CacheE | cache[writer][line].state = CacheM))
      ->
      forall other: Agent do
        other = writer | !IsActive(other, line)
      end
    end;
end;

-- Data
ruleset line: Line do
  invariant "every copy holds the latest value"
    forall agent: Agent do
      IsActive(agent, line) -> cache[agent][line].value
    end;

  invariant "memory is current where the directory says so"
    (!transaction[line].active & commands[line].count = 0
     & (StateOf(line) = Invalid | StateOf(line) = Shared
        | StateOf(line) = SharedCoarse))
    -> memory[line];
end;

-- Directory tracking
ruleset line: Line do
  invariant "directory covers every holder"
    !transaction[line].active ->
    forall agent: Agent do
      (cache[agent][line].state != CacheI & !completionChannel[agent][line].valid)
      -> IsHolder(line, agent)
    end;

  invariant "write data has its MemWr"
    forall agent: Agent do
      writeData[agent][line].count <= WriteCount(line, agent)
    end;
end;

-- Progress
invariant "pending work can move"
  HasWork() -> CanMove();

-- Reached cases
cover "OwnedCoarse owner writes back"
  exists agent: Agent do
    way.entry.state = OwnedCoarse & way.entry.owner = agent
    & cache[agent][way.line].busy & cache[agent][way.line].request = WrBack
  end;

cover "request waits behind a back-invalidation"
  exists line: Line do
    transaction[line].active & transaction[line].backInvalidation & queue[line].count > 0
  end;
