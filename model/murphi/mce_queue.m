-- Queue, credit, refill and activate messages between the top and one partition
--
-- Every message is an action of its own, so all orders of delivery are
-- explored. Timing is left out on purpose. The pipeline model (mce_issue.m)
-- covers it, together with the age matrix, refresh and the timers. Sync
-- freeze, configuration and reset are in neither model.
--
-- The one ordering that we take from the pipeline is that a pop credit
-- reaches the mapper only after the SRAM has read the entry. The partition
-- loads q_pop_valid on the same edge as q_rd_en, so the top must not use the
-- credit on the next edge, which is the edge on which the SRAM reads.
--
-- seq_hold is kept as a level that reaches the mapper late. The mapper may
-- write at most HOLD_LATE entries after the level rises and before it sees it.

const
  BANKS: 2;
  EPB: 2;
  MAX_LIVE: 3;
  STAGE_DEPTH: 2;
  SEQ_HOLD: 3;
  HOLD_LATE: 1;

type
  Bank: 0..BANKS-1;
  Slot: 0..EPB-1;
  Count: 0..EPB;
  Id: 0..MAX_LIVE-1;
  LiveCount: 0..MAX_LIVE;
  Row: 0..1;
  Trail: 1..SEQ_HOLD;
  ActMessage: enum { ACT_NONE, ACT_REQUEST, ACT_GRANT, ACT_DENY };
  RefillStage: enum { REFILL_IDLE, REFILL_READ, REFILL_DATA };

  -- Requests are kept oldest first, so an index is also the arrival rank.
  -- The trail is the stamp distance from a request to the partition's push
  -- count, saturated at SEQ_HOLD, and is known once its push notice is in.
  Request: record
    bank: Bank;
    row: Row;
    trail: Trail;
  end;

  -- One refill per bank at most, so reads, data and pop credits of
  -- different banks are free to pass each other here.
  Refill: record
    stage: RefillStage;
    slot: Slot;
    id: Id;
  end;

var
  request: array [Id] of Request;
  live: LiveCount;

  -- mapper, whose staging FIFO always holds the youngest requests
  stage_count: 0..STAGE_DEPTH;
  credit: array [Bank] of Count;
  write_pointer: array [Bank] of Slot;
  hold_seen: boolean;
  late_writes: 0..HOLD_LATE;

  -- queue SRAM
  entry: array [Bank] of array [Slot] of Id;

  -- messages in flight
  push: array [0..MAX_LIVE-1] of Bank;
  push_count: LiveCount;
  refill: array [Bank] of Refill;
  pop: array [Bank] of Count;
  act_message: ActMessage;

  -- partition
  occupancy: array [Bank] of Count;
  read_pointer: array [Bank] of Slot;
  refill_in_flight: array [Bank] of boolean;
  head: array [Bank] of Id;
  next: array [Bank] of Id;
  bank_open: array [Bank] of boolean;
  open_row: array [Bank] of Row;
  act_pending: boolean;
  act_bank: Bank;

-- Counting helpers

function place_count(id: Id): 0..MAX_LIVE * 4;
var n: 0..MAX_LIVE * 4;
begin
  n := 0;
  if id < live & id >= live - stage_count then n := n + 1; end;
  for b: Bank do
    for s: Slot do
      if !isundefined(entry[b][s]) & entry[b][s] = id then n := n + 1; end;
    end;
    if !isundefined(head[b]) & head[b] = id then n := n + 1; end;
    if !isundefined(next[b]) & next[b] = id then n := n + 1; end;
  end;
  for b: Bank do
    if refill[b].stage = REFILL_DATA & refill[b].id = id then n := n + 1; end;
  end;
  return n;
end;

function valid_entries(b: Bank): Count;
var n: Count;
begin
  n := 0;
  for s: Slot do
    if !isundefined(entry[b][s]) then n := n + 1; end;
  end;
  return n;
end;

function pushes_for(b: Bank): LiveCount;
var n: LiveCount;
begin
  n := 0;
  for i := 0 to MAX_LIVE-1 do
    if i < push_count & push[i] = b then n := n + 1; end;
  end;
  return n;
end;

function older_in_bank(b: Bank; id: Id): boolean;
begin
  return exists other: Id do
    other < id & request[other].bank = b
  end;
end;

-- seq_hold as the partition drives it
function hold_level(): boolean;
var oldest: LiveCount;
begin
  oldest := MAX_LIVE;
  for b: Bank do
    if !isundefined(head[b]) then
      if head[b] < oldest then
        oldest := head[b];
      end;
    end;
  end;
  return oldest < MAX_LIVE & request[oldest].trail >= SEQ_HOLD;
end;

-- Retirement renumbers every younger request down by one

procedure renumber(var x: Id; gone: Id);
begin
  if !isundefined(x) then
    if x > gone then x := x - 1; end;
  end;
end;

procedure retire(gone: Id);
begin
  for i := 0 to MAX_LIVE-2 do
    if i >= gone & i + 1 < live then
      request[i] := request[i + 1];
    end;
  end;
  undefine request[live - 1];
  live := live - 1;

  for b: Bank do
    for s: Slot do
      renumber(entry[b][s], gone);
    end;
    renumber(head[b], gone);
    renumber(next[b], gone);
    renumber(refill[b].id, gone);
  end;
end;

-- Reset state

startstate
begin
  undefine request;
  live := 0;

  stage_count := 0;
  for b: Bank do
    credit[b] := EPB;
    write_pointer[b] := 0;
    occupancy[b] := 0;
    read_pointer[b] := 0;
    refill_in_flight[b] := false;
    bank_open[b] := false;
    undefine open_row[b];
    undefine head[b];
    undefine next[b];
    for s: Slot do
      undefine entry[b][s];
    end;
    refill[b].stage := REFILL_IDLE;
    undefine refill[b].slot;
    undefine refill[b].id;
    pop[b] := 0;
  end;
  hold_seen := false;
  late_writes := 0;

  undefine push;
  push_count := 0;
  act_message := ACT_NONE;
  act_pending := false;
  undefine act_bank;
end;

-- Request stream into the staging FIFO

ruleset b: Bank; r: Row do
  rule "accept request"
    live < MAX_LIVE & stage_count < STAGE_DEPTH
  ==>
  begin
    request[live].bank := b;
    request[live].row := r;
    live := live + 1;
    stage_count := stage_count + 1;
  end;
end;

-- Mapper writes the SRAM and sends the push notice

rule "write queue entry"
  stage_count > 0
  & credit[request[live - stage_count].bank] > 0
  & !hold_seen
  & !(hold_level() & late_writes = HOLD_LATE)
==>
var id: Id;
var b: Bank;
begin
  id := live - stage_count;
  b := request[id].bank;
  stage_count := stage_count - 1;

  if !isundefined(entry[b][write_pointer[b]]) then
    error "queue entry overwritten before it was read";
  end;
  entry[b][write_pointer[b]] := id;
  write_pointer[b] := (write_pointer[b] + 1) % EPB;
  credit[b] := credit[b] - 1;

  if hold_level() then
    late_writes := late_writes + 1;
  end;

  push[push_count] := b;
  push_count := push_count + 1;
end;

rule "seq_hold reaches mapper"
  hold_seen != hold_level()
==>
begin
  hold_seen := hold_level();
  late_writes := 0;
end;

-- Partition counts the push notice

rule "push notice"
  push_count > 0
==>
var b: Bank;
var id: Id;
begin
  b := push[0];
  if occupancy[b] = EPB then
    error "push notice to a bank with a full queue";
  end;
  occupancy[b] := occupancy[b] + 1;

  -- the notice belongs to the oldest request still without a trail
  id := 0;
  while !isundefined(request[id].trail) do
    if request[id].trail < SEQ_HOLD then
      request[id].trail := request[id].trail + 1;
    end;
    id := id + 1;
  end;
  request[id].trail := 1;

  for i := 1 to MAX_LIVE-1 do
    if i < push_count then push[i - 1] := push[i]; end;
  end;
  undefine push[push_count - 1];
  push_count := push_count - 1;
end;

-- Refill: pick, SRAM read, pop credit, head or next write

ruleset b: Bank do
  rule "refill pick"
    occupancy[b] > 0 & !refill_in_flight[b]
    & (isundefined(head[b]) | isundefined(next[b]))
  ==>
  begin
    refill_in_flight[b] := true;
    occupancy[b] := occupancy[b] - 1;
    refill[b].stage := REFILL_READ;
    refill[b].slot := read_pointer[b];
    read_pointer[b] := (read_pointer[b] + 1) % EPB;
  end;
end;

ruleset b: Bank do
  rule "queue SRAM read"
    refill[b].stage = REFILL_READ
  ==>
  var s: Slot;
  begin
    s := refill[b].slot;
    if isundefined(entry[b][s]) then
      error "read of an empty queue entry";
    end;
    refill[b].stage := REFILL_DATA;
    refill[b].id := entry[b][s];
    undefine refill[b].slot;
    undefine entry[b][s];
    pop[b] := pop[b] + 1;
  end;

  rule "pop credit"
    pop[b] > 0
  ==>
  begin
    if credit[b] = EPB then
      error "pop credit to a bank that holds every credit";
    end;
    credit[b] := credit[b] + 1;
    pop[b] := pop[b] - 1;
  end;

  rule "refill lands"
    refill[b].stage = REFILL_DATA
  ==>
  begin
    if !refill_in_flight[b] then
      error "refill data for a bank with no refill in flight";
    end;
    if isundefined(head[b]) then
      head[b] := refill[b].id;
    elsif isundefined(next[b]) then
      next[b] := refill[b].id;
    else
      error "refill data for a bank with head and next full";
    end;
    refill_in_flight[b] := false;
    refill[b].stage := REFILL_IDLE;
    undefine refill[b].id;
  end;
end;

-- Column and row commands

ruleset b: Bank do
  rule "column command"
    !isundefined(head[b]) & bank_open[b] & open_row[b] = request[head[b]].row
  ==>
  var id: Id;
  begin
    id := head[b];
    assert !older_in_bank(b, id) "per-bank order";
    if isundefined(next[b]) then
      undefine head[b];
    else
      head[b] := next[b];
      undefine next[b];
    end;
    retire(id);
  end;

  rule "precharge"
    !isundefined(head[b]) & bank_open[b] & open_row[b] != request[head[b]].row
  ==>
  begin
    bank_open[b] := false;
    undefine open_row[b];
  end;

  rule "raise act_req"
    !act_pending & !isundefined(head[b]) & !bank_open[b]
  ==>
  begin
    act_pending := true;
    act_bank := b;
    act_message := ACT_REQUEST;
  end;
end;

-- Power arbiter answers

ruleset granted: boolean do
  rule "arbiter"
    act_message = ACT_REQUEST
  ==>
  begin
    act_message := granted ? ACT_GRANT : ACT_DENY;
  end;
end;

rule "act_grant"
  act_message = ACT_GRANT
==>
begin
  if !act_pending then
    error "act_grant with no activate request";
  end;
  if bank_open[act_bank] then
    error "ACT to an open bank";
  end;
  bank_open[act_bank] := true;
  open_row[act_bank] := request[head[act_bank]].row;
  act_pending := false;
  undefine act_bank;
  act_message := ACT_NONE;
end;

rule "denied ACT raised again"
  act_message = ACT_DENY
==>
begin
  act_message := ACT_REQUEST;
end;

-- Properties

invariant "each live request in exactly one place"
  forall id: Id do
    id < live ? place_count(id) = 1 : place_count(id) = 0
  end;

invariant "credits match free entries"
  forall b: Bank do
    credit[b] + valid_entries(b) + pop[b] = EPB
  end;

invariant "occupancy matches the queue"
  forall b: Bank do
    occupancy[b] + pushes_for(b) + (refill[b].stage = REFILL_READ ? 1 : 0)
      = valid_entries(b)
  end;

invariant "refill in flight bit matches the pipeline"
  forall b: Bank do
    refill_in_flight[b] = (refill[b].stage != REFILL_IDLE)
  end;

invariant "head filled before next"
  forall b: Bank do
    isundefined(head[b]) -> isundefined(next[b])
  end;

liveness "every request issues"
  live = 0;

cover "one bank holds head and next, the other a head"
  exists b: Bank do
    !isundefined(next[b]) & !isundefined(head[1 - b])
  end;

cover "ACT denied"
  act_message = ACT_DENY;

cover "seq_hold seen by the mapper"
  hold_seen;
