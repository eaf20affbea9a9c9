-- Spill, read-back and node buffer messages; an unexpected message is an error

const
  -- sizes
  TREELETS : 3;
  BLOCKS : 4;
  SLOTS : 2;
  LINE : 2;
  RING : 4;
  MEMORY_0 : 2;
  MEMORY_1 : 0;
  ARRIVE_0 : 1;
  ARRIVE_1 : 3;
  ARRIVE_2 : 0;
  RAYS : MEMORY_0 + MEMORY_1 + ARRIVE_0 + ARRIVE_1 + ARRIVE_2;
  NODE_BEATS : 2;
  RELEASE : 2;
  BURSTS : 2;
  READS : 2;
  OUT_DEPTH : 1;
  SPILL_LOW : 1;
  SPILL_HIGH : 2;
  ERRORS : 1;
  RESETS : 0;

  -- start: 0 empty pool; 1 treelet 0 current and treelet 1 next with its
  -- fetch issued; MEMORY_0 and MEMORY_1 rays in memory
  START : 1;

  -- rules under test (true is the specified rule)
  RESERVE : true;
  RESERVE_CURRENT_ONLY : true;
  DROP_FAILED_FETCH : true;
  ADVANCE_EVERY_BEAT : true;
  HOLD_WHILE_QUEUED : true;
  RELEASE_IDLE_ONLY : true;
  DRAIN_AFTER_ERROR : true;
  RETIRE_EMPTY_TAIL : true;
  OWN_BLOCK : true;
  NEXT_NOT_SPILLING : true;
  FABRIC_RESET : true;

type
  tree_t : 0..TREELETS-1;
  block_t : 0..BLOCKS-1;
  bank_t : 0..1;
  slot_t : 0..SLOTS-1;
  ray_t : scalarset(RAYS);
  index_t : 0..RING-1;
  buffer_t : 0..1;
  beat_t : 0..NODE_BEATS-1;

  fate_t : enum { UNBORN, LIVE, OUT, LOST };
  buffer_state_t : enum { BUFFER_FREE, FILLING, LOADED };

  queue_t : record
    blocks : array [0..BLOCKS-1] of block_t;
    length : 0..BLOCKS;
  end;

  burst_t : record
    tree : tree_t;
    block : block_t;
    covers : array [slot_t] of boolean;
    beats : 1..LINE;
    index : index_t;
    issued : boolean;
  end;

  write_t : record
    tree : tree_t;
    index : index_t;
    beats : 1..LINE;
    rays : array [0..LINE-1] of ray_t;
  end;

  fetch_t : record
    tree : tree_t;
    sent : 0..NODE_BEATS;
  end;

  read_t : record
    tree : tree_t;
    index : index_t;
    beats : 1..LINE;
    sent : 0..LINE;
  end;

  pending_read_t : record
    tree : tree_t;
    block : block_t;
    beats : 1..LINE;
    got : 0..LINE;
  end;

var
  -- pool and allocator
  free_map : array [block_t] of boolean;
  reserve : array [bank_t] of block_t;
  slot : array [block_t] of array [slot_t] of ray_t;
  written : array [block_t] of 0..SLOTS;
  queue : array [tree_t] of queue_t;

  -- spill table and memory
  read_index : array [tree_t] of index_t;
  count : array [tree_t] of 0..RING;
  memory : array [tree_t] of array [index_t] of ray_t;

  -- spill engine
  victim : tree_t;
  held : array [0..BURSTS-1] of burst_t;
  held_count : 0..BURSTS;
  drain : 0..BURSTS;
  spill_stop : boolean;

  -- read-back
  reading : array [0..READS-1] of pending_read_t;
  reading_count : 0..READS;

  -- streams and node buffers
  current : tree_t;
  current_buffer : buffer_t;
  next : tree_t;
  next_buffer : buffer_t;
  buffer_state : array [buffer_t] of buffer_state_t;
  buffer_tree : array [buffer_t] of tree_t;
  buffer_got : array [buffer_t] of 0..NODE_BEATS;
  buffer_error : array [buffer_t] of boolean;
  buffer_wrong : array [buffer_t] of boolean;
  idle : array [buffer_t] of 0..RELEASE;
  fetch_out : array [buffer_t] of boolean;
  fetch_retry : array [buffer_t] of boolean;

  -- egress and traversal units
  out_fifo : array [0..OUT_DEPTH-1] of ray_t;
  out_count : 0..OUT_DEPTH;
  traversal_holds : array [tree_t] of boolean;
  traversal_since : array [tree_t] of 0..RELEASE;

  -- fabric
  aw_queue : array [0..2*BURSTS-1] of write_t;
  aw_count : 0..2*BURSTS;
  b_count : 0..2*BURSTS;
  fetch_queue : array [buffer_t] of array [0..1] of fetch_t;
  fetch_count : array [buffer_t] of 0..2;
  read_queue : array [0..2*READS-1] of read_t;
  read_count : 0..2*READS;

  -- ghost
  fate : array [ray_t] of fate_t;
  ray_tree : array [ray_t] of tree_t;
  arrived : 0..RAYS;
  lost : 0..RAYS;
  errors_left : 0..ERRORS;
  resets_left : 0..RESETS;

-- helpers

function bank_of(b : block_t) : bank_t;
begin
  return b % 2;
end;

function free_count() : 0..BLOCKS;
var n : 0..BLOCKS;
begin
  n := 0;
  for b : block_t do
    if free_map[b] then
      n := n + 1;
    endif;
  end;
  return n;
end;

function free_in_bank(k : bank_t) : 0..BLOCKS;
var n : 0..BLOCKS;
begin
  n := 0;
  for b : block_t do
    if free_map[b] & bank_of(b) = k then
      n := n + 1;
    endif;
  end;
  return n;
end;

function tail_of(t : tree_t) : block_t;
begin
  return queue[t].blocks[queue[t].length - 1];
end;

function tail_room(t : tree_t) : boolean;
begin
  return queue[t].length > 0 & written[tail_of(t)] < SLOTS;
end;

function block_rays(b : block_t) : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if !isundefined(slot[b][s]) then
      n := n + 1;
    endif;
  end;
  return n;
end;

function pool_rays(t : tree_t) : 0..RAYS;
var n : 0..RAYS;
begin
  n := 0;
  for p : 0..BLOCKS-1 do
    if p < queue[t].length then
      n := n + block_rays(queue[t].blocks[p]);
    endif;
  end;
  return n;
end;

function held_rays(t : tree_t) : 0..RAYS;
var n : 0..RAYS;
begin
  n := 0;
  for i : 0..BURSTS-1 do
    if i < held_count then
      if held[i].tree = t then
        n := n + held[i].beats;
      endif;
    endif;
  end;
  return n;
end;

function held_issued(t : tree_t) : boolean;
begin
  return exists i : 0..BURSTS-1 do
    i < held_count & held[i].tree = t & held[i].issued
  end;
end;

function in_flight(t : tree_t) : 0..RING;
var n : 0..RING;
begin
  n := 0;
  for i : 0..READS-1 do
    if i < reading_count then
      if reading[i].tree = t then
        n := n + reading[i].beats - reading[i].got;
      endif;
    endif;
  end;
  return n;
end;

function is_current(t : tree_t) : boolean;
begin
  return !isundefined(current) & current = t;
end;

function is_next(t : tree_t) : boolean;
begin
  return !isundefined(next) & next = t;
end;

function current_in_memory() : boolean;
begin
  return !isundefined(current) & count[current] > 0;
end;

-- a buffer that only waits for its release count
function release_candidate(b : buffer_t) : boolean;
begin
  if buffer_state[b] != LOADED then
    return false;
  endif;
  if !isundefined(current) & current_buffer = b then
    return false;
  endif;
  if RELEASE_IDLE_ONLY & !isundefined(next) & next_buffer = b then
    return false;
  endif;
  return true;
end;

function holds_nodes(t : tree_t) : boolean;
begin
  return exists b : buffer_t do
    buffer_state[b] = LOADED & buffer_tree[b] = t
  end;
end;

function idle_holds(t : tree_t) : boolean;
begin
  return exists b : buffer_t do
    buffer_state[b] = LOADED & buffer_tree[b] = t
    & (isundefined(current) | current_buffer != b)
  end;
end;

function queued_out(t : tree_t) : boolean;
begin
  return exists i : 0..OUT_DEPTH-1 do
    i < out_count & ray_tree[out_fifo[i]] = t
  end;
end;

function new_block_allowed(k : bank_t) : boolean;
begin
  if free_in_bank(k) = 0 then
    return false;
  endif;
  if RESERVE & current_in_memory() & free_in_bank(k) = 1
     & isundefined(reserve[k]) then
    return false;
  endif;
  return true;
end;

function lowest_free(k : bank_t) : block_t;
begin
  for b : block_t do
    if free_map[b] & bank_of(b) = k then
      return b;
    endif;
  end;
  error "no free block";
end;

function highest_free(k : bank_t) : block_t;
var found : block_t;
begin
  undefine found;
  for b : block_t do
    if free_map[b] & bank_of(b) = k then
      found := b;
    endif;
  end;
  return found;
end;

-- bank of the block that a read-back beat appends next
function read_bank(t : tree_t) : bank_t;
begin
  if queue[t].length > 0 then
    return 1 - bank_of(tail_of(t));
  endif;
  if RESERVE & isundefined(reserve[0]) then
    return 1;
  endif;
  if !RESERVE & free_in_bank(0) = 0 then
    return 1;
  endif;
  return 0;
end;

function read_block_ready() : boolean;
begin
  if RESERVE then
    return !isundefined(reserve[0]) | !isundefined(reserve[1]);
  endif;
  return free_count() > 0;
end;

function read_space(t : tree_t) : boolean;
begin
  if RESERVE then
    return !isundefined(reserve[read_bank(t)]);
  endif;
  return free_in_bank(read_bank(t)) > 0;
end;

-- bursts for the victim's head block: two where its rays cross a line
function bursts_needed(t : tree_t) : 1..2;
var w : index_t;
begin
  w := (read_index[t] + count[t] + held_rays(t)) % RING;
  if block_rays(queue[t].blocks[0]) > LINE - w % LINE then
    return 2;
  endif;
  return 1;
end;

-- queue and block operations

procedure refill(k : bank_t);
var b : block_t;
begin
  if RESERVE & isundefined(reserve[k]) & free_in_bank(k) > 0 then
    b := highest_free(k);
    free_map[b] := false;
    reserve[k] := b;
  endif;
end;

procedure release_block(b : block_t);
begin
  undefine slot[b];
  undefine written[b];
  free_map[b] := true;
  refill(bank_of(b));
end;

procedure push_tail(t : tree_t; b : block_t);
begin
  queue[t].blocks[queue[t].length] := b;
  queue[t].length := queue[t].length + 1;
end;

procedure push_head(t : tree_t; b : block_t);
begin
  for p := BLOCKS-1 to 1 by -1 do
    if p <= queue[t].length then
      queue[t].blocks[p] := queue[t].blocks[p - 1];
    endif;
  end;
  queue[t].blocks[0] := b;
  queue[t].length := queue[t].length + 1;
end;

procedure remove_at(t : tree_t; p : 0..BLOCKS-1);
begin
  for i := 0 to BLOCKS-2 do
    if i >= p & i + 1 < queue[t].length then
      queue[t].blocks[i] := queue[t].blocks[i + 1];
    endif;
  end;
  queue[t].length := queue[t].length - 1;
  undefine queue[t].blocks[queue[t].length];
end;

procedure append_ray(t : tree_t; r : ray_t; b : block_t);
begin
  if tail_room(t) then
    slot[tail_of(t)][written[tail_of(t)]] := r;
    written[tail_of(t)] := written[tail_of(t)] + 1;
  else
    slot[b][0] := r;
    written[b] := 1;
    push_tail(t, b);
  endif;
end;

-- release empty blocks: read out and either not the tail or a full tail
procedure tidy(t : tree_t);
var p : 0..BLOCKS;
var b : block_t;
begin
  p := 0;
  while p < queue[t].length do
    b := queue[t].blocks[p];
    if block_rays(b) = 0 & (p < queue[t].length - 1 | written[b] = SLOTS) then
      remove_at(t, p);
      release_block(b);
    else
      p := p + 1;
    endif;
  end;
end;

-- a read-back block joins its queue closed, or goes back if it got no ray
procedure close_read_block(i : 0..READS-1);
var b : block_t;
begin
  b := reading[i].block;
  if block_rays(b) > 0 then
    written[b] := SLOTS;
    push_tail(reading[i].tree, b);
  else
    release_block(b);
  endif;
end;

procedure settle();
begin
  for t : tree_t do
    tidy(t);
    if RETIRE_EMPTY_TAIL & !is_current(t) & !is_next(t)
       & queue[t].length = 1 & pool_rays(t) = 0 then
      release_block(queue[t].blocks[0]);
      remove_at(t, 0);
    endif;
  end;

  for b : buffer_t do
    if release_candidate(b) then
      if isundefined(idle[b]) then
        idle[b] := 0;
      endif;
    else
      undefine idle[b];
    endif;
  end;

  -- an empty ring starts again at index 0; only line crossings see the index
  for t : tree_t do
    if count[t] = 0 & held_rays(t) = 0 & in_flight(t) = 0
       & !(exists i : 0..2*READS-1 do i < read_count & read_queue[i].tree = t end)
       & !(exists i : 0..2*BURSTS-1 do i < aw_count & aw_queue[i].tree = t end) then
      read_index[t] := 0;
      undefine memory[t];
    endif;
  end;

  if !isundefined(victim) then
    if queue[victim].length = 0 | free_count() >= SPILL_HIGH then
      undefine victim;
    endif;
  endif;
end;

procedure touch(t : tree_t);
begin
  for b : buffer_t do
    if buffer_state[b] = LOADED & buffer_tree[b] = t & !isundefined(idle[b]) then
      idle[b] := 0;
    endif;
  end;
end;

procedure issue_fetch(b : buffer_t);
begin
  fetch_queue[b][fetch_count[b]].tree := buffer_tree[b];
  fetch_queue[b][fetch_count[b]].sent := 0;
  fetch_count[b] := fetch_count[b] + 1;
  fetch_out[b] := true;
end;

procedure pop_fetch(b : buffer_t);
begin
  if fetch_count[b] = 2 then
    fetch_queue[b][0] := fetch_queue[b][1];
  endif;
  fetch_count[b] := fetch_count[b] - 1;
  undefine fetch_queue[b][fetch_count[b]];
end;

procedure pop_held();
begin
  for i := 0 to BURSTS-2 do
    if i + 1 < held_count then
      held[i] := held[i + 1];
    endif;
  end;
  held_count := held_count - 1;
  undefine held[held_count];
end;

procedure pop_reading();
begin
  for i := 0 to READS-2 do
    if i + 1 < reading_count then
      reading[i] := reading[i + 1];
    endif;
  end;
  reading_count := reading_count - 1;
  undefine reading[reading_count];
end;

procedure pop_read_queue();
begin
  for i := 0 to 2*READS-2 do
    if i + 1 < read_count then
      read_queue[i] := read_queue[i + 1];
    endif;
  end;
  read_count := read_count - 1;
  undefine read_queue[read_count];
end;

procedure pop_aw();
begin
  for i := 0 to 2*BURSTS-2 do
    if i + 1 < aw_count then
      aw_queue[i] := aw_queue[i + 1];
    endif;
  end;
  aw_count := aw_count - 1;
  undefine aw_queue[aw_count];
end;

procedure pop_out();
begin
  for i : 0..OUT_DEPTH-1 do
    if i + 1 < out_count then
      out_fifo[i] := out_fifo[i + 1];
    endif;
  end;
  out_count := out_count - 1;
  undefine out_fifo[out_count];
end;

-- start states

procedure clear_all();
begin
  undefine slot;
  undefine written;
  undefine reserve;
  undefine queue;
  undefine read_index;
  undefine memory;
  undefine victim;
  undefine held;
  undefine reading;
  undefine current;
  undefine current_buffer;
  undefine next;
  undefine next_buffer;
  undefine buffer_tree;
  undefine buffer_got;
  undefine buffer_error;
  undefine buffer_wrong;
  undefine idle;
  undefine out_fifo;
  undefine traversal_since;
  undefine aw_queue;
  undefine fetch_queue;
  undefine read_queue;

  for b : block_t do
    free_map[b] := true;
  end;
  for t : tree_t do
    queue[t].length := 0;
    read_index[t] := 0;
    count[t] := 0;
    traversal_holds[t] := false;
  end;
  for b : buffer_t do
    buffer_state[b] := BUFFER_FREE;
    fetch_out[b] := false;
    fetch_retry[b] := false;
    fetch_count[b] := 0;
  end;
  for r : ray_t do
    fate[r] := UNBORN;
  end;

  held_count := 0;
  drain := 0;
  spill_stop := false;
  reading_count := 0;
  out_count := 0;
  aw_count := 0;
  b_count := 0;
  read_count := 0;
  arrived := 0;
  lost := 0;
  errors_left := ERRORS;
  resets_left := RESETS;

  for k : bank_t do
    refill(k);
  end;
end;

-- rays in memory first, then each treelet's arrivals
procedure plan_rays();
var n : 0..RAYS;
begin
  n := 0;
  for r : ray_t do
    if n < MEMORY_0 then
      ray_tree[r] := 0;
      memory[0][n] := r;
    elsif n < MEMORY_0 + MEMORY_1 then
      ray_tree[r] := 1;
      memory[1][n - MEMORY_0] := r;
    elsif n < MEMORY_0 + MEMORY_1 + ARRIVE_0 then
      ray_tree[r] := 0;
    elsif n < MEMORY_0 + MEMORY_1 + ARRIVE_0 + ARRIVE_1 then
      ray_tree[r] := 1;
    else
      ray_tree[r] := 2;
    endif;
    if n < MEMORY_0 + MEMORY_1 then
      fate[r] := LIVE;
      arrived := arrived + 1;
    endif;
    n := n + 1;
  end;
  count[0] := MEMORY_0;
  count[1] := MEMORY_1;
end;

startstate
begin
  clear_all();
  plan_rays();

  -- current stream in memory, next stream fetching
  if START = 1 then
    current := 0;
    current_buffer := 0;
    buffer_state[0] := LOADED;
    buffer_tree[0] := 0;
    buffer_wrong[0] := false;

    next := 1;
    next_buffer := 1;
    buffer_state[1] := FILLING;
    buffer_tree[1] := 1;
    buffer_got[1] := 0;
    buffer_error[1] := false;
    buffer_wrong[1] := false;
    issue_fetch(1);
  endif;
end;

-- ingress

ruleset r : ray_t; k : bank_t do
  rule "ray arrives"
    fate[r] = UNBORN
    & (tail_room(ray_tree[r]) -> k = bank_of(tail_of(ray_tree[r])))
    & (!tail_room(ray_tree[r])
       -> (queue[ray_tree[r]].length = 0 | k != bank_of(tail_of(ray_tree[r])))
          & new_block_allowed(k))
  ==>
  var b : block_t;
  var t : tree_t;
  begin
    t := ray_tree[r];
    undefine b;
    if !tail_room(t) then
      b := lowest_free(k);
      free_map[b] := false;
    endif;
    fate[r] := LIVE;
    append_ray(t, r, b);
    arrived := arrived + 1;
    settle();
  end;
end;

-- egress: head block or the next one

ruleset p : 0..1 do
  rule "egress reads a ray"
    !isundefined(current)
    & buffer_state[current_buffer] = LOADED
    & out_count < OUT_DEPTH
    & queue[current].length > p
    & block_rays(queue[current].blocks[p]) > 0
  ==>
  var b : block_t;
  var s : slot_t;
  begin
    b := queue[current].blocks[p];
    s := 0;
    while isundefined(slot[b][s]) do
      s := s + 1;
    end;
    out_fifo[out_count] := slot[b][s];
    out_count := out_count + 1;
    undefine slot[b][s];
    settle();
  end;
end;

rule "ray leaves"
  out_count > 0
==>
var r : ray_t;
var t : tree_t;
begin
  r := out_fifo[0];
  t := ray_tree[r];
  assert holds_nodes(t) "ray leaves without its nodes";
  assert fate[r] = LIVE "ray leaves twice";
  fate[r] := OUT;
  pop_out();
  traversal_holds[t] := true;
  traversal_since[t] := 0;
  touch(t);
  settle();
end;

-- traversal units: a node request for every held treelet within each
-- RELEASE - 1 ticks

ruleset t : tree_t do
  rule "node request"
    traversal_holds[t]
  ==>
  begin
    assert holds_nodes(t) "node request of a ray that left misses";
    traversal_since[t] := 0;
    touch(t);
  end;

  rule "traversal finishes"
    traversal_holds[t]
  ==>
  begin
    traversal_holds[t] := false;
    undefine traversal_since[t];
  end;
end;

rule "tick"
  (exists b : buffer_t do !isundefined(idle[b]) & idle[b] < RELEASE end)
  & (forall t : tree_t do
       traversal_holds[t] -> traversal_since[t] + 1 < RELEASE end)
==>
begin
  for b : buffer_t do
    if !isundefined(idle[b]) & idle[b] < RELEASE then
      idle[b] := idle[b] + 1;
    endif;
  end;
  for t : tree_t do
    if traversal_holds[t] then
      traversal_since[t] := traversal_since[t] + 1;
    endif;
  end;
end;

ruleset b : buffer_t do
  rule "buffer released"
    !isundefined(idle[b]) & idle[b] = RELEASE
    & (HOLD_WHILE_QUEUED -> !queued_out(buffer_tree[b]))
  ==>
  begin
    buffer_state[b] := BUFFER_FREE;
    undefine buffer_tree[b];
    undefine buffer_wrong[b];
    undefine idle[b];
    settle();
  end;
end;

-- scheduler: next stream, fetch or reuse

ruleset t : tree_t; b : buffer_t do
  rule "next stream chosen"
    isundefined(next)
    & !is_current(t)
    & (NEXT_NOT_SPILLING -> (isundefined(victim) | victim != t) & held_rays(t) = 0)
    & pool_rays(t) + held_rays(t) + count[t] > 0
    & ((buffer_state[b] = BUFFER_FREE & !idle_holds(t))
       | (buffer_state[b] = LOADED & buffer_tree[b] = t
          & (isundefined(current) | current_buffer != b)))
  ==>
  begin
    next := t;
    next_buffer := b;
    if buffer_state[b] = BUFFER_FREE then
      buffer_state[b] := FILLING;
      buffer_tree[b] := t;
      buffer_got[b] := 0;
      buffer_error[b] := false;
      buffer_wrong[b] := false;
      issue_fetch(b);
    endif;
    settle();
  end;
end;

rule "stream change"
  !isundefined(next)
  & buffer_state[next_buffer] = LOADED
  & (isundefined(current)
     | (pool_rays(current) = 0 & count[current] = 0 & in_flight(current) = 0))
==>
begin
  current := next;
  current_buffer := next_buffer;
  undefine next;
  undefine next_buffer;
  settle();
end;

-- node fetch beats

ruleset b : buffer_t; e : boolean do
  rule "node beat"
    fetch_count[b] > 0
    & (e -> errors_left > 0)
  ==>
  var t : tree_t;
  var k : beat_t;
  begin
    t := fetch_queue[b][0].tree;
    k := fetch_queue[b][0].sent;
    if k = NODE_BEATS - 1 then
      pop_fetch(b);
    else
      fetch_queue[b][0].sent := k + 1;
    endif;
    if e then
      errors_left := errors_left - 1;
    endif;

    if !fetch_out[b] then
      error "unexpected node fetch beat";
    endif;
    assert buffer_state[b] = FILLING "node beat for a buffer not filling";

    if t != buffer_tree[b] | k != buffer_got[b] then
      buffer_wrong[b] := true;
    endif;
    if e then
      buffer_error[b] := true;
    endif;
    buffer_got[b] := buffer_got[b] + 1;

    if buffer_got[b] = NODE_BEATS then
      fetch_out[b] := false;
      undefine buffer_got[b];
      if buffer_error[b] then
        buffer_state[b] := BUFFER_FREE;
        undefine buffer_tree[b];
        undefine buffer_wrong[b];
        if DROP_FAILED_FETCH & !isundefined(next) & next_buffer = b then
          undefine next;
          undefine next_buffer;
        endif;
      else
        buffer_state[b] := LOADED;
      endif;
      undefine buffer_error[b];
    endif;
    settle();
  end;
end;

-- read-back: stream 0 is the current, 1 the next

ruleset s : 0..1 do
  rule "read-back burst issued"
    (s = 0 -> !isundefined(current))
    & (s = 1 -> !isundefined(next))
    & count[s = 0 ? current : next] > in_flight(s = 0 ? current : next)
    & held_rays(s = 0 ? current : next) = 0
    & reading_count < (free_count() = 0 ? 1 : READS)
    & (OWN_BLOCK -> read_block_ready())
    & (!OWN_BLOCK -> read_space(s = 0 ? current : next))
    & (RESERVE_CURRENT_ONLY & s = 1 -> free_count() > 0)
  ==>
  var t : tree_t;
  var i : index_t;
  var n : 0..RING;
  var b : block_t;
  var k : bank_t;
  begin
    t := (s = 0 ? current : next);
    assert !held_issued(t) "read-back before write responses";
    i := (read_index[t] + in_flight(t)) % RING;
    n := count[t] - in_flight(t);
    if n > LINE - i % LINE then
      n := LINE - i % LINE;
    endif;
    reading[reading_count].tree := t;
    if OWN_BLOCK then
      k := read_bank(t);
      if RESERVE then
        if isundefined(reserve[k]) then
          k := 1 - k;
        endif;
        b := reserve[k];
        undefine reserve[k];
        refill(k);
      else
        if free_in_bank(k) = 0 then
          k := 1 - k;
        endif;
        b := lowest_free(k);
        free_map[b] := false;
      endif;
      written[b] := 0;
      reading[reading_count].block := b;
    endif;
    reading[reading_count].beats := n;
    reading[reading_count].got := 0;
    reading_count := reading_count + 1;
    read_queue[read_count].tree := t;
    read_queue[read_count].index := i;
    read_queue[read_count].beats := n;
    read_queue[read_count].sent := 0;
    read_count := read_count + 1;
  end;
end;

ruleset e : boolean do
  rule "read-back beat"
    read_count > 0
    & (e -> errors_left > 0)
  ==>
  var t : tree_t;
  var i : index_t;
  var r : ray_t;
  var b : block_t;
  var k : bank_t;
  begin
    i := (read_queue[0].index + read_queue[0].sent) % RING;
    undefine r;
    if !isundefined(memory[read_queue[0].tree][i]) then
      r := memory[read_queue[0].tree][i];
    endif;
    if read_queue[0].sent + 1 = read_queue[0].beats then
      pop_read_queue();
    else
      read_queue[0].sent := read_queue[0].sent + 1;
    endif;

    if reading_count = 0 then
      error "unexpected read-back beat";
    endif;
    t := reading[0].tree;

    if e then
      errors_left := errors_left - 1;
      lost := lost + 1;
      if ADVANCE_EVERY_BEAT then
        assert !isundefined(memory[t][read_index[t]]) "read-back past written data";
        fate[memory[t][read_index[t]]] := LOST;
        undefine memory[t][read_index[t]];
        read_index[t] := (read_index[t] + 1) % RING;
        count[t] := count[t] - 1;
      else
        if !isundefined(r) then
          fate[r] := LOST;
        endif;
      endif;
    else
      assert !isundefined(r) "read-back beat carries no ray";
      undefine b;
      if OWN_BLOCK then
        b := reading[0].block;
        slot[b][written[b]] := r;
        written[b] := written[b] + 1;
      elsif !tail_room(t) then
        k := read_bank(t);
        if RESERVE then
          assert !isundefined(reserve[k]) "read-back beat has no reserved block";
          b := reserve[k];
          undefine reserve[k];
          refill(k);
        else
          assert free_in_bank(k) > 0 "read-back beat has no free block";
          b := lowest_free(k);
          free_map[b] := false;
        endif;
      endif;
      if !OWN_BLOCK then
        append_ray(t, r, b);
      endif;
      undefine memory[t][read_index[t]];
      read_index[t] := (read_index[t] + 1) % RING;
      count[t] := count[t] - 1;
    endif;

    reading[0].got := reading[0].got + 1;
    if reading[0].got = reading[0].beats then
      if OWN_BLOCK then
        close_read_block(0);
      endif;
      pop_reading();
    endif;
    settle();
  end;
end;

-- spill engine

ruleset t : tree_t do
  rule "spill victim claimed"
    isundefined(victim)
    & !spill_stop
    & free_count() < SPILL_LOW
    & !is_current(t)
    & !is_next(t)
    & queue[t].length > 0
    & (RETIRE_EMPTY_TAIL -> pool_rays(t) > 0)
  ==>
  begin
    victim := t;
  end;
end;

rule "spill takes head block"
  !isundefined(victim)
  & queue[victim].length > 0
  & held_count + bursts_needed(victim) <= BURSTS
  & count[victim] + held_rays(victim) + block_rays(queue[victim].blocks[0]) <= RING
==>
var t : tree_t;
var b : block_t;
var w : index_t;
var n : 0..SLOTS;
var first : 0..SLOTS;
var seen : 0..SLOTS;
begin
  t := victim;
  b := queue[t].blocks[0];
  n := block_rays(b);
  assert n > 0 "spill of a block without rays";
  w := (read_index[t] + count[t] + held_rays(t)) % RING;
  first := LINE - w % LINE;
  if first > n then
    first := n;
  endif;

  remove_at(t, 0);

  held[held_count].tree := t;
  held[held_count].block := b;
  held[held_count].index := w;
  held[held_count].beats := first;
  held[held_count].issued := false;
  seen := 0;
  for s : slot_t do
    held[held_count].covers[s] := false;
    if !isundefined(slot[b][s]) then
      if seen < first then
        held[held_count].covers[s] := true;
      endif;
      seen := seen + 1;
    endif;
  end;
  held_count := held_count + 1;

  if first < n then
    held[held_count].tree := t;
    held[held_count].block := b;
    held[held_count].index := (w + first) % RING;
    held[held_count].beats := n - first;
    held[held_count].issued := false;
    for s : slot_t do
      held[held_count].covers[s] := !isundefined(slot[b][s])
                                     & !held[held_count - 1].covers[s];
    end;
    held_count := held_count + 1;
  endif;
  settle();
end;

ruleset i : 0..BURSTS-1 do
  rule "spill burst issued"
    i < held_count
    & !held[i].issued
    & (i > 0 -> held[i - 1].issued)
    & aw_count < 2*BURSTS
  ==>
  var n : 0..LINE;
  begin
    aw_queue[aw_count].tree := held[i].tree;
    aw_queue[aw_count].index := held[i].index;
    aw_queue[aw_count].beats := held[i].beats;
    n := 0;
    for s : slot_t do
      if held[i].covers[s] then
        aw_queue[aw_count].rays[n] := slot[held[i].block][s];
        n := n + 1;
      endif;
    end;
    aw_count := aw_count + 1;
    held[i].issued := true;
  end;
end;

-- W beats are taken with their burst; a partial burst is not modelled
rule "fabric writes a burst"
  aw_count > 0
==>
begin
  for k : 0..LINE-1 do
    if k < aw_queue[0].beats then
      memory[aw_queue[0].tree][(aw_queue[0].index + k) % RING] := aw_queue[0].rays[k];
    endif;
  end;
  pop_aw();
  b_count := b_count + 1;
end;

ruleset e : boolean do
  rule "write response"
    b_count > 0
    & (e -> errors_left > 0)
  ==>
  var t : tree_t;
  var b : block_t;
  var n : 0..BURSTS;
  begin
    b_count := b_count - 1;
    if e then
      errors_left := errors_left - 1;
    endif;

    if drain > 0 then
      drain := drain - 1;
    elsif held_count = 0 | !held[0].issued then
      error "unexpected write response";
    elsif !e then
      t := held[0].tree;
      b := held[0].block;
      count[t] := count[t] + held[0].beats;
      for s : slot_t do
        if held[0].covers[s] then
          undefine slot[b][s];
        endif;
      end;
      pop_held();
      if !(exists i : 0..BURSTS-1 do i < held_count & held[i].block = b end) then
        release_block(b);
      endif;
    else
      -- every held block goes back to the head of its queue
      n := 0;
      for i := BURSTS-1 to 1 by -1 do
        if i < held_count & held[i].issued then
          n := n + 1;
        endif;
      end;
      if DRAIN_AFTER_ERROR then
        drain := n;
      endif;
      for i := BURSTS-1 to 0 by -1 do
        if i < held_count then
          if i = 0 | held[i].block != held[i - 1].block then
            push_head(held[i].tree, held[i].block);
          endif;
        endif;
      end;
      undefine held;
      held_count := 0;
      spill_stop := true;
      undefine victim;
    endif;
    settle();
  end;
end;

rule "error bit cleared"
  spill_stop
==>
begin
  spill_stop := false;
end;

-- noc reset: the core side forgets outstanding transfers

rule "noc reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;

  for i : 0..BURSTS-1 do
    if i < held_count then
      held[i].issued := false;
    endif;
  end;
  drain := 0;
  for i : 0..READS-1 do
    if OWN_BLOCK & i < reading_count then
      close_read_block(i);
    endif;
  end;
  undefine reading;
  reading_count := 0;
  for b : buffer_t do
    if fetch_out[b] then
      fetch_out[b] := false;
      fetch_retry[b] := true;
      buffer_got[b] := 0;
      buffer_error[b] := false;
      buffer_wrong[b] := false;
    endif;
  end;

  if FABRIC_RESET then
    undefine aw_queue;
    aw_count := 0;
    b_count := 0;
    undefine fetch_queue;
    for b : buffer_t do
      fetch_count[b] := 0;
    end;
    undefine read_queue;
    read_count := 0;
  endif;
end;

ruleset b : buffer_t do
  rule "node fetch retried"
    fetch_retry[b] & fetch_count[b] < 2
  ==>
  begin
    fetch_retry[b] := false;
    issue_fetch(b);
  end;
end;

-- ownership: free map, one queue, held list or read-back reserve

function one_owner() : boolean;
var n : array [block_t] of 0..BLOCKS+4;
var h : array [block_t] of boolean;
begin
  for b : block_t do
    n[b] := (free_map[b] ? 1 : 0);
    h[b] := false;
  end;
  for k : bank_t do
    if !isundefined(reserve[k]) then
      n[reserve[k]] := n[reserve[k]] + 1;
    endif;
  end;
  for t : tree_t do
    for p : 0..BLOCKS-1 do
      if p < queue[t].length then
        n[queue[t].blocks[p]] := n[queue[t].blocks[p]] + 1;
      endif;
    end;
  end;
  for i : 0..BURSTS-1 do
    if i < held_count then
      h[held[i].block] := true;
    endif;
  end;
  for i : 0..READS-1 do
    if OWN_BLOCK & i < reading_count then
      n[reading[i].block] := n[reading[i].block] + 1;
    endif;
  end;
  return forall b : block_t do n[b] + (h[b] ? 1 : 0) = 1 end;
end;

invariant "block has one owner"
  one_owner();

-- data: a live ray is in exactly one place

function one_place() : boolean;
var n : array [ray_t] of 0..RAYS+RING*TREELETS;
var i : index_t;
begin
  for r : ray_t do
    n[r] := 0;
  end;
  for b : block_t do
    for s : slot_t do
      if !isundefined(slot[b][s]) then
        n[slot[b][s]] := n[slot[b][s]] + 1;
      endif;
    end;
  end;
  for t : tree_t do
    for k : 0..RING-1 do
      if k < count[t] then
        i := (read_index[t] + k) % RING;
        if !isundefined(memory[t][i]) then
          n[memory[t][i]] := n[memory[t][i]] + 1;
        endif;
      endif;
    end;
  end;
  for k : 0..OUT_DEPTH-1 do
    if k < out_count then
      n[out_fifo[k]] := n[out_fifo[k]] + 1;
    endif;
  end;
  return forall r : ray_t do
    (fate[r] = LIVE -> n[r] = 1) & (fate[r] != LIVE -> n[r] = 0)
  end;
end;

invariant "every live ray in one place"
  one_place();

invariant "committed memory holds rays"
  forall t : tree_t do forall k : 0..RING-1 do
    k < count[t] -> !isundefined(memory[t][(read_index[t] + k) % RING])
  end end;

invariant "rays keep their treelet"
  (forall t : tree_t do forall p : 0..BLOCKS-1 do forall s : slot_t do
     p < queue[t].length & !isundefined(slot[queue[t].blocks[p]][s])
     -> ray_tree[slot[queue[t].blocks[p]][s]] = t
   end end end)
  & (forall t : tree_t do forall k : 0..RING-1 do
     k < count[t] -> ray_tree[memory[t][(read_index[t] + k) % RING]] = t
   end end);

function lost_fates() : 0..RAYS;
var n : 0..RAYS;
begin
  n := 0;
  for r : ray_t do
    if fate[r] = LOST then
      n := n + 1;
    endif;
  end;
  return n;
end;

invariant "lost rays counted"
  lost = lost_fates();

invariant "loaded buffer holds its treelet's nodes"
  forall b : buffer_t do
    buffer_state[b] = LOADED -> !buffer_wrong[b]
  end;

-- scenarios that must be reached, in the checkers that allow them

cover "a write error with a burst still to answer"
  START = 1 | ERRORS = 0 | drain > 0;

cover "a read-back beat dropped on an error"
  START = 0 | ERRORS = 0 | lost > 0;

cover "a node fetch that failed"
  ERRORS = 0 | exists b : buffer_t do
    buffer_state[b] = FILLING & !isundefined(buffer_error[b]) & buffer_error[b] end;

cover "a block spilled as two bursts"
  START = 1 | held_count = 2 & held[0].block = held[1].block;

cover "a fetch retried after a noc reset"
  RESETS = 0 | exists b : buffer_t do fetch_retry[b] end;

cover "a held burst rewritten after a noc reset"
  RESETS = 0 | START = 1 | resets_left = 0 & held_count > 0 & !held[0].issued;

cover "a ray waits in the output FIFO while its buffer counts idle"
  ERRORS = 0 | out_count > 0 & exists b : buffer_t do
    !isundefined(idle[b]) & buffer_tree[b] = ray_tree[out_fifo[0]] end;

cover "the next stream reads back"
  MEMORY_1 = 0 | !isundefined(next) & in_flight(next) > 0;

liveness "every ray leaves or is counted lost"
  arrived = RAYS & forall r : ray_t do fate[r] != LIVE end;
