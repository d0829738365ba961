-- sizes
-- sequence space and window scaled from 256 and 16 to 16 and 4, so that an
-- arrival 1 to 3 ahead is held, 4 to 7 ahead is far and 8 to 15 ahead is stale
const
  MESSAGES: 5;
  RESPONSES: 1;
  SEQ_SPACE: 16;
  WINDOW: 4;
  STALE_FROM: 8;
  SLOTS: 3;
  GUARANTEED: 1;
  SHARED: 1;
  IN_FLIGHT: 2;
  REPLAYS: 1;
  LANE_DEPTH: 2;
  CREDITS: 1;

type
  id_t: 0..MESSAGES + RESPONSES - 1;
  message_t: 0..MESSAGES - 1;
  seq_t: 0..SEQ_SPACE - 1;
  offset_t: 1..WINDOW - 1;
  position_t: 0..WINDOW - 1;
  slot_t: scalarset(SLOTS);
  count_t: 0..8;
  status_t: enum { UNSENT, FLYING, ARRIVED };
  owner_t: enum { FREE, PORT, OTHER };

var
  -- senders and fabric
  status: array [id_t] of status_t;
  next_message: 0..MESSAGES;
  next_response: 0..RESPONSES;
  replays: 0..REPLAYS;

  -- released by the channel
  last_released: -1..MESSAGES - 1;
  response_released: array [0..RESPONSES - 1] of boolean;

  -- port
  head: id_t;
  expected: seq_t;
  present: array [offset_t] of boolean;
  pointer: array [position_t] of slot_t;
  far: boolean;
  in_sync: boolean;
  outstanding: count_t;

  -- top
  owner: array [slot_t] of owner_t;
  pending: array [slot_t] of id_t;
  data: array [slot_t] of id_t;
  written: array [slot_t] of boolean;
  read_queue: array [0..SLOTS - 1] of slot_t;
  read_count: 0..SLOTS;
  bypass_lane: array [0..LANE_DEPTH - 1] of id_t;
  bypass_count: 0..LANE_DEPTH;
  pool_lane: array [0..LANE_DEPTH - 1] of id_t;
  pool_count: 0..LANE_DEPTH;
  credit: 0..CREDITS;

function is_response(id: id_t): boolean;
begin
  return id >= MESSAGES;
end;

function distance(seq: seq_t): seq_t;
begin
  return (seq - expected + SEQ_SPACE) % SEQ_SPACE;
end;

function draining(): boolean;
begin
  return outstanding > 0;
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

function has_present(): boolean;
begin
  for k: offset_t do
    if present[k] then return true; endif;
  end;
  return false;
end;

-- pool quota
function used(who: owner_t): count_t;
var n: count_t;
begin
  n := 0;
  for s: slot_t do
    if owner[s] = who then n := n + 1; endif;
  end;
  return n;
end;

function may_take(who: owner_t): boolean;
var shared: count_t;
begin
  shared := 0;
  if used(PORT) > GUARANTEED then shared := shared + used(PORT) - GUARANTEED; endif;
  if used(OTHER) > GUARANTEED then shared := shared + used(OTHER) - GUARANTEED; endif;
  return used(who) < GUARANTEED | shared < SHARED;
end;

function channel_held(): boolean;
begin
  return (bypass_count > 0 | pool_count > 0) & credit = 0;
end;

function stream_in_bypass_lane(): boolean;
begin
  for i: 0..LANE_DEPTH - 1 do
    if i < bypass_count then
      if !is_response(bypass_lane[i]) then return true; endif;
    endif;
  end;
  return false;
end;

-- arrival classes
-- a stream out of sync still drops an arrival behind its expected number,
-- because taking it in order would release a late copy a second time
function arrival_distance(): seq_t;
begin
  if in_sync then
    return distance(head % SEQ_SPACE);
  elsif distance(head % SEQ_SPACE) >= STALE_FROM then
    return distance(head % SEQ_SPACE);
  else
    return 0;
  endif;
end;

-- a draining in-order arrival waits for a slot, while an early arrival
-- without one is dropped
function may_decide(slot: slot_t): boolean;
var d: seq_t;
begin
  if is_response(head) then return bypass_count < LANE_DEPTH; endif;
  d := arrival_distance();
  if d = 0 & draining() then
    return owner[slot] = FREE & may_take(PORT);
  elsif d = 0 then
    return bypass_count < LANE_DEPTH;
  elsif d < WINDOW & !present[d] then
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
  outstanding := outstanding + 1;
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

-- drain the run that starts at offset first and move the window past it
procedure drain_run(first: offset_t);
var length: count_t;
var position: position_t;
begin
  length := 0;
  while first + length <= WINDOW - 1 & present[first + length] do
    position := (expected + first + length) % WINDOW;
    request_read(pointer[position]);
    undefine pointer[position];
    length := length + 1;
  end;
  shift_window(first + length);
end;

procedure write_pool(slot: slot_t);
begin
  if owner[slot] != FREE then
    error "port took a slot that is not free";
  endif;
  owner[slot] := PORT;
  pending[slot] := head;
end;

procedure bypass();
begin
  assert bypass_count < LANE_DEPTH "bypass lane overflow";
  bypass_lane[bypass_count] := head;
  bypass_count := bypass_count + 1;
end;

procedure decide(slot: slot_t);
var seq: seq_t;
var d: seq_t;
begin
  if is_response(head) then
    bypass();
    return;
  endif;

  seq := head % SEQ_SPACE;
  d := arrival_distance();
  if !in_sync & d = 0 then
    expected := seq;
    in_sync := true;
  endif;

  if d = 0 then
    if draining() then
      write_pool(slot);
      request_read(slot);
    else
      bypass();
    endif;
    drain_run(1);
  elsif d < WINDOW then
    if present[d] | !may_take(PORT) then
      return;
    endif;
    if !isundefined(pointer[seq % WINDOW]) then
      error "window position reused while its pointer is live";
    endif;
    write_pool(slot);
    pointer[seq % WINDOW] := slot;
    present[d] := true;
  elsif d < STALE_FROM then
    far := true;
  endif;
end;

-- fabric
rule "send message"
  next_message < MESSAGES & in_flight() < IN_FLIGHT
==>
begin
  status[next_message] := FLYING;
  next_message := next_message + 1;
end;

rule "send response"
  next_response < RESPONSES & in_flight() < IN_FLIGHT
==>
begin
  status[MESSAGES + next_response] := FLYING;
  next_response := next_response + 1;
end;

ruleset m: message_t do
  rule "crc error"
    status[m] = FLYING
  ==>
  begin
    status[m] := ARRIVED;
  end;

  rule "replay"
    status[m] = ARRIVED & replays < REPLAYS & in_flight() < IN_FLIGHT
  ==>
  begin
    status[m] := FLYING;
    replays := replays + 1;
  end;
end;

ruleset i: id_t do
  rule "fifo read"
    status[i] = FLYING & isundefined(head)
  ==>
  begin
    status[i] := ARRIVED;
    head := i;
  end;
end;

-- port
ruleset s: slot_t do
  rule "stream update"
    !isundefined(head) & may_decide(s)
  ==>
  begin
    decide(s);
    undefine head;
  end;
end;

rule "gap timer expires"
  (has_present() | far) & !channel_held()
==>
var first: offset_t;
begin
  if has_present() then
    first := 1;
    while !present[first] do first := first + 1; end;
    drain_run(first);
  else
    in_sync := false;
    far := false;
  endif;
end;

-- top
ruleset s: slot_t do
  rule "bank write"
    !isundefined(pending[s])
  ==>
  begin
    data[s] := pending[s];
    written[s] := true;
    undefine pending[s];
  end;

  rule "other port takes slot"
    owner[s] = FREE & may_take(OTHER)
  ==>
  begin
    owner[s] := OTHER;
  end;

  rule "other port frees slot"
    owner[s] = OTHER
  ==>
  begin
    owner[s] := FREE;
  end;
end;

-- the data of a freed slot is left undefined, so that a read granted before
-- its write fails as a read of an undefined value
rule "bank read"
  read_count > 0 & pool_count < LANE_DEPTH & written[read_queue[0]]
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

procedure release(id: id_t);
begin
  if is_response(id) then
    if response_released[id - MESSAGES] then
      error "response released twice";
    endif;
    response_released[id - MESSAGES] := true;
  else
    if status[id] = UNSENT then
      error "released a message that was never sent";
    endif;
    if id <= last_released then
      error "stream released out of order or twice";
    endif;
    last_released := id;
  endif;
  credit := credit - 1;
end;

rule "channel sends bypass message"
  credit > 0 & bypass_count > 0
==>
begin
  release(bypass_lane[0]);
  for i: 0..LANE_DEPTH - 2 do
    if i + 1 < bypass_count then bypass_lane[i] := bypass_lane[i + 1]; endif;
  end;
  bypass_count := bypass_count - 1;
  undefine bypass_lane[bypass_count];
end;

rule "channel sends pool message"
  credit > 0 & pool_count > 0 & !stream_in_bypass_lane()
==>
begin
  release(pool_lane[0]);
  for i: 0..LANE_DEPTH - 2 do
    if i + 1 < pool_count then pool_lane[i] := pool_lane[i + 1]; endif;
  end;
  pool_count := pool_count - 1;
  undefine pool_lane[pool_count];
  if outstanding = 0 then
    error "pool_done with no pool message outstanding";
  endif;
  outstanding := outstanding - 1;
end;

rule "channel credit"
  credit < CREDITS
==>
begin
  credit := credit + 1;
end;

startstate "reset"
begin
  for i: id_t do status[i] := UNSENT; end;
  next_message := 0;
  next_response := 0;
  replays := 0;
  last_released := -1;
  for r: 0..RESPONSES - 1 do response_released[r] := false; end;

  undefine head;
  expected := 0;
  for k: offset_t do present[k] := false; end;
  undefine pointer;
  far := false;
  in_sync := true;
  outstanding := 0;

  for s: slot_t do
    owner[s] := FREE;
    written[s] := false;
  end;
  undefine pending;
  undefine data;
  undefine read_queue;
  read_count := 0;
  undefine bypass_lane;
  bypass_count := 0;
  undefine pool_lane;
  pool_count := 0;
  credit := 0;
end;

-- checks
function holders(slot: slot_t): count_t;
var n: count_t;
begin
  n := 0;
  for k: offset_t do
    if present[k] then
      if pointer[(expected + k) % WINDOW] = slot then n := n + 1; endif;
    endif;
  end;
  for i: 0..SLOTS - 1 do
    if i < read_count then
      if read_queue[i] = slot then n := n + 1; endif;
    endif;
  end;
  return n;
end;

invariant "a port slot has exactly one holder and a free slot none"
  forall s: slot_t do
    owner[s] = OTHER | holders(s) = (owner[s] = PORT ? 1 : 0)
  end;

invariant "pointers are defined exactly at present positions"
  (forall k: offset_t do
    present[k] = !isundefined(pointer[(expected + k) % WINDOW])
  end)
  & isundefined(pointer[expected % WINDOW]);

invariant "outstanding count matches pool messages in flight"
  outstanding = read_count + pool_count;

function settled(): boolean;
begin
  return in_flight() = 0 & isundefined(head) & !has_present()
    & read_count = 0 & bypass_count = 0 & pool_count = 0 & used(PORT) = 0;
end;

liveness "every held message is released or dropped"
  settled();
