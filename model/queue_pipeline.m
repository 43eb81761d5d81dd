-- Queue manager pipeline

const
  QUEUES: 2;

  -- Group 0 spans three free-list words, so a move down reads ahead, and
  -- group 1 is a one-word list that fills up easily
  GROUP0_SIZE: 5;
  GROUP1_SIZE: 1;
  POINTERS: GROUP0_SIZE + GROUP1_SIZE;
  SLOTS: 2;
  WORDS: (GROUP0_SIZE + SLOTS - 1) / SLOTS;
  LIMIT: 3;

  -- Fault variants, selected by the Makefile
  FAULT: 0;
  FAULT_PREFETCH: 1;
  FAULT_BYPASS: 2;
  FAULT_GROUP: 3;
  FAULT_LINK_FORWARD: 4;

type
  queue_t: 0..QUEUES-1;
  request_t: 0..QUEUES;
  group_t: 0..1;
  pointer_t: 0..POINTERS-1;
  count_t: 0..LIMIT;
  depth_t: 0..GROUP0_SIZE;
  position_t: 0..GROUP0_SIZE-1;
  word_t: 0..WORDS-1;
  slot_t: 0..SLOTS-1;
  tag_t: 0..LIMIT;

  word_data_t: array [slot_t] of pointer_t;

  cell_t: record
    queue: queue_t;
    tag: tag_t;
  end;

var
  -- Queue table
  head: array [queue_t] of pointer_t;
  tail: array [queue_t] of pointer_t;
  count: array [queue_t] of count_t;
  limit: array [queue_t] of count_t;

  -- Link memory and its read data
  link: array [pointer_t] of pointer_t;
  link_data: pointer_t;
  next_head_valid: boolean;
  next_head_queue: queue_t;

  -- Free lists, one stack per bank group. The prefetch register copies the
  -- top word and the register file's read data holds the word below it.
  free_list: array [group_t] of array [word_t] of word_data_t;
  free_data: array [group_t] of word_data_t;
  prefetch: array [group_t] of word_data_t;
  free_depth: array [group_t] of depth_t;

  -- Read stage 2, the memory address register of the read
  read_valid: boolean;
  read_pointer: pointer_t;
  read_queue: queue_t;

  -- Write request from the arbiter, and write stage 2
  request_valid: boolean;
  request_queue: queue_t;
  write_valid: boolean;
  write_pointer: pointer_t;
  write_queue: queue_t;
  write_tag: tag_t;

  -- Cell memory contents. A tag is the cell's place among the unread cells
  -- of its queue, so the cell read must carry tag 0.
  cell: array [pointer_t] of cell_t;
  next_tag: array [queue_t] of 0..LIMIT+1;

function group_of(pointer: pointer_t): group_t;
begin
  if pointer < GROUP0_SIZE then
    return 0;
  endif;
  return 1;
end;

function group_size(group: group_t): depth_t;
begin
  if group = 0 then
    return GROUP0_SIZE;
  endif;
  return GROUP1_SIZE;
end;

function free_entry(group: group_t; position: position_t): pointer_t;
begin
  return free_list[group][position / SLOTS][position % SLOTS];
end;

function effective_head(queue: queue_t): pointer_t;
begin
  if next_head_valid then
    if next_head_queue = queue then
      return link_data;
    endif;
  endif;
  return head[queue];
end;

-- Count how often a pointer is met when walking a queue from its head
function queue_hits(queue: queue_t; pointer: pointer_t): 0..LIMIT;
var cursor: pointer_t;
var hits: 0..LIMIT;
begin
  hits := 0;
  if count[queue] > 0 then
    cursor := effective_head(queue);
    for step: 0..LIMIT-1 do
      if step < count[queue] then
        if cursor = pointer then
          hits := hits + 1;
        endif;
        if step < count[queue] - 1 then
          cursor := link[cursor];
        endif;
      endif;
    end;
  endif;
  return hits;
end;

function queued_hits(pointer: pointer_t): 0..QUEUES*LIMIT;
var hits: 0..QUEUES*LIMIT;
begin
  hits := 0;
  for queue: queue_t do
    hits := hits + queue_hits(queue, pointer);
  end;
  return hits;
end;

function last_of_queue(queue: queue_t): pointer_t;
var cursor: pointer_t;
begin
  cursor := effective_head(queue);
  for step: 0..LIMIT-1 do
    if step < count[queue] - 1 then
      cursor := link[cursor];
    endif;
  end;
  return cursor;
end;

function free_hits(pointer: pointer_t): depth_t;
var hits: depth_t;
begin
  hits := 0;
  for position: position_t do
    if position < free_depth[group_of(pointer)] then
      if free_entry(group_of(pointer), position) = pointer then
        hits := hits + 1;
      endif;
    endif;
  end;
  return hits;
end;

startstate "free lists full"
begin
  for queue: queue_t do
    undefine head[queue];
    undefine tail[queue];
    count[queue] := 0;
    limit[queue] := LIMIT;
    next_tag[queue] := 0;
  end;
  undefine link;
  undefine link_data;
  next_head_valid := false;
  undefine next_head_queue;

  -- Fill each list in pointer order and prefetch its top word
  undefine free_list;
  undefine free_data;
  undefine prefetch;
  for group: group_t do
    for position: position_t do
      if position < group_size(group) then
        free_list[group][position / SLOTS][position % SLOTS] := group * GROUP0_SIZE + position;
      endif;
    end;
    free_depth[group] := group_size(group);
    prefetch[group] := free_list[group][(group_size(group) - 1) / SLOTS];
    if (group_size(group) - 1) / SLOTS > 0 then
      free_data[group] := free_list[group][(group_size(group) - 1) / SLOTS - 1];
    endif;
  end;

  read_valid := false;
  undefine read_pointer;
  undefine read_queue;
  request_valid := false;
  undefine request_queue;
  write_valid := false;
  undefine write_pointer;
  undefine write_queue;
  undefine write_tag;
  undefine cell;
end;

-- One core clock cycle. The dequeue request and the cell that the arbiter
-- grants are its inputs, and QUEUES stands for none.
ruleset dequeue: request_t; arrival: request_t do
rule "clock" true
==>
var dequeue_hit: boolean;
var dequeue_head: pointer_t;
var read_group: group_t;
var store: boolean;
var hold: boolean;
var target: group_t;
var new_pointer: pointer_t;
var push_valid: boolean;
var push_group: group_t;
var push_pointer: pointer_t;
var pop: boolean;
var push: boolean;
var position: depth_t;
var old_link_data: pointer_t;
var old_next_head_valid: boolean;
var old_next_head_queue: queue_t;
var old_tail: pointer_t;
var this_dequeue: boolean;
var this_enqueue: boolean;
var load_next_head: boolean;
var read_tag_queue: queue_t;
var read_done: boolean;
begin
  -- Look up the head of the dequeued queue
  dequeue_hit := false;
  if dequeue != QUEUES then
    if count[dequeue] > 0 then
      dequeue_hit := true;
      if next_head_valid & next_head_queue = dequeue & FAULT != FAULT_LINK_FORWARD then
        cover "back-to-back dequeue of one queue" true;
        dequeue_head := link_data;
      else
        dequeue_head := head[dequeue];
      endif;
      read_group := group_of(dequeue_head);
    endif;
  endif;

  -- Place the granted cell in the group that is not read
  store := false;
  hold := false;
  if request_valid then
    if count[request_queue] >= limit[request_queue] then
      cover "cell dropped at the queue limit" true;
    elsif free_depth[0] = 0 & free_depth[1] = 0 then
      cover "cell dropped with both groups full" true;
    else
      if dequeue_hit then
        target := 1 - read_group;
        if free_depth[target] = 0 & FAULT != FAULT_GROUP then
          cover "write held for a full group" true;
          hold := true;
        endif;
      elsif free_depth[1] > free_depth[0] then
        target := 1;
      else
        target := 0;
      endif;
      if !hold then
        store := true;
        assert free_depth[target] > 0 "pop from an empty free list";
        new_pointer := prefetch[target][(free_depth[target] - 1) % SLOTS];
        assert !isundefined(new_pointer) "pop of an empty prefetch slot";
        assert group_of(new_pointer) = target "pointer of the other group";
      endif;
    endif;
  endif;

  -- Read the cell of read stage 2 and free its pointer
  push_valid := false;
  read_done := false;
  if read_valid then
    assert !isundefined(cell[read_pointer].tag) "read of a cell that was never written";
    assert cell[read_pointer].queue = read_queue "cell of another queue";
    assert cell[read_pointer].tag = 0 "cell out of order";
    if write_valid then
      cover "read and write in one cycle" true;
      assert group_of(write_pointer) != group_of(read_pointer) "read and write of one bank group";
    endif;
    push_valid := true;
    push_group := group_of(read_pointer);
    push_pointer := read_pointer;
    read_done := true;
    read_tag_queue := read_queue;
    undefine cell[read_pointer];
  endif;

  -- Write the cell of write stage 2
  if write_valid then
    assert isundefined(cell[write_pointer].tag) "write over a live cell";
    cell[write_pointer].queue := write_queue;
    cell[write_pointer].tag := write_tag;
  endif;

  -- Update both free lists. A pop takes the top entry from the prefetch
  -- word and a push writes the entry above it. When both meet in one list
  -- the push refills the slot that the pop empties.
  for group: group_t do
    pop := store & target = group;
    push := push_valid & push_group = group;
    if pop & push then
      cover "pop and push in one free list" true;
      position := free_depth[group] - 1;
      free_list[group][position / SLOTS][position % SLOTS] := push_pointer;
      if FAULT != FAULT_PREFETCH then
        prefetch[group][position % SLOTS] := push_pointer;
      endif;
    elsif pop then
      position := free_depth[group] - 1;
      undefine free_list[group][position / SLOTS][position % SLOTS];
      if FAULT != FAULT_PREFETCH then
        undefine prefetch[group][position % SLOTS];
      endif;
      free_depth[group] := position;

      -- Move down a word: the read data already holds it, and the word
      -- below that is read for the next move
      if position % SLOTS = 0 & position > 0 then
        cover "pop moves down a word" true;
        prefetch[group] := free_data[group];
        if position / SLOTS >= 2 then
          cover "pop moves down a word and reads the word below that" true;
          free_data[group] := free_list[group][position / SLOTS - 2];
        else
          undefine free_data[group];
        endif;
      endif;
    elsif push then
      position := free_depth[group];
      if position % SLOTS = 0 then
        -- Start a new top word and read the full word below it
        cover "push starts a word" true;
        if position > 0 then
          free_data[group] := free_list[group][position / SLOTS - 1];
        endif;
        undefine prefetch[group];
        prefetch[group][0] := push_pointer;
      elsif FAULT != FAULT_PREFETCH then
        cover "push into the prefetched word" true;
        prefetch[group][position % SLOTS] := push_pointer;
      endif;
      free_list[group][position / SLOTS][position % SLOTS] := push_pointer;
      free_depth[group] := position + 1;
    endif;
  end;

  -- Keep the link read data and the next head that it carries
  old_next_head_valid := next_head_valid;
  if next_head_valid then
    old_next_head_queue := next_head_queue;
    old_link_data := link_data;
  endif;
  load_next_head := false;
  if dequeue_hit then
    load_next_head := count[dequeue] >= 2
      | (FAULT = FAULT_BYPASS & count[dequeue] = 1 & store & request_queue = dequeue);
  endif;
  if load_next_head then
    link_data := link[dequeue_head];
    next_head_valid := true;
    next_head_queue := dequeue;
  else
    undefine link_data;
    next_head_valid := false;
    undefine next_head_queue;
  endif;
  if dequeue_hit then
    undefine link[dequeue_head];
  endif;

  -- Update the queue table
  for queue: queue_t do
    this_dequeue := dequeue_hit & dequeue = queue;
    this_enqueue := store & request_queue = queue;
    if count[queue] > 0 then
      old_tail := tail[queue];
    endif;

    -- Head from the link read of the last cycle
    if old_next_head_valid & !this_dequeue then
      if old_next_head_queue = queue then
        head[queue] := old_link_data;
      endif;
    endif;

    if this_dequeue & count[queue] = 1 & !(FAULT = FAULT_BYPASS & this_enqueue) then
      -- The last cell leaves. A cell enqueued in the same cycle becomes
      -- head and tail at once.
      if this_enqueue then
        cover "enqueue meets the dequeue of the last cell" true;
        head[queue] := new_pointer;
        tail[queue] := new_pointer;
      else
        undefine head[queue];
        undefine tail[queue];
      endif;
    else
      if this_dequeue & FAULT != FAULT_LINK_FORWARD then
        undefine head[queue];
      endif;
      if this_enqueue then
        if count[queue] = 0 then
          head[queue] := new_pointer;
        else
          link[old_tail] := new_pointer;
        endif;
        tail[queue] := new_pointer;
      endif;
    endif;

    if this_dequeue & this_enqueue & count[queue] >= 2 then
      cover "enqueue meets a dequeue of a longer queue" true;
    endif;
    if dequeue = queue & count[queue] = 0 & this_enqueue then
      cover "enqueue meets a dequeue of an empty queue" true;
    endif;

    if this_dequeue & !this_enqueue then
      count[queue] := count[queue] - 1;
    elsif this_enqueue & !this_dequeue then
      count[queue] := count[queue] + 1;
    endif;
  end;

  -- Advance read stage 2
  if dequeue_hit then
    read_valid := true;
    read_pointer := dequeue_head;
    read_queue := dequeue;
  else
    read_valid := false;
    undefine read_pointer;
    undefine read_queue;
  endif;

  -- Advance write stage 2
  if store then
    write_valid := true;
    write_pointer := new_pointer;
    write_queue := request_queue;
    write_tag := next_tag[request_queue];
    next_tag[request_queue] := next_tag[request_queue] + 1;
  else
    write_valid := false;
    undefine write_pointer;
    undefine write_queue;
    undefine write_tag;
  endif;

  -- Close the tag gap of the cell just read
  if read_done then
    for pointer: pointer_t do
      if !isundefined(cell[pointer].tag) then
        if cell[pointer].queue = read_tag_queue then
          cell[pointer].tag := cell[pointer].tag - 1;
        endif;
      endif;
    end;
    if write_valid then
      if write_queue = read_tag_queue then
        write_tag := write_tag - 1;
      endif;
    endif;
    next_tag[read_tag_queue] := next_tag[read_tag_queue] - 1;
  endif;

  -- Load the next granted cell unless this one is held
  if !hold then
    if arrival = QUEUES then
      request_valid := false;
      undefine request_queue;
    else
      request_valid := true;
      request_queue := arrival;
    endif;
  endif;
end;
end;

-- A register write may set a limit below the count. Only the values 1 and
-- LIMIT are written, to keep the run short.
ruleset queue: queue_t; value: count_t do
  rule "write the queue limit"
    (value = 1 | value = LIMIT) & limit[queue] != value
  ==>
  begin
    if value < count[queue] then
      cover "limit set below the count" true;
    endif;
    limit[queue] := value;
  end;
end;

-- Checks

invariant "every pointer in exactly one place"
  forall pointer: pointer_t do
    free_hits(pointer)
    + ((read_valid & read_pointer = pointer) ? 1 : 0)
    + queued_hits(pointer)
    = 1
  end;

invariant "tail is the last cell of its queue"
  forall queue: queue_t do
    count[queue] = 0
    | last_of_queue(queue) = tail[queue]
  end;

invariant "empty queue has no head"
  forall queue: queue_t do
    count[queue] = 0
    -> (isundefined(head[queue]) & isundefined(tail[queue])
        & !(next_head_valid & next_head_queue = queue))
  end;

invariant "prefetch holds the top word"
  forall group: group_t do
    forall position: position_t do
      (position < free_depth[group] & position / SLOTS = (free_depth[group] - 1) / SLOTS)
      -> prefetch[group][position % SLOTS] = free_entry(group, position)
    end
  end;

invariant "free read data holds the word below the top word"
  forall group: group_t do
    forall position: position_t do
      (position < free_depth[group] & position / SLOTS + 1 = (free_depth[group] - 1) / SLOTS)
      -> free_data[group][position % SLOTS] = free_entry(group, position)
    end
  end;

liveness "the pipeline drains"
  !request_valid & !write_valid & !read_valid
  & forall queue: queue_t do count[queue] = 0 end
  & forall group: group_t do free_depth[group] = group_size(group) end;
