-- Epoch switch between on-chip and spill

const
  PORTS : 2;
  DEPTH : 2;
  ALIVE : 3;
  SPREAD : 4;
  HELD : PORTS * ALIVE;

type
  port_t : 0..PORTS-1;
  path_t : enum { ONCHIP, SPILL };
  target_t : enum { TO_ONCHIP, TO_SPILL, TO_DROP };
  -- epochs are counted from the egress epoch, -1 is one the egress has left
  epoch_t : -1..SPREAD;
  rank_t : 0..ALIVE-1;
  depth_t : 0..DEPTH;
  depth_slot_t : 0..DEPTH-1;
  alive_t : 0..ALIVE;
  held_t : 0..HELD;
  held_slot_t : 0..HELD-1;

  -- admission entry, path is the path of the epoch and is kept while dropping
  entry_t : record
    drop : boolean;
    path : path_t;
    epoch : epoch_t;
  end;

  -- rank counts the older packets of the same port that the egress has not taken
  packet_t : record
    mine : boolean;
    rank : rank_t;
    epoch : epoch_t;
  end;

  stored_t : record
    port : port_t;
    rank : rank_t;
    epoch : epoch_t;
  end;

var
  -- estimator
  decided : entry_t;
  fence : array [port_t] of array [path_t] of depth_t;
  pending : boolean;

  -- partitions
  entry : array [port_t] of entry_t;
  alive : array [port_t] of alive_t;

  -- packets admitted and not yet appended or spilled, in order per port and path
  travel : array [port_t] of array [path_t] of array [depth_slot_t] of packet_t;
  travel_count : array [port_t] of array [path_t] of depth_t;

  -- on-chip list of the queue, one epoch register for the whole list
  list : array [held_slot_t] of stored_t;
  list_count : held_t;
  list_epoch : epoch_t;

  -- spilled packets in the order the spill port accepted them
  spilled : array [held_slot_t] of stored_t;
  spilled_count : held_t;

function other(path : path_t) : path_t;
begin
  if path = ONCHIP then
    return SPILL;
  end;
  return ONCHIP;
end;

function fence_clear() : boolean;
begin
  return forall p : port_t do forall path : path_t do fence[p][path] = 0 end end;
end;

function decision_allowed(target : target_t) : boolean;
var
  path : path_t;
begin
  if pending then
    return false;
  end;

  if target = TO_DROP then
    return !decided.drop;
  end;

  if target = TO_ONCHIP then
    path := ONCHIP;
  else
    path := SPILL;
  end;

  -- spill admission needs occupancy above a threshold, at least one cell
  if path = SPILL & list_count = 0 then
    return false;
  end;

  if path = decided.path then
    return decided.drop;
  end;

  -- change of path, from drop only, behind the fence
  if !decided.drop | !fence_clear() then
    return false;
  end;
  if path = ONCHIP & list_count != 0 then
    return false;
  end;
  return true;
end;

procedure take_list();
begin
  for i : held_slot_t do
    if i + 1 < list_count then
      list[i] := list[i + 1];
    end;
  end;
  list_count := list_count - 1;
  undefine list[list_count];
end;

procedure take_spilled();
begin
  for i : held_slot_t do
    if i + 1 < spilled_count then
      spilled[i] := spilled[i + 1];
    end;
  end;
  spilled_count := spilled_count - 1;
  undefine spilled[spilled_count];
end;

procedure receive(packet : stored_t);
var
  p : port_t;
begin
  p := packet.port;
  assert packet.epoch = 0 "egress takes a packet outside its epoch";
  assert packet.rank = 0 "packet out of admission order";
  alive[p] := alive[p] - 1;
  for path : path_t do
    for i : depth_slot_t do
      if i < travel_count[p][path] & travel[p][path][i].mine then
        travel[p][path][i].rank := travel[p][path][i].rank - 1;
      end;
    end;
  end;
  for i : held_slot_t do
    if i < list_count & list[i].port = p then
      list[i].rank := list[i].rank - 1;
    end;
    if i < spilled_count & spilled[i].port = p then
      spilled[i].rank := spilled[i].rank - 1;
    end;
  end;
end;

-- step every epoch down by one as the egress moves on
procedure step(var e : epoch_t);
begin
  if !isundefined(e) then
    if e = -1 then
      undefine e;
    else
      e := e - 1;
    end;
  end;
end;

startstate "reset"
begin
  decided.drop := false;
  decided.path := ONCHIP;
  decided.epoch := 0;
  for p : port_t do
    entry[p] := decided;
    alive[p] := 0;
    for path : path_t do
      fence[p][path] := 0;
      travel_count[p][path] := 0;
    end;
  end;
  pending := false;
  undefine travel;
  undefine list;
  list_count := 0;
  undefine list_epoch;
  undefine spilled;
  spilled_count := 0;
end;

-- estimator decides a new admission state for the queue
ruleset target : target_t do
rule "decide"
  decision_allowed(target)
==>
begin
  assert decided.epoch < SPREAD "epoch spread exceeds the model";
  switch target
  case TO_DROP:
    decided.drop := true;
  case TO_ONCHIP:
    if decided.path != ONCHIP then
      decided.epoch := decided.epoch + 1;
    end;
    decided.drop := false;
    decided.path := ONCHIP;
  case TO_SPILL:
    if decided.path != SPILL then
      decided.epoch := decided.epoch + 1;
    end;
    decided.drop := false;
    decided.path := SPILL;
  end;
  pending := true;
end;
end;

-- update reaches every partition in one cycle, the admitted counts are sampled in that cycle
rule "land"
  pending
==>
begin
  for p : port_t do
    entry[p] := decided;
    for path : path_t do
      fence[p][path] := travel_count[p][path];
    end;
  end;
  pending := false;
end;

-- partition admits a packet of the queue at its start beat
ruleset p : port_t do
rule "admit"
  !entry[p].drop & alive[p] < ALIVE & travel_count[p][entry[p].path] < DEPTH
==>
var
  path : path_t;
begin
  path := entry[p].path;
  assert !isundefined(entry[p].epoch) & entry[p].epoch >= 0 "partition admits in an epoch the egress has left";
  travel[p][path][travel_count[p][path]].mine := true;
  travel[p][path][travel_count[p][path]].rank := alive[p];
  travel[p][path][travel_count[p][path]].epoch := entry[p].epoch;
  travel_count[p][path] := travel_count[p][path] + 1;
  alive[p] := alive[p] + 1;
end;
end;

-- port 0 admits a packet of another queue
ruleset path : path_t do
rule "admit other"
  travel_count[0][path] < DEPTH
==>
begin
  travel[0][path][travel_count[0][path]].mine := false;
  travel_count[0][path] := travel_count[0][path] + 1;
end;
end;

-- oldest packet of a port on a path is appended or accepted at the spill port
ruleset p : port_t do
ruleset path : path_t do
rule "finish"
  travel_count[p][path] > 0
==>
var
  packet : packet_t;
  stored : stored_t;
begin
  packet := travel[p][path][0];
  for i : depth_slot_t do
    if i + 1 < travel_count[p][path] then
      travel[p][path][i] := travel[p][path][i + 1];
    end;
  end;
  travel_count[p][path] := travel_count[p][path] - 1;
  undefine travel[p][path][travel_count[p][path]];

  if packet.mine then
    stored.port := p;
    stored.rank := packet.rank;
    stored.epoch := packet.epoch;
    if path = ONCHIP then
      list[list_count] := stored;
      list_count := list_count + 1;
      list_epoch := packet.epoch;
    else
      spilled[spilled_count] := stored;
      spilled_count := spilled_count + 1;
    end;
  end;

  -- count the finish against the fence of its path
  if fence[p][path] > 0 then
    fence[p][path] := fence[p][path] - 1;
  end;
end;
end;
end;

-- egress takes the head of the on-chip list, which carries the list's epoch register
rule "dequeue"
  list_count > 0 & list_epoch = 0
==>
var
  packet : stored_t;
begin
  packet := list[0];
  take_list();
  if list_count = 0 then
    undefine list_epoch;
  end;
  receive(packet);
end;

rule "read spill"
  spilled_count > 0 & spilled[0].epoch = 0
==>
var
  packet : stored_t;
begin
  packet := spilled[0];
  take_spilled();
  receive(packet);
end;

-- egress moves on when neither head carries its epoch
rule "next epoch"
  (list_count > 0 | spilled_count > 0)
  & !(list_count > 0 & list_epoch = 0)
  & !(spilled_count > 0 & spilled[0].epoch = 0)
==>
begin
  step(decided.epoch);
  for p : port_t do
    step(entry[p].epoch);
    for path : path_t do
      for i : depth_slot_t do
        if i < travel_count[p][path] & travel[p][path][i].mine then
          step(travel[p][path][i].epoch);
        end;
      end;
    end;
  end;
  for i : held_slot_t do
    if i < list_count then
      step(list[i].epoch);
    end;
    if i < spilled_count then
      step(spilled[i].epoch);
    end;
  end;
  if list_count > 0 then
    step(list_epoch);
  end;
end;

invariant "list holds one epoch"
  forall i : held_slot_t do
    i < list_count -> list[i].epoch = list_epoch
  end;

invariant "no packet behind the egress epoch"
  (forall i : held_slot_t do
    (i < list_count -> list[i].epoch >= 0)
    & (i < spilled_count -> spilled[i].epoch >= 0)
  end)
  & (forall p : port_t do forall path : path_t do forall i : depth_slot_t do
    (i < travel_count[p][path] & travel[p][path][i].mine) -> travel[p][path][i].epoch >= 0
  end end end);

liveness "drain"
  list_count = 0 & spilled_count = 0
  & forall p : port_t do forall path : path_t do travel_count[p][path] = 0 end end;
