-- Issue pipeline of one channel partition, one rule firing per core edge
--
-- Scaled down to two banks, two queue entries per bank, three requests in
-- flight, 4-bit stamps, 2-bit epochs and a hold limit of 4 edges. Reads
-- only, so tWTR and tWR are out, and so are tRAS, tRC, tFAW, configuration,
-- the div_sync window and reset. The arbiter grants or denies at will, so
-- it can also starve a row miss for good, as a zero act_budget does.
--
-- This run raises no refresh. Refresh with the hold limit did not finish in
-- ten minutes, so the run mce_issue_refresh in variants.txt raises refresh
-- and leaves out the freeze. There is no liveness property here either,
-- because the rumur liveness pass over this state space did not finish in
-- 15 minutes. The run mce_issue_liveness adds it with two requests in
-- flight. The FCFS assertion still catches a column slot that goes unused
-- while a head is ready, and a bounded count of held edges stands in for
-- progress of the mapper under a starved head.
--
-- Stamps are kept relative to the mapper's counter (age is counter minus
-- stamp, modulo STAMPS), and epochs relative to the partition's epoch count
-- (true distance, kept up to the first value that aliases). Every stamp and
-- epoch rule in the partition depends only on differences, so this is exact
-- and keeps the free-running counters out of the state. Requests are kept
-- oldest first, so the true arrival order is the index, and the checks
-- compare the tables against it.

const
  BANKS: 2;
  EPB: 2;
  MAX_LIVE: 3;
  STAMPS: 16;
  SEQ_HOLD: 4;
  HOLD_LATENCY: 2;
  HOLD_LIMIT: 4;
  EPOCHS: 4;
  EPOCH_SPAN: 2;

  -- Longest run of held edges at the mapper while no head holds the
  -- epoch that a freeze would alias
  MAX_HELD: 7;

  -- tRP, tRRD and tRFC sit one cycle over the row period and tCCD at two
  -- column periods, so a timer that runs out early shows at the ports.
  T_RCD: 4;
  T_RP: 5;
  T_RTP: 6;
  T_CCD: 4;
  T_RRD: 5;
  T_RFC: 5;

type
  Bank: 0..BANKS-1;
  Id: 0..MAX_LIVE-1;
  LiveCount: 0..MAX_LIVE;
  Row: 0..1;
  Stamp: 0..STAMPS-1;
  EpochAge: 0..EPOCH_SPAN;
  Phase: 0..3;
  QueueCount: 0..EPB;
  RowOp: enum { ROW_NONE, ROW_PRE, ROW_PREA, ROW_REF };
  RefreshState: enum { REFRESH_IDLE, REFRESH_DUE, REFRESH_CLOSING };

  Request: record
    bank: Bank;
    row: Row;
    age: Stamp;
    epoch: EpochAge;
  end;

  Head: record
    id: Id;
    fresh: 0..1;
  end;

  Refill: record
    stage: 0..3;
    id: Id;
  end;

  PortBank: record
    open: boolean;
    row: Row;
    since_act: 0..T_RCD;
    since_read: 0..T_RTP;
    since_pre: 0..T_RP;
  end;

var
  phase: Phase;
  request: array [Id] of Request;
  live: LiveCount;

  -- mapper and queue SRAM
  queue: array [Bank] of array [0..EPB-1] of Id;
  queue_count: array [Bank] of QueueCount;
  push_pending: boolean;
  push_bank: Bank;
  hold_pipe: array [1..HOLD_LATENCY] of boolean;

  -- hold limit, behind marks and the epoch count on both sides
  hold_cycles: 0..HOLD_LIMIT-1;
  behind: array [Bank] of boolean;
  behind_age: Stamp;
  mapper_run: 0..HOLD_LIMIT-1;
  mapper_ending: boolean;
  mapper_lag: 0..1;
  held_edges: 0..MAX_HELD;

  -- refill
  occupancy: array [Bank] of QueueCount;
  refill: array [Bank] of Refill;
  pick_first: Bank;

  -- heads, next entries and the age matrix
  head: array [Bank] of Head;
  next: array [Bank] of Id;
  older: array [Bank] of array [Bank] of boolean;

  -- bank and channel state as the partition sees it
  bank_open: array [Bank] of boolean;
  open_row: array [Bank] of Row;
  rcd_wait: array [Bank] of 0..T_RCD + 4;
  rtp_wait: array [Bank] of 0..T_RTP + 1;
  rp_wait: array [Bank] of 0..T_RP + 4;
  ccd_wait: 0..T_CCD + 1;
  rrd_wait: 0..T_RRD + 4;
  rfc_wait: 0..T_RFC + 4;
  refresh: RefreshState;
  due_age: 0..1;

  -- registered ready vectors
  col_ready: array [Bank] of boolean;
  act_ready: array [Bank] of boolean;
  pre_ready: array [Bank] of boolean;
  prea_ready: boolean;
  ref_ready: boolean;

  -- column staging and the row slot in flight
  col_bank: Bank;
  col_row: Row;
  act_bank: Bank;
  act_row: Row;
  act_granted: boolean;
  row_op: RowOp;
  row_bank: Bank;

  -- command ports as the DRAM die sees them
  port: array [Bank] of PortBank;
  since_col: 0..T_CCD;
  since_act_any: 0..T_RRD;
  since_ref: 0..T_RFC;

  -- seen once, for cover
  two_heads_written: boolean;

-- Entry compare as the partition does it: x older than y, by epoch first
function stamp_older(x: Id; y: Id): boolean;
var distance: Stamp;
var epoch_distance: 0..EPOCHS-1;
begin
  epoch_distance := (request[x].epoch - request[y].epoch + EPOCHS) % EPOCHS;
  if epoch_distance != 0 then
    return epoch_distance < EPOCHS / 2;
  end;
  distance := (request[x].age - request[y].age + STAMPS) % STAMPS;
  return distance >= 1 & distance < STAMPS / 2;
end;

function head_valid(b: Bank): boolean;
begin
  return !isundefined(head[b].id);
end;

function head_hit(b: Bank): boolean;
begin
  return head_valid(b) & bank_open[b] & open_row[b] = request[head[b].id].row;
end;

function place_count(id: Id): 0..MAX_LIVE * 4;
var n: 0..MAX_LIVE * 4;
begin
  n := 0;
  for b: Bank do
    for k := 0 to EPB-1 do
      if k < queue_count[b] & queue[b][k] = id then n := n + 1; end;
    end;
    if refill[b].stage != 0 & refill[b].id = id then n := n + 1; end;
    if head_valid(b) & head[b].id = id then n := n + 1; end;
    if !isundefined(next[b]) & next[b] = id then n := n + 1; end;
  end;
  return n;
end;

function in_bank_older(b: Bank; id: Id): boolean;
begin
  return exists other: Id do
    other < id & request[other].bank = b
  end;
end;

function head_current(b: Bank): boolean;
begin
  return head_valid(b) & request[head[b].id].epoch = 0;
end;

function queued(b: Bank): boolean;
begin
  return occupancy[b] > 0 | refill[b].stage != 0;
end;

-- The mirror in the partition trails the mapper's counter by the push
-- notice in flight.
function mirror_lag(): 0..1;
begin
  return push_pending ? 1 : 0;
end;

function hold_level(): boolean;
var reached: boolean;
var late: boolean;
begin
  reached := exists b: Bank do
    head_current(b)
      & (request[head[b].id].age - mirror_lag() + STAMPS) % STAMPS >= SEQ_HOLD
  end;
  late := (exists b: Bank do behind[b] end)
    & (behind_age - mirror_lag() + STAMPS) % STAMPS >= SEQ_HOLD;
  return reached | late;
end;

function alias_head(): boolean;
begin
  return exists b: Bank do
    head_valid(b) & request[head[b].id].epoch = EPOCH_SPAN - 1
  end;
end;

function freeze_ok(): boolean;
begin
  return !alias_head()
    & !(exists b: Bank do !head_valid(b) & queued(b) end);
end;

function refresh_blocks(): boolean;
begin
  return refresh != REFRESH_IDLE;
end;

function any_open(): boolean;
begin
  return exists b: Bank do bank_open[b] end;
end;

-- Contract view of a head that may take column slot c, seen at edge c-1:
-- written at c-3 or before, its row open at the port for tRCD by c, tCCD
-- met at c, and no refresh due at c-3.
function contract_ready(b: Bank): boolean;
begin
  return head_valid(b)
    & head[b].fresh = 1
    & port[b].open & port[b].row = request[head[b].id].row
    & port[b].since_act + 2 >= T_RCD
    & since_col + 2 >= T_CCD
    & !(refresh != REFRESH_IDLE & due_age = 1);
end;

-- Ready vectors computed from the state before an edge

function col_ready_now(b: Bank): boolean;
begin
  return head_hit(b) & rcd_wait[b] <= 3 & ccd_wait <= 3 & !refresh_blocks();
end;

function act_ready_now(b: Bank): boolean;
begin
  return head_valid(b) & !bank_open[b]
    & (isundefined(act_bank) | act_bank != b)
    & rp_wait[b] <= 6 & rrd_wait <= 6 & rfc_wait <= 6;
end;

function pre_ready_now(b: Bank): boolean;
begin
  return head_valid(b) & bank_open[b] & !head_hit(b) & rtp_wait[b] <= 6;
end;

function prea_ready_now(): boolean;
begin
  return forall b: Bank do rtp_wait[b] <= 6 end;
end;

function ref_ready_now(): boolean;
begin
  return !any_open() & (forall b: Bank do rp_wait[b] <= 6 end);
end;

-- Port checks, then the DRAM state update

procedure port_column(b: Bank; r: Row);
begin
  if !port[b].open | port[b].row != r then
    error "column command to a bank that is not open on its row";
  end;
  if port[b].since_act < T_RCD then
    error "tRCD violated";
  end;
  if since_col < T_CCD then
    error "tCCD violated";
  end;
  port[b].since_read := 0;
  since_col := 0;
end;

procedure port_precharge(b: Bank);
begin
  if port[b].since_read < T_RTP then
    error "precharge inside tRTP of a read to the same bank";
  end;
  port[b].open := false;
  undefine port[b].row;
  port[b].since_pre := 0;
end;

procedure port_activate(b: Bank; r: Row);
begin
  if port[b].open then
    error "ACT to an open bank";
  end;
  if port[b].since_pre < T_RP then
    error "tRP violated";
  end;
  if since_act_any < T_RRD then
    error "tRRD violated";
  end;
  if since_ref < T_RFC then
    error "tRFC violated";
  end;
  port[b].open := true;
  port[b].row := r;
  port[b].since_act := 0;
  since_act_any := 0;
end;

procedure port_refresh();
begin
  for b: Bank do
    if port[b].open then
      error "REF with a bank open";
    end;
    if port[b].since_pre < T_RP then
      error "tRP violated before REF";
    end;
  end;
  since_ref := 0;
end;

procedure port_tick();
begin
  for b: Bank do
    if port[b].since_act < T_RCD then port[b].since_act := port[b].since_act + 1; end;
    if port[b].since_read < T_RTP then port[b].since_read := port[b].since_read + 1; end;
    if port[b].since_pre < T_RP then port[b].since_pre := port[b].since_pre + 1; end;
  end;
  if since_col < T_CCD then since_col := since_col + 1; end;
  if since_act_any < T_RRD then since_act_any := since_act_any + 1; end;
  if since_ref < T_RFC then since_ref := since_ref + 1; end;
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
    for k := 0 to EPB-1 do
      renumber(queue[b][k], gone);
    end;
    renumber(refill[b].id, gone);
    renumber(head[b].id, gone);
    renumber(next[b], gone);
  end;
end;

-- Reset state

startstate
begin
  phase := 0;
  undefine request;
  live := 0;

  undefine queue;
  undefine push_bank;
  push_pending := false;
  for i := 1 to HOLD_LATENCY do
    hold_pipe[i] := false;
  end;
  hold_cycles := 0;
  undefine behind_age;
  mapper_run := 0;
  mapper_ending := false;
  mapper_lag := 0;
  held_edges := 0;
  pick_first := 0;

  for b: Bank do
    queue_count[b] := 0;
    occupancy[b] := 0;
    refill[b].stage := 0;
    undefine refill[b].id;
    undefine head[b];
    undefine next[b];
    for j: Bank do
      older[b][j] := false;
    end;
    behind[b] := false;
    bank_open[b] := false;
    undefine open_row[b];
    rcd_wait[b] := 0;
    rtp_wait[b] := 0;
    rp_wait[b] := 0;
    col_ready[b] := false;
    act_ready[b] := false;
    pre_ready[b] := false;
    port[b].open := false;
    undefine port[b].row;
    port[b].since_act := T_RCD;
    port[b].since_read := T_RTP;
    port[b].since_pre := T_RP;
  end;
  ccd_wait := 0;
  rrd_wait := 0;
  rfc_wait := 0;
  refresh := REFRESH_IDLE;
  due_age := 0;
  prea_ready := false;
  ref_ready := false;

  undefine col_bank;
  undefine col_row;
  undefine act_bank;
  undefine act_row;
  undefine act_granted;
  row_op := ROW_NONE;
  undefine row_bank;

  since_col := T_CCD;
  since_act_any := T_RRD;
  since_ref := T_RFC;
  two_heads_written := false;
end;

-- One core edge. arrival 0 is none, else bank and row of a new request.
-- grant is the arbiter's answer on the edge where it decides.
-- due raises a refresh.

ruleset arrival: 0..2*BANKS; grant: boolean; due: boolean do
  rule "core edge"
    (arrival = 0 | (live < MAX_LIVE & !hold_pipe[HOLD_LATENCY]
      & queue_count[(arrival - 1) / 2] + (refill[(arrival - 1) / 2].stage = 1 ? 1 : 0) < EPB))
    & (!grant | (phase = 1 & !isundefined(act_bank)))
    & !due
  ==>
  var edge_phase: Phase;
  var next_col_ready: array [Bank] of boolean;
  var next_act_ready: array [Bank] of boolean;
  var next_pre_ready: array [Bank] of boolean;
  var next_prea_ready: boolean;
  var next_ref_ready: boolean;
  var next_hold: boolean;
  var expired: boolean;
  var freeze: boolean;
  var marks: array [Bank] of boolean;
  var was_current: array [Bank] of boolean;
  var any_behind: boolean;
  var mapper_step: boolean;
  var written_epoch: 0..2;
  var chosen: 0..BANKS;
  var expected: 0..BANKS;
  var row_choice: 0..BANKS;
  var written: array [Bank] of boolean;
  var promoted: array [Bank] of boolean;
  var landed: array [Bank] of boolean;
  var pickable: array [Bank] of boolean;
  var staged: Bank;
  var id: Id;
  var b: Bank;
  var picked: boolean;
  begin
    edge_phase := (phase + 1) % 4;

    -- Ready vectors from the state before this edge
    for j: Bank do
      next_col_ready[j] := col_ready_now(j);
      next_act_ready[j] := act_ready_now(j) & refresh = REFRESH_IDLE;
      next_pre_ready[j] := pre_ready_now(j) & refresh = REFRESH_IDLE;
    end;
    next_prea_ready := prea_ready_now();
    next_ref_ready := ref_ready_now();
    next_hold := hold_level();

    -- Hold limit and behind marks from the state before this edge
    expired := hold_pipe[1] & hold_cycles = HOLD_LIMIT - 1;
    freeze := expired & freeze_ok();
    any_behind := exists j: Bank do behind[j] end;
    for j: Bank do
      was_current[j] := head_current(j);
      marks[j] := push_pending & push_bank = j
        & ((head_valid(j) & !head_current(j)) | (!head_valid(j) & queued(j)));
    end;
    mapper_step := !hold_pipe[HOLD_LATENCY] & mapper_ending;
    if freeze & push_pending then
      error "no push reaches a freeze";
    end;
    for j: Bank do
      pickable[j] := occupancy[j] > 0 & refill[j].stage = 0
        & (!head_valid(j) | isundefined(next[j]));
    end;

    -- Commands leaving on this edge
    port_tick();
    undefine staged;
    if !isundefined(col_bank) then
      staged := col_bank;
      port_column(col_bank, col_row);
      undefine col_bank;
      undefine col_row;
    end;
    if edge_phase = 0 then
      if !isundefined(act_bank) & !isundefined(act_granted) then
        if act_granted then
          port_activate(act_bank, act_row);
        end;
      end;
      switch row_op
      case ROW_PRE:
        port_precharge(row_bank);
      case ROW_PREA:
        for j: Bank do
          port_precharge(j);
        end;
      case ROW_REF:
        port_refresh();
      else
      end;
      row_op := ROW_NONE;
      undefine row_bank;
    end;

    -- Timers count down
    for j: Bank do
      if rcd_wait[j] > 0 then rcd_wait[j] := rcd_wait[j] - 1; end;
      if rtp_wait[j] > 0 then rtp_wait[j] := rtp_wait[j] - 1; end;
      if rp_wait[j] > 0 then rp_wait[j] := rp_wait[j] - 1; end;
    end;
    if ccd_wait > 0 then ccd_wait := ccd_wait - 1; end;
    if rrd_wait > 0 then rrd_wait := rrd_wait - 1; end;
    if rfc_wait > 0 then rfc_wait := rfc_wait - 1; end;

    for j: Bank do
      written[j] := false;
      promoted[j] := false;
      landed[j] := false;
    end;

    -- Column select on odd edges, for the slot on the next edge
    if edge_phase = 1 | edge_phase = 3 then
      chosen := BANKS;
      for j: Bank do
        if col_ready[j]
           & !(exists k: Bank do k != j & col_ready[k] & older[k][j] end) then
          chosen := j;
        end;
      end;

      expected := BANKS;
      for j: Bank do
        if contract_ready(j) then
          if expected = BANKS then
            expected := j;
          elsif head[j].id < head[expected].id then
            expected := j;
          end;
        end;
      end;
      assert chosen = expected "FCFS over eligible heads";

      if chosen != BANKS then
        b := chosen;
        id := head[b].id;
        assert !(exists k: Bank do
                   col_ready[k] & head_valid(k) & head[k].id < id
                 end) "no column passes an older ready head";
        assert !in_bank_older(b, id) "per-bank order";
        col_bank := b;
        col_row := request[id].row;
        rtp_wait[b] := T_RTP + 1;
        ccd_wait := T_CCD + 1;
        promoted[b] := true;
      end;
    end;

    -- Grant loop: the arbiter answers at r-2, act_grant loads at r-1
    if edge_phase = 2 & !isundefined(act_bank) then
      act_granted := grant;
    end;
    if edge_phase = 3 & !isundefined(act_bank) then
      if act_granted then
        bank_open[act_bank] := true;
        open_row[act_bank] := act_row;
      end;
    end;

    -- Row decision on phase-0 edges, for the slot four edges later
    if edge_phase = 0 then
      if !isundefined(act_bank) then
        if act_granted | refresh != REFRESH_IDLE then
          undefine act_bank;
          undefine act_row;
        end;
        undefine act_granted;
      end;

      -- A denied ACT goes again ahead of anything else, and needs no new
      -- timing check because no other ACT can have left in between.
      if !isundefined(act_bank) then
        rcd_wait[act_bank] := T_RCD + 4;
        rrd_wait := T_RRD + 4;
      else
        if refresh != REFRESH_IDLE then
          -- A column staged on the edge before is not in the vector yet.
          if any_open() then
            if prea_ready & isundefined(staged) then
              row_op := ROW_PREA;
              refresh := REFRESH_CLOSING;
              for j: Bank do
                bank_open[j] := false;
                undefine open_row[j];
                rp_wait[j] := T_RP + 4;
              end;
            end;
          elsif ref_ready then
            row_op := ROW_REF;
            refresh := REFRESH_IDLE;
            due_age := 0;
            rfc_wait := T_RFC + 4;
          end;
        else
          row_choice := BANKS;
          for j: Bank do
            if (act_ready[j] | pre_ready[j]) & head_valid(j)
               & !(exists k: Bank do
                     k != j & (act_ready[k] | pre_ready[k]) & older[k][j]
                   end) then
              row_choice := j;
            end;
          end;
          for j: Bank do
            if (act_ready[j] | pre_ready[j]) & head_valid(j) & row_choice != BANKS then
              assert head[row_choice].id <= head[j].id "oldest head gets the row slot";
            end;
          end;
          if row_choice != BANKS then
            b := row_choice;
            if act_ready[b] then
              act_bank := b;
              act_row := request[head[b].id].row;
              rcd_wait[b] := T_RCD + 4;
              rrd_wait := T_RRD + 4;
            else
              row_op := ROW_PRE;
              row_bank := b;
              bank_open[b] := false;
              undefine open_row[b];
              rp_wait[b] := T_RP + 4;
            end;
          end;
        end;
      end;
    end;

    -- Refill lands three edges after its pick
    for j: Bank do
      if refill[j].stage = 3 then
        landed[j] := true;
      end;
    end;

    -- Head, next and promotion on the same edge
    for j: Bank do
      if promoted[j] then
        id := head[j].id;
        if isundefined(next[j]) then
          undefine head[j];
          if landed[j] then
            head[j].id := refill[j].id;
            written[j] := true;
          end;
        else
          head[j].id := next[j];
          written[j] := true;
          undefine next[j];
          if landed[j] then
            next[j] := refill[j].id;
          end;
        end;
        retire(id);
      elsif landed[j] then
        if !head_valid(j) then
          head[j].id := refill[j].id;
          written[j] := true;
        elsif isundefined(next[j]) then
          next[j] := refill[j].id;
        else
          error "refill data for a bank with head and next full";
        end;
      end;
      if landed[j] then
        refill[j].stage := 0;
        undefine refill[j].id;
      end;
    end;

    -- Age matrix rows of the heads written on this edge
    for j: Bank do
      if written[j] then
        head[j].fresh := 0;
        for k: Bank do
          if k != j then
            if head_valid(k) then
              older[j][k] := stamp_older(head[j].id, head[k].id);
              older[k][j] := stamp_older(head[k].id, head[j].id);
            else
              older[j][k] := false;
              older[k][j] := false;
            end;
          end;
        end;
      elsif head_valid(j) then
        head[j].fresh := 1;
      end;
    end;
    if exists j: Bank do exists k: Bank do
         j != k & promoted[j] & written[j] & landed[k] & written[k]
       end end then
      two_heads_written := true;
    end;

    -- Refill pipeline moves on, and one bank may be picked
    for j: Bank do
      if refill[j].stage = 1 | refill[j].stage = 2 then
        refill[j].stage := refill[j].stage + 1;
      end;
    end;
    picked := false;
    for step := 0 to BANKS-1 do
      b := (pick_first + step) % BANKS;
      if !picked & pickable[b] then
        picked := true;
        refill[b].stage := 1;
        refill[b].id := queue[b][0];
        for k := 1 to EPB-1 do
          if k < queue_count[b] then queue[b][k - 1] := queue[b][k]; end;
        end;
        undefine queue[b][queue_count[b] - 1];
        queue_count[b] := queue_count[b] - 1;
        occupancy[b] := occupancy[b] - 1;
        pick_first := (b + 1) % BANKS;
      end;
    end;

    -- Behind marks
    for j: Bank do
      behind[j] := !freeze & (behind[j] | marks[j]) & !was_current[j];
    end;
    if !any_behind & push_pending then
      behind_age := 1;
    end;
    if !(exists j: Bank do behind[j] end) then
      undefine behind_age;
    end;

    -- Freeze closes the epoch of every live request
    if freeze then
      for j := 0 to MAX_LIVE-1 do
        if j < live & request[j].epoch < EPOCH_SPAN then
          request[j].epoch := request[j].epoch + 1;
        end;
      end;
    end;

    -- Mapper epoch, stepped as a hold of HOLD_LIMIT edges ends
    if mapper_step & mapper_lag = 0 & !freeze then
      error "mapper epoch follows the partition";
    end;
    if freeze & !mapper_step & mapper_lag = 1 then
      error "mapper epoch follows the partition";
    end;
    written_epoch := mapper_lag + (freeze ? 1 : 0) - (mapper_step ? 1 : 0);
    mapper_lag := written_epoch;
    if !hold_pipe[HOLD_LATENCY] then
      mapper_run := 0;
      mapper_ending := false;
    else
      if mapper_run = HOLD_LIMIT - 1 then
        mapper_ending := true;
      else
        mapper_run := mapper_run + 1;
      end;
    end;

    -- Push notice from the previous edge reaches the partition
    if push_pending then
      if occupancy[push_bank] = EPB then
        error "push notice to a bank with a full queue";
      end;
      occupancy[push_bank] := occupancy[push_bank] + 1;
      push_pending := false;
      undefine push_bank;
    end;

    -- Mapper writes the queue SRAM and stamps the request
    if arrival != 0 then
      b := (arrival - 1) / 2;
      if queue_count[b] + (refill[b].stage = 1 | refill[b].stage = 2 ? 1 : 0) >= EPB then
        error "queue entry written before or on the edge it is read";
      end;
      if written_epoch != 0 then
        error "mapper epoch follows the partition";
      end;
      for j := 0 to MAX_LIVE-1 do
        if j < live then
          if request[j].epoch = 0 & request[j].age + 1 >= STAMPS / 2 then
            error "open epoch inside the stamp window";
          end;
          request[j].age := (request[j].age + 1) % STAMPS;
        end;
      end;
      if !isundefined(behind_age) then
        behind_age := (behind_age + 1) % STAMPS;
      end;
      request[live].bank := b;
      request[live].row := (arrival - 1) % 2;
      request[live].age := 1;
      request[live].epoch := 0;
      queue[b][queue_count[b]] := live;
      queue_count[b] := queue_count[b] + 1;
      live := live + 1;
      push_pending := true;
      push_bank := b;
    end;

    -- seq_hold on its way to the mapper, and the hold count
    if !hold_pipe[1] then
      hold_cycles := 0;
    elsif hold_cycles < HOLD_LIMIT - 1 then
      hold_cycles := hold_cycles + 1;
    end;
    for i := HOLD_LATENCY to 2 by -1 do
      hold_pipe[i] := hold_pipe[i - 1];
    end;
    hold_pipe[1] := (next_hold | expired) & !freeze;

    -- Progress of the mapper. Only the freeze's wait for an aliasing head
    -- may hold it longer than MAX_HELD edges.
    if !hold_pipe[HOLD_LATENCY]
       | (hold_pipe[1] & hold_cycles = HOLD_LIMIT - 1 & alias_head()) then
      held_edges := 0;
    elsif held_edges = MAX_HELD then
      error "held mapper takes pushes again";
    else
      held_edges := held_edges + 1;
    end;

    -- Refresh request
    if due then
      refresh := REFRESH_DUE;
      due_age := 0;
    elsif refresh != REFRESH_IDLE then
      due_age := 1;
    end;

    col_ready := next_col_ready;
    act_ready := next_act_ready;
    pre_ready := next_pre_ready;
    prea_ready := next_prea_ready;
    ref_ready := next_ref_ready;
    phase := edge_phase;
  end;
end;

-- Properties

invariant "age matrix matches arrival order"
  forall j: Bank do forall k: Bank do
    (j != k & head_valid(j) & head_valid(k))
      -> (older[j][k] = (head[j].id < head[k].id))
  end end;

invariant "head filled before next"
  forall j: Bank do
    !head_valid(j) -> isundefined(next[j])
  end;

invariant "each live request in exactly one place"
  forall id: Id do
    id < live ? place_count(id) = 1 : place_count(id) = 0
  end;

cover "two heads written on one edge"
  two_heads_written;

cover "ACT denied"
  !isundefined(act_granted) & !act_granted;

cover "seq_hold reaches the mapper"
  hold_pipe[HOLD_LATENCY];

invariant "live epochs inside the compare window"
  forall i: Id do
    i < live -> request[i].epoch < EPOCH_SPAN
  end;

cover "behind mark raises seq_hold"
  hold_pipe[1] & exists b: Bank do behind[b] end
    & !(exists b: Bank do head_current(b) end);

cover "closed head"
  exists b: Bank do head_valid(b) & request[head[b].id].epoch > 0 end;

cover "freeze waits on an aliasing head"
  hold_pipe[1] & hold_cycles = HOLD_LIMIT - 1 & alias_head();
