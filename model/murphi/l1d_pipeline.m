-- one rule firing is one clk cycle
const
  SETS: 1;
  WAYS: 1;
  LINES: 2;
  PORTS: 2;
  ENTRIES_PER_PORT: 1;
  ENTRIES: 2;
  STORE_DEPTH: 2;
  MAX_LOADS: 2;

  -- the design holds its ports after eight cycles or tries, and fewer keep
  -- the holds reachable with the few loads that the model can have in flight
  LOOKUP_LIMIT: 2;
  TRY_LIMIT: 2;

  AGE_FREE: 5;
  WINDOW: 4;

  -- cycles that the store queue or the fill may go without a step, not
  -- counting cycles in which the L2 holds off an eviction
  STALL_LIMIT: 16;

  -- cycles that the oldest new store may wait for its tag lookup, not
  -- counting cycles in which the L2 holds off an eviction. The bound is
  -- exact for this size, and one cycle less fails.
  LOOKUP_BOUND: 19;

type
  Set: 0..SETS-1;
  Way: 0..WAYS-1;
  Line: 0..LINES-1;
  Port: 0..PORTS-1;
  Entry: 0..ENTRIES-1;
  EntryIndex: 0..ENTRIES_PER_PORT-1;
  Age: 0..AGE_FREE;
  Value: 0..1;
  LoadSlot: 0..MAX_LOADS-1;
  LoadCount: 0..MAX_LOADS;
  StoreSlot: 0..STORE_DEPTH-1;
  StoreCount: 0..STORE_DEPTH;
  Tries: 0..TRY_LIMIT;
  LookupWait: 0..LOOKUP_LIMIT;
  Stall: 0..STALL_LIMIT;
  LookupCycles: 0..LOOKUP_BOUND + 1;
  Cycle: 0..6;
  WindowCycle: 1..WINDOW;
  ValueSet: array [Value] of boolean;

  -- inputs are 0 for no request, and a store and a fill share one input
  -- (stores first) because they never come in one cycle
  LoadInput: 0..LINES;
  WriteInput: 0..2*LINES;

  LineBuffer: record
    valid: boolean;
    pending: boolean;
    hit: boolean;
    line: Line;
    age: Age;
    slice: Value;
  end;

  LoadKind: enum { BUFFER_HIT, OWNER, FOLLOWER, LOAD_DONE };

  Load: record
    cycle: Cycle;
    line: Line;
    kind: LoadKind;
    entry: Entry;
    hit: boolean;
    way: Way;
    waited: boolean;
    read_cycle: Cycle;
    data: Value;
    allowed: ValueSet;
    present: boolean;
  end;

  StorePhase: enum { STORE_NEW, STORE_LOOKING, STORE_LOOKED, STORE_READ,
                     STORE_MERGE, STORE_KEPT, STORE_DIRTY };

  Store: record
    line: Line;
    data: Value;
    phase: StorePhase;
    hit: boolean;
    way: Way;
    was_dirty: boolean;
  end;

  FillState: enum { FILL_IDLE, FILL_WAIT, FILL_READ, FILL_COMPARE, FILL_EVICT_READ,
                    FILL_EVICT_DATA, FILL_OFFER, FILL_WINDOW };

var
  -- arrays
  tag_line: array [Set] of array [Way] of Line;
  dirty: array [Set] of array [Way] of boolean;
  pointer: array [Set] of Way;
  array_data: array [Set] of array [Way] of Value;

  -- line buffers
  buffer: array [Entry] of LineBuffer;
  allocate_pointer: array [Port] of EntryIndex;

  -- load pipelines, oldest first
  loads: array [Port] of array [LoadSlot] of Load;
  load_count: array [Port] of LoadCount;
  ready: array [Port] of boolean;
  wait_owed: boolean;

  -- store queue, oldest first
  store_queue: array [StoreSlot] of Store;
  store_count: StoreCount;
  lookup_wait: LookupWait;
  lookup_starved: boolean;
  lookup_cycles: LookupCycles;
  store_tries: Tries;

  -- fill and evict
  fill_state: FillState;
  fill_line: Line;
  fill_data: Value;
  fill_hit: boolean;
  fill_word: array [Way] of boolean;
  fill_pointer: Way;
  victim_way: Way;
  victim_line: Line;
  evict_data: Value;
  evict_tries: Tries;
  window_cycle: WindowCycle;

  -- progress
  store_stall: Stall;
  fill_stall: Stall;

  -- value of the last store that responded hit, and the L2's copy
  memory: array [Line] of Value;
  l2_data: array [Line] of Value;

function set_of(line: Line): Set;
begin
  return line % SETS;
end;

function entry_of(port: Port; index: EntryIndex): Entry;
begin
  return index * PORTS + port;
end;

function present(line: Line): boolean;
begin
  return exists w: Way do
    !isundefined(tag_line[set_of(line)][w]) & tag_line[set_of(line)][w] = line
  endexists;
end;

function way_of(line: Line): Way;
begin
  for w: Way do
    if !isundefined(tag_line[set_of(line)][w]) & tag_line[set_of(line)][w] = line then
      return w;
    endif;
  endfor;
  error "way_of on an absent line";
end;

function fill_busy_on(set: Set): boolean;
begin
  return fill_state != FILL_IDLE & set_of(fill_line) = set;
end;

function store_holds_set(set: Set): boolean;
begin
  return exists i: StoreSlot do
    i < store_count & store_queue[i].phase != STORE_NEW & set_of(store_queue[i].line) = set
  endexists;
end;

function pending_value(line: Line): Value;
var value: Value;
begin
  value := memory[line];
  for i: StoreSlot do
    if i < store_count & store_queue[i].line = line then
      value := store_queue[i].data;
    endif;
  endfor;
  return value;
end;

procedure flip(var value: Value);
begin
  if !isundefined(value) then
    value := 1 - value;
  endif;
end;

procedure flip_line(line: Line);
var swap: boolean;
begin
  memory[line] := 0;
  flip(l2_data[line]);
  for s: Set do
    for w: Way do
      if !isundefined(tag_line[s][w]) & tag_line[s][w] = line then
        flip(array_data[s][w]);
      endif;
    endfor;
  endfor;
  for e: Entry do
    if !isundefined(buffer[e].line) & buffer[e].line = line then
      flip(buffer[e].slice);
    endif;
  endfor;
  for p: Port do
    for i: LoadSlot do
      if i < load_count[p] & !isundefined(loads[p][i].line) & loads[p][i].line = line then
        flip(loads[p][i].data);
        swap := loads[p][i].allowed[0];
        loads[p][i].allowed[0] := loads[p][i].allowed[1];
        loads[p][i].allowed[1] := swap;
      endif;
    endfor;
  endfor;
  for j: StoreSlot do
    if j < store_count & store_queue[j].line = line then
      flip(store_queue[j].data);
    endif;
  endfor;
  if fill_state != FILL_IDLE & fill_line = line then
    flip(fill_data);
  endif;
  if fill_state != FILL_IDLE & !isundefined(victim_line) & victim_line = line then
    flip(evict_data);
  endif;
end;

startstate
begin
  undefine tag_line;
  undefine array_data;
  for s: Set do
    pointer[s] := 0;
    for w: Way do
      dirty[s][w] := false;
    endfor;
  endfor;

  for e: Entry do
    buffer[e].valid := false;
    buffer[e].pending := false;
    buffer[e].age := AGE_FREE;
    undefine buffer[e].hit;
    undefine buffer[e].line;
    undefine buffer[e].slice;
  endfor;

  undefine loads;
  for p: Port do
    allocate_pointer[p] := 0;
    load_count[p] := 0;
    ready[p] := true;
  endfor;
  wait_owed := false;

  undefine store_queue;
  store_count := 0;
  lookup_wait := 0;
  lookup_starved := false;
  lookup_cycles := 0;
  store_tries := 0;

  fill_state := FILL_IDLE;
  undefine fill_line;
  undefine fill_data;
  undefine fill_hit;
  undefine fill_word;
  undefine fill_pointer;
  undefine victim_way;
  undefine victim_line;
  undefine evict_data;
  evict_tries := 0;
  undefine window_cycle;
  store_stall := 0;
  fill_stall := 0;

  for l: Line do
    memory[l] := 0;
    l2_data[l] := 0;
  endfor;
end;

ruleset load0: LoadInput; load1: LoadInput; write_in: WriteInput; evict_ready: boolean do
rule "clock"
  (load0 = 0 | ready[0]) & (load1 = 0 | ready[1]) &
  (write_in = 0 | (write_in <= LINES ? store_count < STORE_DEPTH : fill_state = FILL_IDLE & !lookup_starved)) &
  (!evict_ready | fill_state = FILL_OFFER) &
  load_count[0] + load_count[1] + (load0 > 0 ? 1 : 0) + (load1 > 0 ? 1 : 0) <= MAX_LOADS
==>
var
  load_in: array [Port] of LoadInput;
  new_load: array [Port] of Load;
  new_owner: array [Port] of boolean;
  allocated: array [Port] of boolean;
  owners: 0..2;
  waiting_port: Port;
  wait_next: boolean;

  -- resources of this cycle
  tag_use: array [Port] of 0..3;
  dirty_ram_use: 0..3;
  read_busy: array [Way] of boolean;
  fill_write_now: boolean;
  fill_dirty_ram_now: boolean;
  fill_dirty_ram_next: boolean;
  fill_may_read: boolean;
  evict_read_now: boolean;
  store_line_in: Line;
  fill_line_in: Line;

  -- line reads and slice writes
  slice_written: array [Entry] of boolean;
  slice_value: array [Entry] of Value;
  touched: array [Entry] of boolean;
  invalidate: array [Line] of boolean;
  old_buffer: array [Entry] of LineBuffer;
  winner_found: boolean;
  head: Store;
  hold_both: boolean;
  drop_port0: boolean;
  drop_port1: boolean;
  lookup_done: boolean;
  candidate: Entry;
  victim_dirty: boolean;
  old_queue: array [StoreSlot] of Store;
  old_count: StoreCount;
  old_fill_state: FillState;
  old_window_cycle: WindowCycle;
  stepped: boolean;
begin
  load_in[0] := load0;
  load_in[1] := load1;
  for w: Way do
    read_busy[w] := false;
  endfor;
  for p: Port do
    tag_use[p] := 0;
  endfor;
  dirty_ram_use := 0;
  fill_write_now := false;
  evict_read_now := false;
  for e: Entry do
    slice_written[e] := false;
    undefine slice_value[e];
    touched[e] := false;
  endfor;
  for l: Line do
    invalidate[l] := false;
  endfor;
  old_buffer := buffer;
  old_queue := store_queue;
  old_count := store_count;
  old_fill_state := fill_state;
  undefine old_window_cycle;
  if fill_state = FILL_WINDOW then
    old_window_cycle := window_cycle;
  endif;
  undefine store_line_in;
  undefine fill_line_in;
  if write_in > LINES then
    fill_line_in := write_in - LINES - 1;
    invalidate[fill_line_in] := true;
  elsif write_in > 0 then
    store_line_in := write_in - 1;
    invalidate[store_line_in] := true;
  endif;

  -- line reads of this cycle, decided by last cycle's arbitration
  for p: Port do
    for i: LoadSlot do
      if i < load_count[p] then
        alias ld: loads[p][i] do
          if !isundefined(ld.read_cycle) & ld.read_cycle = ld.cycle & ld.hit then
            if ld.kind = OWNER then
              assert !read_busy[ld.way] "two line reads in one cycle";
              read_busy[ld.way] := true;
            endif;
            ld.data := array_data[set_of(ld.line)][ld.way];
            assert ld.allowed[ld.data] "load returned data it may not see";
          endif;
        endalias;
      endif;
    endfor;
  endfor;

  -- fill sequence resources
  switch fill_state
  case FILL_READ:
    tag_use[0] := tag_use[0] + 1;
    dirty_ram_use := dirty_ram_use + 1;
  case FILL_EVICT_READ:
    if !read_busy[victim_way] then
      evict_read_now := true;
    endif;
  case FILL_WINDOW:
    if window_cycle = WINDOW then
      assert !read_busy[victim_way] "fill write meets a line read";
      fill_write_now := true;
      tag_use[0] := tag_use[0] + 1;
      tag_use[1] := tag_use[1] + 1;
      dirty_ram_use := dirty_ram_use + 1;
    endif;
  else
  endswitch;

  -- store compare one cycle after its lookup
  for j: StoreSlot do
    if j < store_count & store_queue[j].phase = STORE_LOOKING then
      store_queue[j].phase := STORE_LOOKED;
    endif;
  endfor;
  if store_count > 0 then
    head := store_queue[0];
  endif;

  -- the fill reads the 256x32 in its tag read cycle and writes it in w4
  fill_dirty_ram_now := fill_state = FILL_READ | fill_write_now;
  fill_may_read := fill_state = FILL_WAIT & !store_holds_set(set_of(fill_line));
  fill_dirty_ram_next := fill_may_read | (fill_state = FILL_WINDOW & window_cycle = WINDOW - 1);

  -- store at the arrays, below line reads, fill writes and evict reads. A
  -- store write also yields to the fill's 256x32 accesses in this cycle and
  -- the next, because it reads the word now and may write it next cycle.
  if store_count > 0 then
    alias st: store_queue[0] do
      if st.phase = STORE_READ | st.phase = STORE_MERGE | st.phase = STORE_KEPT then
        if read_busy[st.way] |
           (fill_write_now & victim_way = st.way) |
           (evict_read_now & victim_way = st.way) |
           (st.phase != STORE_READ & (fill_dirty_ram_now | fill_dirty_ram_next)) then
          if store_tries < TRY_LIMIT then
            store_tries := store_tries + 1;
          endif;
          if st.phase = STORE_MERGE then
            st.phase := STORE_KEPT;
          endif;
        elsif st.phase = STORE_READ then
          st.phase := STORE_MERGE;
        else
          assert !isundefined(tag_line[set_of(st.line)][st.way]) &
                 tag_line[set_of(st.line)][st.way] = st.line "store writes a replaced line";
          array_data[set_of(st.line)][st.way] := st.data;
          invalidate[st.line] := true;
          dirty_ram_use := dirty_ram_use + 1;
          st.was_dirty := dirty[set_of(st.line)][st.way];
          st.phase := STORE_DIRTY;
          store_tries := 0;
        endif;
      elsif st.phase = STORE_DIRTY then
        if !st.was_dirty then
          dirty_ram_use := dirty_ram_use + 1;
          dirty[set_of(st.line)][st.way] := true;
        endif;
      endif;
    endalias;
  endif;

  -- slice writes of loads whose line read was last cycle
  for p: Port do
    for i: LoadSlot do
      if i < load_count[p] then
        alias ld: loads[p][i] do
          if ld.kind = OWNER & !isundefined(ld.entry) & !isundefined(ld.read_cycle) &
             ld.cycle = ld.read_cycle + 1 & ld.hit then
            slice_written[ld.entry] := true;
            slice_value[ld.entry] := ld.data;
          endif;
        endalias;
      endif;
    endfor;
  endfor;

  -- loads in flight
  for p: Port do
    for i: LoadSlot do
      if i < load_count[p] then
        alias ld: loads[p][i] do
          if ld.kind = BUFFER_HIT & ld.cycle = 1 then
            assert !old_buffer[ld.entry].pending "buffer hit reads a pending entry";
            ld.hit := old_buffer[ld.entry].hit;
            assert ld.hit = ld.present "load hit differs from the line's presence at acceptance";
            undefine ld.present;
          endif;
          if ld.kind = BUFFER_HIT & ld.cycle = 3 & ld.hit then
            if slice_written[ld.entry] then
              ld.data := slice_value[ld.entry];
            else
              ld.data := old_buffer[ld.entry].slice;
            endif;
            assert ld.allowed[ld.data] "load returned data it may not see";
          endif;
        endalias;
      endif;
    endfor;
  endfor;

  -- arbitration for the next cycle's line read
  winner_found := false;
  for p: Port do
    for i: LoadSlot do
      if i < load_count[p] then
        alias ld: loads[p][i] do
          if ld.kind = OWNER & ld.waited & ld.cycle = 2 & isundefined(ld.read_cycle) then
            assert !winner_found "two loads waiting for one slot";
            winner_found := true;
            ld.read_cycle := 3;
          endif;
        endalias;
      endif;
    endfor;
  endfor;
  for p: Port do
    for i: LoadSlot do
      if i < load_count[p] then
        alias ld: loads[p][i] do
          if ld.kind = OWNER & ld.cycle = 1 then
            if winner_found then
              ld.waited := true;
            else
              winner_found := true;
              ld.read_cycle := 2;
            endif;
          endif;
        endalias;
      endif;
    endfor;
  endfor;
  for p: Port do
    for i: LoadSlot do
      if i < load_count[p] then
        alias ld: loads[p][i] do
          if ld.kind = FOLLOWER & ld.cycle = 1 then
            alias owner: loads[0][load_count[0] - 1] do
              assert owner.cycle = 1 & !isundefined(owner.read_cycle) "shared pair waits";
            endalias;
          endif;
        endalias;
      endif;
    endfor;
  endfor;

  -- new loads: buffer match first, since an entry that either port matches
  -- in this cycle must not be reallocated by the other
  owners := 0;
  for p: Port do
    new_owner[p] := false;
    allocated[p] := false;
    undefine new_load[p];
    if load_in[p] > 0 then
      alias ld: new_load[p] do
        ld.line := load_in[p] - 1;
        ld.cycle := 0;
        ld.waited := false;
        for v: Value do
          ld.allowed[v] := false;
        endfor;
        ld.allowed[memory[ld.line]] := true;
        for j: StoreSlot do
          if j < store_count & store_queue[j].line = ld.line then
            ld.allowed[store_queue[j].data] := true;
          endif;
        endfor;
        for e: Entry do
          if old_buffer[e].valid & old_buffer[e].line = ld.line &
             (isundefined(store_line_in) | store_line_in != ld.line) &
             (isundefined(fill_line_in) | fill_line_in != ld.line) then
            assert isundefined(ld.entry) "two valid entries hold one line";
            ld.entry := e;
            ld.kind := BUFFER_HIT;
            ld.present := present(ld.line);
            touched[e] := true;
          endif;
        endfor;
      endalias;
    endif;
  endfor;

  -- sharing, tag read and allocation
  for p: Port do
    if load_in[p] > 0 & isundefined(new_load[p].entry) then
      alias ld: new_load[p] do
        ld.hit := present(ld.line);
        if ld.hit then
          ld.way := way_of(ld.line);
        endif;
        if p = 1 & new_owner[0] & new_load[0].line = ld.line then
          ld.kind := FOLLOWER;
          ld.read_cycle := 2;
        else
          ld.kind := OWNER;
          new_owner[p] := true;
          owners := owners + 1;
          tag_use[p] := tag_use[p] + 1;
          for k: EntryIndex do
            candidate := entry_of(p, (allocate_pointer[p] + k) % ENTRIES_PER_PORT);
            if !allocated[p] & old_buffer[candidate].age = AGE_FREE & !touched[candidate] then
              allocated[p] := true;
              ld.entry := candidate;
              allocate_pointer[p] := ((allocate_pointer[p] + k) % ENTRIES_PER_PORT + 1) % ENTRIES_PER_PORT;
            endif;
          endfor;
        endif;
      endalias;
    endif;
  endfor;

  -- no load in flight may still use a reallocated entry
  for p: Port do
    if allocated[p] then
      for q: Port do
        for i: LoadSlot do
          if i < load_count[q] & !isundefined(loads[q][i].entry) &
             loads[q][i].entry = new_load[p].entry then
            alias ld: loads[q][i] do
              if (ld.kind = BUFFER_HIT & ld.cycle < 3) |
                 (ld.kind = OWNER & (isundefined(ld.read_cycle) | ld.cycle <= ld.read_cycle + 1)) then
                error "entry reallocated under a load in flight";
              endif;
            endalias;
          endif;
        endfor;
      endfor;
    endif;
  endfor;

  -- store lookup in a free tag copy, copy 0 first
  lookup_done := false;
  if !exists j: StoreSlot do j < store_count & store_queue[j].phase = STORE_NEW endexists then
    lookup_wait := 0;
    lookup_starved := false;
    lookup_cycles := 0;
  endif;
  for j: StoreSlot do
    if j < store_count & store_queue[j].phase = STORE_NEW & !lookup_done then
      lookup_done := true;
      -- the fill's tag write in w4 takes both copies
      if !fill_busy_on(set_of(store_queue[j].line)) & !fill_write_now then
        if !new_owner[0] & fill_state != FILL_READ then
          tag_use[0] := tag_use[0] + 1;
          store_queue[j].phase := STORE_LOOKING;
        elsif !new_owner[1] then
          tag_use[1] := tag_use[1] + 1;
          store_queue[j].phase := STORE_LOOKING;
        endif;
      endif;
      if store_queue[j].phase = STORE_LOOKING then
        store_queue[j].hit := present(store_queue[j].line);
        if store_queue[j].hit then
          store_queue[j].way := way_of(store_queue[j].line);
        endif;
        lookup_wait := 0;
        lookup_starved := false;
        lookup_cycles := 0;
      else
        if lookup_wait < LOOKUP_LIMIT then
          lookup_wait := lookup_wait + 1;
        endif;
        if !(fill_state = FILL_OFFER & !evict_ready) & lookup_cycles <= LOOKUP_BOUND then
          lookup_cycles := lookup_cycles + 1;
        endif;
      endif;
    endif;
  endfor;

  -- single-port memories
  assert tag_use[0] <= 1 "tag copy 0 accessed twice in one cycle";
  assert tag_use[1] <= 1 "tag copy 1 accessed twice in one cycle";
  assert dirty_ram_use <= 1 "256x32 accessed twice in one cycle";

  -- store responses and the head's next step
  if store_count > 0 then
    if (head.phase = STORE_LOOKED & !head.hit) | head.phase = STORE_DIRTY then
      if head.hit then
        memory[head.line] := head.data;
      endif;
      for j: StoreSlot do
        if j + 1 < store_count then
          store_queue[j] := store_queue[j + 1];
        endif;
      endfor;
      undefine store_queue[store_count - 1];
      store_count := store_count - 1;
    elsif head.phase = STORE_LOOKED then
      store_queue[0].phase := STORE_READ;
    endif;
  endif;

  -- fill sequence
  switch fill_state
  case FILL_IDLE:
  case FILL_WAIT:
    if fill_may_read then
      fill_state := FILL_READ;
    endif;
  case FILL_READ:
    fill_hit := present(fill_line);
    fill_word := dirty[set_of(fill_line)];
    fill_pointer := pointer[set_of(fill_line)];
    fill_state := FILL_COMPARE;
  case FILL_COMPARE:
    if fill_hit then
      fill_state := FILL_IDLE;
    else
      victim_way := fill_pointer;
      for w: Way do
        if isundefined(tag_line[set_of(fill_line)][WAYS - 1 - w]) then
          victim_way := WAYS - 1 - w;
        endif;
      endfor;
      if isundefined(tag_line[set_of(fill_line)][victim_way]) then
        undefine victim_line;
        victim_dirty := false;
      else
        victim_line := tag_line[set_of(fill_line)][victim_way];
        victim_dirty := fill_word[victim_way];
      endif;
      undefine fill_hit;
      undefine fill_pointer;
      if victim_dirty then
        fill_state := FILL_EVICT_READ;
      else
        if !isundefined(victim_line) then
          assert array_data[set_of(fill_line)][victim_way] = l2_data[victim_line]
            "clean victim differs from the L2";
        endif;
        fill_state := FILL_WINDOW;
        window_cycle := 1;
      endif;
    endif;
  case FILL_EVICT_READ:
    if evict_read_now then
      evict_data := array_data[set_of(fill_line)][victim_way];
      fill_state := FILL_EVICT_DATA;
      evict_tries := 0;
    elsif evict_tries < TRY_LIMIT then
      evict_tries := evict_tries + 1;
    endif;
  case FILL_EVICT_DATA:
    fill_state := FILL_OFFER;
  case FILL_OFFER:
    if evict_ready then
      l2_data[victim_line] := evict_data;
      undefine evict_data;
      fill_state := FILL_WINDOW;
      window_cycle := 1;
    endif;
  case FILL_WINDOW:
    if window_cycle = WINDOW then
      tag_line[set_of(fill_line)][victim_way] := fill_line;
      array_data[set_of(fill_line)][victim_way] := fill_data;
      dirty[set_of(fill_line)] := fill_word;
      dirty[set_of(fill_line)][victim_way] := false;
      pointer[set_of(fill_line)] := (victim_way + 1) % WAYS;
      invalidate[fill_line] := true;
      if !isundefined(victim_line) then
        invalidate[victim_line] := true;
      endif;
      fill_state := FILL_IDLE;
    else
      window_cycle := window_cycle + 1;
    endif;
  endswitch;
  if fill_state = FILL_IDLE then
    undefine fill_line;
    undefine fill_data;
    undefine fill_hit;
    undefine fill_word;
    undefine fill_pointer;
    undefine victim_way;
    undefine victim_line;
    undefine evict_data;
    undefine window_cycle;
  endif;
  if fill_state != FILL_WINDOW then
    undefine window_cycle;
  endif;
  if !isundefined(fill_line_in) then
    fill_state := FILL_WAIT;
    fill_line := fill_line_in;
    fill_data := l2_data[fill_line_in];
  endif;

  -- line buffer updates
  for p: Port do
    for i: LoadSlot do
      if i < load_count[p] then
        alias ld: loads[p][i] do
          if ld.kind = OWNER & ld.cycle = 1 & !isundefined(ld.entry) then
            buffer[ld.entry].pending := false;
            buffer[ld.entry].hit := ld.hit;
            buffer[ld.entry].valid := old_buffer[ld.entry].valid & ld.hit & !invalidate[ld.line];
          endif;
        endalias;
      endif;
    endfor;
  endfor;
  for e: Entry do
    if old_buffer[e].valid & invalidate[old_buffer[e].line] then
      buffer[e].valid := false;
    endif;
    if slice_written[e] then
      buffer[e].slice := slice_value[e];
    endif;
  endfor;
  for p: Port do
    if allocated[p] then
      alias entry: buffer[new_load[p].entry] do
        entry.line := new_load[p].line;
        entry.pending := true;
        entry.valid := (isundefined(store_line_in) | store_line_in != new_load[p].line) &
                       (isundefined(fill_line_in) | fill_line_in != new_load[p].line);
        undefine entry.hit;
        undefine entry.slice;
      endalias;
    endif;
  endfor;
  for e: Entry do
    if touched[e] | (allocated[0] & new_load[0].entry = e) | (allocated[1] & new_load[1].entry = e) then
      buffer[e].age := 0;
    elsif buffer[e].age < AGE_FREE then
      buffer[e].age := buffer[e].age + 1;
    endif;
  endfor;

  -- responses, oldest first on each port
  for p: Port do
    for i: LoadSlot do
      if i < load_count[p] then
        alias ld: loads[p][i] do
          if ld.cycle = (ld.waited ? 6 : 5) then
            assert i = 0 "load response out of order";
          endif;
        endalias;
      endif;
    endfor;
    if load_count[p] > 0 & loads[p][0].cycle = (loads[p][0].waited ? 6 : 5) then
      for i: LoadSlot do
        if i + 1 < load_count[p] then
          loads[p][i] := loads[p][i + 1];
        endif;
      endfor;
      undefine loads[p][load_count[p] - 1];
      load_count[p] := load_count[p] - 1;
    endif;
    for i: LoadSlot do
      if i < load_count[p] then
        alias ld: loads[p][i] do
          -- drop what a load no longer needs once its data is checked
          if ld.kind = BUFFER_HIT & (ld.cycle >= 3 | !ld.hit & ld.cycle >= 1) |
             ld.kind = FOLLOWER & (ld.cycle >= 2 | !ld.hit) |
             ld.kind = OWNER & !isundefined(ld.read_cycle) & (ld.cycle > ld.read_cycle | !ld.hit) then
            ld.kind := LOAD_DONE;
            undefine ld.line;
            undefine ld.entry;
            undefine ld.hit;
            undefine ld.way;
            undefine ld.read_cycle;
            undefine ld.data;
            undefine ld.allowed;
          endif;
          assert ld.cycle < 6 "load over six cycles";
          ld.cycle := ld.cycle + 1;
        endalias;
      endif;
    endfor;
  endfor;

  -- accept new loads
  for p: Port do
    if load_in[p] > 0 then
      new_load[p].cycle := 1;
      loads[p][load_count[p]] := new_load[p];
      load_count[p] := load_count[p] + 1;
    endif;
  endfor;

  -- an invalid entry that no load in flight uses holds nothing
  for e: Entry do
    if !buffer[e].valid & !buffer[e].pending &
       !exists p: Port do exists i: LoadSlot do
         i < load_count[p] & !isundefined(loads[p][i].entry) & loads[p][i].entry = e
       endexists endexists then
      undefine buffer[e].line;
      undefine buffer[e].hit;
      undefine buffer[e].slice;
    endif;
  endfor;

  -- accept a store
  if !isundefined(store_line_in) then
    store_queue[store_count].line := store_line_in;
    store_queue[store_count].data := 1 - pending_value(store_line_in);
    store_queue[store_count].phase := STORE_NEW;
    store_count := store_count + 1;
  endif;

  -- keep the last store's value at zero by flipping every copy of its line
  for l: Line do
    if memory[l] = 1 then
      flip_line(l);
    endif;
  endfor;

  -- starvation bound
  stepped := store_count != old_count |
             exists j: StoreSlot do j < store_count & store_queue[j].phase != old_queue[j].phase endexists;
  if store_count = 0 | stepped then
    store_stall := 0;
  elsif old_fill_state != FILL_OFFER then
    assert store_stall < STALL_LIMIT "store queue starved";
    store_stall := store_stall + 1;
  endif;
  stepped := fill_state != old_fill_state |
             (fill_state = FILL_WINDOW & old_fill_state = FILL_WINDOW & window_cycle != old_window_cycle);
  if fill_state = FILL_IDLE | stepped then
    fill_stall := 0;
  elsif old_fill_state != FILL_OFFER then
    assert fill_stall < STALL_LIMIT "fill starved";
    fill_stall := fill_stall + 1;
  endif;

  -- ready for the next cycle
  wait_next := owners + (wait_owed ? 1 : 0) = 2;
  assert owners + (wait_owed ? 1 : 0) <= 2 "three line reads owed";
  hold_both := (fill_state = FILL_WINDOW) |
               (store_tries = TRY_LIMIT) |
               (fill_state = FILL_EVICT_READ & evict_tries = TRY_LIMIT);
  drop_port0 := fill_state = FILL_READ;
  -- a starved lookup also keeps fill_ready low, because a stream of fills
  -- to its set would otherwise hold it off for good
  drop_port1 := lookup_wait = LOOKUP_LIMIT;
  if lookup_wait = LOOKUP_LIMIT then
    lookup_wait := 0;
    lookup_starved := true;
  endif;
  for p: Port do
    ready[p] := !hold_both;
  endfor;
  if drop_port0 then
    ready[0] := false;
  endif;
  if drop_port1 then
    ready[1] := false;
  endif;
  if wait_next then
    if wait_owed then
      waiting_port := new_owner[0] ? 0 : 1;
    else
      waiting_port := 1;
    endif;
    ready[waiting_port] := false;
  endif;
  wait_owed := wait_next;
end;
endruleset;

invariant "store lookup within its bound"
  lookup_cycles <= LOOKUP_BOUND;

-- a line that differs from the L2's copy must be dirty, or have its dirty
-- bit written in this cycle by the store at the head of the queue
invariant "no lost dirty bit"
  forall s: Set do forall w: Way do
    (!isundefined(tag_line[s][w]) & array_data[s][w] != l2_data[tag_line[s][w]]) ->
      (dirty[s][w] |
       (store_count > 0 & store_queue[0].phase = STORE_DIRTY & store_queue[0].line = tag_line[s][w]))
  endforall endforall;

invariant "absent line is current in the L2"
  forall l: Line do
    !present(l) -> l2_data[l] = memory[l]
  endforall;

invariant "cached line is current"
  forall s: Set do forall w: Way do
    !isundefined(tag_line[s][w]) ->
      (array_data[s][w] = memory[tag_line[s][w]] |
       (store_count > 0 & store_queue[0].phase = STORE_DIRTY & store_queue[0].line = tag_line[s][w]))
  endforall endforall;

