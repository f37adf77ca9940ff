realtime last_ack_rise_time = 0;
longint  last_ack_rise_cycle = 0;
bit      ack_at_last_edge = 1'b0;

// kept apart from reg_ack_before, which another block at this edge updates
always @(posedge reg_clk) begin
  if (reg_ack && !ack_at_last_edge) begin
    last_ack_rise_time = $realtime;
    last_ack_rise_cycle = cycle;
  end
  ack_at_last_edge = reg_ack;
end

task automatic present_through_reset(output tb_op held[$]);
  clear_traffic();
  held.delete();
  held.push_back(push_load(0, pool[3] + 40'h08, 0, 1'b1, EXPECT_MISS, "first load after reset"));
  held.push_back(push_load(1, pool[4] + 40'h18, 0, 1'b1, EXPECT_MISS, "first load after reset"));
  held.push_back(push_store(pool[2] + 40'h20, 16'hffff, rng.wide128(), 0, 1'b1, EXPECT_MISS, "first store after reset"));
  held.push_back(push_fill(pool[1], 0, 1'b1, EXPECT_INSTALL, "first fill after reset"));
endtask

task automatic check_taken_at_init(tb_op held[$]);
  wait_cycles(2);
  for (int p = 0; p < 2; p++)
    if (held[p].accepted != init_end_cycle)
      fail($sformatf("ld%0d request held through the reset was accepted in cycle %0d, not in the first cycle after initialization (%0d)",
                     p, held[p].accepted, init_end_cycle));
  if (held[2].accepted != init_end_cycle && held[3].accepted != init_end_cycle)
    fail("neither the store nor the fill held through the reset was accepted in the first cycle after initialization");
endtask

task automatic first_register_access(bit [3:0] number);
  bit [31:0] value;
  reg_read(number, value);
  if (value != reset_value(number))
    fail($sformatf("first %s read after the reset returned %h, expected %h", register_name(number), value,
                   reset_value(number)));
endtask

task automatic clk_reset_in_traffic(int length, bit while_evicting, bit [3:0] first_read = REG_CONTROL);
  tb_op held [$];
  bit [31:0] value;
  realtime released;
  longint start = cycle;
  repeat (rng.range(200, 600)) begin
    random_step(70, 40, 20);
    @(posedge clk);
  end

  // an eviction offered when the reset begins is withdrawn
  if (while_evicting) begin
    evict_mode = EVICT_LEVEL;
    evict_level = 1'b0;
    while (!evict_offered && cycle < start + 3000) begin
      random_step(50, 20, 60);
      @(posedge clk);
    end
    if (!evict_offered)
      fail("no eviction was offered to hold through a clk reset");
  end
  @(negedge clk);
  #(rng.range(1, 900) / 1000.0);
  assert_rst();

  // requests already in flight when the reset takes effect are dropped
  repeat (3)
    @(posedge clk);
  present_through_reset(held);
  repeat (length - 3)
    @(posedge clk);
  #(rng.range(1, 900) / 1000.0);
  rst_n = 1'b1;
  released = $realtime;
  fork
    first_register_access(first_read);
  join_none
  wait_clk_up(1000);
  check_taken_at_init(held);
  evict_mode = EVICT_RANDOM;
  wait_idle(1000);
endtask

task automatic both_resets_in_traffic();
  bit [31:0] value;
  bit done;
  longint start = cycle;
  reg_write_value(REG_CONTROL, 32'd0);
  fork
    begin
      while (cycle < start + 500)
        reg_access(1'b0, 4'(rng.below(13)), '0, value, done);
    end
    begin
      while (cycle < start + 500) begin
        random_step(70, 40, 20);
        @(posedge clk);
      end
    end
    begin
      wait_until(start + rng.range(100, 300));
      reset_both(4);
    end
  join
  wait_idle(2000);
  expect_register(REG_CONTROL, 32'd1);
  for (int n = REG_LOAD0; n <= REG_DISCARD; n++)
    reg_read(4'(n), value);
endtask

task automatic reg_reset_in_traffic(int length);
  bit [31:0] value;
  bit done;
  bit [3:0] number;
  longint start = cycle;
  fork
    begin
      while (cycle < start + 400) begin
        number = 4'(rng.below(13));
        reg_access(1'b0, number, '0, value, done);
      end
    end
    begin
      wait_until(start + rng.range(50, 250));
      @(negedge reg_clk);
      #(rng.range(0, 9000) / 1000.0);
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
      repeat (length)
        @(posedge reg_clk);
      #(rng.range(1, 9000) / 1000.0);
      reg_rst_n = 1'b1;
    end
    begin
      while (cycle < start + 450) begin
        random_step(70, 40, 20);
        @(posedge clk);
      end
    end
  join
  wait_idle(2000);
  for (int n = REG_LOAD0; n <= REG_DISCARD; n++)
    reg_read(4'(n), value);
  expect_register(REG_CONTROL, 32'd1);
endtask

task automatic clk_reset_during_access(int delay, bit write, int length);
  bit [31:0] value;
  bit [31:0] after;
  bit done;
  realtime fall;
  reg_write_value(REG_CONTROL, 32'd0);
  reg_write_value(REG_LOAD0, 32'h1234);
  fork
    reg_access(write, write ? REG_LOAD0 : REG_CONTROL, 32'h5555, value, done, 1'b0);
    begin
      wait (reg_req);
      repeat (delay)
        @(posedge reg_clk);
      #(rng.range(1, 9900) / 1000.0);
      fall = $realtime;
      assert_rst();
      repeat (length)
        @(posedge clk);
      #(rng.range(1, 900) / 1000.0);
      rst_n = 1'b1;
    end
  join
  wait_clk_up(1000);
  if (!done) begin
    fail("register access not completed after a clk reset");
    return;
  end
  if (!write) begin
    if (value != 0 && value != 1)
      fail($sformatf("CONTROL read across a clk reset returned %h", value));
    if (last_ack_rise_time < fall && value != 0)
      fail("CONTROL read acknowledged before the clk reset returned the reset value");
    if (last_ack_rise_time > init_end_time && value != 1)
      fail("CONTROL read acknowledged after the initialization returned the value from before the reset");
  end
  else begin
    reg_access(1'b0, REG_LOAD0, '0, after, done, 1'b0);
    if (after != 0 && after != 32'h5555)
      fail($sformatf("LOAD0_COUNT written across a clk reset reads %h, expected 0 or 5555", after));
    if (last_ack_rise_time < fall && after != 0)
      fail("a write acknowledged before the clk reset was not cleared by it");
    forget_register(REG_LOAD0);
    reg_write_value(REG_LOAD0, 32'd0);
  end
  reg_write_value(REG_CONTROL, 32'd1);
endtask

// A write held across a clk reset is performed once, before its acknowledge, so port-0 loads that
// follow the acknowledge must all be counted on top of the written value. The access is repeated after
// the initialization only when the reset takes effect just after the write and just before a reg_clk
// edge, so the offsets step through the reg_clk cycle after the one in which the request is taken.
task automatic clk_reset_during_counter_write(int delay, real offset_ns, int length);
  bit [31:0] value;
  bit [31:0] after;
  bit done;
  bit cleared;
  tb_op stream [$];
  longint ack_cycle;
  longint total;
  longint after_ack;
  longint low;
  longint high;
  reg_write_value(REG_LOAD0, 32'h1234);
  fork
    reg_access(1'b1, REG_LOAD0, 32'h5555, value, done, 1'b0);
    begin
      wait (reg_req);
      repeat (delay)
        @(posedge reg_clk);
      #(offset_ns);
      assert_rst();
      repeat (length)
        @(posedge clk);
      #(rng.range(1, 900) / 1000.0);
      rst_n = 1'b1;
      wait_clk_up(1000);
      for (int i = 0; i < 300; i++)
        stream.push_back(push_load(0, line_at(8'h41, 26'h7_8000) + 40'(i % 64), cycle + 1 + i, 1'b1,
                                   EXPECT_MISS, "load after a write across a clk reset"));
    end
  join
  ack_cycle = last_ack_rise_cycle;
  cleared = last_ack_rise_time < init_end_time;
  wait_idle(1000);
  if (!done) begin
    fail("register write not completed after a clk reset");
    return;
  end
  reg_access(1'b0, REG_LOAD0, '0, after, done, 1'b0);
  total = 0;
  after_ack = 0;
  foreach (stream[i]) begin
    total += stream[i].accepted >= 0;
    after_ack += stream[i].accepted > ack_cycle + 1;
  end
  low = cleared ? total : 32'h5555 + after_ack;
  high = cleared ? total : 32'h5555 + total;
  if (cleared)
    $display("  write of LOAD0_COUNT acknowledged before the reset and cleared, %0d loads after it, reads %0h",
             total, after);
  else
    $display("  write of LOAD0_COUNT acknowledged after the initialization, %0d loads, %0d after the acknowledge, reads %0h",
             total, after_ack, after);
  if (longint'(after) < low || longint'(after) > high)
    fail($sformatf("LOAD0_COUNT written with 5555 across a clk reset reads %0h after %0d loads, %0d of them after the acknowledge, expected %0h to %0h",
                   after, total, after_ack, low, high));
  forget_register(REG_LOAD0);
  reg_write_value(REG_LOAD0, 32'd0);
endtask

task automatic reg_reset_during_access(int delay, bit write, int length);
  bit [31:0] value;
  bit [31:0] previous;
  bit [31:0] written;
  bit done;
  bit first_done;
  reg_read(REG_CONTROL, previous);
  written = {31'd0, ~previous[0]};
  $display("  reg_clk reset %0d reg_clk cycles after a %s request", delay, write ? "write" : "read");
  fork
    reg_access(write, REG_CONTROL, written, value, first_done, 1'b0);
    begin
      wait (reg_req);
      repeat (delay)
        @(posedge reg_clk);
      #(rng.range(1, 9900) / 1000.0);
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
      repeat (length)
        @(posedge reg_clk);
      #(rng.range(1, 9900) / 1000.0);
      reg_rst_n = 1'b1;
    end
  join
  reg_access(1'b0, REG_CONTROL, '0, value, done, 1'b0);
  if (!done)
    fail("first register access after a reg_clk reset was cut short");
  else if (!write && value != previous)
    fail($sformatf("CONTROL read %h after a reg_clk reset that cut a read, expected %h", value, previous));
  else if (write && first_done && value != written)
    fail($sformatf("CONTROL read %h after a reg_clk reset that followed a completed write of %h", value, written));
  else if (write && value != previous && value != written)
    fail($sformatf("CONTROL read %h after a reg_clk reset that cut a write of %h, expected %h or %h",
                   value, written, previous, written));
  lb_state = value[0];
endtask

// REVISION is a constant, so an access to it that a reset of either clock cuts or delays, and the
// first access after that reset, read the revision. A reg_clk reset drops the access.
task automatic revision_across_reset(bit reg_side, int delay, bit write, int length);
  bit [31:0] value;
  bit done;
  fork
    reg_access(write, REG_REVISION, 32'hffff_ffff, value, done, 1'b0);
    begin
      wait (reg_req);
      repeat (delay)
        @(posedge reg_clk);
      #(rng.range(1, 9900) / 1000.0);
      if (reg_side) begin
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        repeat (length)
          @(posedge reg_clk);
        #(rng.range(1, 9900) / 1000.0);
        reg_rst_n = 1'b1;
      end
      else begin
        assert_rst();
        repeat (length)
          @(posedge clk);
        #(rng.range(1, 900) / 1000.0);
        rst_n = 1'b1;
      end
    end
  join
  if (!reg_side) begin
    wait_clk_up(1000);
    if (!done)
      fail("REVISION access not completed after a clk reset");
  end
  if (done && !write && value != reset_value(REG_REVISION))
    fail($sformatf("REVISION read across a %s reset returned %h, expected %h", reg_side ? "reg_clk" : "clk", value,
                   reset_value(REG_REVISION)));
  first_register_access(REG_REVISION);
endtask

// The L2 takes the eviction of V while it offers its own older copy of V, and holds that offer
// through a clk reset of the minimum length that falls in cycle take + placement. The copy is still
// older after the reset, so it must be discarded when the cache takes it after the initialization.
// From placement -3 the take is at the edge where the reset takes effect, and up to 3 the reset takes
// effect before the fill that evicted V ends, so the copy of V cannot be taken before the reset.
task automatic stale_fill_across_reset(bit [7:0] set, int placement);
  bit [39:0] lines [$];
  bit [127:0] stored;
  tb_op held;
  tb_op after;
  int raised;
  longint start;
  longint take;
  longint effect;
  fill_set(set, 26'hf_1000, lines);
  stored = rng.wide128();
  void'(push_store(lines[0] + 40'h10, 16'hffff, stored, 0, 1'b0, EXPECT_HIT, "store to V"));
  wait_idle(200);

  // take 3 cycles after the offer, copy of V raised 2 cycles before the take
  raised = refetch_ops.size();
  evict_hold_cycles = 3;
  refetch_on = 1'b1;
  refetch_lead = 2;
  start = cycle;
  void'(push_fill(line_at(set, 26'hf_2000), 0, 1'b0, EXPECT_INSTALL, "fill evicting V"));
  while (!evict_offered && cycle < start + 200)
    @(negedge clk);
  if (!evict_offered) begin
    fail($sformatf("set %h: V was not offered for eviction", set));
    quiesce(1000);
    return;
  end
  take = evict_offer_cycle + 3;

  while (cycle < take + placement)
    @(negedge clk);
  #(rng.range(1, 500) / 1000.0);
  assert_rst();
  effect = take + placement + 3;
  repeat (4)
    @(posedge clk);
  #(rng.range(1, 500) / 1000.0);
  rst_n = 1'b1;
  evict_hold_cycles = 0;
  refetch_on = 1'b0;
  wait_clk_up(1000);
  wait_idle(600);

  if (refetch_ops.size() != raised + 1) begin
    fail($sformatf("set %h: the L2 raised %0d copies of V, not one", set, refetch_ops.size() - raised));
    return;
  end
  held = refetch_ops[$];
  if (evict_log_line.size() == 0 || evict_log_line[$] != lines[0][39:6] || evict_log_cycle[$] != take)
    fail($sformatf("set %h: the eviction of V was not taken in cycle %0d", set, take));
  else if (chunk_of(evict_log_data[$], 1) != stored)
    fail($sformatf("set %h: the eviction of V carries %h in chunk 1, not the stored %h",
                   set, chunk_of(evict_log_data[$], 1), stored));
  if (held.accepted <= effect)
    fail($sformatf("set %h: the copy of V was accepted in cycle %0d, not after the reset took effect in cycle %0d",
                   set, held.accepted, effect));
  $display("  rst_n fell in cycle %0d from the take and took effect in cycle %0d, the copy of V was accepted in cycle %0d",
           placement, effect - take, held.accepted - take);
  expect_register(REG_DISCARD, 32'd1);
  expect_register(REG_FILL, 32'd0);
  expect_register(REG_STATUS, 32'd3);

  for (int chunk = 0; chunk < 4; chunk++)
    void'(push_load(chunk % 2, lines[0] + 40'(16 * chunk), 0, 1'b0, EXPECT_MISS, "V after the discard"));
  wait_idle(100);
  void'(push_fill(lines[0], 0, 1'b0, EXPECT_INSTALL, "V with the evicted data"));
  wait_idle(200);
  after = push_load(1, lines[0] + 40'h10, 0, 1'b0, EXPECT_HIT, "V refilled");
  wait_idle(100);
  if (after.result != stored)
    fail($sformatf("set %h: V refilled returned %h, expected the stored chunk %h", set, after.result, stored));
endtask

task automatic run_resets();
  bit [31:0] value;
  bit [7:0] set_list [$];
  for (int s = 0; s < 3; s++)
    for (int t = 0; t < 6; t++)
      pool.push_back(line_at(8'(16 * s + 3), 26'h7_7000 + 26'(t)));
  evict_mode = EVICT_RANDOM;
  evict_hold_per_mille = 2;

  $display("TEST clk reset in traffic");
  clk_reset_in_traffic(4, 1'b0);
  clk_reset_in_traffic(rng.range(5, 40), 1'b1);
  clk_reset_in_traffic(4, 1'b1, REG_REVISION);

  $display("TEST reg_clk reset in traffic");
  reg_reset_in_traffic(4);
  reg_reset_in_traffic(rng.range(5, 12));

  $display("TEST both resets at their minimum length");
  reg_write_value(REG_CONTROL, 32'd0);
  reg_write_value(REG_STORE, 32'h77);
  reset_both(4);
  first_register_access(REG_REVISION);
  expect_register(REG_CONTROL, 32'd1);
  expect_register(REG_STORE, 32'd0);
  both_resets_in_traffic();
  evict_mode = EVICT_ALWAYS;

  $display("TEST clk reset in each reg_clk cycle of a transfer");
  for (int delay = 0; delay < 12; delay++)
    for (int write = 0; write < 2; write++)
      clk_reset_during_access(delay, write, delay % 3 == 0 ? 4 : rng.range(5, 30));

  $display("TEST clk reset in each reg_clk cycle of a counter write, with loads after it");
  for (int step = 0; step < 24; step++)
    clk_reset_during_counter_write(1, 4.0 + 0.25 * step, step % 3 == 0 ? 4 : rng.range(5, 30));
  for (int delay = 0; delay < 3; delay += 2)
    clk_reset_during_counter_write(delay, rng.range(1, 9900) / 1000.0, 4);

  $display("TEST reg_clk reset in each reg_clk cycle of a transfer");
  for (int delay = 0; delay < 12; delay++)
    reg_reset_during_access(delay, delay % 2 == 0, delay < 6 ? 4 : rng.range(5, 8));

  $display("TEST REVISION across a reset of either clock in each reg_clk cycle of a transfer");
  for (int delay = 0; delay < 8; delay++) begin
    revision_across_reset(1'b0, delay, delay % 2 == 1, delay % 3 == 0 ? 4 : rng.range(5, 30));
    revision_across_reset(1'b1, delay, delay % 2 == 0, delay < 4 ? 4 : rng.range(5, 8));
  end

  $display("TEST clk reset alone at its minimum length clears the cache");
  preload(pool);
  reg_write_value(REG_CONTROL, 32'd0);
  reset_clk(4);
  expect_register(REG_CONTROL, 32'd1);
  for (int i = 0; i < 8; i++)
    void'(push_load(i % 2, pool[i], 0, 1'b0, EXPECT_MISS, "after reset"));
  wait_idle(200);

  freeze_across_resets();

  $display("TEST fill offered across its line's eviction and held through a clk reset");
  evict_mode = EVICT_ALWAYS;
  for (int placement = -3; placement <= 3; placement++)
    stale_fill_across_reset(8'(8'hc3 + placement), placement);
endtask
