-- one set with one way, so a fill of either line evicts the other
const
  LINES: 2;
  PORTS: 2;
  STORE_DEPTH: 2;

type
  Line: 0..LINES-1;
  Port: 0..PORTS-1;
  StoreSlot: 0..STORE_DEPTH-1;
  StoreCount: 0..STORE_DEPTH;
  StoreTag: 0..STORE_DEPTH-1;

  -- a copy of a line is current when it holds the last store that hit
  Copy: record
    line: Line;
    current: boolean;
  end;

  Load: record
    line: Line;
    hit: boolean;
    current: boolean;
  end;

  LookupState: enum { STORE_NEW, STORE_HIT, STORE_MISS };

  Store: record
    line: Line;
    tag: StoreTag;
    lookup: LookupState;
  end;

  FillState: enum { FILL_IDLE, FILL_WAIT_STORES, FILL_EVICT, FILL_WRITE };

var
  -- cache
  cache: Copy;
  cache_dirty: boolean;
  load_pipe: array [Port] of Load;
  store_queue: array [StoreSlot] of Store;
  store_count: StoreCount;
  fill_state: FillState;
  fill_buffer: Copy;
  evict_port: Copy;
  fill_port_stale: boolean;

  -- L2
  l2_current: array [Line] of boolean;
  l2_requested: array [Line] of boolean;
  fill_port: Copy;

  -- core
  core_replay: array [Port] of Line;
  core_wants: array [Line] of boolean;
  core_outstanding: array [Line] of boolean;
  core_store_next: StoreTag;
  core_store_expect: StoreTag;
  core_stores: StoreCount;

function holds(line: Line): boolean;
begin
  return !isundefined(cache.line) & cache.line = line;
end;

function offered(copy: Copy; line: Line): boolean;
begin
  return !isundefined(copy.line) & copy.line = line;
end;

function store_looked_up(): boolean;
begin
  return exists i: StoreSlot do
    i < store_count & store_queue[i].lookup != STORE_NEW
  endexists;
end;

-- a store that hits makes every other copy of its line old
procedure store_written(line: Line);
begin
  cache.current := true;
  cache_dirty := true;
  l2_current[line] := false;
  if offered(fill_port, line) then
    fill_port.current := false;
  endif;
  if offered(fill_buffer, line) then
    fill_buffer.current := false;
  endif;
end;

procedure pop_store();
begin
  for i: StoreSlot do
    if i + 1 < store_count then
      store_queue[i] := store_queue[i + 1];
    endif;
  endfor;
  undefine store_queue[store_count - 1];
  store_count := store_count - 1;
end;

startstate
begin
  undefine cache;
  cache_dirty := false;
  undefine load_pipe;
  undefine core_replay;
  undefine store_queue;
  store_count := 0;
  fill_state := FILL_IDLE;
  undefine fill_buffer;
  undefine evict_port;
  undefine fill_port;
  fill_port_stale := false;
  for l: Line do
    l2_current[l] := true;
    l2_requested[l] := false;
    core_wants[l] := false;
    core_outstanding[l] := false;
  endfor;
  core_store_next := 0;
  core_store_expect := 0;
  core_stores := 0;
end;

-- loads, a replay first

ruleset p: Port; l: Line do
  rule "load"
    isundefined(load_pipe[p].line) &
    (isundefined(core_replay[p]) | core_replay[p] = l)
  ==>
  begin
    load_pipe[p].line := l;
    load_pipe[p].hit := holds(l);
    if holds(l) then
      load_pipe[p].current := cache.current;
    else
      undefine load_pipe[p].current;
    endif;
  end;
endruleset;

ruleset p: Port do
  rule "load response"
    !isundefined(load_pipe[p].line)
  ==>
  var response: Load;
  begin
    response := load_pipe[p];
    undefine load_pipe[p];

    if response.hit then
      assert response.current "load returned an old copy";
      if !isundefined(core_replay[p]) & core_replay[p] = response.line then
        undefine core_replay[p];
      endif;
    else
      core_replay[p] := response.line;
      core_wants[response.line] := true;
    endif;
  end;
endruleset;

-- the core requests a missed line, one request per line at a time

ruleset l: Line do
  rule "line request"
    core_wants[l] & !core_outstanding[l]
  ==>
  begin
    core_wants[l] := false;
    core_outstanding[l] := true;
    if l2_requested[l] | offered(fill_port, l) then
      error "L2 received a request for a line it is already delivering";
    endif;
    l2_requested[l] := true;
  end;
endruleset;

-- stores

ruleset l: Line do
  rule "store"
    store_count < STORE_DEPTH
  ==>
  begin
    store_queue[store_count].line := l;
    store_queue[store_count].tag := core_store_next;
    store_queue[store_count].lookup := STORE_NEW;
    store_count := store_count + 1;
    core_stores := core_stores + 1;
    core_store_next := (core_store_next + 1) % STORE_DEPTH;
  end;
endruleset;

rule "store lookup"
  fill_state = FILL_IDLE &
  exists i: StoreSlot do i < store_count & store_queue[i].lookup = STORE_NEW endexists
==>
var oldest: StoreSlot;
begin
  oldest := 0;
  while store_queue[oldest].lookup != STORE_NEW do
    oldest := oldest + 1;
  endwhile;
  if holds(store_queue[oldest].line) then
    store_queue[oldest].lookup := STORE_HIT;
  else
    store_queue[oldest].lookup := STORE_MISS;
  endif;
end;

rule "store write and response"
  store_count > 0 & store_queue[0].lookup != STORE_NEW
==>
var head: Store;
begin
  head := store_queue[0];
  pop_store();

  if head.lookup = STORE_HIT then
    assert holds(head.line) "store hit a line that has left the cache";
    store_written(head.line);
  endif;

  if core_stores = 0 then
    error "store response without a store";
  endif;
  assert head.tag = core_store_expect "store response out of order";
  core_stores := core_stores - 1;
  core_store_expect := (core_store_expect + 1) % STORE_DEPTH;

  -- renumber when idle to keep the tags out of the state count
  if core_stores = 0 then
    core_store_next := 0;
    core_store_expect := 0;
  endif;
end;

-- the L2 reads a requested line when it raises fill_valid, and holds the
-- fill until the cache takes it

ruleset l: Line do
  rule "L2 presents fill"
    l2_requested[l] & isundefined(fill_port.line)
  ==>
  begin
    l2_requested[l] := false;
    fill_port.line := l;
    fill_port.current := l2_current[l];
  end;
endruleset;

-- fill sequence

rule "fill accept"
  !isundefined(fill_port.line) & fill_state = FILL_IDLE
==>
begin
  core_outstanding[fill_port.line] := false;
  if fill_port_stale then
    fill_port_stale := false;
  else
    fill_buffer := fill_port;
    fill_state := FILL_WAIT_STORES;
  endif;
  undefine fill_port;
end;

rule "fill tag read"
  fill_state = FILL_WAIT_STORES & !store_looked_up()
==>
begin
  if holds(fill_buffer.line) then
    undefine fill_buffer;
    fill_state := FILL_IDLE;
  elsif !isundefined(cache.line) & cache_dirty then
    evict_port := cache;
    fill_state := FILL_EVICT;
  else
    fill_state := FILL_WRITE;
  endif;
end;

rule "L2 takes eviction"
  !isundefined(evict_port.line)
==>
begin
  if fill_state != FILL_EVICT then
    error "eviction handshake outside a fill";
  endif;
  l2_current[evict_port.line] := evict_port.current;

  -- a fill of the same line that is already offered was read before the
  -- L2 had the evicted data, so the cache marks it to be discarded
  if offered(fill_port, evict_port.line) then
    fill_port_stale := true;
  endif;
  undefine evict_port;
  fill_state := FILL_WRITE;
end;

rule "fill write"
  fill_state = FILL_WRITE
==>
begin
  assert fill_buffer.current "fill wrote an old copy of its line";
  cache := fill_buffer;
  cache_dirty := false;
  undefine fill_buffer;
  fill_state := FILL_IDLE;
end;

-- ownership: the newest copy is in the cache, the eviction or the L2

invariant "cached copy is current"
  !isundefined(cache.line) -> cache.current;

invariant "clean cached copy matches the L2"
  (!isundefined(cache.line) & !cache_dirty) -> l2_current[cache.line];

invariant "eviction carries the dirty copy"
  !isundefined(evict_port.line) ->
    (evict_port.current & holds(evict_port.line) & cache_dirty & fill_state = FILL_EVICT);

invariant "L2 owns every line the cache does not hold"
  forall l: Line do
    (!holds(l) & !offered(evict_port, l)) -> l2_current[l]
  endforall;

invariant "no store looked up during a fill"
  (fill_state = FILL_EVICT | fill_state = FILL_WRITE) -> !store_looked_up();

-- progress: every state can drain

liveness "fill ends"
  fill_state = FILL_IDLE;

liveness "store queue drains"
  store_count = 0;

liveness "replay on port 0 completes"
  isundefined(core_replay[0]);

liveness "replay on port 1 completes"
  isundefined(core_replay[1]);

liveness "all quiet"
  fill_state = FILL_IDLE & isundefined(fill_port.line) & isundefined(evict_port.line) &
  store_count = 0 & isundefined(load_pipe[0].line) & isundefined(load_pipe[1].line) &
  forall l: Line do !l2_requested[l] & !core_outstanding[l] endforall;
