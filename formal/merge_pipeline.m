-- merge_bank lookup, waiter list and drain, one rule firing per clk_core cycle

const
  ENTRIES : 3;
  WORDS : 1;
  LINES : 2;
  QUEUE_DEPTH : 3;

  -- false is the first FULL rule, which waits for 2W + 1 waiters
  FULL_AT_TWO_WORDS : true;

  -- false lets the drain start on the first cycle that its entry is FILLED
  DRAIN_WAITS_FOR_QUEUE : true;

  -- The progress check needs a second pass over every state, which takes too
  -- long at three entries, so it is run at two.
  CHECK_PROGRESS : false;

type
  entry_t : 0..ENTRIES - 1;
  entry_or_none_t : 0..ENTRIES;
  line_t : 0..LINES - 1;
  line_or_none_t : 0..LINES;
  port_t : 0..1;
  count_t : 0..2 * WORDS + 1;
  word_t : 0..WORDS - 1;
  address_t : 0..ENTRIES * WORDS - 1;
  state_t : enum { FREE, PENDING, FULL, FILLED };
  watch_t : enum { IDLE, LOOKING, JOINED };

  -- A waiter is only its line and whether it is the watched one.
  lookup_r : record
    valid : boolean;
    key : line_t;
    watched : boolean;
  end;

  entry_r : record
    state : state_t;
    key : line_t;
    count : count_t;
    spare : boolean;
  end;

  pair_r : record
    first : boolean;
    second : boolean;
  end;

  queued_r : record
    entry : entry_t;
    word : word_t;
    pair : pair_r;
  end;

var
  lookup : array [port_t] of lookup_r;
  entry : array [entry_t] of entry_r;

  waiter_queue : array [0..QUEUE_DEPTH - 1] of queued_r;
  waiter_queue_count : 0..QUEUE_DEPTH;
  waiter_ram : array [address_t] of pair_r;

  request_queue : array [entry_t] of entry_t;
  request_count : 0..ENTRIES;
  router_busy : array [entry_t] of boolean;
  router_line : array [entry_t] of line_t;
  line_buffer : array [entry_t] of line_t;

  fill_queue : array [entry_t] of entry_t;
  fill_count : 0..ENTRIES;
  drain_step : 0..WORDS;

  -- One waiter at a time is followed by identity. The others are alike, so a
  -- fault that reaches any waiter reaches the watched one on some path.
  watch : watch_t;
  watch_key : line_t;
  watch_entry : entry_t;
  watch_position : count_t;

function pending_match(key : line_t) : entry_or_none_t;
begin
  for e : entry_t do
    if entry[e].state = PENDING & entry[e].key = key then
      return e;
    end;
  end;
  return ENTRIES;
end;

function lowest_free(skip : entry_or_none_t) : entry_or_none_t;
begin
  for e : entry_t do
    if entry[e].state = FREE & e != skip then
      return e;
    end;
  end;
  return ENTRIES;
end;

function queue_holds(e : entry_t) : boolean;
begin
  for i : 0..QUEUE_DEPTH - 1 do
    if i < waiter_queue_count & waiter_queue[i].entry = e then
      return true;
    end;
  end;
  return false;
end;

function full_threshold() : count_t;
begin
  if FULL_AT_TWO_WORDS then
    return 2 * WORDS;
  else
    return 2 * WORDS + 1;
  end;
end;

procedure push_pair(e : entry_t; position : count_t; first : boolean; second : boolean);
begin
  assert position / 2 < WORDS "waiter pair written past the entry's own words";
  assert waiter_queue_count < QUEUE_DEPTH "waiter queue overflow";
  waiter_queue[waiter_queue_count].entry := e;
  waiter_queue[waiter_queue_count].word := position / 2;
  waiter_queue[waiter_queue_count].pair.first := first;
  waiter_queue[waiter_queue_count].pair.second := second;
  waiter_queue_count := waiter_queue_count + 1;
end;

procedure join(e : entry_t; watched : boolean);
var position : count_t;
begin
  position := entry[e].count;
  assert entry[e].state = PENDING "join to an entry that does not match";
  if position % 2 = 1 then
    push_pair(e, position, entry[e].spare, watched);
    undefine entry[e].spare;
  else
    entry[e].spare := watched;
  end;
  entry[e].count := position + 1;
  if watched then
    watch := JOINED;
    watch_entry := e;
    watch_position := position;
  end;
end;

procedure deliver(e : entry_t; position : count_t; watched : boolean);
var expected : boolean;
begin
  expected := watch = JOINED & watch_entry = e & watch_position = position;
  assert watched = expected "drain sent a waiter from the wrong place";
  if watched then
    assert watch_key = line_buffer[e] "waiter received the data of another line";
    watch := IDLE;
    undefine watch_key;
    undefine watch_entry;
    undefine watch_position;
  end;
end;

procedure take_lookup(p : port_t; choice : line_or_none_t; watched : boolean);
begin
  if !lookup[p].valid & choice < LINES then
    lookup[p].valid := true;
    lookup[p].key := choice;
    lookup[p].watched := watched & watch = IDLE;
    if watched & watch = IDLE then
      watch := LOOKING;
      watch_key := choice;
    end;
  end;
end;

startstate
begin
  for p : port_t do
    lookup[p].valid := false;
    undefine lookup[p].key;
    undefine lookup[p].watched;
  end;
  for e : entry_t do
    undefine entry[e];
    entry[e].state := FREE;
    entry[e].count := 0;
    router_busy[e] := false;
    undefine router_line[e];
    undefine line_buffer[e];
  end;
  undefine waiter_queue;
  waiter_queue_count := 0;
  undefine waiter_ram;
  undefine request_queue;
  request_count := 0;
  undefine fill_queue;
  fill_count := 0;
  drain_step := 0;
  watch := IDLE;
  undefine watch_key;
  undefine watch_entry;
  undefine watch_position;
end;

-- One cycle. The choices are a new lookup on each port (LINES for none, and
-- whether it is watched) and the response in the bank's response register (an
-- entry with its request at the router, ENTRIES for a stray with an
-- out-of-range entry field, ENTRIES + 1 for none). The router's latency is
-- free, so the register stages on the request and response paths add no
-- behaviour and are left out, and the request queue sends every cycle.
ruleset choice0 : 0..LINES; watch0 : boolean; choice1 : 0..LINES; watch1 : boolean; answer : 0..ENTRIES + 1 do
rule "cycle"
  (answer >= ENTRIES | router_busy[answer]) &
  !(watch0 & watch1) &
  (!watch0 | (choice0 < LINES & watch = IDLE & !lookup[0].valid)) &
  (!watch1 | (choice1 < LINES & watch = IDLE & !lookup[1].valid))
==>
var
  fill : boolean;
  fill_entry : entry_t;
  drain : boolean;
  head : entry_t;
  last : boolean;
  address : address_t;
  queue_stall : boolean;
  act : array [port_t] of boolean;
  allocate_new : array [port_t] of boolean;
  target : array [port_t] of entry_or_none_t;
  hit : entry_or_none_t;
  free : entry_or_none_t;
begin
  -- response register into line buffer
  fill := false;
  if answer < ENTRIES then
    if entry[answer].state = PENDING | entry[answer].state = FULL then
      fill := true;
      fill_entry := answer;
      assert router_line[answer] = entry[answer].key "response carries another line";
      router_busy[answer] := false;
      undefine router_line[answer];
    end;
  end;

  -- drain start on registered state
  drain := false;
  if fill_count > 0 & !fill then
    head := fill_queue[0];
    assert entry[head].state = FILLED "fill queue head not FILLED";
    drain := !DRAIN_WAITS_FOR_QUEUE | !queue_holds(head);
  end;

  -- lookup decisions on registered state
  queue_stall := waiter_queue_count + 2 > QUEUE_DEPTH;
  for p : port_t do
    act[p] := false;
    allocate_new[p] := false;
    target[p] := ENTRIES;
  end;
  if lookup[0].valid & !queue_stall then
    hit := pending_match(lookup[0].key);
    free := lowest_free(ENTRIES);
    if hit < ENTRIES then
      act[0] := true;
      target[0] := hit;
    elsif free < ENTRIES then
      act[0] := true;
      allocate_new[0] := true;
      target[0] := free;
    end;
  end;
  if lookup[1].valid & !queue_stall then
    if lookup[0].valid & lookup[0].key = lookup[1].key then
      if act[0] then
        act[1] := true;
        target[1] := target[0];
      end;
    else
      hit := pending_match(lookup[1].key);
      if allocate_new[0] then
        free := lowest_free(target[0]);
      else
        free := lowest_free(ENTRIES);
      end;
      if hit < ENTRIES then
        act[1] := true;
        target[1] := hit;
      elsif free < ENTRIES then
        act[1] := true;
        allocate_new[1] := true;
        target[1] := free;
      end;
    end;
  end;

  -- drain read, before this cycle's waiter write
  if drain then
    if drain_step < entry[head].count / 2 then
      address := head * WORDS + drain_step;
      assert !isundefined(waiter_ram[address].first) "drain read a waiter word before it was written";
      deliver(head, 2 * drain_step, waiter_ram[address].first);
      deliver(head, 2 * drain_step + 1, waiter_ram[address].second);
      undefine waiter_ram[address];
      drain_step := drain_step + 1;
      last := 2 * drain_step = entry[head].count;
    else
      deliver(head, entry[head].count - 1, entry[head].spare);
      last := true;
    end;
    if last then
      undefine entry[head];
      entry[head].state := FREE;
      entry[head].count := 0;
      undefine line_buffer[head];
      for i : 0..ENTRIES - 2 do
        if i + 1 < fill_count then
          fill_queue[i] := fill_queue[i + 1];
        end;
      end;
      undefine fill_queue[fill_count - 1];
      fill_count := fill_count - 1;
      drain_step := 0;
    end;
  end;

  -- waiter write, one word
  if waiter_queue_count > 0 then
    address := waiter_queue[0].entry * WORDS + waiter_queue[0].word;
    assert isundefined(waiter_ram[address].first) "waiter word overwritten before it was drained";
    waiter_ram[address] := waiter_queue[0].pair;
    for i : 0..QUEUE_DEPTH - 1 do
      if i + 1 < waiter_queue_count then
        waiter_queue[i] := waiter_queue[i + 1];
      end;
    end;
    undefine waiter_queue[waiter_queue_count - 1];
    waiter_queue_count := waiter_queue_count - 1;
  end;

  -- joins and allocations
  for p : port_t do
    if act[p] then
      if allocate_new[p] then
        assert entry[target[p]].state = FREE "allocation of a busy entry";
        entry[target[p]].state := PENDING;
        entry[target[p]].key := lookup[p].key;
        entry[target[p]].count := 0;
        request_queue[request_count] := target[p];
        request_count := request_count + 1;
      end;
      join(target[p], lookup[p].watched);
      undefine lookup[p];
      lookup[p].valid := false;
    end;
  end;
  for p : port_t do
    if act[p] then
      if entry[target[p]].state = PENDING & entry[target[p]].count >= full_threshold() then
        entry[target[p]].state := FULL;
      end;
    end;
  end;

  -- line buffer write
  if fill then
    entry[fill_entry].state := FILLED;
    line_buffer[fill_entry] := entry[fill_entry].key;
    fill_queue[fill_count] := fill_entry;
    fill_count := fill_count + 1;
  end;

  -- request queue head to the router, tag read from the array
  if request_count > 0 then
    assert !router_busy[request_queue[0]] "second request for one entry";
    router_busy[request_queue[0]] := true;
    router_line[request_queue[0]] := entry[request_queue[0]].key;
    for i : 0..ENTRIES - 2 do
      if i + 1 < request_count then
        request_queue[i] := request_queue[i + 1];
      end;
    end;
    undefine request_queue[request_count - 1];
    request_count := request_count - 1;
  end;

  -- new lookups
  take_lookup(0, choice0, watch0);
  take_lookup(1, choice1, watch1);
end;
end;

invariant "one PENDING entry per line"
  forall a : entry_t do forall b : entry_t do
    (a != b & entry[a].state = PENDING & entry[b].state = PENDING) -> entry[a].key != entry[b].key
  end end;

invariant "free entry owns nothing"
  forall e : entry_t do
    entry[e].state = FREE -> (!router_busy[e] & entry[e].count = 0)
  end;

invariant "request outstanding only for a waiting entry"
  forall e : entry_t do
    router_busy[e] -> (entry[e].state = PENDING | entry[e].state = FULL)
  end;

invariant "watched waiter held in its place"
  watch = JOINED -> (entry[watch_entry].state != FREE & watch_position < entry[watch_entry].count);

liveness "bank empties with the watched waiter answered"
  !CHECK_PROGRESS |
  watch = IDLE & !lookup[0].valid & !lookup[1].valid &
  forall e : entry_t do entry[e].state = FREE end;
