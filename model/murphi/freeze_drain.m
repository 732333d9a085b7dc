const
  BANK_COUNT : 2;
  PARTITION_COUNT : 2;
  KEY_COUNT : 2;
  CREDIT_COUNT : 1;               -- credits per bank, spine and input queue together
  OUTPUT_DEPTH : 1;               -- bank output queue toward the merge
  FRONT_DEPTH : 2;                -- rows accepted and not yet sliced, one per lane
  ROW_LIMIT : 2;                  -- 3 runs past five minutes with the resets
  DRAIN_LIMIT : 2;
  SET_LEVEL_LIMIT : 1;
  RESET_LIMIT : 1;                -- resets of one domain or both, in all
  -- Each rule holds in the design, and setting one false must give a counterexample.
  DRAIN_NEEDS_MAP_ECHO : true;
  HOLD_BEHIND_CONFIG : true;
  RELEASE_AT_TAKE : true;
  REWRITE_LOST_MARKER : true;

type
  Bank : 0 .. BANK_COUNT - 1;
  Partition : 0 .. PARTITION_COUNT - 1;
  Key : 0 .. KEY_COUNT - 1;
  Level : 0 .. SET_LEVEL_LIMIT;
  Pass : 0 .. DRAIN_LIMIT + RESET_LIMIT;
  Map : array [Partition] of boolean;

  -- lane choice: 0 idle, 1 .. KEY_COUNT a row, then set level, then drain
  LaneItem : 0 .. KEY_COUNT + 2;

  ItemKind : enum { NoItem, DataRow, SetLevel, Drain };
  OutKind : enum { Survivor, Spill, EndToken, Marker };
  BankState : enum { BankRunning, BankDraining, BankClearing };
  RowOutcome : enum { Drop, SpillRow, InsertRow };
  ControlState : enum { ControlRunning, ControlWaitDrain, ControlDraining, ControlWord, ControlPort };

  Row : record
    key : Key;
    level : Level;                -- level the row was sliced with
    pass : Pass;                  -- checker: pass of acceptance
    expectedLevel : Level;        -- checker: level in force at acceptance
  end;

  Item : record
    kind : ItemKind;
    key : Key;
    pass : Pass;
    expectedLevel : Level;
    expectError : boolean;        -- checker: set level inside an open pass
  end;

  OutRow : record
    kind : OutKind;
    key : Key;
    pass : Pass;
  end;

  -- The output FIFO and the port register, one word deep
  PortWord : record
    valid : boolean;
    kind : OutKind;
    key : Key;
    pass : Pass;                  -- checker: pass of the row, or the pass a marker closes
    level : Level;
    aborted : boolean;
    fresh : boolean;              -- a marker written since the last core reset
  end;

  Status : record
    idle : boolean;
    echo : Map;
    request : Map;
    pass : Pass;                  -- a parity bit in the design
  end;

  BankUnit : record
    state : BankState;
    pass : Pass;
    entryValid : boolean;
    entry : Row;
    inserted : array [Key] of boolean;
    region : array [Key] of Partition;
    frozen : Map;
    evicted : Map;
    request : Map;
    scanActive : boolean;
    scanPartition : Partition;
    cursor : Key;                 -- eviction scan or drain sweep
    creditReturns : 0 .. CREDIT_COUNT;
    outCount : 0 .. OUTPUT_DEPTH;
    out : array [0 .. OUTPUT_DEPTH - 1] of OutRow;
  end;

  MapMessage : record
    valid : boolean;
    value : Map;
  end;

var
  -- INGRESS
  frontCount : 0 .. FRONT_DEPTH;
  front : array [0 .. FRONT_DEPTH - 1] of Row;
  config : Item;
  held : Item;
  passOpen : boolean;
  hashLevel : Level;

  -- SPINE
  credits : array [Bank] of 0 .. CREDIT_COUNT;
  spineCount : array [Bank] of 0 .. CREDIT_COUNT;
  spine : array [Bank] of array [0 .. CREDIT_COUNT - 1] of Row;

  -- BANKS
  banks : array [Bank] of BankUnit;

  -- SPILL CONTROLLER
  control : ControlState;
  controlPass : Pass;
  frozenMap : Map;
  view : array [Bank] of Status;
  mapMessage : array [Bank] of MapMessage;
  drainMessage : array [Bank] of boolean;
  errorPending : boolean;
  aborted : boolean;
  coreResetAlone : boolean;       -- outlives a core reset alone
  sweepDone : boolean;
  restarting : boolean;           -- the marker in hand follows a core reset
  markerPass : Pass;              -- checker: the pass that the marker in hand closes

  -- MERGE, OUTPUT FIFO AND PORT
  tokens : array [Bank] of boolean;
  port : PortWord;
  takeMessage : boolean;          -- a marker was taken, on its way to the core
  fabricResetMessage : boolean;   -- a fabric reset, on its way to the core

  -- CHECKER STATE
  resets : 0 .. RESET_LIMIT;
  acceptPass : Pass;
  passLost : array [Pass] of boolean;
  flagCause : boolean;            -- a reset of one domain since the last marker written
  wordSinceMarker : boolean;
  rowsAccepted : 0 .. ROW_LIMIT;
  drainsAccepted : 0 .. DRAIN_LIMIT;
  setLevelsAccepted : 0 .. SET_LEVEL_LIMIT;
  acceptedLevel : Level;
  acceptedPassOpen : boolean;
  seen : array [Pass] of array [Key] of boolean;
  passLevel : array [Pass] of Level;
  portPass : Pass;
  passFrozen : Map;               -- frozen map of the pass whose marker is on its way
  survivors : array [Key] of 0 .. 2;
  spills : array [Key] of 0 .. 2;

-- HASH SLICES

-- Level 0 puts both keys in one partition of different banks, level 1 puts
-- them in different partitions of one bank.
function BankOf(level : Level; key : Key) : Bank;
begin
  if level = 0 then
    return key;
  end;
  return 1;
end;

function PartitionOf(level : Level; key : Key) : Partition;
begin
  if level = 0 then
    return 0;
  end;
  return key;
end;

-- FUNCTIONS

function KindOf(choice : LaneItem) : ItemKind;
begin
  if choice = 0 then
    return NoItem;
  elsif choice <= KEY_COUNT then
    return DataRow;
  elsif choice = KEY_COUNT + 1 then
    return SetLevel;
  end;
  return Drain;
end;

function BankIdle(b : Bank) : boolean;
begin
  return banks[b].state = BankRunning
         & !banks[b].entryValid
         & !banks[b].scanActive
         & (forall p : Partition do banks[b].frozen[p] -> banks[b].evicted[p] end)
         & (forall p : Partition do !banks[b].request[p] end);
end;

function OutcomeOf(b : Bank) : RowOutcome;
var key : Key;
begin
  key := banks[b].entry.key;
  if banks[b].inserted[key] then
    return Drop;
  elsif banks[b].frozen[PartitionOf(banks[b].entry.level, key)] then
    return SpillRow;
  end;
  return InsertRow;
end;

function CurrentStatus(b : Bank) : Status;
var status : Status;
begin
  status.idle := BankIdle(b);
  status.echo := banks[b].frozen;
  status.request := banks[b].request;
  status.pass := banks[b].pass;
  return status;
end;

procedure ClearItem(var item : Item);
begin
  item.kind := NoItem;
  undefine item.key;
  undefine item.pass;
  undefine item.expectedLevel;
  undefine item.expectError;
end;

procedure PushFront(key : Key; pass : Pass; expectedLevel : Level);
begin
  assert frontCount < FRONT_DEPTH "ingress overflow";
  front[frontCount].key := key;
  undefine front[frontCount].level;
  front[frontCount].pass := pass;
  front[frontCount].expectedLevel := expectedLevel;
  frontCount := frontCount + 1;
end;

procedure PushOut(b : Bank; kind : OutKind; key : Key; pass : Pass);
begin
  assert banks[b].outCount < OUTPUT_DEPTH "bank output overflow";
  banks[b].out[banks[b].outCount].kind := kind;
  if kind = EndToken then
    undefine banks[b].out[banks[b].outCount].key;
  else
    banks[b].out[banks[b].outCount].key := key;
  end;
  banks[b].out[banks[b].outCount].pass := pass;
  banks[b].outCount := banks[b].outCount + 1;
end;

procedure PopOut(b : Bank);
begin
  for i : 0 .. OUTPUT_DEPTH - 1 do
    if i + 1 < banks[b].outCount then
      banks[b].out[i] := banks[b].out[i + 1];
    end;
  end;
  banks[b].outCount := banks[b].outCount - 1;
  undefine banks[b].out[banks[b].outCount];
end;

procedure Broadcast();
begin
  for b : Bank do
    mapMessage[b].valid := true;
    mapMessage[b].value := frozenMap;
  end;
end;

-- Accept one lane's item in lane order. An item behind a configuration packet
-- of the same cycle waits in the held register until the packet has taken effect.
procedure Accept(choice : LaneItem);
var kind : ItemKind;
var item : Item;
begin
  kind := KindOf(choice);
  if kind = NoItem then
    return;
  end;

  item.kind := kind;
  undefine item.key;
  item.pass := acceptPass;
  item.expectedLevel := acceptedLevel;
  item.expectError := false;
  switch kind
  case DataRow:
    item.key := choice - 1;
    rowsAccepted := rowsAccepted + 1;
    if !acceptedPassOpen then
      passLevel[acceptPass] := acceptedLevel;
    end;
    acceptedPassOpen := true;
    seen[acceptPass][choice - 1] := true;
  case SetLevel:
    setLevelsAccepted := setLevelsAccepted + 1;
    item.expectError := acceptedPassOpen;
    if !acceptedPassOpen then
      acceptedLevel := acceptedLevel + 1;
    end;
  case Drain:
    drainsAccepted := drainsAccepted + 1;
    acceptPass := acceptPass + 1;
    acceptedPassOpen := false;
  endswitch;

  if config.kind != NoItem then
    if kind = DataRow & !HOLD_BEHIND_CONFIG then
      PushFront(item.key, item.pass, item.expectedLevel);
      passOpen := true;
    else
      assert held.kind = NoItem "two items behind one configuration packet";
      held := item;
    end;
  elsif kind = DataRow then
    PushFront(item.key, item.pass, item.expectedLevel);
    passOpen := true;
  else
    config := item;
  end;
end;

-- The configuration packet has taken effect, so the held item goes on.
procedure ReleaseBarrier();
begin
  ClearItem(config);
  if held.kind = DataRow then
    PushFront(held.key, held.pass, held.expectedLevel);
    passOpen := true;
  elsif held.kind != NoItem then
    config := held;
  end;
  ClearItem(held);
end;

procedure ClearPort();
begin
  port.valid := false;
  undefine port.kind;
  undefine port.key;
  undefine port.pass;
  undefine port.level;
  undefine port.aborted;
  undefine port.fresh;
end;

-- Everything in the core domain returns to its reset state, the banks' tables too. The bank
-- and controller pass counters stand for a parity in the design, and restart at the checker's
-- pass so that status of a pass before the reset cannot be taken for a later one.
procedure ResetCore();
begin
  frontCount := 0;
  undefine front;
  ClearItem(config);
  ClearItem(held);
  passOpen := false;
  hashLevel := 0;
  for b : Bank do
    credits[b] := CREDIT_COUNT;
    spineCount[b] := 0;
    undefine spine[b];
    banks[b].state := BankRunning;
    banks[b].pass := acceptPass;
    banks[b].entryValid := false;
    undefine banks[b].entry;
    for k : Key do
      banks[b].inserted[k] := false;
      undefine banks[b].region[k];
    end;
    for p : Partition do
      banks[b].frozen[p] := false;
      banks[b].evicted[p] := false;
      banks[b].request[p] := false;
    end;
    banks[b].scanActive := false;
    undefine banks[b].scanPartition;
    undefine banks[b].cursor;
    banks[b].creditReturns := 0;
    banks[b].outCount := 0;
    undefine banks[b].out;
    view[b] := CurrentStatus(b);
    mapMessage[b].valid := false;
    undefine mapMessage[b].value;
    drainMessage[b] := false;
    tokens[b] := false;
  end;
  control := ControlRunning;
  controlPass := acceptPass;
  for p : Partition do
    frozenMap[p] := false;
  end;
  errorPending := false;
  aborted := false;
  restarting := false;
  undefine markerPass;
  acceptedLevel := 0;
  acceptedPassOpen := false;
end;

function Quiet() : boolean;
begin
  return frontCount = 0
         & config.kind = NoItem
         & held.kind = NoItem
         & control = ControlRunning
         & !errorPending
         & !port.valid
         & !takeMessage
         & !fabricResetMessage
         & sweepDone
         & !coreResetAlone
         & (forall b : Bank do
              spineCount[b] = 0
              & banks[b].outCount = 0
              & !mapMessage[b].valid
              & !drainMessage[b]
              & banks[b].state = BankRunning
              & !banks[b].entryValid
              & !banks[b].scanActive
            end);
end;

-- INGRESS: both lanes in one core cycle, lane 0 first

ruleset lane0 : LaneItem; lane1 : LaneItem do
rule "accept"
  config.kind = NoItem
  & frontCount = 0
  & sweepDone
  & !(lane0 = 0 & lane1 = 0)
  & (lane0 = 0 | lane0 > KEY_COUNT | rowsAccepted < ROW_LIMIT)
  & (lane1 = 0 | lane1 > KEY_COUNT | rowsAccepted + (lane0 >= 1 & lane0 <= KEY_COUNT ? 1 : 0) < ROW_LIMIT)
  & ((KindOf(lane0) = SetLevel ? 1 : 0) + (KindOf(lane1) = SetLevel ? 1 : 0) + setLevelsAccepted <= SET_LEVEL_LIMIT)
  & ((KindOf(lane0) = Drain ? 1 : 0) + (KindOf(lane1) = Drain ? 1 : 0) + drainsAccepted <= DRAIN_LIMIT)
  -- every row belongs to a pass that is drained
  & !(KindOf(lane0) = DataRow & drainsAccepted = DRAIN_LIMIT)
  & !(KindOf(lane1) = DataRow & drainsAccepted + (KindOf(lane0) = Drain ? 1 : 0) = DRAIN_LIMIT)
==>
begin
  Accept(lane0);
  Accept(lane1);
end;
end;

-- HASH AND CROSSBAR

rule "slice and send"
  frontCount > 0 & credits[BankOf(hashLevel, front[0].key)] > 0
==>
var row : Row;
var b : Bank;
begin
  row := front[0];
  row.level := hashLevel;
  assert row.level = row.expectedLevel "row sliced with another pass's level";
  b := BankOf(row.level, row.key);

  credits[b] := credits[b] - 1;
  spine[b][spineCount[b]] := row;
  spineCount[b] := spineCount[b] + 1;

  for i : 0 .. FRONT_DEPTH - 1 do
    if i + 1 < frontCount then
      front[i] := front[i + 1];
    end;
  end;
  frontCount := frontCount - 1;
  undefine front[frontCount];
end;

-- CONFIGURATION PACKETS, after every earlier row has been sliced

rule "set level"
  config.kind = SetLevel & frontCount = 0 & !errorPending
==>
begin
  assert config.expectError = passOpen "set level judged against the wrong pass";
  if passOpen then
    errorPending := true;
  else
    hashLevel := hashLevel + 1;
    ReleaseBarrier();
  end;
end;

rule "drain request"
  config.kind = Drain & frontCount = 0 & control = ControlRunning
==>
begin
  control := ControlWaitDrain;
end;

-- SPILL CONTROLLER

ruleset b : Bank; p : Partition do
rule "freeze request"
  view[b].request[p] & view[b].pass = controlPass & !frozenMap[p]
==>
begin
  assert control != ControlDraining "freeze request during a drain";
  frozenMap[p] := true;
  Broadcast();
end;
end;

rule "drain start"
  control = ControlWaitDrain
  & frontCount = 0
  & (forall b : Bank do
       spineCount[b] = 0
       & credits[b] = CREDIT_COUNT
       & view[b].pass = controlPass
       & view[b].idle
       & (!DRAIN_NEEDS_MAP_ECHO | view[b].echo = frozenMap)
     end)
==>
begin
  control := ControlDraining;
  for b : Bank do
    drainMessage[b] := true;
  end;
end;

-- BANKS

ruleset b : Bank do

rule "bank takes row"
  spineCount[b] > 0 & !banks[b].entryValid
==>
begin
  assert banks[b].state = BankRunning "row reaches a draining bank";
  banks[b].entry := spine[b][0];
  banks[b].entryValid := true;
  for i : 0 .. CREDIT_COUNT - 1 do
    if i + 1 < spineCount[b] then
      spine[b][i] := spine[b][i + 1];
    end;
  end;
  spineCount[b] := spineCount[b] - 1;
  undefine spine[b][spineCount[b]];
  banks[b].creditReturns := banks[b].creditReturns + 1;
end;

ruleset request : boolean do
rule "bank decides row"
  banks[b].entryValid & banks[b].state = BankRunning
  & (OutcomeOf(b) = InsertRow | !request)
  & (OutcomeOf(b) != SpillRow | banks[b].outCount < OUTPUT_DEPTH)
==>
var key : Key;
var p : Partition;
begin
  key := banks[b].entry.key;
  p := PartitionOf(banks[b].entry.level, key);
  assert banks[b].entry.pass = banks[b].pass "row of the next pass processed in the ending pass";

  switch OutcomeOf(b)
  case SpillRow:
    PushOut(b, Spill, key, banks[b].entry.pass);
  case InsertRow:
    banks[b].inserted[key] := true;
    banks[b].region[key] := p;
    -- the insert that passes the threshold asks for a freeze
    if request then
      banks[b].request[p] := true;
    end;
  endswitch;
  banks[b].entryValid := false;
  undefine banks[b].entry;
end;
end;

rule "bank sees map"
  mapMessage[b].valid
==>
begin
  assert banks[b].state = BankRunning "frozen map reaches a draining bank";
  for p : Partition do
    assert banks[b].frozen[p] -> mapMessage[b].value[p] "frozen map bit withdrawn";
  end;
  banks[b].frozen := mapMessage[b].value;
  for p : Partition do
    if banks[b].frozen[p] then
      banks[b].request[p] := false;
    end;
  end;
  mapMessage[b].valid := false;
  undefine mapMessage[b].value;
end;

rule "eviction scan start"
  banks[b].state = BankRunning & !banks[b].scanActive
  & exists p : Partition do banks[b].frozen[p] & !banks[b].evicted[p] end
==>
begin
  banks[b].scanActive := true;
  for p : Partition do
    if banks[b].frozen[p] & !banks[b].evicted[p] then
      banks[b].scanPartition := p;
    end;
  end;
  banks[b].cursor := 0;
end;

rule "eviction scan step"
  banks[b].scanActive & banks[b].outCount < OUTPUT_DEPTH
==>
var key : Key;
begin
  key := banks[b].cursor;
  if banks[b].inserted[key] & banks[b].region[key] = banks[b].scanPartition then
    PushOut(b, Spill, key, banks[b].pass);
  end;
  if key = KEY_COUNT - 1 then
    banks[b].evicted[banks[b].scanPartition] := true;
    banks[b].scanActive := false;
    undefine banks[b].scanPartition;
    undefine banks[b].cursor;
  else
    banks[b].cursor := key + 1;
  end;
end;

rule "bank starts drain"
  drainMessage[b]
==>
begin
  assert BankIdle(b) & spineCount[b] = 0 "drain reaches a busy bank";
  drainMessage[b] := false;
  banks[b].state := BankDraining;
  banks[b].cursor := 0;
end;

-- Frozen regions not yet evicted leave as spill rows, the rest as survivors.
rule "drain step"
  banks[b].state = BankDraining & banks[b].outCount < OUTPUT_DEPTH
==>
var key : Key;
var p : Partition;
begin
  key := banks[b].cursor;
  if banks[b].inserted[key] then
    p := banks[b].region[key];
    if !banks[b].frozen[p] then
      PushOut(b, Survivor, key, banks[b].pass);
    elsif !banks[b].evicted[p] then
      PushOut(b, Spill, key, banks[b].pass);
    end;
  end;

  if key = KEY_COUNT - 1 then
    undefine banks[b].cursor;
    banks[b].state := BankClearing;
  else
    banks[b].cursor := key + 1;
  end;
end;

rule "end token"
  banks[b].state = BankClearing & banks[b].outCount < OUTPUT_DEPTH
==>
begin
  for k : Key do
    banks[b].inserted[k] := false;
    undefine banks[b].region[k];
  end;
  for q : Partition do
    banks[b].frozen[q] := false;
    banks[b].evicted[q] := false;
    banks[b].request[q] := false;
  end;
  PushOut(b, EndToken, 0, banks[b].pass);
  banks[b].pass := banks[b].pass + 1;
  banks[b].state := BankRunning;
end;

-- Idle, map echo, requests and credits share one path of equal depth.
rule "status to controller"
  view[b] != CurrentStatus(b) | banks[b].creditReturns > 0
==>
begin
  view[b] := CurrentStatus(b);
  credits[b] := credits[b] + banks[b].creditReturns;
  banks[b].creditReturns := 0;
end;

-- MERGE

-- Rows wait for the output FIFO, end words pass without it.
rule "merge takes row"
  banks[b].outCount > 0 & (banks[b].out[0].kind = EndToken | !port.valid)
==>
var row : OutRow;
begin
  row := banks[b].out[0];
  PopOut(b);
  if row.kind = EndToken then
    assert !tokens[b] "second end token before the marker";
    assert row.pass = portPass "end token of another pass";
    tokens[b] := true;
  else
    assert !tokens[b] "row behind its bank's end token";
    port.valid := true;
    port.kind := row.kind;
    port.key := row.key;
    port.pass := row.pass;
  end;
end;

end;

rule "end-of-pass marker"
  forall b : Bank do tokens[b] end
==>
begin
  assert control = ControlDraining "marker without a drain";
  assert config.kind = Drain "marker without a drain packet";
  for b : Bank do
    tokens[b] := false;
    assert !mapMessage[b].valid "frozen map still in flight at the marker";
  end;

  -- map cleared only after the marker
  passFrozen := frozenMap;
  for q : Partition do
    frozenMap[q] := false;
  end;
  controlPass := controlPass + 1;
  passOpen := false;
  markerPass := config.pass;
  control := ControlWord;
end;

rule "configuration error row"
  errorPending
==>
begin
  errorPending := false;
  ReleaseBarrier();
end;

-- After a core reset alone the controller writes a flagged marker once the sweep is done, and
-- the lanes stay closed until it has been taken.
rule "marker after a core reset"
  coreResetAlone & control = ControlRunning
==>
begin
  coreResetAlone := false;
  restarting := true;
  aborted := true;
  markerPass := acceptPass - 1;
  control := ControlWord;
end;

-- The merge grants the controller's word only while the core sees the fabric out of reset.
rule "write marker"
  control = ControlWord & !port.valid & !fabricResetMessage
==>
begin
  assert !aborted | flagCause "marker flagged without a reset of one domain";
  if restarting then
    assert hashLevel = 0 "marker after a core reset not at level 0";
  elsif RELEASE_AT_TAKE then
    assert hashLevel = config.expectedLevel "marker written with another level";
  end;
  port.valid := true;
  port.kind := Marker;
  port.pass := markerPass;
  port.level := hashLevel;
  port.aborted := aborted;
  port.fresh := true;
  aborted := false;
  flagCause := false;
  control := ControlPort;
  if !RELEASE_AT_TAKE & !restarting & config.kind = Drain then
    ReleaseBarrier();
  end;
end;

-- FABRIC PORT, always ready

rule "port takes word"
  port.valid
==>
var p : Partition;
begin
  if port.kind = Marker then
    if port.pass + 1 = portPass then
      assert port.aborted "repeated marker not flagged";
      assert !wordSinceMarker "word between a marker and its repeat";
    else
      assert port.pass = portPass "marker of another pass";
      assert port.aborted | !passLost[portPass] "pass that lost words closed without the flag";
      for k : Key do
        if seen[portPass][k] then
          p := PartitionOf(passLevel[portPass], k);
          if port.aborted then
            assert survivors[k] <= 1 & (survivors[k] = 0 | spills[k] = 0) "key left twice as a survivor, or as a survivor and a spill row";
          elsif passFrozen[p] then
            assert survivors[k] = 0 & spills[k] >= 1 "key of a frozen partition without spill row or with a survivor";
          else
            assert survivors[k] = 1 & spills[k] = 0 "key of an open partition not exactly one survivor";
          end;
        else
          assert survivors[k] = 0 & spills[k] = 0 "row for a key not sent in the pass";
        end;
        survivors[k] := 0;
        spills[k] := 0;
        seen[portPass][k] := false;
      end;

      -- the closed pass's checker state is dropped, so that equal futures give equal states
      undefine passLevel[portPass];
      passLost[portPass] := false;
      undefine passFrozen;
      portPass := portPass + 1;
    end;
    wordSinceMarker := false;
    if port.fresh then
      assert !takeMessage "second marker taken before the core saw the first";
      takeMessage := true;
    end;
  else
    assert port.pass >= portPass "row of a pass after its marker";
    assert port.pass <= portPass "row of the next pass in the ending pass";
    wordSinceMarker := true;
    if port.kind = Survivor then
      survivors[port.key] := (survivors[port.key] = 2 ? 2 : survivors[port.key] + 1);
    else
      spills[port.key] := (spills[port.key] = 2 ? 2 : spills[port.key] + 1);
    end;
  end;
  ClearPort();
end;

-- The marker parity reaches the core through a synchronizer, and only then do the lanes open.
rule "core sees the marker taken"
  takeMessage
==>
begin
  assert control = ControlPort "marker taken while none is outstanding";
  takeMessage := false;
  control := ControlRunning;
  undefine markerPass;
  if restarting then
    restarting := false;
    sweepDone := true;
  elsif RELEASE_AT_TAKE then
    assert config.kind = Drain "marker without a drain packet";
    ReleaseBarrier();
  end;
end;

-- RESETS
-- Each reset is one step. A reset of one domain alone is followed by the other domain's view of
-- it, and overlapping resets of both domains are one reset of both.

rule "fabric reset alone"
  resets < RESET_LIMIT
==>
begin
  resets := resets + 1;
  if port.valid then
    passLost[port.pass] := true;
  end;
  ClearPort();
  takeMessage := false;
  fabricResetMessage := true;
  flagCause := true;
end;

rule "core sees the fabric reset"
  fabricResetMessage
==>
begin
  fabricResetMessage := false;
  aborted := true;
  if control = ControlPort & REWRITE_LOST_MARKER then
    control := ControlWord;
  end;
end;

-- The port register keeps its word, and a marker there no longer counts as outstanding.
rule "core reset alone"
  resets < RESET_LIMIT
==>
var tag : Pass;
begin
  resets := resets + 1;
  tag := portPass;
  if port.valid then
    if port.kind = Marker then
      tag := portPass + 1;
    end;
    port.fresh := false;
  end;
  passLost[tag] := true;
  for q : Pass do
    if q > tag then
      for k : Key do
        seen[q][k] := false;
      end;
      undefine passLevel[q];
    end;
  end;
  acceptPass := tag + 1;
  ResetCore();
  takeMessage := false;
  fabricResetMessage := false;
  coreResetAlone := true;
  sweepDone := false;
  flagCause := true;
end;

rule "reset of both domains"
  resets < RESET_LIMIT
==>
begin
  resets := resets + 1;
  acceptPass := acceptPass + 1;
  portPass := acceptPass;
  ResetCore();
  ClearPort();
  takeMessage := false;
  fabricResetMessage := false;
  coreResetAlone := false;
  sweepDone := true;
  flagCause := false;
  wordSinceMarker := false;
  for k : Key do
    survivors[k] := 0;
    spills[k] := 0;
  end;
end;

startstate "reset"
begin
  acceptPass := 0;
  ResetCore();
  coreResetAlone := false;
  sweepDone := true;
  ClearPort();
  takeMessage := false;
  fabricResetMessage := false;

  resets := 0;
  for n : Pass do
    passLost[n] := false;
  end;
  flagCause := false;
  wordSinceMarker := false;
  rowsAccepted := 0;
  drainsAccepted := 0;
  setLevelsAccepted := 0;
  for n : Pass do
    for k : Key do
      seen[n][k] := false;
    end;
    undefine passLevel[n];
  end;
  portPass := 0;
  undefine passFrozen;
  for k : Key do
    survivors[k] := 0;
    spills[k] := 0;
  end;
end;

-- PROPERTIES

invariant "credits account for the spine"
  forall b : Bank do
    credits[b] + spineCount[b] + banks[b].creditReturns = CREDIT_COUNT
  end;

invariant "frozen map in a bank is the controller's or older"
  forall b : Bank do
    forall p : Partition do
      banks[b].state = BankRunning & banks[b].pass = controlPass & banks[b].frozen[p] -> frozenMap[p]
    end
  end;

invariant "an outstanding marker is at the port, taken, or known lost"
  control = ControlPort
  -> (port.valid & port.kind = Marker & port.pass = markerPass) | takeMessage | fabricResetMessage;

liveness "every accepted row and packet completes"
  Quiet();

cover "freeze reaches a bank holding a key it did not request"
  exists b : Bank do
    exists k : Key do
      banks[b].inserted[k] & banks[b].frozen[banks[b].region[k]] & banks[b].evicted[banks[b].region[k]]
      & !(exists c : Bank do c != b & banks[c].inserted[k] end)
      & (exists c : Bank do c != b & banks[c].frozen[banks[b].region[k]] end)
    end
  end;

cover "survivor and spill row in one pass"
  exists k : Key do survivors[k] = 1 end & exists k : Key do spills[k] >= 1 end;

cover "row held behind a drain"
  config.kind = Drain & held.kind = DataRow;

cover "set level held behind a drain"
  config.kind = Drain & held.kind = SetLevel;

cover "set level inside a pass rejected"
  errorPending;

cover "freeze requests from both banks"
  exists p : Partition do forall b : Bank do view[b].request[p] end end;

cover "drain waits for a map echo"
  control = ControlWaitDrain & exists b : Bank do mapMessage[b].valid end;

cover "second pass ends"
  portPass = DRAIN_LIMIT;

cover "marker deleted by a fabric reset before the core sees it"
  control = ControlPort & !port.valid & !takeMessage & fabricResetMessage;

cover "marker taken twice"
  port.valid & port.kind = Marker & port.pass + 1 = portPass;

cover "marker of the closed pass left in the port register by a core reset"
  port.valid & port.kind = Marker & !port.fresh;

cover "lanes closed behind the marker of a core reset"
  restarting & control = ControlPort & !sweepDone;
