-- merge_bank entry protocol at message level: lookups, router, fill, drain, core reset

const
  ENTRIES : 2;
  WORDS : 1;
  LINES : 2;
  ROUTER_SLOTS : 4;
  RESPONSE_SLOTS : 2;

  -- false is the first FULL rule, which waits for 2W + 1 waiters
  FULL_AT_TWO_WORDS : true;

  -- false keeps requests accepted before a core reset alive at the router
  ROUTER_DROPS_OLD : true;

  -- true lets a stray response name an entry that waits for its own line
  STRAY_TO_WAITING : false;

type
  entry_t : 0..ENTRIES - 1;
  tag_t : 0..ENTRIES;
  line_t : 0..LINES - 1;
  count_t : 0..2 * WORDS + 1;
  state_t : enum { FREE, PENDING, FULL, FILLED };
  watch_t : enum { IDLE, JOINED, SENT };

  entry_r : record
    state : state_t;
    key : line_t;
    count : count_t;
    drained : count_t;
    data : line_t;
  end;

  request_r : record
    valid : boolean;
    entry : entry_t;
    line : line_t;
    old : boolean;
  end;

  response_r : record
    entry : tag_t;
    data : line_t;
    genuine : boolean;
  end;

var
  entry : array [entry_t] of entry_r;

  request_queue : array [entry_t] of entry_t;
  request_count : 0..ENTRIES;
  router : array [0..ROUTER_SLOTS - 1] of request_r;
  response_queue : array [0..RESPONSE_SLOTS - 1] of response_r;
  response_count : 0..RESPONSE_SLOTS;

  fill_queue : array [entry_t] of entry_t;
  fill_count : 0..ENTRIES;

  drain_valid : boolean;
  drain_data : line_t;
  drain_watched : boolean;

  -- One waiter at a time is followed by identity, as in the pipeline model.
  watch : watch_t;
  watch_key : line_t;
  watch_entry : entry_t;
  watch_position : count_t;

  resets_left : 0..1;
  strays_left : 0..1;

function pending_match(key : line_t) : tag_t;
begin
  for e : entry_t do
    if entry[e].state = PENDING & entry[e].key = key then
      return e;
    end;
  end;
  return ENTRIES;
end;

function lowest_free(skip : tag_t) : tag_t;
begin
  for e : entry_t do
    if entry[e].state = FREE & e != skip then
      return e;
    end;
  end;
  return ENTRIES;
end;

function full_threshold() : count_t;
begin
  if FULL_AT_TWO_WORDS then
    return 2 * WORDS;
  else
    return 2 * WORDS + 1;
  end;
end;

function waiting(e : tag_t) : boolean;
begin
  return e < ENTRIES & (entry[e].state = PENDING | entry[e].state = FULL);
end;

procedure allocate(e : entry_t; key : line_t);
begin
  assert entry[e].state = FREE "allocation of a busy entry";
  assert request_count < ENTRIES "second request queued for one entry";
  entry[e].state := PENDING;
  entry[e].key := key;
  entry[e].count := 0;
  entry[e].drained := 0;
  request_queue[request_count] := e;
  request_count := request_count + 1;
end;

procedure join(e : entry_t; watched : boolean);
begin
  assert entry[e].state = PENDING "join to an entry that does not match";
  assert entry[e].count < 2 * WORDS + 1 "waiter list over capacity";
  if watched then
    watch := JOINED;
    watch_entry := e;
    watch_position := entry[e].count;
  end;
  entry[e].count := entry[e].count + 1;
end;

procedure update_full(e : entry_t);
begin
  if entry[e].state = PENDING & entry[e].count >= full_threshold() then
    entry[e].state := FULL;
  end;
end;

procedure take_response(tag : tag_t; data : line_t; genuine : boolean);
begin
  if waiting(tag) then
    if genuine then
      assert data = entry[tag].key "response carries another line";
    end;
    entry[tag].state := FILLED;
    entry[tag].data := data;
    fill_queue[fill_count] := tag;
    fill_count := fill_count + 1;
  else
    assert !genuine "response to an entry that is not waiting";
  end;
end;

procedure start_watch(watched : boolean; key : line_t);
begin
  if watched then
    watch_key := key;
  end;
end;

startstate
begin
  for e : entry_t do
    undefine entry[e];
    entry[e].state := FREE;
    entry[e].count := 0;
    entry[e].drained := 0;
  end;
  undefine request_queue;
  request_count := 0;
  for r : 0..ROUTER_SLOTS - 1 do
    undefine router[r];
    router[r].valid := false;
  end;
  undefine response_queue;
  response_count := 0;
  undefine fill_queue;
  fill_count := 0;
  drain_valid := false;
  undefine drain_data;
  undefine drain_watched;
  watch := IDLE;
  undefine watch_key;
  undefine watch_entry;
  undefine watch_position;
  resets_left := 1;
  strays_left := 1;
end;

-- One lookup. A miss may take any free entry.
ruleset key : line_t; watched : boolean; free : entry_t do
rule "lookup"
  (!watched | watch = IDLE) &
  (pending_match(key) < ENTRIES ? free = 0 : entry[free].state = FREE)
==>
var target : entry_t;
begin
  start_watch(watched, key);
  if pending_match(key) < ENTRIES then
    target := pending_match(key);
  else
    target := free;
    allocate(target, key);
  end;
  join(target, watched);
  update_full(target);
end;
end;

-- Both ports in one cycle. Both compare with the entries as they were at the
-- start of the cycle, and port 1 joins port 0 on an equal key.
ruleset key0 : line_t; key1 : line_t; watched0 : boolean; watched1 : boolean do
rule "two lookups"
  !(watched0 & watched1) &
  ((!watched0 & !watched1) | watch = IDLE)
==>
var
  target0 : tag_t;
  target1 : tag_t;
  hit1 : tag_t;
  new0 : boolean;
begin
  target0 := pending_match(key0);
  hit1 := pending_match(key1);
  new0 := target0 = ENTRIES;
  if new0 then
    target0 := lowest_free(ENTRIES);
  end;
  if key1 = key0 then
    target1 := target0;
  elsif hit1 < ENTRIES then
    target1 := hit1;
  elsif new0 then
    target1 := lowest_free(target0);
  else
    target1 := lowest_free(ENTRIES);
  end;

  -- a port without an entry stalls, which is the one-lookup rule
  if target0 < ENTRIES & target1 < ENTRIES then
    start_watch(watched0, key0);
    start_watch(watched1, key1);
    if new0 then
      allocate(target0, key0);
    end;
    join(target0, watched0);
    if key1 != key0 & hit1 = ENTRIES then
      allocate(target1, key1);
    end;
    join(target1, watched1);
    update_full(target0);
    update_full(target1);
  end;
end;
end;

rule "request to router"
  request_count > 0 & exists r : 0..ROUTER_SLOTS - 1 do !router[r].valid end
==>
var placed : boolean;
begin
  placed := false;
  for r : 0..ROUTER_SLOTS - 1 do
    if !placed & !router[r].valid then
      router[r].valid := true;
      router[r].entry := request_queue[0];
      router[r].line := entry[request_queue[0]].key;
      router[r].old := false;
      placed := true;
    end;
  end;
  for i : 0..ENTRIES - 2 do
    if i + 1 < request_count then
      request_queue[i] := request_queue[i + 1];
    end;
  end;
  undefine request_queue[request_count - 1];
  request_count := request_count - 1;
end;

-- The router answers its requests in any order.
ruleset r : 0..ROUTER_SLOTS - 1 do
rule "router answers"
  router[r].valid & response_count < RESPONSE_SLOTS
==>
begin
  response_queue[response_count].entry := router[r].entry;
  response_queue[response_count].data := router[r].line;
  response_queue[response_count].genuine := !router[r].old;
  response_count := response_count + 1;
  undefine router[r];
  router[r].valid := false;
end;
end;

-- A stray reaches the bank's response register directly. The condition holds
-- where the bank decides, because an in-range stray sent while its entry is FREE
-- can find the entry allocated when it arrives.
ruleset tag : tag_t; data : line_t do
rule "stray response"
  strays_left > 0 & (STRAY_TO_WAITING | !waiting(tag))
==>
begin
  take_response(tag, data, false);
  strays_left := strays_left - 1;
end;
end;

rule "bank takes response"
  response_count > 0
==>
var
  response : response_r;
begin
  response := response_queue[0];
  for i : 0..RESPONSE_SLOTS - 2 do
    if i + 1 < response_count then
      response_queue[i] := response_queue[i + 1];
    end;
  end;
  undefine response_queue[response_count - 1];
  response_count := response_count - 1;
  take_response(response.entry, response.data, response.genuine);
end;

rule "drain word"
  fill_count > 0 & !drain_valid
==>
var
  head : entry_t;
  watched : boolean;
begin
  head := fill_queue[0];
  assert entry[head].state = FILLED "fill queue head not FILLED";
  watched := watch = JOINED & watch_entry = head & watch_position = entry[head].drained;
  drain_valid := true;
  drain_data := entry[head].data;
  drain_watched := watched;
  if watched then
    watch := SENT;
    undefine watch_entry;
    undefine watch_position;
  end;
  entry[head].drained := entry[head].drained + 1;

  -- release after the last waiter
  if entry[head].drained = entry[head].count then
    undefine entry[head];
    entry[head].state := FREE;
    entry[head].count := 0;
    entry[head].drained := 0;
    for i : 0..ENTRIES - 2 do
      if i + 1 < fill_count then
        fill_queue[i] := fill_queue[i + 1];
      end;
    end;
    undefine fill_queue[fill_count - 1];
    fill_count := fill_count - 1;
  end;
end;

rule "lane store takes word"
  drain_valid
==>
begin
  if drain_watched then
    assert watch = SENT "watched waiter answered twice";
    assert drain_data = watch_key "waiter received the data of another line";
    watch := IDLE;
    undefine watch_key;
  end;
  drain_valid := false;
  undefine drain_data;
  undefine drain_watched;
end;

-- Core reset. The unit and the router's port are reset together, so lookups,
-- queued requests, responses in flight and drain words are lost with the gather.
rule "core reset"
  resets_left > 0
==>
begin
  for e : entry_t do
    undefine entry[e];
    entry[e].state := FREE;
    entry[e].count := 0;
    entry[e].drained := 0;
  end;
  undefine request_queue;
  request_count := 0;
  for r : 0..ROUTER_SLOTS - 1 do
    if ROUTER_DROPS_OLD then
      undefine router[r];
      router[r].valid := false;
    elsif router[r].valid then
      router[r].old := true;
    end;
  end;
  undefine response_queue;
  response_count := 0;
  undefine fill_queue;
  fill_count := 0;
  drain_valid := false;
  undefine drain_data;
  undefine drain_watched;
  watch := IDLE;
  undefine watch_key;
  undefine watch_entry;
  undefine watch_position;
  resets_left := 0;
end;

invariant "one PENDING entry per line"
  forall a : entry_t do forall b : entry_t do
    (a != b & entry[a].state = PENDING & entry[b].state = PENDING) -> entry[a].key != entry[b].key
  end end;

invariant "entry owned by one line"
  forall r : 0..ROUTER_SLOTS - 1 do
    (router[r].valid & waiting(router[r].entry)) -> router[r].line = entry[router[r].entry].key
  end;

invariant "one request per entry"
  forall a : 0..ROUTER_SLOTS - 1 do forall b : 0..ROUTER_SLOTS - 1 do
    (a != b & router[a].valid & router[b].valid & !router[a].old & !router[b].old) ->
      router[a].entry != router[b].entry
  end end;

invariant "watched waiter held in its place"
  watch = JOINED -> (entry[watch_entry].state != FREE & watch_position < entry[watch_entry].count);

liveness "bank empties with the watched waiter answered"
  watch = IDLE & forall e : entry_t do entry[e].state = FREE end;
