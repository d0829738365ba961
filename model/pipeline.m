-- sizes
-- sequence space and window scaled from 256 and 16 to 16 and 4
const
  MESSAGES: 6;
  SEQ_SPACE: 16;
  WINDOW: 4;
  STALE_FROM: 8;
  SLOTS: 3;
  RUN_DEPTH: 3;
  BYPASS_DEPTH: 2;
  DEFER_DEPTH: 2;
  WRITE_DEPTH: 2;
  POOL_DEPTH: 1;
  DEFER_BACKLOG: 2;
  -- a bypass message that is not yet whole loads only below six deferred
  -- beats, here a full deferred list
  DEFER_LIMIT: 2;
  CREDITS: 1;
  -- with 1 the pointer is written in the decision cycle and forwarded into a
  -- run read of that cycle, which lets a new arrival replace a run's pointer
  POINTER_WRITE_CYCLE: 2;

type
  id_t: 0..MESSAGES - 1;
  arrival_t: 0..MESSAGES + 1;
  seq_t: 0..SEQ_SPACE - 1;
  offset_t: 1..WINDOW - 1;
  position_t: 0..WINDOW - 1;
  slot_t: 0..SLOTS - 1;
  count_t: 0..8;
  ticket_t: 0..MESSAGES;
  wait_t: 0..3;
  slot_state_t: enum { FREE, OFFERED, TAKEN };
  beat_t: record
    pool: boolean;
    defer: boolean;
    id: id_t;
    slot: slot_t;
    ticket: ticket_t;
  end;
  deferred_t: record
    id: id_t;
    wait: wait_t;
  end;
  pointer_write_t: record
    position: position_t;
    slot: slot_t;
  end;
  run_request_t: record
    first: seq_t;
    length: count_t;
    own: slot_t;
  end;
  write_t: record
    slot: slot_t;
    id: id_t;
  end;

var
  -- sender and checker
  arrived: array [id_t] of boolean;
  last_released: -1..MESSAGES - 1;
  accepted: array [id_t] of boolean;
  released: array [id_t] of boolean;
  message_in: array [slot_t] of id_t;

  -- stream table
  expected: seq_t;
  present: array [offset_t] of boolean;
  far: boolean;
  in_sync: boolean;
  enqueued: ticket_t;
  done_seen: ticket_t;

  -- pointer store and drain engine
  pointer: array [position_t] of slot_t;
  pointer_write: pointer_write_t;
  run_request: run_request_t;
  run_queue: array [0..RUN_DEPTH - 1] of slot_t;
  run_count: 0..RUN_DEPTH;

  -- partition edge
  port_beat: beat_t;
  port_read: slot_t;
  done_pending: ticket_t;

  -- top
  slot_state: array [slot_t] of slot_state_t;
  offer: slot_t;
  top_beat: beat_t;
  write_queue: array [0..WRITE_DEPTH - 1] of write_t;
  write_count: 0..WRITE_DEPTH;
  data: array [slot_t] of id_t;
  written: array [slot_t] of boolean;
  top_read: slot_t;
  read_data: id_t;
  bypass_lane: array [0..BYPASS_DEPTH - 1] of id_t;
  bypass_count: 0..BYPASS_DEPTH;
  deferred: array [0..DEFER_DEPTH - 1] of deferred_t;
  defer_count: 0..DEFER_DEPTH;
  bypass_head: id_t;
  started: ticket_t;
  pool_lane: array [0..POOL_DEPTH - 1] of id_t;
  pool_count: 0..POOL_DEPTH;
  head_checked: boolean;
  head_blocked_q: boolean;
  pool_start: boolean;
  pool_settled: boolean;
  pool_blocked: boolean;
  credit: 0..CREDITS;

function distance(seq: seq_t): seq_t;
begin
  return (seq - expected + SEQ_SPACE) % SEQ_SPACE;
end;

function has_present(): boolean;
begin
  for k: offset_t do
    if present[k] then return true; endif;
  end;
  return false;
end;

function run_length(first: offset_t): count_t;
var n: count_t;
begin
  n := 0;
  while first + n <= WINDOW - 1 & present[first + n] do n := n + 1; end;
  return n;
end;

function first_present(): offset_t;
begin
  for k: offset_t do
    if present[k] then return k; endif;
  end;
  error "no present message";
end;

function pending_run(): count_t;
begin
  if isundefined(run_request.length) then return 0; endif;
  return run_request.length + (isundefined(run_request.own) ? 0 : 1);
end;

-- beats already sent toward the top always find room there, which is what
-- the four-beat margin of beat_hold guarantees
function beats_in_flight(): count_t;
begin
  return (isundefined(port_beat.id) ? 0 : 1) + (isundefined(top_beat.id) ? 0 : 1);
end;

function top_has_room(): boolean;
begin
  return bypass_count + beats_in_flight() < BYPASS_DEPTH
    & defer_count + beats_in_flight() < DEFER_DEPTH
    & write_count + beats_in_flight() < WRITE_DEPTH;
end;

-- the eligible flag is a register loaded from the count's next value, so it
-- is set exactly while the count stands at 0
function eligible_deferred(): boolean;
begin
  for i: 0..DEFER_DEPTH - 1 do
    if i < defer_count then
      if deferred[i].wait = 0 then return true; endif;
    endif;
  end;
  return false;
end;

-- the queue's check of the pool head's stream: a bypass message from the
-- input register to the bypass head register, or an eligible deferred one
function pool_head_blocked(): boolean;
begin
  return !isundefined(bypass_head) | bypass_count > 0
    | (!isundefined(top_beat.id) & !top_beat.pool & !top_beat.defer)
    | eligible_deferred();
end;

procedure shift_window(amount: count_t);
begin
  for k: offset_t do
    if k + amount <= WINDOW - 1 then
      present[k] := present[k + amount];
    else
      present[k] := false;
    endif;
  end;
  expected := (expected + amount) % SEQ_SPACE;
end;

procedure release(id: id_t);
begin
  if !accepted[id] then
    error "released a message that the port did not take";
  endif;
  if id <= last_released then
    error "stream released out of order or twice";
  endif;
  last_released := id;
  released[id] := true;
  credit := credit - 1;
end;

-- one firing is one core cycle, and its parameters are the inputs of that
-- cycle (arrival MESSAGES stands for an empty FIFO head, and MESSAGES + 1 for
-- an empty head with a gap-timer expiry). pool_turn stands for the overdue
-- flag, which only a head that has stood since before the last start can have.
ruleset arrival: arrival_t; credit_in: boolean; write_grant: boolean;
        read_grant: boolean; done_in: boolean; pool_turn: boolean do
rule "core cycle"
  (arrival >= MESSAGES | !arrived[arrival])
  & !(arrival = MESSAGES + 1 & !(has_present() | far))
  & !(write_grant & write_count = 0)
  & !(read_grant & isundefined(top_read))
  & !(done_in & done_pending = 0)
  & !(pool_turn & (pool_count = 0 | isundefined(bypass_head) | credit = 0
                   | !pool_settled))
==>
var expire: boolean;
var draining: boolean;
var defers: boolean;
var check_now: boolean;
var in_order_now: boolean;
var head_now: boolean;
var head_standing: boolean;
var head_popped: boolean;
var lane_standing: boolean;
var pool_free: boolean;
var pool_behind: boolean;
var freed: array [slot_t] of boolean;
var sent_start: boolean;
var waits: ticket_t;
var slot: slot_t;
var beat: beat_t;
var seq: seq_t;
var d: seq_t;
var length: count_t;
var first: offset_t;
var position: position_t;
var request: run_request_t;
var new_write: pointer_write_t;
var this_write: pointer_write_t;
begin
  for s: slot_t do freed[s] := false; end;
  undefine beat;
  expire := arrival = MESSAGES + 1;
  draining := enqueued != done_seen;
  defers := draining & enqueued - done_seen <= DEFER_BACKLOG;
  check_now := pool_head_blocked();
  in_order_now := bypass_count > 0;
  head_now := eligible_deferred();
  head_standing := bypass_count > 0;
  head_popped := false;
  lane_standing := pool_count > 0;
  request := run_request;
  undefine run_request;
  undefine new_write;
  undefine this_write;

  -- channel
  -- A pool head is settled once it stood in the previous cycle and no pool
  -- message started two cycles before, since the eligible flags that a start
  -- sets are not in the registered check until then. A settled head goes on
  -- that check. Any other head starts only while the bypass head register is
  -- empty, no deferred message is eligible and no in-order message is in the
  -- bypass list, and not in the cycle after a pool message started while a
  -- deferred message is queued. The RTL checks the list for every stream, and
  -- the model has one.
  pool_free := pool_settled ? !pool_blocked
    : isundefined(bypass_head) & !eligible_deferred() & !(defer_count > 0 & pool_start);
  pool_behind := !pool_settled & in_order_now;
  sent_start := false;
  if credit > 0 then
    if pool_count > 0 & pool_free & !pool_behind & (isundefined(bypass_head) | pool_turn) then
      if started + (pool_start ? 1 : 0) = enqueued then
        error "pool message left with no ticket outstanding";
      endif;
      release(pool_lane[0]);
      undefine pool_lane[0];
      pool_count := 0;
      sent_start := true;
    elsif !isundefined(bypass_head) then
      release(bypass_head);
      undefine bypass_head;
    endif;
  endif;
  if credit_in & credit < CREDITS then credit := credit + 1; endif;

  -- pool_start to the top's count of started tickets, and pool_done, which a
  -- header-only message raises with it, to the port and on to the stream
  -- table at least one cycle later
  if done_in & done_pending > 0 then
    done_pending := done_pending - 1;
    done_seen := done_seen + 1;
  endif;
  if pool_start then
    started := started + 1;
    done_pending := done_pending + 1;
  endif;

  -- bank read and decode
  if !isundefined(read_data) & pool_count < POOL_DEPTH then
    pool_lane[pool_count] := read_data;
    pool_count := pool_count + 1;
    undefine read_data;
  endif;
  if !isundefined(top_read) & read_grant & written[top_read] & isundefined(read_data) then
    slot := top_read;
    if slot_state[slot] != TAKEN then
      error "read of a slot that no message holds";
    endif;
    if data[slot] != message_in[slot] then
      error "slot read returned another message";
    endif;
    read_data := data[slot];
    undefine data[slot];
    undefine message_in[slot];
    written[slot] := false;
    slot_state[slot] := FREE;
    freed[slot] := true;
    undefine top_read;
  endif;
  if !isundefined(port_read) & isundefined(top_read) then
    top_read := port_read;
    undefine port_read;
  endif;

  -- bank write
  if write_grant & write_count > 0 then
    data[write_queue[0].slot] := write_queue[0].id;
    written[write_queue[0].slot] := true;
    if write_count > 1 then write_queue[0] := write_queue[1]; endif;
    write_count := write_count - 1;
    undefine write_queue[write_count];
  endif;

  -- bypass head register, loaded at a message boundary from the lists as
  -- they stand at the start of the cycle, or straight from the input
  -- register when both lists are empty
  -- A listed bypass message has all its beats queued and loads at any
  -- deferred count. The input register's beat is treated as the first of a
  -- longer message, as the queue cannot tell.
  -- The list head's stream check is registered, so a head that stood in the
  -- previous cycle waits on the eligible flags of that cycle. Behind a
  -- deferred message that has just left the list it can therefore load a
  -- cycle late, while the head register stands empty.
  if isundefined(bypass_head) then
    if defer_count > 0 & deferred[0].wait = 0 then
      bypass_head := deferred[0].id;
      if defer_count > 1 then deferred[0] := deferred[1]; endif;
      defer_count := defer_count - 1;
      undefine deferred[defer_count];
    elsif bypass_count > 0 then
      if !(head_checked ? head_blocked_q : eligible_deferred()) then
        bypass_head := bypass_lane[0];
        if bypass_count > 1 then bypass_lane[0] := bypass_lane[1]; endif;
        bypass_count := bypass_count - 1;
        undefine bypass_lane[bypass_count];
        head_popped := true;
      endif;
    elsif !isundefined(top_beat.id) & !top_beat.pool & !top_beat.defer
          & !eligible_deferred() & defer_count < DEFER_LIMIT then
      bypass_head := top_beat.id;
      undefine top_beat;
    endif;
  endif;

  -- deferred counts fall with each pool_start
  if pool_start then
    for i: 0..DEFER_DEPTH - 1 do
      if i < defer_count then
        if deferred[i].wait > 0 then deferred[i].wait := deferred[i].wait - 1; endif;
      endif;
    end;
  endif;

  -- beats into the top
  if !isundefined(top_beat.id) then
    if top_beat.pool then
      assert write_count < WRITE_DEPTH "write queue overflow";
      write_queue[write_count].slot := top_beat.slot;
      write_queue[write_count].id := top_beat.id;
      write_count := write_count + 1;
    elsif top_beat.defer then
      -- the count takes in a pool_start of this cycle, which the stored entry
      -- would otherwise miss
      assert defer_count < DEFER_DEPTH "deferred list overflow";
      waits := top_beat.ticket > started ? top_beat.ticket - started : 0;
      if waits > DEFER_BACKLOG then
        error "deferred message waits for more than two tickets";
      endif;
      deferred[defer_count].id := top_beat.id;
      deferred[defer_count].wait := waits;
      defer_count := defer_count + 1;
    else
      assert bypass_count < BYPASS_DEPTH "bypass list overflow";
      bypass_lane[bypass_count] := top_beat.id;
      bypass_count := bypass_count + 1;
    endif;
    undefine top_beat;
  endif;
  if !isundefined(port_beat.id) then
    top_beat := port_beat;
    undefine port_beat;
  endif;

  -- drain engine
  if run_count > 0 & isundefined(port_read) then
    port_read := run_queue[0];
    for i: 0..RUN_DEPTH - 2 do
      if i + 1 < run_count then run_queue[i] := run_queue[i + 1]; endif;
    end;
    run_count := run_count - 1;
    undefine run_queue[run_count];
  endif;

  -- stream update, cycle 1
  if arrival < MESSAGES & top_has_room() then
    seq := arrival % SEQ_SPACE;
    d := distance(seq);
    if !in_sync & d < STALE_FROM then
      d := 0;
    endif;

    if d = 0 then
      length := run_length(1);
      if run_count + pending_run() + length + (draining & !defers ? 1 : 0) <= RUN_DEPTH
         & (!draining | defers | !isundefined(offer)) then
        arrived[arrival] := true;
        accepted[arrival] := true;
        if !in_sync then
          expected := seq;
          in_sync := true;
        endif;
        beat.id := arrival;
        beat.defer := false;
        if defers then
          beat.pool := false;
          beat.defer := true;
          beat.ticket := enqueued;
        elsif draining then
          beat.pool := true;
          beat.slot := offer;
          slot_state[offer] := TAKEN;
          message_in[offer] := arrival;
          run_request.own := offer;
          undefine offer;
          enqueued := enqueued + 1;
        else
          beat.pool := false;
        endif;
        port_beat := beat;
        run_request.first := (expected + 1) % SEQ_SPACE;
        run_request.length := length;
        enqueued := enqueued + length;
        shift_window(length + 1);
      endif;
    elsif d < WINDOW then
      arrived[arrival] := true;
      if !present[d] & !isundefined(offer) then
        accepted[arrival] := true;
        beat.pool := true;
        beat.defer := false;
        beat.id := arrival;
        beat.slot := offer;
        port_beat := beat;
        slot_state[offer] := TAKEN;
        message_in[offer] := arrival;
        present[d] := true;
        new_write.position := seq % WINDOW;
        new_write.slot := offer;
        undefine offer;
      endif;
    elsif d < STALE_FROM then
      arrived[arrival] := true;
      far := true;
    else
      arrived[arrival] := true;
    endif;

  -- gap timer, only in a cycle without an arrival
  elsif expire & (has_present() | far)
        & !((!isundefined(bypass_head) | pool_count > 0) & credit = 0) then
    if has_present() then
      first := first_present();
      length := run_length(first);
      if run_count + pending_run() + length <= RUN_DEPTH then
        run_request.first := (expected + first) % SEQ_SPACE;
        run_request.length := length;
        enqueued := enqueued + length;
        shift_window(first + length);
      endif;
    else
      in_sync := false;
      far := false;
    endif;
  endif;

  -- pointer write timing
  if POINTER_WRITE_CYCLE = 1 then
    this_write := new_write;
  else
    this_write := pointer_write;
    pointer_write := new_write;
  endif;

  -- run read, cycle 2
  if !isundefined(request.length) then
    if !isundefined(this_write.slot) & POINTER_WRITE_CYCLE != 1 then
      error "pointer word read and written in one cycle";
    endif;
    if !isundefined(request.own) then
      run_queue[run_count] := request.own;
      run_count := run_count + 1;
    endif;
    for k: 0..WINDOW - 1 do
      if k < request.length then
        position := (request.first + k) % WINDOW;
        if !isundefined(this_write.slot) & this_write.position = position then
          slot := this_write.slot;
        else
          slot := pointer[position];
        endif;
        assert run_count < RUN_DEPTH "run queue overflow";
        run_queue[run_count] := slot;
        run_count := run_count + 1;
        undefine pointer[position];
      endif;
    end;
  endif;
  if !isundefined(this_write.slot) then
    if !isundefined(pointer[this_write.position]) then
      error "window position reused while its pointer is live";
    endif;
    pointer[this_write.position] := this_write.slot;
  endif;

  -- free list offer, a freed slot only from the next cycle
  if isundefined(offer) then
    for s: slot_t do
      if isundefined(offer) & slot_state[s] = FREE & !freed[s] then
        offer := s;
        slot_state[s] := OFFERED;
      endif;
    end;
  endif;

  -- registered checks
  -- head_blocked_q and pool_blocked are read only while their head is
  -- checked or settled, so they take fixed values otherwise to keep the
  -- state count down
  head_checked := head_standing & !head_popped;
  head_blocked_q := head_checked ? head_now : true;
  pool_settled := lane_standing & !sent_start & !pool_start;
  pool_blocked := pool_settled ? check_now : true;
  pool_start := sent_start;
end;
end;

startstate "reset"
begin
  for i: id_t do
    arrived[i] := false;
    accepted[i] := false;
    released[i] := false;
  end;
  last_released := -1;
  undefine message_in;

  expected := 0;
  for k: offset_t do present[k] := false; end;
  far := false;
  in_sync := true;
  enqueued := 0;
  done_seen := 0;

  undefine pointer;
  undefine pointer_write;
  undefine run_request;
  undefine run_queue;
  run_count := 0;

  undefine port_beat;
  undefine port_read;
  done_pending := 0;

  for s: slot_t do
    slot_state[s] := FREE;
    written[s] := false;
  end;
  undefine offer;
  undefine top_beat;
  undefine write_queue;
  write_count := 0;
  undefine data;
  undefine top_read;
  undefine read_data;
  undefine bypass_lane;
  bypass_count := 0;
  undefine deferred;
  defer_count := 0;
  undefine bypass_head;
  started := 0;
  undefine pool_lane;
  pool_count := 0;
  head_checked := false;
  head_blocked_q := true;
  pool_start := false;
  pool_settled := false;
  pool_blocked := true;
  credit := 0;
end;

-- checks
function holders(slot: slot_t): count_t;
var n: count_t;
begin
  n := 0;
  for p: position_t do
    if !isundefined(pointer[p]) then
      if pointer[p] = slot then n := n + 1; endif;
    endif;
  end;
  if !isundefined(pointer_write.slot) then
    if pointer_write.slot = slot then n := n + 1; endif;
  endif;
  if !isundefined(run_request.own) then
    if run_request.own = slot then n := n + 1; endif;
  endif;
  for i: 0..RUN_DEPTH - 1 do
    if i < run_count then
      if run_queue[i] = slot then n := n + 1; endif;
    endif;
  end;
  if !isundefined(port_read) then
    if port_read = slot then n := n + 1; endif;
  endif;
  if !isundefined(top_read) then
    if top_read = slot then n := n + 1; endif;
  endif;
  return n;
end;

invariant "a taken slot has exactly one holder and any other slot none"
  forall s: slot_t do
    holders(s) = (slot_state[s] = TAKEN ? 1 : 0)
  end;

function settled(): boolean;
begin
  return !has_present() & isundefined(run_request.length) & run_count = 0
    & isundefined(port_beat.id) & isundefined(port_read) & done_pending = 0
    & isundefined(top_beat.id) & write_count = 0 & isundefined(top_read)
    & isundefined(read_data) & bypass_count = 0 & defer_count = 0
    & isundefined(bypass_head) & pool_count = 0 & !pool_start
    & enqueued = done_seen
    & (forall s: slot_t do slot_state[s] != TAKEN end);
end;

invariant "tickets not yet started match pool messages queued"
  enqueued - started = pending_run() + run_count
    + (isundefined(port_read) ? 0 : 1) + (isundefined(top_read) ? 0 : 1)
    + (isundefined(read_data) ? 0 : 1) + pool_count + (pool_start ? 1 : 0)
  & started - done_seen = done_pending;

invariant "a settled stream has released every message that it took"
  settled() -> forall i: id_t do accepted[i] = released[i] end;

liveness "every held message is released or dropped"
  settled();
