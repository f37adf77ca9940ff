// throughput run
// Two workloads run one after the other on lines that a cold cache takes in way 0, one line a
// set, and a store is offered in every fourth cycle and held until it is taken. With their own
// streams, each port reads its own lines with two loads always waiting. On a shared stream, port 0
// takes the next chunk and port 1 the one after it in every cycle in which its ready is high, so
// that a line is read in every other cycle. The stores go to lines of other sets in the same way,
// so that their writes meet the line reads.

localparam int WORKLOAD_WARMUP = 200;
localparam int WORKLOAD_WINDOW = 4000;
// A store is pushed in a cycle and offered from the next edge on, so the window's offers are those
// of its edges, as are its acceptances, and accepted = offered + (waiting at the start) - (waiting
// at the end). The store offered in the window's last cycles may still be driven at its end, for a
// ready that is low for a cycle or two (a full queue), and is taken after the window: that one is
// allowed. Two or more short means that a store offered four or more cycles before the end was
// still not taken, so the port fell behind one store in four cycles.
localparam int WORKLOAD_STORE_ALLOWANCE = 1;

task automatic workload_window(string name, bit shared, bit [39:0] lines0 [$], bit [39:0] lines1 [$],
                               bit [39:0] targets [$], output real load_rate, output real store_rate,
                               output realtime start_ns, output realtime end_ns);
  int next_line [2] = '{0, 0};
  int next_chunk [2] = '{0, 0};
  int next_target = 0;
  longint window_start;
  longint window_end;
  longint responses;
  longint accepted;
  longint offered = 0;
  int waiting;
  int most_waiting = 0;

  // The window runs from the edge WORKLOAD_WARMUP cycles after the last edge before the call, read
  // at the next falling edge, when the monitor has counted it, to the edge WORKLOAD_WINDOW cycles
  // later, and counts what the monitor sees at the edges after its start up to its end. After the
  // preload, these are the edges that the single run reported. Each step runs half a high phase
  // after an edge: the monitor has seen the edge's handshakes, and the readies for the next edge,
  // which come from registers, have settled.
  @(negedge clk);
  window_start = cycle + WORKLOAD_WARMUP;
  window_end = window_start + WORKLOAD_WINDOW;
  @(posedge clk);
  #(clk_high_ns / 2.0);
  while (cycle < window_end) begin
    if (!shared) begin
      while (load_waiting[0].size() < 2) begin
        void'(push_load(0, lines0[next_line[0]] + 40'(16 * next_chunk[0])));
        next_chunk[0] = (next_chunk[0] + 1) % 4;
        if (next_chunk[0] == 0)
          next_line[0] = (next_line[0] + 1) % lines0.size();
      end
      while (load_waiting[1].size() < 2) begin
        void'(push_load(1, lines1[next_line[1]] + 40'(16 * next_chunk[1])));
        next_chunk[1] = (next_chunk[1] + 1) % 4;
        if (next_chunk[1] == 0)
          next_line[1] = (next_line[1] + 1) % lines1.size();
      end
    end
    else
      for (int p = 0; p < 2; p++)
        if ((p == 0 ? ld0_req_ready : ld1_req_ready) && load_driven[p] == null && load_waiting[p].size() == 0) begin
          void'(push_load(p, lines0[next_line[0]] + 40'(16 * next_chunk[0])));
          next_chunk[0] = (next_chunk[0] + 1) % 4;
          if (next_chunk[0] == 0)
            next_line[0] = (next_line[0] + 1) % lines0.size();
        end
    if (cycle % 4 == 0) begin
      void'(push_store(targets[next_target / 4] + 40'(16 * (next_target % 4)), 16'hffff, rng.wide128()));
      next_target = (next_target + 1) % (4 * targets.size());
      if (cycle >= window_start)
        offered++;
    end
    @(posedge clk);
    #(clk_high_ns / 2.0);
    if (cycle == window_start) begin
      responses = events[EV_LOAD_RESPONSES];
      accepted = events[EV_STORE];
      start_ns = clk_rise_time;
    end
    waiting = store_waiting.size() + (store_driven != null ? 1 : 0);
    if (cycle > window_start && waiting > most_waiting)
      most_waiting = waiting;
  end
  responses = events[EV_LOAD_RESPONSES] - responses;
  accepted = events[EV_STORE] - accepted;
  end_ns = clk_rise_time;
  load_rate = real'(responses) / real'(WORKLOAD_WINDOW);
  store_rate = real'(accepted) / real'(WORKLOAD_WINDOW);
  $display("%s: %0d loads in %0d cycles (%.3f a cycle), %0d of %0d stores offered taken (%.3f a cycle), at most %0d stores waiting",
           name, responses, WORKLOAD_WINDOW, load_rate, accepted, offered, store_rate, most_waiting);
  if (load_rate < 1.9)
    fail($sformatf("load rate %.3f on the %s workload is below 1.9", load_rate, name));
  if (accepted < offered - WORKLOAD_STORE_ALLOWANCE)
    fail($sformatf("%0d of the %0d stores offered one in four cycles on the %s workload were taken in the window, more than %0d short",
                   accepted, offered, name, WORKLOAD_STORE_ALLOWANCE));
  clear_traffic();
  wait_idle(1000);
  check_counters();
endtask

task automatic run_workload();
  bit [39:0] stream [2][$];
  bit [39:0] shared [$];
  bit [39:0] targets [$];
  bit [39:0] shared_targets [$];
  bit [39:0] everything [$];
  real own_load_rate;
  real own_store_rate;
  real shared_load_rate;
  real shared_store_rate;
  realtime own_start_ns;
  realtime own_end_ns;
  realtime shared_start_ns;
  realtime shared_end_ns;
  bit [31:0] reads;
  bit [31:0] own_reads;
  longint loads;
  longint own_loads;

  // two load streams and the store targets, one line a set, all in way 0 of the cold cache
  for (int i = 0; i < 64; i++) begin
    stream[0].push_back(line_at(8'(i), 26'h0a_1001));
    stream[1].push_back(line_at(8'(64 + i), 26'h0b_2002));
  end
  for (int i = 0; i < 32; i++)
    targets.push_back(line_at(8'(128 + i), 26'h0c_3003));
  everything = {stream[0], stream[1], targets};
  preload(everything);

  // own streams: each port its own stream, stores to sets 128 to 159
  workload_window("own streams", 1'b0, stream[0], stream[1], targets, own_load_rate, own_store_rate,
                  own_start_ns, own_end_ns);

  // a stream needs the arrays for one chunk in four
  reg_read(REG_LINE_READ, own_reads);
  own_loads = events[EV_LOAD_RESPONSES] - events_at_reset[EV_LOAD_RESPONSES];
  if (longint'(own_reads) > own_loads / 4 + 2)
    fail($sformatf("%0d line reads for %0d streaming loads, more than one for every four", own_reads, own_loads));

  // shared stream: both ports on the 128 lines of sets 0 to 127 in turn, stores to sets 128 to 143
  shared = {stream[0], stream[1]};
  for (int i = 0; i < 16; i++)
    shared_targets.push_back(targets[i]);
  workload_window("shared stream", 1'b1, shared, shared, shared_targets, shared_load_rate,
                  shared_store_rate, shared_start_ns, shared_end_ns);

  // each line is read once for its four chunks, as before, counted from the end of the first
  reg_read(REG_LINE_READ, reads);
  loads = events[EV_LOAD_RESPONSES] - events_at_reset[EV_LOAD_RESPONSES] - own_loads;
  if (longint'(reads) - longint'(own_reads) > loads / 4 + 2)
    fail($sformatf("%0d line reads for %0d loads on the shared stream, more than one for every four",
                   longint'(reads) - longint'(own_reads), loads));

  // The sign-off reads load_rate as its goal: the lower of the two, as is workload_store_rate. The window's start and end are
  // those of the first workload (own streams), as they were before the second was added.
  $display("FIGURE load_rate_own_streams %.3f", own_load_rate);
  $display("FIGURE load_rate_shared_stream %.3f", shared_load_rate);
  $display("FIGURE store_rate_own_streams %.3f", own_store_rate);
  $display("FIGURE store_rate_shared_stream %.3f", shared_store_rate);
  $display("FIGURE load_rate %.3f", own_load_rate < shared_load_rate ? own_load_rate : shared_load_rate);
  $display("FIGURE workload_store_rate %.3f", own_store_rate < shared_store_rate ? own_store_rate : shared_store_rate);
  $display("FIGURE cycles %0d", WORKLOAD_WINDOW);
  $display("FIGURE workload_start_ns %.1f", own_start_ns);
  $display("FIGURE workload_end_ns %.1f", own_end_ns);
endtask

// a small pool of lines, so that sets overflow and requests meet

bit [39:0] pool [$];
bit        random_running = 1'b0;

function automatic bit [39:0] pool_line();
  return pool[rng.below(pool.size())];
endfunction

function automatic bit [39:0] random_load_address(bit [39:0] line);
  if (rng.chance(60))
    return line + 40'(16 * rng.below(4));
  return line + 40'(rng.below(64));
endfunction

function automatic void random_step(int load_percent, int store_percent, int fill_percent);
  bit [39:0] line;
  bit [39:0] absent [$];
  bit [15:0] enables;
  for (int p = 0; p < 2; p++)
    if (load_waiting[p].size() == 0 && rng.chance(load_percent)) begin
      if (p == 1 && load_driven[0] != null && rng.chance(25))
        line = {load_driven[0].addr[39:6], 6'd0};
      else if (store_driven != null && rng.chance(20))
        line = {store_driven.addr[39:6], 6'd0};
      else if (rng.chance(92))
        line = pool_line();
      else
        line = {34'(rng.next()), 6'd0};
      void'(push_load(p, random_load_address(line)));
    end

  if (store_waiting.size() == 0 && rng.chance(store_percent)) begin
    line = rng.chance(90) ? pool_line() : {34'(rng.next()), 6'd0};
    case (rng.below(10))
      0: enables = '0;
      1, 2, 3: enables = '1;
      default: enables = 16'(rng.next());
    endcase
    void'(push_store(line + 40'(16 * rng.below(4)), enables, rng.wide128()));
  end

  if (fill_waiting.size() == 0 && rng.chance(fill_percent)) begin
    foreach (pool[i])
      if (!model.present(pool[i][39:6]))
        absent.push_back(pool[i]);
    line = absent.size() != 0 && rng.chance(80) ? absent[rng.below(absent.size())] : pool_line();
    void'(push_fill(line));
  end
endfunction

task automatic random_register_reads();
  bit [31:0] value;
  bit done;
  while (random_running) begin
    repeat (rng.range(2, 12))
      @(posedge reg_clk);
    if (random_running)
      reg_access(1'b0, 4'(rng.below(16)), '0, value, done);
  end
endtask

task automatic run_random();
  int sets = rng.range(2, 5);
  int tags = rng.range(5, 8);
  bit [7:0] set_list [$];
  bit [39:0] warm [$];
  int load_percent;
  int store_percent;
  int fill_percent;

  while (set_list.size() < sets) begin
    bit [7:0] candidate = 8'(rng.next());
    if (!(candidate inside {set_list}))
      set_list.push_back(candidate);
  end
  foreach (set_list[s])
    for (int t = 0; t < tags; t++)
      pool.push_back(line_at(set_list[s], 26'(rng.next()) | 26'(t)));
  $display("pool of %0d lines in %0d sets", pool.size(), sets);

  for (int i = 0; i < pool.size(); i += 2)
    warm.push_back(pool[i]);
  preload(warm);

  random_running = 1'b1;
  fork
    random_register_reads();
  join_none

  for (int phase = 0; phase < 3; phase++) begin
    load_chance[0] = rng.range(30, 100);
    load_chance[1] = rng.range(30, 100);
    store_chance = rng.range(20, 100);
    fill_chance = rng.range(20, 100);
    load_percent = rng.range(40, 100);
    store_percent = rng.range(15, 70);
    fill_percent = rng.range(5, 40);
    evict_mode = phase == 1 ? EVICT_ALWAYS : EVICT_RANDOM;
    evict_ready_chance = rng.range(30, 90);
    if (phase == 1)
      fork
        reg_write_value(REG_CONTROL, 32'd0);
      join_none
    if (phase == 2)
      fork
        reg_write_value(REG_CONTROL, 32'd1);
      join_none
    $display("phase %0d: line buffers %s, load %0d%%, store %0d%%, fill %0d%%",
             phase, phase == 1 ? "off" : "on", load_percent, store_percent, fill_percent);
    repeat (6000) begin
      random_step(load_percent, store_percent, fill_percent);
      @(posedge clk);
    end
  end

  // the L2 holds each eviction and may send the victim again around the take
  l2_random = 1'b1;
  $display("phase 3: the L2 holds evictions and refetches victims, load %0d%%, store %0d%%, fill %0d%%",
           load_percent, store_percent, fill_percent);
  repeat (6000) begin
    random_step(load_percent, store_percent, fill_percent);
    @(posedge clk);
  end
  l2_random = 1'b0;
  evict_hold_cycles = 0;
  refetch_on = 1'b0;
  $display("%0d refetches raised, %0d skipped while another fill was offered", refetch_ops.size(), refetches_skipped);

  random_running = 1'b0;
  load_chance = '{100, 100};
  store_chance = 100;
  fill_chance = 100;
  evict_mode = EVICT_ALWAYS;
  wait_idle(3000);
  repeat (40)
    @(posedge reg_clk);
  check_counters();
endtask

task automatic run_drain();
  localparam int LINES = 128;
  bit [39:0] first [$];
  bit [39:0] second [$];
  bit [39:0] third [$];
  tb_op ops [$];
  real store_rate;
  real dirty_rate;
  real fill_rate;
  real evict_rate;

  for (int i = 0; i < LINES; i++) begin
    first.push_back(line_at(8'(2 * i), 26'h11_0000 + 26'(i)));
    second.push_back(line_at(8'(2 * i), 26'h22_0000 + 26'(i)));
    third.push_back(line_at(8'(2 * i), 26'h33_0000 + 26'(i)));
  end
  preload(first);

  // an empty queue takes four stores in four cycles
  for (int trial = 0; trial < 4; trial++) begin
    longint at = cycle + 3 + trial;
    ops.delete();
    for (int i = 0; i < 4; i++)
      ops.push_back(push_store(first[4 * trial + i] + 40'h30, 16'h8000, rng.wide128(), at, 1'b1, EXPECT_HIT));
    wait_idle(200);
    if (ops[3].accepted - at != 3)
      fail($sformatf("four stores offered from cycle %0d to an empty queue were accepted %0d, %0d, %0d and %0d cycles later, not in four cycles in a row",
                     at, ops[0].accepted - at, ops[1].accepted - at, ops[2].accepted - at, ops[3].accepted - at));
  end
  ops.delete();

  // clean lines in different sets
  foreach (first[i])
    ops.push_back(push_store(first[i], 16'hffff, rng.wide128()));
  wait_idle(4000);
  store_rate = drain_rate(ops);

  // dirty lines
  ops.delete();
  foreach (first[i])
    ops.push_back(push_store(first[i] + 40'h10, 16'h0ff0, rng.wide128()));
  wait_idle(4000);
  dirty_rate = drain_rate(ops);

  // free ways, then dirty victims
  ops.delete();
  foreach (second[i])
    ops.push_back(push_fill(second[i]));
  wait_idle(4000);
  fill_rate = accept_rate(ops);

  preload(third);
  for (int i = 0; i < LINES; i++)
    void'(push_fill(line_at(8'(2 * i), 26'h44_0000 + 26'(i))));
  wait_idle(4000);
  ops.delete();
  for (int i = 0; i < LINES; i++)
    ops.push_back(push_fill(line_at(8'(2 * i), 26'h55_0000 + 26'(i)), 0, 1'b0, EXPECT_INSTALL));
  wait_idle(6000);
  evict_rate = accept_rate(ops);

  $display("FIGURE store_rate %.3f", store_rate);
  $display("FIGURE store_rate_dirty %.3f", dirty_rate);
  $display("FIGURE fill_rate %.3f", fill_rate);
  $display("FIGURE fill_evict_rate %.3f", evict_rate);
  if (store_rate < 0.45)
    fail($sformatf("stores to clean lines drain at %.3f a cycle, below about one in two", store_rate));
  if (events[EV_EVICT] < LINES)
    fail($sformatf("%0d evictions, expected at least %0d", events[EV_EVICT], LINES));
  check_counters();
endtask

// leaving out the first and last eighth
function automatic real drain_rate(tb_op ops[$]);
  int first = ops.size() / 8;
  int last = ops.size() - 1 - ops.size() / 8;
  if (ops[last].responded <= ops[first].responded)
    return 0.0;
  return real'(last - first) / real'(ops[last].responded - ops[first].responded);
endfunction

function automatic real accept_rate(tb_op ops[$]);
  int first = ops.size() / 8;
  int last = ops.size() - 1 - ops.size() / 8;
  if (ops[last].accepted <= ops[first].accepted)
    return 0.0;
  return real'(last - first) / real'(ops[last].accepted - ops[first].accepted);
endfunction
