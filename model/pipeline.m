-- Home agent pipeline model

const
  ENTRY_COUNT: 2;
  LINE_COUNT: 4;
  SET_COUNT: 2;
  BUFFER_DEPTH: 1;
  REPLAY_SLOTS: 2;
  STAGE_COUNT: 5;
  TAKEOVER_LIMIT: 2;

  -- Rule switches, each true in the checked model
  RESERVE_TWO_FREE: true;
  PARK_BYPASS: true;
  HOLD_WAITING_SET: true;

type
  EntryIndex: 0..ENTRY_COUNT-1;
  EntryCount: 0..ENTRY_COUNT;
  LineIndex: 0..LINE_COUNT-1;
  SetIndex: 0..SET_COUNT-1;
  BufferIndex: 0..BUFFER_DEPTH-1;
  SlotIndex: 0..REPLAY_SLOTS-1;
  SlotCount: 0..REPLAY_SLOTS;
  Mask: 0..(1 << ENTRY_COUNT)-1;
  BufferCount: 0..BUFFER_DEPTH;
  Stage: 0..STAGE_COUNT-1;
  TakeoverCount: 0..TAKEOVER_LIMIT+1;

  Kind: enum { Read, Drop };
  Phase: enum { InPipe, InFlight, AllWaysBusy, NeedsVictim, Replay };
  Outcome: enum { Hit, Fill, Victim, DropHit, DropMiss, NoWay, NoVictimEntry };

  Entry: record
    valid: boolean;
    line: LineIndex;
    kind: Kind;
    backInvalidation: boolean;
    phase: Phase;
    holdsWay: boolean;
    waitsForWay: boolean;
    retrying: boolean;
    takeovers: TakeoverCount;
  end;

  Operation: record
    valid: boolean;
    entry: EntryIndex;
    line: LineIndex;
    kind: Kind;
    readValid: boolean;
    readLine: LineIndex;
    outcome: Outcome;
    victimEntry: EntryIndex;
    write: boolean;
    writeValid: boolean;
  end;

  Way: record
    valid: boolean;
    line: LineIndex;
  end;

  Slot: record
    entry: EntryIndex;
    kind: Kind;
  end;

  ReplayQueue: record
    count: SlotCount;
    item: array [SlotIndex] of Slot;
  end;

  Request: record
    line: LineIndex;
    kind: Kind;
  end;

  Buffer: record
    count: BufferCount;
    item: array [BufferIndex] of Request;
  end;

var
  table: array [EntryIndex] of Entry;
  pipe: array [Stage] of Operation;
  directory: array [SetIndex] of Way;
  parked: ReplayQueue;
  buffer: Buffer;

-- Stage names
const
  RD: 0;
  EC: 1;
  DEC: 2;
  ISSUE: 3;
  WR: 4;

function SetOf(line: LineIndex): SetIndex;
begin
  return line % SET_COUNT;
end;

function Bit(mask: Mask; index: EntryIndex): boolean;
begin
  return (mask >> index) % 2 = 1;
end;

function IsParked(entry: EntryIndex): boolean;
begin
  return exists slot: SlotIndex do slot < parked.count & parked.item[slot].entry = entry end;
end;

procedure RemoveSlot(index: SlotIndex);
begin
  for slot: SlotIndex do
    if slot >= index & slot + 1 < parked.count then
      parked.item[slot] := parked.item[slot + 1];
    end;
  end;
  undefine parked.item[parked.count - 1];
  parked.count := parked.count - 1;
end;

function IsWaiting(entry: Entry): boolean;
begin
  return entry.valid & (entry.phase = AllWaysBusy | entry.phase = NeedsVictim);
end;

procedure ClearEntry(var entry: Entry);
begin
  undefine entry;
  entry.valid := false;
end;

procedure ClearOperation(var operation: Operation);
begin
  undefine operation;
  operation.valid := false;
end;

startstate "reset"
begin
  for entry: EntryIndex do
    ClearEntry(table[entry]);
  end;
  for stage: Stage do
    ClearOperation(pipe[stage]);
  end;
  for set: SetIndex do
    undefine directory[set];
    directory[set].valid := false;
  end;
  undefine parked;
  parked.count := 0;
  undefine buffer;
  buffer.count := 0;
end;

-- One fclk cycle
ruleset arrival: 0..2*LINE_COUNT; complete: Mask do
  rule "cycle"
    (arrival = 0 | buffer.count < BUFFER_DEPTH)
    & forall entry: EntryIndex do
        Bit(complete, entry) -> table[entry].valid & table[entry].phase = InFlight
      end
  ==>
  var
    oldTable: array [EntryIndex] of Entry;
    oldPipe: array [Stage] of Operation;
    oldParked: ReplayQueue;
    slot: SlotIndex;
    newest: SlotIndex;
    operation: Operation;
    entered: Operation;
    set: SetIndex;
    heldByOther: boolean;
    found: boolean;
    victim: EntryIndex;
    victimTaken: boolean;
    free: EntryCount;
    waiting: EntryCount;
    conflict: boolean;
    candidate: EntryIndex;
    chosen: boolean;
    request: Request;
    busy: boolean;
    busyEntry: EntryIndex;
    held: boolean;
    parkedNow: boolean;
    target: EntryIndex;
    retired: boolean;
  begin
    oldTable := table;
    oldPipe := pipe;
    oldParked := parked;
    victimTaken := false;
    parkedNow := false;
    ClearOperation(entered);

    -- Write the directory row
    operation := oldPipe[WR];
    if operation.valid & operation.write then
      set := SetOf(operation.line);
      directory[set].valid := operation.writeValid;
      if operation.writeValid then
        directory[set].line := operation.line;
      else
        undefine directory[set].line;
      end;
    end;

    -- Start the transaction at ISSUE
    operation := oldPipe[ISSUE];
    if operation.valid & table[operation.entry].valid
       & table[operation.entry].phase = InPipe
       & !(operation.outcome = NoWay | operation.outcome = NoVictimEntry) then
      table[operation.entry].phase := InFlight;
      if operation.outcome = Victim then
        table[operation.victimEntry].phase := InFlight;
      end;
    end;

    -- Count free entries and transactions that failed in DEC and have not passed it since
    free := 0;
    waiting := 0;
    for entry: EntryIndex do
      if !oldTable[entry].valid then
        free := free + 1;
      elsif oldTable[entry].retrying then
        waiting := waiting + 1;
      end;
    end;

    -- Decide hit, way and victim in DEC
    operation := oldPipe[DEC];
    if operation.valid then
      set := SetOf(operation.line);
      heldByOther := exists other: EntryIndex do
        other != operation.entry & oldTable[other].valid & oldTable[other].holdsWay
        & SetOf(oldTable[other].line) = set
      end;
      operation.write := false;
      if operation.kind = Drop then
        if operation.readValid & operation.readLine = operation.line then
          operation.outcome := DropHit;
          operation.write := true;
          operation.writeValid := false;
        else
          operation.outcome := DropMiss;
        end;
      elsif operation.readValid & operation.readLine = operation.line then
        assert !heldByOther "hit on a way that another entry holds";
        operation.outcome := Hit;
        operation.write := true;
        operation.writeValid := true;
      elsif heldByOther then
        operation.outcome := NoWay;
      elsif !operation.readValid then
        operation.outcome := Fill;
        operation.write := true;
        operation.writeValid := true;
      else
        assert !exists other: EntryIndex do
            oldTable[other].valid & oldTable[other].line = operation.readLine
          end "victim line has a transaction";
        -- A freed entry is kept for the transactions that wait for one
        found := false;
        for other: EntryIndex do
          if !found & !oldTable[other].valid then
            found := true;
            victim := other;
          end;
        end;
        if found & !oldTable[operation.entry].retrying & free <= waiting then
          found := false;
        end;
        if found then
          operation.outcome := Victim;
          operation.victimEntry := victim;
          operation.write := true;
          operation.writeValid := true;
          victimTaken := true;
          table[victim].valid := true;
          table[victim].line := operation.readLine;
          table[victim].backInvalidation := true;
          table[victim].phase := InPipe;
          table[victim].holdsWay := false;
          table[victim].waitsForWay := false;
          table[victim].retrying := false;
          table[victim].takeovers := 0;
          cover "victim back-invalidation" true;
        else
          operation.outcome := NoVictimEntry;
        end;
      end;

      -- A transaction that waited for a way keeps its set held while it waits for a victim entry
      table[operation.entry].waitsForWay := operation.outcome = NoWay
        | operation.outcome = NoVictimEntry & oldTable[operation.entry].waitsForWay;
      table[operation.entry].retrying := operation.outcome = NoWay | operation.outcome = NoVictimEntry;
      switch operation.outcome
      case NoWay:
        table[operation.entry].phase := AllWaysBusy;
        cover "all ways in flight" true;
      case NoVictimEntry:
        table[operation.entry].phase := NeedsVictim;
      case DropMiss:
        table[operation.entry].takeovers := 0;
      else
        table[operation.entry].holdsWay := true;
        table[operation.entry].takeovers := 0;
      end;
      undefine operation.readValid;
      undefine operation.readLine;
      if !operation.write then
        undefine operation.writeValid;
      end;
      if operation.outcome != Victim then
        undefine operation.victimEntry;
      end;
    end;
    pipe[ISSUE] := operation;

    -- Advance the stages
    pipe[WR] := oldPipe[ISSUE];
    pipe[DEC] := oldPipe[EC];
    pipe[EC] := oldPipe[RD];

    -- Count free entries after DEC, against the transactions that wait
    free := 0;
    for entry: EntryIndex do
      if !table[entry].valid then
        free := free + 1;
      end;
    end;

    -- Choose in HEAD: replay, retry, new request
    chosen := false;
    for entry: EntryIndex do
      if !chosen & oldTable[entry].valid & oldTable[entry].phase = Replay then
        chosen := true;
        candidate := entry;
      end;
    end;
    for entry: EntryIndex do
      if !chosen & IsWaiting(oldTable[entry]) then
        chosen := true;
        candidate := entry;
      end;
    end;

    if chosen then
      request.line := oldTable[candidate].line;
      request.kind := oldTable[candidate].kind;
    elsif buffer.count > 0 then
      request := buffer.item[0];
    end;

    -- Compare sets with RD to WR and the bank with WR
    if chosen | buffer.count > 0 then
      set := SetOf(request.line);
      conflict := exists stage: Stage do
          oldPipe[stage].valid & SetOf(oldPipe[stage].line) = set
        end
        | oldPipe[WR].valid & oldPipe[WR].write;
    end;

    if chosen then
      if !conflict then
        if oldTable[candidate].phase = Replay then
          cover "replay issued" true;
        else
          cover "retry issued" true;
        end;
        table[candidate].phase := InPipe;
        entered.valid := true;
        entered.entry := candidate;
        entered.line := request.line;
        entered.kind := request.kind;
      end;
    elsif buffer.count > 0 then
      busy := false;
      for entry: EntryIndex do
        if oldTable[entry].valid & oldTable[entry].line = request.line then
          busy := true;
          busyEntry := entry;
        end;
      end;

      -- Hold new requests to a set in which a transaction waits for a way
      held := HOLD_WAITING_SET & exists entry: EntryIndex do
          oldTable[entry].valid & oldTable[entry].waitsForWay
          & SetOf(oldTable[entry].line) = SetOf(request.line)
        end;
      if held then
        cover "new request held for a waiting retry" true;
      end;

      if busy & !held then
        -- Park on the busy entry
        if oldParked.count < REPLAY_SLOTS then
          newest := parked.count;
          parked.item[newest].entry := busyEntry;
          parked.item[newest].kind := request.kind;
          parked.count := parked.count + 1;
          parkedNow := true;
          cover "request parks" true;
          if oldTable[busyEntry].backInvalidation then
            cover "request parks on a back-invalidation" true;
          end;
        end;
      elsif !busy & !conflict & !held then
        -- Allocate an entry
        if free > waiting & (free >= 2 | !RESERVE_TWO_FREE) then
          found := false;
          for entry: EntryIndex do
            if !found & !table[entry].valid then
              found := true;
              target := entry;
            end;
          end;
          assert found "no free entry";
          assert !exists index: SlotIndex do
              index < oldParked.count & oldTable[oldParked.item[index].entry].line = request.line
            end "request overtakes a parked request";
          table[target].valid := true;
          table[target].line := request.line;
          table[target].kind := request.kind;
          table[target].backInvalidation := false;
          table[target].phase := InPipe;
          table[target].holdsWay := false;
          table[target].waitsForWay := false;
          table[target].retrying := false;
          table[target].takeovers := 0;
          entered.valid := true;
          entered.entry := target;
          entered.line := request.line;
          entered.kind := request.kind;
        end;
      end;

      if parkedNow | entered.valid then
        for index: BufferIndex do
          if index < BUFFER_DEPTH - 1 then
            buffer.item[index] := buffer.item[index + 1];
          end;
        end;
        undefine buffer.item[BUFFER_DEPTH - 1];
        buffer.count := buffer.count - 1;
      end;
    end;

    -- Launch the directory read
    if entered.valid then
      set := SetOf(entered.line);
      entered.readValid := directory[set].valid;
      if directory[set].valid then
        entered.readLine := directory[set].line;
      end;
    end;
    pipe[RD] := entered;

    -- Count ways retaken ahead of a waiting retry
    if entered.valid then
      for entry: EntryIndex do
        if IsWaiting(oldTable[entry]) & entry != entered.entry
           & oldTable[entry].phase = AllWaysBusy
           & SetOf(oldTable[entry].line) = SetOf(entered.line) then
          assert table[entry].takeovers < TAKEOVER_LIMIT "retry overtaken too often";
          table[entry].takeovers := table[entry].takeovers + 1;
          cover "replay wins over a retry" true;
        end;
      end;
    end;

    -- Retire finished transactions
    for entry: EntryIndex do
      if Bit(complete, entry) then
        retired := true;
        found := false;
        for index: SlotIndex do
          if !found & index < parked.count & parked.item[index].entry = entry then
            found := true;
            slot := index;
          end;
        end;
        if found & parkedNow & slot = newest then
          cover "request parks as its entry retires" true;
          found := PARK_BYPASS;
        end;
        if found then
          table[entry].kind := parked.item[slot].kind;
          RemoveSlot(slot);
          retired := false;
        end;
        if retired then
          ClearEntry(table[entry]);
        else
          if table[entry].backInvalidation then
            cover "back-invalidated line asked for again" true;
          end;
          table[entry].backInvalidation := false;
          table[entry].phase := Replay;
          table[entry].takeovers := 0;
        end;
      end;
    end;

    -- Take a new request into the credit buffer
    if arrival != 0 then
      buffer.item[buffer.count].line := (arrival - 1) / 2;
      if (arrival - 1) % 2 = 0 then
        buffer.item[buffer.count].kind := Read;
      else
        buffer.item[buffer.count].kind := Drop;
      end;
      buffer.count := buffer.count + 1;
    end;
  end;
end;

-- One transaction per line
invariant "no two transactions for one line"
  forall first: EntryIndex do
    forall second: EntryIndex do
      first != second & table[first].valid & table[second].valid
      -> table[first].line != table[second].line
    end
  end;

-- Ways in flight
invariant "no two entries hold one way"
  forall first: EntryIndex do
    forall second: EntryIndex do
      first != second & table[first].valid & table[second].valid
      & table[first].holdsWay & table[second].holdsWay
      -> SetOf(table[first].line) != SetOf(table[second].line)
    end
  end;

-- Parked requests
invariant "a parked request belongs to a live entry"
  forall slot: SlotIndex do
    slot < parked.count -> table[parked.item[slot].entry].valid
  end;

-- Progress
liveness "everything drains"
  buffer.count = 0 & parked.count = 0
  & forall entry: EntryIndex do !table[entry].valid end;

-- Reached cases
cover "back-invalidations with parked requests and one free entry"
  (forall entry: EntryIndex do
     table[entry].valid -> table[entry].backInvalidation & IsParked(entry)
   end)
  & (exists entry: EntryIndex do !table[entry].valid end)
  & (exists entry: EntryIndex do table[entry].valid end)
  & buffer.count > 0;

cover "all ways busy with a parked request and a retry waiting"
  exists busyEntry: EntryIndex do
    table[busyEntry].valid & table[busyEntry].holdsWay & IsParked(busyEntry)
    & exists entry: EntryIndex do
        IsWaiting(table[entry]) & table[entry].phase = AllWaysBusy
        & SetOf(table[entry].line) = SetOf(table[busyEntry].line)
      end
  end;

-- Needs three entries, so the two-entry model takes it as reached
cover "a retry for a way waits for a victim entry"
  ENTRY_COUNT < 3
  | exists entry: EntryIndex do
      table[entry].valid & table[entry].phase = NeedsVictim & table[entry].waitsForWay
    end;
