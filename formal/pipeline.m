-- ============================================================================
-- pipeline.m
-- Lane register, collision check and bank queues per cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  LANES       : 2;
  BANKS       : 2;
  DEPTH       : 2;
  TARGETS     : 8;
  LIST_MAX    : 3;
  DRAIN_BOUND : 11;

type
  lane_t   : 0..LANES-1;
  bank_t   : 0..BANKS-1;
  seq_t    : 0..TARGETS-1;
  count_t  : 0..TARGETS;
  slot_t   : 0..DEPTH-1;
  fill_t   : 0..DEPTH;
  length_t : 1..LIST_MAX;

  -- seq is the emission order, a ghost field
  target_t : record
    bank : bank_t;
    seq  : seq_t;
  end;

  update_t : record
    bank   : bank_t;
    seq    : seq_t;
    weight : count_t;
  end;

  entry_t : record
    seq    : seq_t;
    weight : count_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- expander output, held by the stall
  list_left      : 0..LIST_MAX;
  emitted        : count_t;
  group_valid    : array [lane_t] of boolean;
  group          : array [lane_t] of target_t;

  -- aligner weight pointer, held by the stall
  weight_next    : count_t;

  -- lane register: valid bits on the free-running clock, payload gated
  lane_valid     : array [lane_t] of boolean;
  lane           : array [lane_t] of update_t;

  -- bank queues
  queue_count    : array [bank_t] of fill_t;
  queue          : array [bank_t] of array [slot_t] of entry_t;

  -- ghost state
  written        : array [seq_t] of boolean;
  delivered      : array [seq_t] of boolean;
  last_delivered : array [bank_t] of count_t;
  drain_cycles   : 0..DRAIN_BOUND;

-- ----------------------------------------------------------------------------
-- Collision check
-- ----------------------------------------------------------------------------

function granted(k : lane_t) : boolean;
begin
  if !lane_valid[k] then
    return false;
  endif;
  if queue_count[lane[k].bank] >= DEPTH then
    return false;
  endif;
  for j : lane_t do
    if j < k & lane_valid[j] & lane[j].bank = lane[k].bank then
      return false;
    endif;
  endfor;
  return true;
end;

function stall() : boolean;
begin
  for k : lane_t do
    if lane_valid[k] & !granted(k) then
      return true;
    endif;
  endfor;
  return false;
end;

function pipeline_empty() : boolean;
begin
  for k : lane_t do
    if group_valid[k] | lane_valid[k] then
      return false;
    endif;
  endfor;
  for b : bank_t do
    if queue_count[b] > 0 then
      return false;
    endif;
  endfor;
  return true;
end;

function all_delivered() : boolean;
begin
  for s : seq_t do
    if !delivered[s] then
      return false;
    endif;
  endfor;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Bank queues
-- ----------------------------------------------------------------------------

procedure pop(b : bank_t);
var
  head : entry_t;
begin
  head := queue[b][0];
  assert !delivered[head.seq] "target delivered twice";
  assert last_delivered[b] = TARGETS | head.seq > last_delivered[b] "bank receives targets out of order";
  assert head.weight = head.seq "weight separated from its target";
  delivered[head.seq] := true;
  last_delivered[b] := head.seq;

  for s : slot_t do
    if s < DEPTH - 1 then
      queue[b][s] := queue[b][s + 1];
    endif;
  endfor;
  undefine queue[b][DEPTH - 1];
  queue_count[b] := queue_count[b] - 1;
end;

procedure push(k : lane_t);
var
  b : bank_t;
begin
  b := lane[k].bank;
  assert !written[lane[k].seq] "target written to a queue twice";
  assert queue_count[b] < DEPTH "queue overflow";
  written[lane[k].seq] := true;
  queue[b][queue_count[b]].seq := lane[k].seq;
  queue[b][queue_count[b]].weight := lane[k].weight;
  queue_count[b] := queue_count[b] + 1;
end;

-- ----------------------------------------------------------------------------
-- Expander and aligner
-- ----------------------------------------------------------------------------

procedure load_lanes();
var
  slot : count_t;
begin
  slot := weight_next;
  for k : lane_t do
    lane_valid[k] := group_valid[k];
    if group_valid[k] then
      lane[k].bank := group[k].bank;
      lane[k].seq := group[k].seq;
      lane[k].weight := slot;
      slot := slot + 1;
    else
      undefine lane[k];
    endif;
  endfor;
  weight_next := slot;
end;

procedure load_group(idle : boolean; length : length_t; bank_0 : bank_t; bank_1 : bank_t);
var
  size : 0..LANES;
begin
  for k : lane_t do
    group_valid[k] := false;
    undefine group[k];
  endfor;

  if !idle & emitted < TARGETS then
    -- a new list starts a new group
    if list_left = 0 then
      list_left := length;
    endif;
    if list_left < LANES then
      size := list_left;
    else
      size := LANES;
    endif;

    for k : lane_t do
      if k < size then
        group_valid[k] := true;
        if k = 0 then
          group[k].bank := bank_0;
        else
          group[k].bank := bank_1;
        endif;
        group[k].seq := emitted;
        emitted := emitted + 1;
      endif;
    endfor;
    list_left := list_left - size;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

-- Choices that cannot matter in a state are held at their first value, so
-- each distinct successor is made by one rule instance.
function useful_choice(ready_0 : boolean; ready_1 : boolean; idle : boolean;
                       length : length_t; bank_0 : bank_t; bank_1 : bank_t) : boolean;
var
  loads     : boolean;
  new_list  : boolean;
  remaining : count_t;
  size      : 0..LANES;
begin
  if ready_0 & queue_count[0] = 0 then
    return false;
  endif;
  if ready_1 & queue_count[1] = 0 then
    return false;
  endif;

  loads := !stall() & emitted < TARGETS;
  if idle & !loads then
    return false;
  endif;
  if idle | !loads then
    return length = 1 & bank_0 = 0 & bank_1 = 0;
  endif;

  new_list := list_left = 0;
  remaining := TARGETS - emitted;
  if new_list then
    if length > remaining then
      return false;
    endif;
    size := length < LANES ? length : LANES;
  else
    if length != 1 then
      return false;
    endif;
    size := list_left < LANES ? list_left : LANES;
  endif;
  return size >= 2 | bank_1 = 0;
end;

ruleset ready_0 : boolean; ready_1 : boolean; idle : boolean;
        length : length_t; bank_0 : bank_t; bank_1 : bank_t do
  rule "clk edge"
    useful_choice(ready_0, ready_1, idle, length, bank_0, bank_1)
  ==>
  var
    grant     : array [lane_t] of boolean;
    stalled   : boolean;
    drained   : boolean;
    all_ready : boolean;
  begin
    -- collision check on the registered lane and queue state
    for k : lane_t do
      grant[k] := granted(k);
    endfor;
    stalled := stall();

    -- bounded drain with every ready high and no idle cycle
    drained := all_delivered();
    all_ready := (ready_0 | queue_count[0] = 0) & (ready_1 | queue_count[1] = 0);
    if drained then
      drain_cycles := 0;
    elsif all_ready & !idle then
      assert drain_cycles < DRAIN_BOUND "pipeline does not drain with ready high";
      drain_cycles := drain_cycles + 1;
    else
      drain_cycles := 0;
    endif;

    -- bank ports
    if ready_0 & queue_count[0] > 0 then
      pop(0);
    endif;
    if ready_1 & queue_count[1] > 0 then
      pop(1);
    endif;

    -- crossbar
    for k : lane_t do
      if grant[k] then
        push(k);
      endif;
    endfor;

    -- lane register, aligner and expander
    if stalled then
      for k : lane_t do
        if grant[k] then
          lane_valid[k] := false;
          undefine lane[k];
        endif;
      endfor;
    else
      load_lanes();
      load_group(idle, length, bank_0, bank_1);
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  list_left := 0;
  emitted := 0;
  weight_next := 0;
  for k : lane_t do
    group_valid[k] := false;
    undefine group[k];
    lane_valid[k] := false;
    undefine lane[k];
  endfor;
  for b : bank_t do
    queue_count[b] := 0;
    undefine queue[b];
    last_delivered[b] := TARGETS;
  endfor;
  for s : seq_t do
    written[s] := false;
    delivered[s] := false;
  endfor;
  drain_cycles := 0;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "an empty pipeline has delivered every emitted target"
  pipeline_empty() & emitted = TARGETS -> all_delivered();

invariant "weight pointer follows the expander"
  weight_next <= emitted;

liveness "every target is delivered"
  all_delivered();

-- ----------------------------------------------------------------------------
-- Cases that must be reached
-- ----------------------------------------------------------------------------

cover "two lanes of one group hit the same bank"
  lane_valid[0] & lane_valid[1] & lane[0].bank = lane[1].bank;

cover "lane 0 granted, lane 1 stalls on a full queue"
  lane_valid[0] & lane_valid[1] & lane[0].bank != lane[1].bank
  & queue_count[lane[0].bank] < DEPTH & queue_count[lane[1].bank] = DEPTH;

cover "lane 1 granted, lane 0 stalls on a full queue"
  lane_valid[0] & lane_valid[1] & lane[0].bank != lane[1].bank
  & queue_count[lane[0].bank] = DEPTH & queue_count[lane[1].bank] < DEPTH;

cover "replayed lane 1 alone behind the stall"
  !lane_valid[0] & lane_valid[1] & group_valid[0];
