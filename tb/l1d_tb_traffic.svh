task automatic run_workload();
  bit [39:0] stream [2][$];
  bit [39:0] targets [$];
  bit [39:0] everything [$];
  int next_line [2] = '{0, 0};
  int next_chunk [2] = '{0, 0};
  int next_target = 0;
  longint window_start;
  longint window_end;
  longint responses;
  realtime start_ns;
  real rate;
  bit [31:0] reads;
  longint loads;

  // two load streams and the store targets
  for (int i = 0; i < 64; i++) begin
    stream[0].push_back(line_at(8'(i), 26'h0a_1001));
    stream[1].push_back(line_at(8'(64 + i), 26'h0b_2002));
  end
  for (int i = 0; i < 32; i++)
    targets.push_back(line_at(8'(128 + i), 26'h0c_3003));
  everything = {stream[0], stream[1], targets};
  preload(everything);

  window_start = cycle + 200;
  window_end = window_start + 4000;
  while (cycle < window_end) begin
    for (int p = 0; p < 2; p++)
      while (load_waiting[p].size() < 2) begin
        void'(push_load(p, stream[p][next_line[p]] + 40'(16 * next_chunk[p])));
        next_chunk[p] = (next_chunk[p] + 1) % 4;
        if (next_chunk[p] == 0)
          next_line[p] = (next_line[p] + 1) % 64;
      end
    if (cycle % 4 == 0 && store_waiting.size() == 0 && store_driven == null) begin
      void'(push_store(targets[next_target / 4] + 40'(16 * (next_target % 4)), 16'hffff, rng.wide128()));
      next_target = (next_target + 1) % (4 * targets.size());
    end
    @(posedge clk);
    if (cycle == window_start) begin
      responses = events[EV_LOAD_RESPONSES];
      start_ns = $realtime;
    end
  end
  responses = events[EV_LOAD_RESPONSES] - responses;
  rate = real'(responses) / real'(window_end - window_start);
  $display("FIGURE load_rate %.3f", rate);
  $display("FIGURE cycles %0d", window_end - window_start);
  $display("FIGURE workload_start_ns %.1f", start_ns);
  $display("FIGURE workload_end_ns %.1f", $realtime);
  if (rate < 1.9)
    fail($sformatf("load rate %.3f on the streaming workload is below 1.9", rate));
  clear_traffic();
  wait_idle(1000);
  check_counters();

  // a stream needs the arrays for one chunk in four
  reg_read(REG_LINE_READ, reads);
  loads = events[EV_LOAD_RESPONSES] - events_at_reset[EV_LOAD_RESPONSES];
  if (longint'(reads) > loads / 4 + 2)
    fail($sformatf("%0d line reads for %0d streaming loads, more than one for every four", reads, loads));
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
