-- sizes
-- sequence space and window scaled from 256 and 16 to 16 and 4, so that an
-- arrival 1 to 3 ahead is held, 4 to 7 ahead is far and 8 to 15 ahead is stale
const
  STREAMS: 2;
  FIRST_MESSAGES: 5;
  SECOND_MESSAGES: 3;
  MESSAGES: 8;
  SEQ_SPACE: 16;
  WINDOW: 4;
  STALE_FROM: 8;
  SLOTS: 2;
  GUARANTEED: 1;
  SHARED: 1;
  IN_FLIGHT: 2;
  BYPASS_DEPTH: 2;
  DEFER_DEPTH: 2;
  POOL_DEPTH: 2;
  DEFER_BACKLOG: 2;
  CREDITS: 1;
  TICKETS: 8;

type
  id_t: 0..MESSAGES - 1;
  stream_t: 0..STREAMS - 1;
  seq_t: 0..SEQ_SPACE - 1;
  offset_t: 1..WINDOW - 1;
  position_t: 0..WINDOW - 1;
  slot_t: scalarset(SLOTS);
  count_t: 0..8;
  ticket_t: 0..TICKETS;
  status_t: enum { UNSENT, FLYING, ARRIVED };
  owner_t: enum { FREE, PORT, OTHER };
  deferred_t: record
    id: id_t;
    wait: ticket_t;
  end;

var
  -- senders and fabric
  status: array [id_t] of status_t;
  next_seq: array [stream_t] of 0..FIRST_MESSAGES;

  -- released by the channel
  last_released: array [stream_t] of -1..FIRST_MESSAGES - 1;
  accepted: array [id_t] of boolean;
  released: array [id_t] of boolean;

  -- port
  head: id_t;
  expected: array [stream_t] of seq_t;
  present: array [stream_t] of array [offset_t] of boolean;
  pointer: array [stream_t] of array [position_t] of slot_t;
  far: array [stream_t] of boolean;
  in_sync: array [stream_t] of boolean;
  ticket: array [stream_t] of ticket_t;
  enqueued: ticket_t;
  done_seen: ticket_t;

  -- pool_done on its way to the port
  done_pending: ticket_t;

  -- top
  owner: array [slot_t] of owner_t;
  pending: array [slot_t] of id_t;
  data: array [slot_t] of id_t;
  written: array [slot_t] of boolean;
  read_queue: array [0..SLOTS - 1] of slot_t;
  read_count: 0..SLOTS;
  bypass_lane: array [0..BYPASS_DEPTH - 1] of id_t;
  bypass_count: 0..BYPASS_DEPTH;
  deferred: array [0..DEFER_DEPTH - 1] of deferred_t;
  defer_count: 0..DEFER_DEPTH;
  bypass_head: id_t;
  pool_lane: array [0..POOL_DEPTH - 1] of id_t;
  pool_count: 0..POOL_DEPTH;
  top_returned: ticket_t;
  credit: 0..CREDITS;

function stream_of(id: id_t): stream_t;
begin
  return id < FIRST_MESSAGES ? 0 : 1;
end;

function seq_of(id: id_t): seq_t;
begin
  return id < FIRST_MESSAGES ? id : id - FIRST_MESSAGES;
end;

function stream_length(s: stream_t): count_t;
begin
  return s = 0 ? FIRST_MESSAGES : SECOND_MESSAGES;
end;

function first_id(s: stream_t): id_t;
begin
  return s = 0 ? 0 : FIRST_MESSAGES;
end;

function distance(s: stream_t; seq: seq_t): seq_t;
begin
  return (seq - expected[s] + SEQ_SPACE) % SEQ_SPACE;
end;

-- the port sees a returned ticket only once pool_done has reached it
function draining(s: stream_t): boolean;
begin
  return ticket[s] > done_seen;
end;

function in_flight(): count_t;
var n: count_t;
begin
  n := 0;
  for i: id_t do
    if status[i] = FLYING then n := n + 1; endif;
  end;
  return n;
end;

function has_present(s: stream_t): boolean;
begin
  for k: offset_t do
    if present[s][k] then return true; endif;
  end;
  return false;
end;

-- pool quota
function used(who: owner_t): count_t;
var n: count_t;
begin
  n := 0;
  for slot: slot_t do
    if owner[slot] = who then n := n + 1; endif;
  end;
  return n;
end;

-- the second port's own slots are left out, so every slot that it holds is
-- a shared one
function may_take(who: owner_t): boolean;
var shared: count_t;
begin
  shared := used(OTHER);
  if used(PORT) > GUARANTEED then shared := shared + used(PORT) - GUARANTEED; endif;
  return (who = PORT & used(PORT) < GUARANTEED) | shared < SHARED;
end;

function channel_held(): boolean;
begin
  return (!isundefined(bypass_head) | bypass_count > 0 | pool_count > 0)
    & credit = 0;
end;

-- order checks at the top
function eligible_deferred(s: stream_t): boolean;
begin
  for i: 0..DEFER_DEPTH - 1 do
    if i < defer_count then
      if deferred[i].wait = 0 & stream_of(deferred[i].id) = s then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function bypass_queued(s: stream_t): boolean;
begin
  if !isundefined(bypass_head) then
    if stream_of(bypass_head) = s then return true; endif;
  endif;
  for i: 0..BYPASS_DEPTH - 1 do
    if i < bypass_count then
      if stream_of(bypass_lane[i]) = s then return true; endif;
    endif;
  end;
  return false;
end;

-- arrival classes
-- a stream out of sync still drops an arrival behind its expected number,
-- because taking it in order would release a late copy a second time
function arrival_distance(id: id_t): seq_t;
var s: stream_t;
begin
  s := stream_of(id);
  if in_sync[s] then
    return distance(s, seq_of(id));
  elsif distance(s, seq_of(id)) >= STALE_FROM then
    return distance(s, seq_of(id));
  else
    return 0;
  endif;
end;

function defers(s: stream_t): boolean;
begin
  return draining(s) & ticket[s] - done_seen <= DEFER_BACKLOG;
end;

-- an in-order arrival bound for the pool waits for a slot, while an early
-- arrival without one is dropped
function may_decide(slot: slot_t): boolean;
var s: stream_t;
var d: seq_t;
begin
  s := stream_of(head);
  d := arrival_distance(head);
  if d = 0 & defers(s) then
    return defer_count < DEFER_DEPTH;
  elsif d = 0 & draining(s) then
    return owner[slot] = FREE & may_take(PORT);
  elsif d = 0 then
    return bypass_count < BYPASS_DEPTH;
  elsif d < WINDOW & !present[s][d] then
    return owner[slot] = FREE | !may_take(PORT);
  endif;
  return true;
end;

-- stream update
procedure request_read(slot: slot_t);
begin
  assert read_count < SLOTS "read queue overflow";
  if owner[slot] != PORT then
    error "read of a slot that the port does not own";
  endif;
  read_queue[read_count] := slot;
  read_count := read_count + 1;
  enqueued := enqueued + 1;
end;

procedure shift_window(s: stream_t; amount: count_t);
begin
  for k: offset_t do
    if k + amount <= WINDOW - 1 then
      present[s][k] := present[s][k + amount];
    else
      present[s][k] := false;
    endif;
  end;
  expected[s] := (expected[s] + amount) % SEQ_SPACE;
end;

-- drain the run that starts at offset first and move the window past it
procedure drain_run(s: stream_t; first: offset_t);
var length: count_t;
var position: position_t;
begin
  length := 0;
  while first + length <= WINDOW - 1 & present[s][first + length] do
    position := (expected[s] + first + length) % WINDOW;
    request_read(pointer[s][position]);
    undefine pointer[s][position];
    length := length + 1;
  end;
  if length > 0 then ticket[s] := enqueued; endif;
  shift_window(s, first + length);
end;

procedure write_pool(slot: slot_t; id: id_t);
begin
  if owner[slot] != FREE then
    error "port took a slot that is not free";
  endif;
  owner[slot] := PORT;
  pending[slot] := id;
end;

procedure bypass(id: id_t);
begin
  assert bypass_count < BYPASS_DEPTH "bypass list overflow";
  bypass_lane[bypass_count] := id;
  bypass_count := bypass_count + 1;
end;

-- the top counts the tickets still to leave when the beat arrives
procedure defer(id: id_t);
var s: stream_t;
begin
  s := stream_of(id);
  assert defer_count < DEFER_DEPTH "deferred list overflow";
  deferred[defer_count].id := id;
  deferred[defer_count].wait := ticket[s] > top_returned ? ticket[s] - top_returned : 0;
  if deferred[defer_count].wait > DEFER_BACKLOG then
    error "deferred message waits for more than two tickets";
  endif;
  defer_count := defer_count + 1;
end;

procedure decide(slot: slot_t);
var s: stream_t;
var seq: seq_t;
var d: seq_t;
begin
  s := stream_of(head);
  seq := seq_of(head);
  d := arrival_distance(head);
  if !in_sync[s] & d = 0 then
    expected[s] := seq;
    in_sync[s] := true;
  endif;

  if d = 0 then
    accepted[head] := true;
    if defers(s) then
      defer(head);
    elsif draining(s) then
      write_pool(slot, head);
      request_read(slot);
      ticket[s] := enqueued;
    else
      bypass(head);
    endif;
    drain_run(s, 1);
  elsif d < WINDOW then
    if present[s][d] | !may_take(PORT) then
      return;
    endif;
    if !isundefined(pointer[s][seq % WINDOW]) then
      error "window position reused while its pointer is live";
    endif;
    accepted[head] := true;
    write_pool(slot, head);
    pointer[s][seq % WINDOW] := slot;
    present[s][d] := true;
  elsif d < STALE_FROM then
    far[s] := true;
  endif;
end;

-- fabric
ruleset s: stream_t do
  rule "send message"
    next_seq[s] < stream_length(s) & in_flight() < IN_FLIGHT
  ==>
  begin
    status[first_id(s) + next_seq[s]] := FLYING;
    next_seq[s] := next_seq[s] + 1;
  end;
end;

ruleset m: id_t do
  rule "fifo read"
    status[m] = FLYING & isundefined(head)
  ==>
  begin
    status[m] := ARRIVED;
    head := m;
  end;
end;

-- port
ruleset slot: slot_t do
  rule "stream update"
    !isundefined(head) & may_decide(slot)
  ==>
  begin
    decide(slot);
    undefine head;
  end;
end;

ruleset s: stream_t do
  rule "gap timer expires"
    (has_present(s) | far[s]) & !channel_held()
  ==>
  var first: offset_t;
  begin
    if has_present(s) then
      first := 1;
      while !present[s][first] do first := first + 1; end;
      drain_run(s, first);
    else
      in_sync[s] := false;
      far[s] := false;
    endif;
  end;
end;

rule "pool_done reaches the stream table"
  done_pending > 0
==>
begin
  done_pending := done_pending - 1;
  done_seen := done_seen + 1;
end;

-- top
ruleset slot: slot_t do
  rule "bank write"
    !isundefined(pending[slot])
  ==>
  begin
    data[slot] := pending[slot];
    written[slot] := true;
    undefine pending[slot];
  end;

  rule "other port takes slot"
    owner[slot] = FREE & may_take(OTHER)
  ==>
  begin
    owner[slot] := OTHER;
  end;

  rule "other port frees slot"
    owner[slot] = OTHER
  ==>
  begin
    owner[slot] := FREE;
  end;
end;

-- the data of a freed slot is left undefined, so that a read granted before
-- its write fails as a read of an undefined value
rule "bank read"
  read_count > 0 & pool_count < POOL_DEPTH & written[read_queue[0]]
==>
var slot: slot_t;
begin
  slot := read_queue[0];
  pool_lane[pool_count] := data[slot];
  pool_count := pool_count + 1;
  undefine data[slot];
  written[slot] := false;
  owner[slot] := FREE;
  for i: 0..SLOTS - 2 do
    if i + 1 < read_count then read_queue[i] := read_queue[i + 1]; endif;
  end;
  read_count := read_count - 1;
  undefine read_queue[read_count];
end;

-- the deferred list is kept in decision order and only its head is loaded
rule "bypass head loads a deferred message"
  isundefined(bypass_head) & defer_count > 0 & deferred[0].wait = 0
==>
begin
  bypass_head := deferred[0].id;
  for i: 0..DEFER_DEPTH - 2 do
    if i + 1 < defer_count then deferred[i] := deferred[i + 1]; endif;
  end;
  defer_count := defer_count - 1;
  undefine deferred[defer_count];
end;

rule "bypass head loads a bypass message"
  isundefined(bypass_head) & bypass_count > 0
  & !(defer_count > 0 & deferred[0].wait = 0)
  & !eligible_deferred(stream_of(bypass_lane[0]))
==>
begin
  bypass_head := bypass_lane[0];
  for i: 0..BYPASS_DEPTH - 2 do
    if i + 1 < bypass_count then bypass_lane[i] := bypass_lane[i + 1]; endif;
  end;
  bypass_count := bypass_count - 1;
  undefine bypass_lane[bypass_count];
end;

procedure release(id: id_t);
var s: stream_t;
begin
  s := stream_of(id);
  if status[id] = UNSENT then
    error "released a message that was never sent";
  endif;
  if !accepted[id] then
    error "released a message that the port did not take";
  endif;
  if seq_of(id) <= last_released[s] then
    error "stream released out of order or twice";
  endif;
  last_released[s] := seq_of(id);
  released[id] := true;
  credit := credit - 1;
end;

rule "channel sends bypass message"
  credit > 0 & !isundefined(bypass_head)
==>
begin
  release(bypass_head);
  undefine bypass_head;
end;

rule "channel sends pool message"
  credit > 0 & pool_count > 0
  & !bypass_queued(stream_of(pool_lane[0]))
  & !eligible_deferred(stream_of(pool_lane[0]))
==>
begin
  release(pool_lane[0]);
  for i: 0..POOL_DEPTH - 1 do
    if i + 1 < pool_count then pool_lane[i] := pool_lane[i + 1]; endif;
  end;
  pool_count := pool_count - 1;
  undefine pool_lane[pool_count];
  if top_returned = enqueued then
    error "pool message left with no ticket outstanding";
  endif;
  top_returned := top_returned + 1;
  for i: 0..DEFER_DEPTH - 1 do
    if i < defer_count then
      if deferred[i].wait > 0 then deferred[i].wait := deferred[i].wait - 1; endif;
    endif;
  end;
  done_pending := done_pending + 1;
end;

rule "channel credit"
  credit < CREDITS
==>
begin
  credit := credit + 1;
end;

startstate "reset"
begin
  for i: id_t do
    status[i] := UNSENT;
    accepted[i] := false;
    released[i] := false;
  end;
  for s: stream_t do
    next_seq[s] := 0;
    last_released[s] := -1;
    expected[s] := 0;
    for k: offset_t do present[s][k] := false; end;
    far[s] := false;
    in_sync[s] := true;
    ticket[s] := 0;
  end;

  undefine head;
  undefine pointer;
  enqueued := 0;
  done_seen := 0;
  done_pending := 0;

  for slot: slot_t do
    owner[slot] := FREE;
    written[slot] := false;
  end;
  undefine pending;
  undefine data;
  undefine read_queue;
  read_count := 0;
  undefine bypass_lane;
  bypass_count := 0;
  undefine deferred;
  defer_count := 0;
  undefine bypass_head;
  undefine pool_lane;
  pool_count := 0;
  top_returned := 0;
  credit := 0;
end;

-- checks
function holders(slot: slot_t): count_t;
var n: count_t;
begin
  n := 0;
  for s: stream_t do
    for k: offset_t do
      if present[s][k] then
        if pointer[s][(expected[s] + k) % WINDOW] = slot then n := n + 1; endif;
      endif;
    end;
  end;
  for i: 0..SLOTS - 1 do
    if i < read_count then
      if read_queue[i] = slot then n := n + 1; endif;
    endif;
  end;
  return n;
end;

invariant "a port slot has exactly one holder and a free slot none"
  forall slot: slot_t do
    owner[slot] = OTHER | holders(slot) = (owner[slot] = PORT ? 1 : 0)
  end;

invariant "pointers are defined exactly at present positions"
  forall s: stream_t do
    (forall k: offset_t do
      present[s][k] = !isundefined(pointer[s][(expected[s] + k) % WINDOW])
    end)
    & isundefined(pointer[s][expected[s] % WINDOW])
  end;

invariant "tickets not yet left match pool messages queued"
  enqueued - top_returned = read_count + pool_count
  & top_returned - done_seen = done_pending;

function settled(): boolean;
begin
  return in_flight() = 0 & isundefined(head)
    & (forall s: stream_t do !has_present(s) end)
    & read_count = 0 & bypass_count = 0 & defer_count = 0
    & isundefined(bypass_head) & pool_count = 0 & used(PORT) = 0
    & done_pending = 0;
end;

invariant "a settled port has released every message that it took"
  settled() -> forall i: id_t do accepted[i] = released[i] end;

liveness "every held message is released or dropped"
  settled();
