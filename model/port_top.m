-- Port and top message model

const
  PORTS: 2;
  GROUP_SIZE: 2;
  LIMIT: 2;
  SLOTS: 2;
  RESETS: 2;

  -- Fault variants, selected by the Makefile
  FAULT: 0;
  FAULT_FULL_GROUP: 1;
  FAULT_DOUBLE_ACCEPT: 2;
  FAULT_RESET_OFFER: 3;
  FAULT_CORE_RESET: 4;
  FAULT_NO_RESERVATION: 5;
  FAULT_SETTLE_ON_READY: 6;

type
  port_t: 0..PORTS-1;
  queue_t: 0..PORTS-1;
  group_t: 0..1;
  free_t: 0..GROUP_SIZE;
  count_t: 0..LIMIT;
  position_t: 0..LIMIT-1;
  resident_t: 0..SLOTS;

  writer_t: enum { WriterIdle, WriterOffering, WriterSettling };
  requester_t: enum { RequesterIdle, RequesterWaiting, RequesterSettling };
  answer_kind_t: enum { AnswerNone, AnswerEmpty, AnswerCell };
  outcome_t: enum { StoreGroup0, StoreGroup1, WriteHeld, WriteDropped };
  core_phase_t: enum { CoreRunning, CoreAsserted };

  -- Egress slots are counted as resident cells, those from before a core
  -- reset apart
  partition_t: record
    writer: writer_t;
    offer_queue: queue_t;
    requester: requester_t;
    fresh: resident_t;
    old: resident_t;
    own_reset: boolean;
    core_reset: boolean;
  end;

  -- Registers between a partition and the top
  wire_t: record
    copy_valid: boolean;
    copy_queue: queue_t;
    ready_valid: boolean;
    stale: boolean;
    request: boolean;
    answer: answer_kind_t;
    answer_queue: queue_t;
  end;

  -- Pointers of one group are alike at this level, so a queued cell is
  -- known by its group and the free lists are counts
  queue_entry_t: record
    count: count_t;
    group: array [position_t] of group_t;
  end;

var
  partition: array [port_t] of partition_t;
  wire: array [port_t] of wire_t;
  queue: array [queue_t] of queue_entry_t;
  free_count: array [group_t] of free_t;
  reading_valid: boolean;
  reading_port: port_t;
  reading_group: group_t;
  top_reset: boolean;
  core_phase: core_phase_t;
  resets_left: 0..RESETS;

function running(port: port_t): boolean;
begin
  return !partition[port].own_reset & !partition[port].core_reset;
end;

-- Write arbiter decision for one granted cell
function write_outcome(queue_index: queue_t): outcome_t;
var target: group_t;
begin
  if queue[queue_index].count >= LIMIT then
    return WriteDropped;
  endif;
  if free_count[0] = 0 & free_count[1] = 0 then
    return WriteDropped;
  endif;
  if reading_valid then
    target := 1 - reading_group;
    if free_count[target] = 0 & FAULT != FAULT_FULL_GROUP then
      return WriteHeld;
    endif;
  elsif free_count[1] > free_count[0] then
    target := 1;
  else
    target := 0;
  endif;
  if target = 0 then
    return StoreGroup0;
  else
    return StoreGroup1;
  endif;
end;

-- Clear the partition as its reset does
procedure clear_partition(port: port_t; port_domain: boolean);
begin
  partition[port].writer := WriterSettling;
  undefine partition[port].offer_queue;
  partition[port].requester := RequesterSettling;
  if port_domain then
    partition[port].fresh := 0;
    partition[port].old := 0;
  endif;
  if wire[port].copy_valid | wire[port].ready_valid then
    wire[port].stale := true;
  endif;
end;

-- Clear the top and refill its free lists
procedure clear_top();
begin
  for port: port_t do
    wire[port].copy_valid := false;
    undefine wire[port].copy_queue;
    wire[port].ready_valid := false;
    undefine wire[port].stale;
    wire[port].request := false;
    wire[port].answer := AnswerNone;
    undefine wire[port].answer_queue;
  end;
  for queue_index: queue_t do
    queue[queue_index].count := 0;
    undefine queue[queue_index].group;
  end;
  for group: group_t do
    free_count[group] := GROUP_SIZE;
  end;
  reading_valid := false;
  undefine reading_port;
  undefine reading_group;
end;

startstate "reset"
begin
  clear_top();
  for port: port_t do
    partition[port].own_reset := false;
    partition[port].core_reset := false;
    clear_partition(port, true);
    partition[port].writer := WriterIdle;
    partition[port].requester := RequesterIdle;
  end;
  top_reset := false;
  core_phase := CoreRunning;
  resets_left := RESETS;
end;

-- Partition side

ruleset port: port_t do

  ruleset queue_index: queue_t do
    rule "offer a cell"
      running(port) & partition[port].writer = WriterIdle
    ==>
    begin
      partition[port].offer_queue := queue_index;
      partition[port].writer := WriterOffering;
    end;
  end;

  rule "take the ready pulse"
    wire[port].ready_valid
  ==>
  begin
    if !running(port) then
      cover "ready pulse dropped during a reset" true;
    elsif partition[port].writer = WriterSettling then
      cover "ready pulse dropped after a reset" true;
      if FAULT = FAULT_SETTLE_ON_READY then
        partition[port].writer := WriterIdle;
      endif;
    elsif partition[port].writer = WriterOffering & !wire[port].stale then
      partition[port].writer := WriterIdle;
      undefine partition[port].offer_queue;
    elsif partition[port].writer = WriterOffering then
      error "ready pulse for a cell from before the reset accepts a new one";
    else
      error "ready pulse without an offer";
    endif;
    wire[port].ready_valid := false;
    if !wire[port].copy_valid then
      undefine wire[port].stale;
    endif;
  end;

  -- The writer stays quiet after a reset until the top's copy of its valid
  -- has caught up, so a ready pulse for a cell from before the reset never
  -- meets a new offer.
  rule "settle the cell writer"
    running(port) & partition[port].writer = WriterSettling
    & FAULT != FAULT_SETTLE_ON_READY
    & (FAULT = FAULT_RESET_OFFER | (!wire[port].ready_valid & !wire[port].copy_valid))
  ==>
  begin
    partition[port].writer := WriterIdle;
  end;

  -- A request leaves only in the calendar slot, which comes after the last
  -- answer has arrived, and only with an egress slot reserved.
  rule "request the head cell"
    running(port) & partition[port].requester = RequesterIdle
    & (FAULT = FAULT_NO_RESERVATION
       | partition[port].fresh + partition[port].old < SLOTS)
    & !wire[port].request & wire[port].answer = AnswerNone
    & !(reading_valid & reading_port = port)
  ==>
  begin
    partition[port].requester := RequesterWaiting;
    wire[port].request := true;
  end;

  -- After a reset the requester drops answers until its next calendar
  -- slot, by which time an answer to a request from before the reset has
  -- arrived.
  rule "settle the dequeue requester"
    running(port) & partition[port].requester = RequesterSettling
    & !wire[port].request & wire[port].answer = AnswerNone
    & !(reading_valid & reading_port = port)
  ==>
  begin
    partition[port].requester := RequesterIdle;
  end;

  rule "take the answer"
    wire[port].answer != AnswerNone
  ==>
  var kind: answer_kind_t;
  begin
    kind := wire[port].answer;
    if kind = AnswerCell then
      assert wire[port].answer_queue = port "cell of another queue";
    endif;
    wire[port].answer := AnswerNone;
    undefine wire[port].answer_queue;

    if !running(port) | partition[port].requester = RequesterSettling then
      cover "answer to a request from before a reset dropped" true;
    elsif partition[port].requester = RequesterWaiting then
      if kind = AnswerEmpty then
        cover "empty answer" true;
      else
        if partition[port].fresh + partition[port].old > 0 then
          cover "answer while a cell is resident" true;
        endif;
        assert partition[port].fresh + partition[port].old < SLOTS "answer without a reserved slot";
        -- A cell taken while the core reset is on its way counts as old
        if core_phase = CoreAsserted then
          partition[port].old := partition[port].old + 1;
        else
          partition[port].fresh := partition[port].fresh + 1;
        endif;
      endif;
      partition[port].requester := RequesterIdle;
    else
      error "answer without a request";
    endif;
  end;

  -- Slots are counted because the port has one client, so releasing them
  -- in any order leaves the same state.
  rule "play a cell and release its slot"
    running(port) & partition[port].fresh + partition[port].old > 0
  ==>
  begin
    if partition[port].old > 0 then
      partition[port].old := partition[port].old - 1;
    else
      partition[port].fresh := partition[port].fresh - 1;
    endif;
  end;

end;

-- Top side

ruleset port: port_t do

  -- The top's copy of the valid lags by a register and is not refreshed
  -- while a ready pulse is on its way, so it never accepts one cell twice.
  rule "sample the offer"
    !top_reset
    & (FAULT = FAULT_DOUBLE_ACCEPT | !wire[port].ready_valid)
    & (running(port) & partition[port].writer = WriterOffering) != wire[port].copy_valid
  ==>
  begin
    if !wire[port].copy_valid then
      wire[port].copy_valid := true;
      wire[port].copy_queue := partition[port].offer_queue;
      wire[port].stale := false;
    else
      wire[port].copy_valid := false;
      undefine wire[port].copy_queue;
      if !wire[port].ready_valid then
        undefine wire[port].stale;
      endif;
    endif;
  end;

  rule "accept the offered cell"
    !top_reset & wire[port].copy_valid
    & write_outcome(wire[port].copy_queue) != WriteHeld
  ==>
  var outcome: outcome_t;
  var queue_index: queue_t;
  var position: position_t;
  var group: group_t;
  begin
    queue_index := wire[port].copy_queue;
    outcome := write_outcome(queue_index);
    if outcome = WriteDropped then
      if queue[queue_index].count >= LIMIT then
        cover "cell dropped at the queue limit" true;
      else
        cover "cell dropped with both groups full" true;
      endif;
    else
      if outcome = StoreGroup0 then
        group := 0;
      else
        group := 1;
      endif;
      assert free_count[group] > 0 "pop from an empty free list hands out a live pointer";
      free_count[group] := free_count[group] - 1;
      position := queue[queue_index].count;
      queue[queue_index].group[position] := group;
      queue[queue_index].count := queue[queue_index].count + 1;
    endif;
    assert !wire[port].ready_valid "second ready pulse for one offer";
    wire[port].ready_valid := true;
    wire[port].copy_valid := false;
    undefine wire[port].copy_queue;
  end;

  -- Queue q plays out on port q
  rule "serve the request"
    !top_reset & wire[port].request & !reading_valid
  ==>
  begin
    assert wire[port].answer = AnswerNone "request while an answer is in flight";
    wire[port].request := false;
    if queue[port].count = 0 then
      wire[port].answer := AnswerEmpty;
    else
      reading_valid := true;
      reading_port := port;
      reading_group := queue[port].group[0];
      for position: position_t do
        if position < queue[port].count - 1 then
          queue[port].group[position] := queue[port].group[position + 1];
        endif;
      end;
      queue[port].count := queue[port].count - 1;
      undefine queue[port].group[queue[port].count];
    endif;
  end;

end;

-- The pointer goes back to its free list once the memory has been read
rule "read the cell"
  !top_reset & reading_valid
==>
begin
  for port: port_t do
    if wire[port].copy_valid then
      if write_outcome(wire[port].copy_queue) = WriteHeld then
        cover "write held for a full group" true;
      endif;
    endif;
  end;

  wire[reading_port].answer := AnswerCell;
  wire[reading_port].answer_queue := reading_port;
  free_count[reading_group] := free_count[reading_group] + 1;
  reading_valid := false;
  undefine reading_port;
  undefine reading_group;
end;

-- Resets

ruleset port: port_t do

  rule "assert the port reset"
    resets_left > 0 & !partition[port].own_reset
  ==>
  begin
    if core_phase = CoreAsserted then
      cover "port reset during the core reset" true;
    endif;
    resets_left := resets_left - 1;
    partition[port].own_reset := true;
    clear_partition(port, true);
  end;

  rule "release the port reset"
    partition[port].own_reset
  ==>
  begin
    partition[port].own_reset := false;
  end;

  rule "port enters the core reset"
    core_phase = CoreAsserted & !partition[port].core_reset
  ==>
  begin
    partition[port].core_reset := true;
    clear_partition(port, FAULT != FAULT_CORE_RESET);
  end;

  -- Port domains leave the core reset once the free lists are full
  rule "port leaves the core reset"
    core_phase = CoreRunning & partition[port].core_reset
  ==>
  begin
    partition[port].core_reset := false;
  end;

end;

-- Cells resident in the port domains are marked so that one surviving the
-- core reset is seen. The top and the core sides are cleared whole.
rule "assert the core reset"
  resets_left > 0 & core_phase = CoreRunning
==>
begin
  resets_left := resets_left - 1;
  core_phase := CoreAsserted;
  for port: port_t do
    if partition[port].fresh > 0 then
      cover "core reset with a cell resident" true;
    endif;
    partition[port].old := partition[port].old + partition[port].fresh;
    partition[port].fresh := 0;
  end;
end;

rule "top enters the core reset"
  core_phase = CoreAsserted & !top_reset
==>
begin
  top_reset := true;
  clear_top();
end;

-- The refill of the free lists is folded into the release
rule "release the core reset"
  core_phase = CoreAsserted & top_reset
  & forall port: port_t do partition[port].core_reset end
==>
begin
  top_reset := false;
  core_phase := CoreRunning;
end;

-- Checks

function held_pointers(group: group_t): 0..2*GROUP_SIZE;
var total: 0..2*GROUP_SIZE;
begin
  total := free_count[group];
  if reading_valid then
    if reading_group = group then
      total := total + 1;
    endif;
  endif;
  for queue_index: queue_t do
    for position: position_t do
      if position < queue[queue_index].count then
        if queue[queue_index].group[position] = group then
          total := total + 1;
        endif;
      endif;
    end;
  end;
  return total;
end;

invariant "every pointer in exactly one place"
  forall group: group_t do held_pointers(group) = GROUP_SIZE end;

invariant "no cell from before the core reset after it"
  core_phase = CoreAsserted
  | forall port: port_t do partition[port].old = 0 end;

liveness "everything drains"
  core_phase = CoreRunning & !top_reset & !reading_valid
  & forall queue_index: queue_t do queue[queue_index].count = 0 end
  & forall port: port_t do
      running(port)
      & partition[port].writer = WriterIdle
      & partition[port].requester = RequesterIdle
      & partition[port].fresh + partition[port].old = 0
      & !wire[port].copy_valid & !wire[port].ready_valid
      & !wire[port].request & wire[port].answer = AnswerNone
    end;
