-- Link manager pipeline

const
  QUEUES : 2;
  CELLS : 4;
  PORTS : 2;
  WRITE_DEPTH : 2;

type
  queue_t : 0..QUEUES-1;
  pop_t : 0..QUEUES;
  cell_t : 0..CELLS-1;
  count_t : 0..CELLS;
  slot_t : 0..CELLS-1;
  port_t : 0..PORTS-1;
  size_t : 1..2;
  write_slot_t : 0..WRITE_DEPTH-1;
  write_count_t : 0..WRITE_DEPTH;
  owner_count_t : 0..2;

  -- cell metadata: eop low, eop, eop with abort
  meta_t : enum { MIDDLE, LAST, ABORTED };

  event_t : enum { NOTHING, SINGLE, FIRST, SECOND, APPEND, TRUNCATE };
  stage_t : enum { IDLE, OPEN, CHAINED };

  link_t : record
    id : cell_t;
    meta : meta_t;
  end;

  request_t : record
    append : boolean;
    prev : cell_t;
    link : link_t;
    tail : cell_t;
    cells : size_t;
    queue : queue_t;
  end;

  port_state_t : record
    stage : stage_t;
    queue : queue_t;
    first : cell_t;
    last : cell_t;
  end;

var
  -- queue registers
  head : array [queue_t] of cell_t;
  head_meta : array [queue_t] of meta_t;
  tail : array [queue_t] of cell_t;
  count : array [queue_t] of count_t;
  start_of_packet : array [queue_t] of boolean;

  next_table : array [cell_t] of link_t;

  -- pop stage register
  popped : boolean;
  popped_queue : queue_t;
  popped_last : boolean;
  read_data : link_t;

  writes : array [write_slot_t] of request_t;
  write_count : write_count_t;

  free_list : array [slot_t] of cell_t;
  free_count : count_t;

  -- popped cells whose bank reads have not all issued
  flight : array [slot_t] of cell_t;
  flight_count : count_t;

  ports : array [port_t] of port_state_t;

  -- reference queues
  expected : array [queue_t] of array [slot_t] of cell_t;
  expected_count : array [queue_t] of count_t;
  cell_meta : array [cell_t] of meta_t;
  cell_first : array [cell_t] of boolean;

-- copy a link that may be stale
procedure copy_link(var target : link_t; var source : link_t);
begin
  if isundefined(source.id) then
    undefine target;
  else
    target := source;
  end;
end;

-- write a head that may be stale
procedure load_head(q : queue_t; var source : link_t);
begin
  if isundefined(source.id) then
    undefine head[q];
    undefine head_meta[q];
  else
    head[q] := source.id;
    head_meta[q] := source.meta;
  end;
end;

-- take the oldest free cell
procedure take_free(var id : cell_t);
begin
  id := free_list[0];
  for i : slot_t do
    if i + 1 < free_count then
      free_list[i] := free_list[i + 1];
    end;
  end;
  free_count := free_count - 1;
  undefine free_list[free_count];
end;

procedure push_write(request : request_t);
begin
  writes[write_count] := request;
  write_count := write_count + 1;
end;

procedure push_expected(q : queue_t; id : cell_t);
begin
  expected[q][expected_count[q]] := id;
  expected_count[q] := expected_count[q] + 1;
end;

function event_enabled(p : port_t; event : event_t; dest : queue_t) : boolean;
var
  room : boolean;
begin
  room := write_count < WRITE_DEPTH;
  switch event
  case NOTHING:
    return p = 0 & dest = 0;
  case SINGLE:
    return ports[p].stage = IDLE & free_count > 0 & room;
  case FIRST:
    return ports[p].stage = IDLE & free_count > 0;
  case SECOND:
    return dest = 0 & ports[p].stage = OPEN & free_count > 0 & room;
  case APPEND:
    return dest = 0 & ports[p].stage = CHAINED & room;
  case TRUNCATE:
    return dest = 0 & ports[p].stage = OPEN & free_count = 0 & room;
  end;
  return false;
end;

-- count the owners of every cell
function owners_ok() : boolean;
var
  seen : array [cell_t] of owner_count_t;
  request : request_t;
  cursor : cell_t;
begin
  for c : cell_t do
    seen[c] := 0;
  end;

  for i : slot_t do
    if i < free_count then
      if seen[free_list[i]] = 2 then return false; end;
      seen[free_list[i]] := seen[free_list[i]] + 1;
    end;
    if i < flight_count then
      if seen[flight[i]] = 2 then return false; end;
      seen[flight[i]] := seen[flight[i]] + 1;
    end;
  end;

  for p : port_t do
    if ports[p].stage != IDLE then
      if seen[ports[p].first] = 2 then return false; end;
      seen[ports[p].first] := seen[ports[p].first] + 1;
    end;
    if ports[p].stage = CHAINED then
      if seen[ports[p].last] = 2 then return false; end;
      seen[ports[p].last] := seen[ports[p].last] + 1;
    end;
  end;

  -- count appends only, a chain write names cells that a port or an append still holds
  for w : write_slot_t do
    if w < write_count & writes[w].append then
      request := writes[w];
      if seen[request.link.id] = 2 then return false; end;
      seen[request.link.id] := seen[request.link.id] + 1;
      if request.cells = 2 then
        if seen[request.tail] = 2 then return false; end;
        seen[request.tail] := seen[request.tail] + 1;
      end;
    end;
  end;

  for q : queue_t do
    for i : slot_t do
      if i < expected_count[q] then
        cursor := expected[q][i];
        if seen[cursor] = 2 then return false; end;
        seen[cursor] := seen[cursor] + 1;
      end;
    end;
  end;

  for c : cell_t do
    if seen[c] != 1 then return false; end;
  end;
  return true;
end;

-- walk each list from its head and compare it with the reference queue
function lists_ok() : boolean;
var
  cursor : cell_t;
begin
  for q : queue_t do
    if count[q] != expected_count[q] then return false; end;
    if count[q] > 0 then
      if popped & popped_queue = q & !popped_last then
        if isundefined(read_data.id) then return false; end;
        cursor := read_data.id;
      else
        if isundefined(head[q]) then return false; end;
        cursor := head[q];
      end;
      for i : slot_t do
        if i < count[q] then
          if cursor != expected[q][i] then return false; end;
          if i + 1 < count[q] then
            if isundefined(next_table[cursor].id) then return false; end;
            cursor := next_table[cursor].id;
          elsif isundefined(tail[q]) then
            return false;
          elsif cursor != tail[q] then
            return false;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

startstate "reset"
begin
  for q : queue_t do
    undefine head[q];
    undefine head_meta[q];
    undefine tail[q];
    count[q] := 0;
    start_of_packet[q] := true;
    undefine expected[q];
    expected_count[q] := 0;
  end;

  -- the table is never cleared, so every entry starts stale
  undefine next_table;

  popped := false;
  undefine popped_queue;
  undefine popped_last;
  undefine read_data;

  undefine writes;
  write_count := 0;

  -- the reset counter hands out the ids in order before the FIFO is read
  for i : slot_t do
    free_list[i] := i;
  end;
  free_count := CELLS;

  undefine flight;
  flight_count := 0;

  for p : port_t do
    ports[p].stage := IDLE;
    undefine ports[p].queue;
    undefine ports[p].first;
    undefine ports[p].last;
  end;

  undefine cell_meta;
  undefine cell_first;
end;

-- one clk_core cycle: at most one pop, one port event and one release
ruleset pop_queue : pop_t do
ruleset port : port_t do
ruleset event : event_t do
ruleset dest : queue_t do
ruleset release : boolean do
rule "cycle"
  event_enabled(port, event, dest) & (release -> flight_count > 0)
==>
var
  q : queue_t;
  bypass : boolean;
  took : boolean;
  last : boolean;
  pop_id : cell_t;
  pop_meta : meta_t;
  new_read : link_t;
  loaded : array [queue_t] of boolean;
  request : request_t;
  id : cell_t;
begin
  took := false;
  for i : queue_t do
    loaded[i] := false;
  end;

  -- pop and read the next table
  if pop_queue < QUEUES then
    q := pop_queue;
    bypass := popped & popped_queue = q & !popped_last;
    if count[q] = 0 then
      assert expected_count[q] = 0 "pop misses a visible packet";
    else
      if bypass then
        assert !isundefined(read_data.id) "pop takes a stale head";
        pop_id := read_data.id;
        pop_meta := read_data.meta;
      else
        assert !isundefined(head[q]) "pop takes a stale head";
        pop_id := head[q];
        pop_meta := head_meta[q];
      end;
      assert expected_count[q] > 0 "pop takes a cell that was never appended";
      assert pop_id = expected[q][0] "pop breaks packet order";
      assert pop_meta = cell_meta[pop_id] "pop returns the wrong metadata";
      assert start_of_packet[q] = cell_first[pop_id] "pop marks the start of packet wrongly";

      took := true;
      last := count[q] = 1;
      copy_link(new_read, next_table[pop_id]);
      count[q] := count[q] - 1;
      start_of_packet[q] := pop_meta != MIDDLE;

      for i : slot_t do
        if i + 1 < expected_count[q] then
          expected[q][i] := expected[q][i + 1];
        end;
      end;
      expected_count[q] := expected_count[q] - 1;
      undefine expected[q][expected_count[q]];
      undefine cell_meta[pop_id];
      undefine cell_first[pop_id];
    end;
  end;

  -- retire the oldest write, an append sees the count after this cycle's pop
  if write_count > 0 then
    request := writes[0];
    if request.append then
      if count[request.queue] = 0 then
        head[request.queue] := request.link.id;
        head_meta[request.queue] := request.link.meta;
        loaded[request.queue] := true;
      else
        assert !(took & tail[request.queue] = pop_id) "next table read and written at one address";
        next_table[tail[request.queue]] := request.link;
      end;
      tail[request.queue] := request.tail;
      count[request.queue] := count[request.queue] + request.cells;
      push_expected(request.queue, request.link.id);
      if request.cells = 2 then
        push_expected(request.queue, request.tail);
      end;
    else
      assert !(took & request.prev = pop_id) "next table read and written at one address";
      next_table[request.prev] := request.link;
    end;
    for w : write_slot_t do
      if w + 1 < write_count then
        writes[w] := writes[w + 1];
      end;
    end;
    write_count := write_count - 1;
    undefine writes[write_count];
  end;

  -- write back the head of the previous pop, unless it took the last cell or an append loaded the head
  if popped & !popped_last & !loaded[popped_queue] then
    load_head(popped_queue, read_data);
  end;

  -- load the pop stage register
  if took then
    popped := true;
    popped_queue := q;
    popped_last := last;
    read_data := new_read;

    -- Mark the popped cell's entry stale. The hardware keeps the old link, and any later use of it is an error.
    undefine next_table[pop_id];
  else
    popped := false;
    undefine popped_queue;
    undefine popped_last;
    undefine read_data;
  end;

  -- serve the port event
  switch event
  case NOTHING:
  case SINGLE:
    take_free(id);
    cell_meta[id] := LAST;
    cell_first[id] := true;
    request.append := true;
    undefine request.prev;
    request.link.id := id;
    request.link.meta := LAST;
    request.tail := id;
    request.cells := 1;
    request.queue := dest;
    push_write(request);
  case FIRST:
    take_free(id);
    cell_meta[id] := MIDDLE;
    cell_first[id] := true;
    ports[port].stage := OPEN;
    ports[port].queue := dest;
    ports[port].first := id;
  case SECOND:
    take_free(id);
    cell_meta[id] := LAST;
    cell_first[id] := false;
    request.append := false;
    request.prev := ports[port].first;
    request.link.id := id;
    request.link.meta := LAST;
    undefine request.tail;
    undefine request.cells;
    undefine request.queue;
    push_write(request);
    ports[port].stage := CHAINED;
    ports[port].last := id;
  case APPEND:
    request.append := true;
    undefine request.prev;
    request.link.id := ports[port].first;
    request.link.meta := MIDDLE;
    request.tail := ports[port].last;
    request.cells := 2;
    request.queue := ports[port].queue;
    push_write(request);
    ports[port].stage := IDLE;
    undefine ports[port].queue;
    undefine ports[port].first;
    undefine ports[port].last;
  case TRUNCATE:
    -- no free id for the second cell, so the first goes alone with abort
    cell_meta[ports[port].first] := ABORTED;
    request.append := true;
    undefine request.prev;
    request.link.id := ports[port].first;
    request.link.meta := ABORTED;
    request.tail := ports[port].first;
    request.cells := 1;
    request.queue := ports[port].queue;
    push_write(request);
    ports[port].stage := IDLE;
    undefine ports[port].queue;
    undefine ports[port].first;
  end;

  -- release the oldest cell in flight
  if release then
    free_list[free_count] := flight[0];
    free_count := free_count + 1;
    for i : slot_t do
      if i + 1 < flight_count then
        flight[i] := flight[i + 1];
      end;
    end;
    flight_count := flight_count - 1;
    undefine flight[flight_count];
  end;

  if took then
    flight[flight_count] := pop_id;
    flight_count := flight_count + 1;
  end;

  -- undefine the registers of empty queues
  for i : queue_t do
    if count[i] = 0 then
      undefine head[i];
      undefine head_meta[i];
      undefine tail[i];
    end;
  end;
end;
end;
end;
end;
end;
end;

invariant "ownership"
  owners_ok();

invariant "queue lists"
  lists_ok();

-- one link request and one retire a cycle, so link_ready never falls
invariant "one write pending"
  write_count <= 1;

liveness "drain"
  free_count = CELLS;
