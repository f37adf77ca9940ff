int hazard_errors = 0;

task automatic hazard_start(string name);
  $display("TEST %s", name);
  hazard_errors = errors;
  reset_clk(rng.range(4, 9));
  evict_mode = EVICT_ALWAYS;
  load_chance = '{100, 100};
  store_chance = 100;
  fill_chance = 100;
endtask

task automatic hazard_finish(string name);
  quiesce(3000);
  if (errors == hazard_errors)
    $display("TEST %s passed", name);
  else
    $display("TEST %s failed", name);
endtask

function automatic bit [127:0] chunk_of(bit [511:0] line_data, int chunk);
  return line_data[128 * chunk +: 128];
endfunction

// the next fill of the set replaces the first of the four
task automatic fill_set(bit [7:0] set, bit [25:0] first_tag, output bit [39:0] lines[$]);
  lines.delete();
  for (int w = 0; w < 4; w++)
    lines.push_back(line_at(set, first_tag + 26'(w)));
  preload(lines);
endtask

task automatic two_port_miss_stream();
  bit [39:0] resident [$];
  longint start;
  hazard_start("two_port_miss_stream");
  for (int i = 0; i < 48; i++)
    resident.push_back(line_at(8'(i), 26'h2_0000 + 26'(i)));
  preload(resident);
  for (int part = 0; part < 2; part++) begin
    if (part == 1)
      reg_write_value(REG_CONTROL, 32'd0);
    start = cycle + 2;
    for (int i = 0; i < 300; i++) begin
      void'(push_load(0, resident[(2 * i) % 48] + 40'(16 * (i % 4)), 0, 1'b0, EXPECT_HIT, "stream"));
      void'(push_load(1, resident[(2 * i + 25) % 48] + 40'(16 * ((i + 1) % 4)), 0, 1'b0, EXPECT_HIT, "stream"));
      if (i % 25 == 0)
        void'(push_fill(line_at(8'(100 + i / 25 + 20 * part), 26'h2_1000 + 26'(i))));
    end
    wait_idle(2000);
    if (events[EV_FILL_ENDED] == 0)
      fail("no fill ended during the miss stream");
    $display("  line buffers %s: %0d loads in %0d cycles", part == 0 ? "on" : "off", 600, cycle - start);
  end
  hazard_finish("two_port_miss_stream");
endtask

task automatic miss_then_same_line();
  bit [39:0] line;
  bit [39:0] neighbours [$];
  longint at;
  hazard_start("miss_then_same_line");
  fill_set(8'h21, 26'h3_0000, neighbours);
  for (int trial = 0; trial < 16; trial++) begin
    int first = trial % 2;
    int delay = (trial / 2) % 4;
    line = line_at(trial < 8 ? 8'h21 : 8'h22, 26'h3_1000 + 26'(trial));
    at = cycle + 4;
    void'(push_load(first, line + 40'h04, at, 1'b1, EXPECT_MISS, "first load"));
    void'(push_load(1 - first, line + 40'h14, at + delay, 1'b1, EXPECT_MISS, "same line"));
    void'(push_load(first, line + 40'h24, at + delay + 1, 1'b1, EXPECT_MISS, "same line"));
    wait_idle(200);
  end

  // fill among the loads
  for (int trial = 0; trial < 6; trial++) begin
    line = line_at(8'h23, 26'h3_2000 + 26'(trial));
    at = cycle + 4;
    for (int i = 0; i < 12; i++)
      void'(push_load(i % 2, line + 40'(16 * (i % 4)), at + i, 1'b1, EXPECT_ANY, "around its fill"));
    void'(push_fill(line, at + trial, 1'b1, EXPECT_INSTALL, "fill"));
    wait_idle(300);
  end
  hazard_finish("miss_then_same_line");
endtask

task automatic store_fill_one_set();
  bit [39:0] lines [$];
  bit [39:0] readers [$];
  longint at;
  hazard_start("store_fill_one_set");
  for (int i = 0; i < 24; i++)
    readers.push_back(line_at(8'(160 + i), 26'h4_0000 + 26'(i)));
  preload(readers);
  for (int offset = -3; offset <= 6; offset++) begin
    fill_set(8'(40 + offset), 26'h4_1000, lines);
    at = cycle + 6;
    for (int i = 0; i < 24; i++) begin
      void'(push_load(0, readers[i] + 40'(16 * (i % 4)), at - 4 + i, 1'b1));
      void'(push_load(1, readers[(i + 12) % 24] + 40'(16 * (i % 4)), at - 4 + i, 1'b1));
    end
    void'(push_store(lines[0] + 40'h20, 16'hf00f, rng.wide128(), at, 1'b1, EXPECT_ANY, "store to the victim"));
    void'(push_fill(line_at(8'(40 + offset), 26'h4_2000), at + offset, 1'b1, EXPECT_INSTALL, "fill"));
    wait_idle(400);
  end
  hazard_finish("store_fill_one_set");
endtask

task automatic dirty_bit_race();
  bit [39:0] lines [$];
  longint at;
  int evictions;
  hazard_start("dirty_bit_race");
  for (int offset = -3; offset <= 5; offset++) begin
    bit [7:0] set = 8'(60 + offset);
    fill_set(set, 26'h5_1000, lines);
    evictions = events[EV_EVICT];
    at = cycle + 4;
    void'(push_store(lines[1] + 40'h00, 16'h0ff0, rng.wide128(), at, 1'b1, EXPECT_HIT, "store to way 1"));
    void'(push_store(lines[2] + 40'h30, 16'hff00, rng.wide128(), at + 1, 1'b1, EXPECT_HIT, "store to way 2"));
    void'(push_fill(line_at(set, 26'h5_2000), at + offset + 2, 1'b1, EXPECT_INSTALL, "fill replacing way 0"));
    wait_idle(400);

    // evict both stored lines
    for (int i = 1; i <= 3; i++)
      void'(push_fill(line_at(set, 26'h5_2000 + 26'(i))));
    wait_idle(400);
    if (events[EV_EVICT] - evictions != 2)
      fail($sformatf("set %h: %0d evictions after stores to two of its lines, expected 2", set,
                     events[EV_EVICT] - evictions));
  end
  hazard_finish("dirty_bit_race");
endtask

task automatic fill_victim_in_flight();
  bit [39:0] lines [$];
  bit [39:0] incoming;
  longint at;
  hazard_start("fill_victim_in_flight");
  for (int trial = 0; trial < 6; trial++) begin
    bit [7:0] set = 8'(80 + trial);
    fill_set(set, 26'h6_1000, lines);
    if (trial >= 3)
      dirty_line(lines[0], trial % 4);
    if (trial == 2 || trial == 5)
      reg_write_value(REG_CONTROL, 32'd0);
    wait_idle(200);
    incoming = line_at(set, 26'h6_2000);
    at = cycle + 4;
    for (int i = 0; i < 50; i++) begin
      void'(push_load(0, lines[0] + 40'(16 * (i % 4)), at + i, 1'b1, EXPECT_ANY, "victim"));
      void'(push_load(1, (i % 3 == 0 ? incoming : lines[0]) + 40'(16 * ((i + 2) % 4)), at + i, 1'b1,
                      EXPECT_ANY, "victim or new line"));
    end
    void'(push_fill(incoming, at + 10, 1'b1, EXPECT_INSTALL, "fill"));
    wait_idle(400);
    reg_write_value(REG_CONTROL, 32'd1);
  end
  hazard_finish("fill_victim_in_flight");
endtask

task automatic store_to_victim();
  bit [39:0] lines [$];
  longint at;
  hazard_start("store_to_victim");
  for (int offset = -3; offset <= 6; offset++) begin
    bit [7:0] set = 8'(100 + offset);
    fill_set(set, 26'h7_1000, lines);
    dirty_line(lines[0], 1);
    wait_idle(200);
    at = cycle + 4;
    if (offset >= 3)
      set_evict_ready(1'b0, at);
    void'(push_store(lines[0] + 40'h20, 16'h3c3c, rng.wide128(), at, 1'b1, EXPECT_ANY, "store to V"));
    void'(push_store(lines[0] + 40'h00, 16'h0001, rng.wide128(), at + 1, 1'b1, EXPECT_ANY, "store to V"));
    void'(push_fill(line_at(set, 26'h7_2000), at + offset, 1'b1, EXPECT_INSTALL, "fill evicting V"));
    for (int i = 0; i < 12; i++)
      void'(push_load(i % 2, lines[0] + 40'(16 * (i % 4)), at + i, 1'b1));
    if (offset >= 3)
      set_evict_ready(1'b1, at + 40);
    wait_idle(400);
    evict_mode = EVICT_ALWAYS;
  end
  hazard_finish("store_to_victim");
endtask

task automatic evict_held();
  bit [39:0] lines [$];
  bit [127:0] stored;
  tb_op held [$];
  tb_op after;
  longint at;
  longint taken;
  hazard_start("evict_held");
  fill_set(8'h90, 26'h8_1000, lines);
  stored = rng.wide128();
  void'(push_store(lines[0] + 40'h10, 16'hffff, stored, 0, 1'b0, EXPECT_HIT, "store to V"));
  wait_idle(200);

  // stale copy of V
  void'(push_fill(lines[0], 0, 1'b0, EXPECT_DISCARD, "stale copy of V"));
  wait_idle(200);

  at = cycle + 4;
  set_evict_ready(1'b0, at);
  void'(push_fill(line_at(8'h90, 26'h8_2000), at, 1'b1, EXPECT_INSTALL, "fill evicting V"));
  for (int i = 0; i < 200; i++)
    held.push_back(push_load(i % 2, lines[0] + 40'(16 * (i % 4)), at + 2 + i, 1'b1, EXPECT_ANY, "V while held"));
  set_evict_ready(1'b1, at + 180);
  wait_idle(600);
  evict_mode = EVICT_ALWAYS;

  taken = evict_log_cycle.size() != 0 ? evict_log_cycle[$] : -1;
  if (evict_log_line.size() == 0 || evict_log_line[$] != lines[0][39:6])
    fail("V was not evicted");
  else if (chunk_of(evict_log_data[$], 1) != stored)
    fail("the eviction of V does not carry its stored chunk");
  foreach (held[i])
    if (held[i].accepted >= 0 && held[i].accepted <= taken && !held[i].hit)
      fail($sformatf("load of V accepted in cycle %0d, before the eviction was taken in cycle %0d, missed",
                     held[i].accepted, taken));

  // V requested again
  void'(push_load(0, lines[0] + 40'h10, 0, 1'b0, EXPECT_MISS, "V after its eviction"));
  wait_idle(100);
  void'(push_fill(lines[0], 0, 1'b0, EXPECT_INSTALL, "V again"));
  wait_idle(200);
  after = push_load(1, lines[0] + 40'h10, 0, 1'b0, EXPECT_HIT, "V refilled");
  wait_idle(100);
  if (after.result != stored)
    fail($sformatf("V refilled from the L2 returned %h, expected the stored chunk %h", after.result, stored));
  hazard_finish("evict_held");
endtask

task automatic stale_fill_held();
  bit [39:0] lines [$];
  bit [127:0] stored;
  bit [31:0] discards;
  tb_op held;
  tb_op after;
  longint at;
  longint ready_at;
  longint taken;
  int evictions;
  bit stale;
  hazard_start("stale_fill_held");
  for (int trial = 0; trial < 4; trial++) begin
    bit [7:0] set = 8'(150 + trial);
    fill_set(set, 26'he_1000, lines);
    stored = rng.wide128();
    void'(push_store(lines[0] + 40'h10, 16'hffff, stored, 0, 1'b0, EXPECT_HIT, "store to V"));
    wait_idle(200);
    reg_write_value(REG_STATUS, 32'd2);
    reg_read(REG_DISCARD, discards);
    evictions = evict_log_line.size();

    // fill evicting V, then the L2's old copy of V
    at = cycle + 4;
    ready_at = at + 60;
    stale = trial != 3;
    if (trial != 1)
      set_evict_ready(1'b0, at);
    void'(push_fill(line_at(set, 26'he_2000), at, 1'b1, EXPECT_INSTALL, "fill evicting V"));

    // trial 2 raises the copy in the cycle of the take, and trial 3 one cycle later with the evicted data
    case (trial)
      0: held = push_fill(lines[0], at + 2, 1'b1, EXPECT_DISCARD, "old copy of V held across the eviction");
      1: held = push_fill(lines[0], at + 1, 1'b1, EXPECT_DISCARD, "old copy of V held across the eviction");
      2: held = push_fill(lines[0], ready_at, 1'b1, EXPECT_DISCARD, "copy of V raised as the eviction is taken");
      default: held = push_fill(lines[0], ready_at + 1, 1'b1, EXPECT_INSTALL, "copy of V raised after the eviction");
    endcase
    if (trial != 1)
      set_evict_ready(1'b1, ready_at);
    wait_idle(600);
    evict_mode = EVICT_ALWAYS;

    if (evict_log_line.size() != evictions + 1 || evict_log_line[$] != lines[0][39:6]) begin
      fail($sformatf("set %h: V was not evicted once", set));
      continue;
    end
    taken = evict_log_cycle[$];
    if (trial != 1 && taken != ready_at)
      fail($sformatf("set %h: the eviction of V was taken in cycle %0d, not in cycle %0d when evict_ready rose",
                     set, taken, ready_at));
    if (chunk_of(evict_log_data[$], 1) != stored)
      fail($sformatf("set %h: the eviction of V carries %h in chunk 1, not the stored %h",
                     set, chunk_of(evict_log_data[$], 1), stored));
    if (held.accepted <= taken)
      fail($sformatf("set %h: the copy of V was accepted in cycle %0d, before the eviction was taken in cycle %0d",
                     set, held.accepted, taken));
    expect_register(REG_DISCARD, discards + 32'(stale));
    expect_register(REG_STATUS, stale ? 32'd3 : 32'd1);

    // V again, now with the evicted data
    if (stale) begin
      void'(push_load(0, lines[0] + 40'h10, 0, 1'b0, EXPECT_MISS, "V after the discard"));
      wait_idle(100);
      void'(push_fill(lines[0], 0, 1'b0, EXPECT_INSTALL, "V with the evicted data"));
      wait_idle(200);
    end
    after = push_load(1, lines[0] + 40'h10, 0, 1'b0, EXPECT_HIT, "V refilled");
    wait_idle(100);
    if (after.result != stored)
      fail($sformatf("set %h: V refilled returned %h, expected the stored chunk %h", set, after.result, stored));
  end
  hazard_finish("stale_fill_held");
endtask

task automatic store_order();
  bit [39:0] present_line;
  bit [39:0] absent_line;
  tb_op ops [$];
  longint at;
  hazard_start("store_order");
  present_line = line_at(8'h30, 26'h9_1000);
  absent_line = line_at(8'h31, 26'h9_1000);
  ops.push_back(push_fill(present_line));
  wait_idle(200);
  for (int trial = 0; trial < 4; trial++) begin
    bit [39:0] other = trial < 2 ? absent_line : present_line + 40'h30;
    expect_e other_outcome = trial < 2 ? EXPECT_MISS : EXPECT_HIT;
    at = cycle + 4;
    ops.delete();
    ops.push_back(push_store(present_line + 40'h10, 16'h00ff, rng.wide128(), at, 1'b1, EXPECT_HIT, "X"));
    ops.push_back(push_store(other, 16'hffff, rng.wide128(), at + trial % 2, 1'b1, other_outcome, "Y"));
    ops.push_back(push_store(present_line + 40'h10, 16'h0ff0, rng.wide128(), at + trial % 2, 1'b1, EXPECT_HIT, "X again"));
    for (int i = 0; i < 12; i++)
      void'(push_load(i % 2, present_line + 40'h10, at + i, 1'b1));
    wait_idle(200);
    foreach (ops[i])
      if (ops[i].responded < 0)
        fail($sformatf("store %s has no response", ops[i].origin));
    if (ops[0].responded >= ops[1].responded || ops[1].responded >= ops[2].responded)
      fail("store responses out of order");
  end
  hazard_finish("store_order");
endtask

task automatic store_starved_by_reads();
  bit [39:0] readers [$];
  bit [39:0] target;
  tb_op store;
  longint at;
  hazard_start("store_starved_by_reads");
  for (int i = 0; i < 40; i++)
    readers.push_back(line_at(8'(i), 26'ha_0000 + 26'(i)));
  target = line_at(8'hc8, 26'ha_1000);
  readers.push_back(target);
  preload(readers);
  void'(readers.pop_back());
  for (int part = 0; part < 2; part++) begin
    at = cycle + 4;
    for (int i = 0; i < 300; i++) begin
      void'(push_load(0, readers[i % 40] + 40'(16 * (i % 4)), at + i, 1'b1, EXPECT_HIT));
      if (part == 1)
        void'(push_load(1, readers[(i + 20) % 40] + 40'(16 * (i % 4)), at + i, 1'b1, EXPECT_HIT));
    end
    for (int k = 0; k < 3; k++) begin
      store = push_store(target + 40'(16 * k), 16'hffff, rng.wide128(), at + 40 + 60 * k, 1'b1, EXPECT_HIT, "starved store");
      wait_until(at + 40 + 60 * k + 1);
      while (store.accepted < 0 || store.responded < 0 && cycle < store.accepted + 101)
        @(posedge clk);
      if (store.responded < 0 || store.responded - store.accepted > 100)
        fail($sformatf("store accepted in cycle %0d under a stream of line reads took more than 100 cycles",
                       store.accepted));
    end
    wait_idle(1000);
  end

  // the eviction of a dirty way-0 line must also get its read through
  begin
    bit [39:0] set_lines [$];
    tb_op fill;
    fill_set(8'hc9, 26'ha_2000, set_lines);
    dirty_line(set_lines[0], 2);
    wait_idle(200);
    at = cycle + 4;
    for (int i = 0; i < 200; i++) begin
      void'(push_load(0, readers[i % 40] + 40'(16 * (i % 4)), at + i, 1'b1, EXPECT_HIT));
      void'(push_load(1, readers[(i + 20) % 40] + 40'(16 * (i % 4)), at + i, 1'b1, EXPECT_HIT));
    end
    fill = push_fill(line_at(8'hc9, 26'ha_3000), at + 30, 1'b1, EXPECT_INSTALL, "fill evicting a way-0 line");
    wait_until(at + 31);
    while (fill.accepted < 0 || fill.responded < 0 && cycle < fill.accepted + 101)
      @(posedge clk);
    if (fill.responded < 0 || fill.responded - fill.accepted > 100)
      fail($sformatf("fill accepted in cycle %0d, evicting a way-0 line under a stream of line reads, took more than 100 cycles",
                     fill.accepted));
    wait_idle(1000);
  end
  hazard_finish("store_starved_by_reads");
endtask

task automatic store_under_miss_stream();
  bit [39:0] resident [$];
  bit [39:0] targets [$];
  tb_op stores [$];
  longint at;
  hazard_start("store_under_miss_stream");
  for (int i = 0; i < 48; i++)
    resident.push_back(line_at(8'(i), 26'hb_0000 + 26'(i)));
  for (int i = 0; i < 4; i++)
    targets.push_back(line_at(8'(200 + i), 26'hb_1000));
  foreach (targets[i])
    resident.push_back(targets[i]);
  preload(resident);
  for (int i = 0; i < 4; i++)
    void'(resident.pop_back());
  at = cycle + 4;
  for (int i = 0; i < 400; i++) begin
    void'(push_load(0, resident[(2 * i) % 48] + 40'(16 * (i % 4)), at + i, 1'b1, EXPECT_HIT));
    void'(push_load(1, resident[(2 * i + 25) % 48] + 40'(16 * (i % 4)), at + i, 1'b1, EXPECT_HIT));
  end
  for (int k = 0; k < 8; k++)
    stores.push_back(push_store(targets[k % 4] + 40'(16 * (k / 4)), 16'hffff, rng.wide128(), at + 20 + 40 * k, 1'b1,
                                EXPECT_HIT, "store under misses"));
  wait_idle(2000);
  foreach (stores[k])
    if (stores[k].responded < 0 || stores[k].responded - stores[k].accepted > 100)
      fail($sformatf("store %0d under the miss stream took more than 100 cycles", k));
  hazard_finish("store_under_miss_stream");
endtask

task automatic store_blocks_buffer();
  bit [39:0] lines [$];
  bit [39:0] incoming;
  longint at;
  hazard_start("store_blocks_buffer");
  for (int trial = 0; trial < 8; trial++) begin
    bit [7:0] set = 8'(120 + trial);
    bit [39:0] target;
    fill_set(set, 26'hc_1000, lines);
    target = lines[0];
    at = cycle + 4;

    // line into a buffer
    void'(push_load(0, target, at, 1'b1, EXPECT_HIT));
    void'(push_load(1, target + 40'h10, at + 1, 1'b1, EXPECT_HIT));
    if (trial < 4) begin
      void'(push_store(target + 40'h10 * (trial % 4), 16'hffff, rng.wide128(), at + 8 + trial, 1'b1,
                       EXPECT_HIT, "store to a buffered line"));
      void'(push_store(target + 40'h10 * ((trial + 1) % 4), 16'h8001, rng.wide128(), at + 9 + trial, 1'b1,
                       EXPECT_HIT, "second store"));
    end
    else begin
      incoming = line_at(set, 26'hc_2000);
      void'(push_fill(incoming, at + 8 + trial % 4, 1'b1, EXPECT_INSTALL, "fill replacing a buffered line"));
    end
    for (int i = 0; i < 40; i++) begin
      void'(push_load(0, target + 40'(16 * ((trial + i) % 4)), at + 6 + i, 1'b1));
      void'(push_load(1, target + 40'(16 * ((trial + i + 1) % 4)) + 40'(i % 3), at + 6 + i, 1'b1));
    end
    wait_idle(400);
  end
  hazard_finish("store_blocks_buffer");
endtask

task automatic fill_discard();
  bit [39:0] lines [$];
  bit [127:0] stored;
  bit [31:0] count_before;
  tb_op check;
  hazard_start("fill_discard");
  fill_set(8'hd0, 26'hd_1000, lines);
  expect_register(REG_STATUS, 32'd1);
  stored = rng.wide128();
  void'(push_store(lines[2] + 40'h30, 16'hffff, stored, 0, 1'b0, EXPECT_HIT));
  wait_idle(100);
  reg_read(REG_DISCARD, count_before);
  void'(push_fill(lines[2], 0, 1'b0, EXPECT_DISCARD, "fill of a dirty present line"));
  void'(push_fill(lines[3], 0, 1'b0, EXPECT_DISCARD, "fill of a clean present line"));
  wait_idle(200);
  check = push_load(0, lines[2] + 40'h30, 0, 1'b0, EXPECT_HIT);
  wait_idle(100);
  if (check.result != stored)
    fail("a discarded fill replaced the stored bytes");
  expect_register(REG_DISCARD, count_before + 2);
  expect_register(REG_STATUS, 32'd3);
  reg_write_value(REG_STATUS, 32'd1);
  expect_register(REG_STATUS, 32'd3);
  reg_write_value(REG_STATUS, 32'd2);
  expect_register(REG_STATUS, 32'd1);
  hazard_finish("fill_discard");
endtask

task automatic run_hazards();
  two_port_miss_stream();
  miss_then_same_line();
  store_fill_one_set();
  dirty_bit_race();
  fill_victim_in_flight();
  store_to_victim();
  evict_held();
  stale_fill_held();
  store_order();
  store_starved_by_reads();
  store_under_miss_stream();
  store_blocks_buffer();
  fill_discard();
  evict_tries_hold();
  lookup_starve_drop();
  lb_allocation();
  fill_write_drops_victim();
endtask

// every load of the list must be taken in the cycle it was offered, or the test lost its timing
function automatic void check_taken_on_time(tb_op ops[$], longint last, string what);
  foreach (ops[i])
    if (ops[i].at <= last && ops[i].accepted != ops[i].at) begin
      fail($sformatf("%s: load of %h offered in cycle %0d was accepted in cycle %0d", what, ops[i].addr,
                     ops[i].at, ops[i].accepted));
      return;
    end
endfunction

// An eviction read that meets a line read on its way is retried, and only the eighth failed try
// holds both load ports. Port 1 reads way 0 in every cycle while a fill evicts a dirty way-0 line.
// The fill compares no earlier than the fifth cycle after its acceptance and eight tries take eight
// cycles, so port 1 must stay ready up to the thirteenth. The trials alternate the cycle parity.
task automatic evict_tries_hold();
  bit [39:0] readers [$];
  bit [39:0] lines [$];
  tb_op stream [$];
  tb_op fill;
  longint at;
  hazard_start("evict_tries_hold");
  for (int i = 0; i < 40; i++)
    readers.push_back(line_at(8'(i), 26'hf_0000 + 26'(i)));
  preload(readers);
  for (int trial = 0; trial < 4; trial++) begin
    bit [7:0] set = 8'(200 + trial);
    fill_set(set, 26'hf_1000, lines);
    dirty_line(lines[0], trial);
    wait_idle(200);
    at = cycle + 4;
    if ((at - init_end_cycle) % 2 != trial % 2)
      at++;
    stream.delete();
    for (int i = 0; i < 60; i++)
      stream.push_back(push_load(1, readers[(i + 7 * trial) % 40] + 40'(16 * (i % 4)), at + i, 1'b1, EXPECT_HIT,
                                 "line read on way 0"));
    fill = push_fill(line_at(set, 26'hf_2000), at + 10, 1'b1, EXPECT_INSTALL, "fill evicting a dirty way-0 line");
    wait_idle(600);
    if (events[EV_EVICT] == 0 || fill.responded < 0)
      fail("the fill evicting a dirty way-0 line did not end with an eviction");
    else
      check_taken_on_time(stream, fill.accepted + 13, "line reads before the eighth failed evict read");
  end
  hazard_finish("evict_tries_hold");
endtask

// A store that finds both tag copies busy keeps port 1 ready for its first eight cycles in the
// queue. Port 0 misses the buffers in every cycle and port 1 alternates between two buffered lines,
// so both copies are read in every cycle.
task automatic lookup_starve_drop();
  bit [39:0] resident [$];
  bit [39:0] pair [2];
  bit [39:0] target;
  tb_op stream [$];
  tb_op store;
  longint at;
  hazard_start("lookup_starve_drop");
  for (int i = 0; i < 40; i++)
    resident.push_back(line_at(8'(i), 26'hf_4000 + 26'(i)));
  pair[0] = line_at(8'd50, 26'hf_5000);
  pair[1] = line_at(8'd51, 26'hf_5000);
  target = line_at(8'd52, 26'hf_5000);
  resident.push_back(pair[0]);
  resident.push_back(pair[1]);
  resident.push_back(target);
  preload(resident);
  repeat (3)
    void'(resident.pop_back());
  for (int trial = 0; trial < 4; trial++) begin
    void'(push_load(1, pair[0], 0, 1'b0, EXPECT_HIT, "buffer the first line"));
    void'(push_load(1, pair[1], 0, 1'b0, EXPECT_HIT, "buffer the second line"));
    wait_idle(100);
    at = cycle + 4;
    stream.delete();
    for (int i = 0; i < 40; i++) begin
      void'(push_load(0, resident[(i + 11 * trial) % 40] + 40'(16 * (i % 4)), at + i, 1'b1, EXPECT_HIT,
                      "tag read on copy 0"));
      stream.push_back(push_load(1, pair[i % 2] + 40'(16 * (i % 4)), at + i, 1'b1, EXPECT_HIT,
                                 "buffer hit reading copy 1"));
    end
    store = push_store(target + 40'(16 * trial), 16'hffff, rng.wide128(), at + 10 + trial, 1'b1, EXPECT_HIT,
                       "store waiting for a tag copy");
    wait_idle(600);
    if (store.accepted != at + 10 + trial)
      fail($sformatf("store offered to an empty queue in cycle %0d was accepted in cycle %0d", at + 10 + trial,
                     store.accepted));
    else
      check_taken_on_time(stream, store.accepted + 7, "port 1 before the store had waited eight cycles");
  end
  hazard_finish("lookup_starve_drop");
endtask

// Port 0 allocates its even entries round robin and skips an entry that a load has allocated or
// matched in the last five cycles. In round r, entry r takes line A in cycle T and the other seven
// are matched in cycles T to T+4, so a new line in cycle T+5 finds no entry and A stays buffered.
// Port 1 allocates its odd entries the same way, so eight lines loaded far apart all stay buffered.
task automatic lb_allocation();
  bit [39:0] lines [$];
  bit [39:0] entry_line [8];
  bit [39:0] first [$];
  bit [39:0] later [$];
  bit [39:0] incoming [$];
  tb_op ops [$];
  longint at;
  int touch;
  hazard_start("lb_allocation");
  for (int i = 0; i < 8; i++) begin
    lines.push_back(line_at(8'(60 + i), 26'hf_6000 + 26'(i)));
    first.push_back(line_at(8'(70 + i), 26'hf_6000));
    later.push_back(line_at(8'(80 + i), 26'hf_6000));
  end
  incoming = {first, later};
  preload(lines);
  preload(incoming);

  at = cycle + 4;
  for (int i = 0; i < 8; i++) begin
    ops.push_back(push_load(0, lines[i], at + i, 1'b1, EXPECT_HIT, "allocate an even entry"));
    entry_line[i] = lines[i];
  end
  wait_idle(100);
  for (int round = 0; round < 8; round++) begin
    at = cycle + 4;
    touch = 0;
    ops.push_back(push_load(0, first[round], at, 1'b1, EXPECT_HIT, "A into the pointer's entry"));
    for (int k = 0; k < 8; k++) begin
      if (k == round)
        continue;
      if (touch < 3)
        ops.push_back(push_load(1, entry_line[k] + 40'h20, at + touch, 1'b1, EXPECT_HIT, "match an even entry"));
      else
        ops.push_back(push_load(0, entry_line[k] + 40'h10, at + touch - 2, 1'b1, EXPECT_HIT, "match an even entry"));
      touch++;
    end
    ops.push_back(push_load(0, later[round], at + 5, 1'b1, EXPECT_HIT, "no entry is free"));
    ops.push_back(push_load(1, first[round] + 40'h30, at + 12, 1'b1, EXPECT_HIT, "A again"));
    entry_line[round] = first[round];
    wait_idle(100);
  end
  check_taken_on_time(ops, cycle, "line-buffer allocation on port 0");
  expect_register(REG_LB_HIT, 32'd64);
  expect_register(REG_LINE_READ, 32'd24);

  for (int round = 0; round < 2; round++) begin
    int spacing = round == 0 ? 16 : 7;
    reset_clk(4);
    preload(lines);
    ops.delete();
    at = cycle + 4;
    for (int i = 0; i < 8; i++)
      ops.push_back(push_load(1, lines[i], at + spacing * i, 1'b1, EXPECT_HIT, "allocate an odd entry"));
    for (int i = 0; i < 8; i++)
      ops.push_back(push_load(1, lines[i] + 40'h10, at + 8 * spacing + 10 + spacing * i, 1'b1, EXPECT_HIT,
                              "line still buffered"));
    wait_idle(400);
    check_taken_on_time(ops, cycle, "line-buffer allocation on port 1");
    expect_register(REG_LB_HIT, 32'd8);
    expect_register(REG_LINE_READ, 32'd8);
  end
  hazard_finish("lb_allocation");
endtask

// A fill's write drops the buffer entries of the line that it replaces and of no other line. Loads
// of the victim or of a neighbour made between the fill's acceptance and its write allocate entries
// that the set compare no longer drops.
task automatic fill_write_drops_victim();
  bit [39:0] lines [$];
  bit [39:0] kept;
  tb_op fill;
  tb_op load;
  hazard_start("fill_write_drops_victim");

  // an invalid way is replaced, so the line with the same tag bits as that way's empty entry stays
  kept = line_at(8'h73, 26'd0);
  void'(push_fill(kept));
  wait_idle(200);
  fill = push_fill(line_at(8'h73, 26'd1), 0, 1'b0, EXPECT_INSTALL, "fill into an invalid way");
  while (fill.accepted < 0)
    @(posedge clk);
  void'(push_load(0, kept, fill.accepted + 4, 1'b1, EXPECT_HIT, "buffered during the fill"));
  wait_idle(200);
  load = push_load(1, kept + 40'h10, 0, 1'b0, EXPECT_HIT, "still buffered after the fill");
  wait_idle(100);
  expect_register(REG_LB_HIT, 32'd1);
  expect_register(REG_LINE_READ, 32'd1);

  // a valid victim is dropped, so a later load of it misses
  fill_set(8'h74, 26'hf_7000, lines);
  fill = push_fill(line_at(8'h74, 26'hf_8000), 0, 1'b0, EXPECT_INSTALL, "fill replacing way 0");
  while (fill.accepted < 0)
    @(posedge clk);
  void'(push_load(0, lines[0], fill.accepted + 4, 1'b1, EXPECT_HIT, "victim buffered during the fill"));
  wait_idle(200);
  void'(push_load(1, lines[0] + 40'h10, 0, 1'b0, EXPECT_MISS, "victim after the fill"));
  hazard_finish("fill_write_drops_victim");
endtask
