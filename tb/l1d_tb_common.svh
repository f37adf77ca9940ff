function automatic bit [39:0] line_at(bit [7:0] set, bit [25:0] tag);
  return {tag, set, 6'd0};
endfunction

function automatic tb_op push_load(int port, bit [39:0] addr, longint at = 0, bit exact = 1'b0,
                                   expect_e expected = EXPECT_ANY, string origin = "");
  tb_op op = new(port == 0 ? OP_LOAD0 : OP_LOAD1, at, addr);
  op.exact = exact;
  op.expected = expected;
  op.origin = origin;
  load_waiting[port].push_back(op);
  return op;
endfunction

function automatic tb_op push_store(bit [39:0] addr, bit [15:0] enables, bit [127:0] store_data,
                                    longint at = 0, bit exact = 1'b0,
                                    expect_e expected = EXPECT_ANY, string origin = "");
  tb_op op = new(OP_STORE, at, {addr[39:4], 4'd0});
  op.enables = enables;
  op.data = store_data;
  op.exact = exact;
  op.expected = expected;
  op.origin = origin;
  store_waiting.push_back(op);
  return op;
endfunction

function automatic tb_op push_fill(bit [39:0] addr, longint at = 0, bit exact = 1'b0,
                                   expect_e expected = EXPECT_ANY, string origin = "");
  tb_op op = new(OP_FILL, at, {addr[39:6], 6'd0});
  op.exact = exact;
  op.expected = expected;
  op.origin = origin;
  fill_waiting.push_back(op);
  return op;
endfunction

function automatic void set_evict_ready(bit level, longint at);
  tb_op op = new(OP_EVICT_READY, at);
  op.value = 32'(level);
  control_waiting.push_back(op);
endfunction

function automatic bit traffic_waiting();
  return load_waiting[0].size() != 0 || load_waiting[1].size() != 0 || store_waiting.size() != 0
         || fill_waiting.size() != 0 || load_driven[0] != null || load_driven[1] != null
         || store_driven != null || fill_driven != null || refetch_cycle >= 0;
endfunction

function automatic bit idle();
  return !traffic_waiting() && load_flight[0].size() == 0 && load_flight[1].size() == 0
         && store_flight_op.size() == 0 && !fill_active && !evict_offered && control_waiting.size() == 0;
endfunction

function automatic string unchecked_bench_state();
  if (traffic_waiting())
    return "requests still waiting to be accepted at the end of the run";
  if (!idle())
    return "responses, a fill or an eviction still outstanding at the end of the run";
  return "";
endfunction

task automatic wait_cycles(int count);
  repeat (count)
    @(posedge clk);
endtask

task automatic wait_until(longint at);
  while (cycle < at)
    @(posedge clk);
endtask

task automatic wait_idle(int limit);
  longint start = cycle;
  int quiet = 0;
  while (quiet < 8) begin
    @(posedge clk);
    quiet = idle() && clk_state == CLK_UP ? quiet + 1 : 0;
    if (cycle - start > limit) begin
      fail($sformatf("not idle after %0d cycles", limit));
      return;
    end
  end
endtask

task automatic quiesce(int limit);
  if (evict_mode != EVICT_LEVEL || !evict_level)
    evict_mode = EVICT_ALWAYS;
  evict_hold_cycles = 0;
  refetch_on = 1'b0;
  wait_idle(limit);
endtask

task automatic wait_clk_up(int limit);
  longint start = cycle;
  while (clk_state != CLK_UP) begin
    @(posedge clk);
    if (cycle - start > limit) begin
      fail("the clk side did not come out of reset");
      return;
    end
  end
endtask

task automatic assert_rst();
  rst_n = 1'b0;
  if (!clk_side_down)
    rst_fall_time = $realtime;
  clk_side_down = 1'b1;
endtask

task automatic reset_both(int reg_cycles);
  @(negedge reg_clk);
  assert_rst();
  reg_rst_n = 1'b0;
  reg_req = 1'b0;
  repeat (reg_cycles)
    @(negedge reg_clk);
  #(rng.range(0, 4000) / 1000.0);
  rst_n = 1'b1;
  reg_rst_n = 1'b1;
  wait_clk_up(2000);
endtask

task automatic reset_clk(int clk_cycles);
  @(negedge clk);
  #(rng.range(0, 500) / 1000.0);
  assert_rst();
  repeat (clk_cycles)
    @(negedge clk);
  rst_n = 1'b1;
  wait_clk_up(2000);
endtask

function automatic void clear_traffic();
  for (int p = 0; p < 2; p++) begin
    load_waiting[p].delete();
    load_driven[p] = null;
  end
  store_waiting.delete();
  store_driven = null;
  fill_waiting.delete();
  fill_driven = null;
  control_waiting.delete();
endfunction

task automatic preload(bit [39:0] lines[$]);
  foreach (lines[i])
    void'(push_fill(lines[i]));
  wait_idle(20 * lines.size() + 200);
endtask

function automatic void dirty_line(bit [39:0] addr, int chunk);
  void'(push_store({addr[39:6], 2'(chunk), 4'd0}, 16'hffff, rng.wide128()));
endfunction

// counters at rest
task automatic check_counters();
  bit [31:0] value [16];
  longint loads;
  longint hit_loads;
  longint slow_loads;
  wait_idle(2000);
  for (int n = 0; n < 16; n++)
    reg_read(4'(n), value[n]);
  if (counter_written[REG_LOAD0] || counter_written[REG_LOAD1] || counter_written[REG_LB_HIT]
      || counter_written[REG_LINE_READ] || counter_written[REG_ARB_WAIT])
    return;
  loads = longint'(value[REG_LOAD0]) + longint'(value[REG_LOAD1]);
  hit_loads = events[EV_HIT_LOADS] - events_at_reset[EV_HIT_LOADS];
  slow_loads = events[EV_SLOW_LOADS] - events_at_reset[EV_SLOW_LOADS];
  if (longint'(value[REG_LB_HIT]) + longint'(value[REG_LINE_READ]) > loads)
    fail($sformatf("LB_HIT_COUNT %0d and LINE_READ_COUNT %0d add up to more than the %0d loads",
                   value[REG_LB_HIT], value[REG_LINE_READ], loads));
  if (2 * longint'(value[REG_LINE_READ]) + longint'(value[REG_LB_HIT]) < hit_loads)
    fail($sformatf("LB_HIT_COUNT %0d and LINE_READ_COUNT %0d cannot serve %0d hit loads",
                   value[REG_LB_HIT], value[REG_LINE_READ], hit_loads));
  if (longint'(value[REG_ARB_WAIT]) > slow_loads)
    fail($sformatf("ARB_WAIT_COUNT %0d is above the %0d loads that took 6 cycles",
                   value[REG_ARB_WAIT], slow_loads));
  $display("counters: loads %0d + %0d, buffer hits %0d, line reads %0d, stores %0d (%0d missed), fills %0d, evictions %0d, waits %0d, discards %0d",
           value[REG_LOAD0], value[REG_LOAD1], value[REG_LB_HIT], value[REG_LINE_READ], value[REG_STORE],
           value[REG_STORE_MISS], value[REG_FILL], value[REG_EVICT], value[REG_ARB_WAIT], value[REG_DISCARD]);
endtask
