bit          reg_access_is_write = 1'b0;
bit          reg_port_busy = 1'b0;
realtime     reg_release_time = 0;
bit          reg_checks_on = 1'b0;
int          reg_rst_low_edges = 0;
bit          reg_ack_before = 1'b0;
bit          reg_req_before = 1'b0;
int          reg_wait_edges = 0;
int          reg_drop_edges = 0;
longint      reg_access_count = 0;
longint      clk_resets_seen = 0;
realtime     reg_rise_time = 0;

// a reg_clk edge this close to a clk edge leaves the access cycle open by a cycle
localparam real EDGE_MARGIN_NS = 0.2;
longint      access_first_cycle = 0;
longint      access_last_cycle = 0;

// a counter holds value + (its events since the write or reset that set it),
// where that write fell somewhere between two cycles
bit [31:0]   anchor_value [16];
longint      anchor_low_base [16];
longint      anchor_high_base [16];
bit          anchor_known [16];
bit          counter_written [16];

// while COUNT_FREEZE is set, the range of each counter's held value, narrowed by every read
longint      frozen_low [16];
longint      frozen_high [16];
bit          frozen_known [16];

function automatic bit exact_counter(bit [3:0] number);
  return number inside {REG_LOAD0, REG_LOAD1, REG_STORE, REG_STORE_MISS, REG_FILL, REG_EVICT, REG_DISCARD};
endfunction

function automatic bit is_counter(bit [3:0] number);
  return number >= REG_LOAD0 && number <= REG_DISCARD;
endfunction

// events that the counter has certainly counted (low) and may have counted (high)
function automatic event_e counter_low_event(bit [3:0] number);
  case (number)
    REG_LOAD0: return EV_LOAD0;
    REG_LOAD1: return EV_LOAD1;
    REG_STORE: return EV_STORE;
    REG_STORE_MISS: return EV_STORE_MISS;
    REG_FILL: return EV_FILL_ENDED;
    REG_EVICT: return EV_EVICT;
    default: return EV_DISCARD_ENDED;
  endcase
endfunction

function automatic event_e counter_high_event(bit [3:0] number);
  case (number)
    REG_FILL: return EV_FILL_ACCEPTED;
    REG_DISCARD: return EV_DISCARD_ACCEPTED;
    default: return counter_low_event(number);
  endcase
endfunction

function automatic void reset_counter_anchors();
  for (int n = 0; n < 16; n++) begin
    anchor_value[n] = '0;
    set_anchor_bases(4'(n), cycle, cycle);
    anchor_known[n] = 1'b1;
    counter_written[n] = 1'b0;
    frozen_known[n] = 1'b0;
  end
  register_file.clk_reset(cycle);
  discard_flag_known = 1'b1;
  discard_flag = 1'b0;
  discard_flag_epoch++;
  clk_resets_seen++;
endfunction

// a counter may lag its events, or lead them, by a few cycles
function automatic void set_anchor_bases(bit [3:0] number, longint first, longint last);
  if (!is_counter(number))
    return;
  anchor_low_base[number] = history_at(counter_high_event(number), last + 2);
  anchor_high_base[number] = history_at(counter_low_event(number), first - 3);
endfunction

// the counter's value read somewhere between cycles first and last, as a range
function automatic void counter_range(bit [3:0] number, longint first, longint last,
                                      output longint low, output longint high);
  low = longint'(anchor_value[number]) + history_at(counter_low_event(number), first - 3)
        - anchor_low_base[number];
  high = longint'(anchor_value[number]) + history_at(counter_high_event(number), last + 2)
         - anchor_high_base[number];
  if (low < longint'(anchor_value[number]))
    low = longint'(anchor_value[number]);
endfunction

function automatic bit counter_in_range(bit [31:0] value, longint low, longint high);
  bit [31:0] above = value - 32'(low);
  return longint'(above) <= high - low;
endfunction

function automatic void check_frozen_read(bit [3:0] number, bit [31:0] value);
  if (frozen_known[number] && !counter_in_range(value, frozen_low[number], frozen_high[number]))
    fail($sformatf("%s read %0d while the counters are frozen, expected %0d to %0d", register_name(number),
                   value, frozen_low[number], frozen_high[number]));
  frozen_known[number] = 1'b1;
  frozen_low[number] = longint'(value);
  frozen_high[number] = longint'(value);
endfunction

function automatic void check_read(bit [3:0] number, bit [31:0] value, longint first, longint last,
                                   longint flag_epoch);
  longint low;
  longint high;
  string name = register_name(number);
  int freeze = register_file.frozen_now();
  if (number == REG_CONTROL) begin
    if ((value & ~register_file.control_mask()) != 0)
      fail($sformatf("CONTROL read %h: bits 31:%0d must read 0", value, register_file.freeze_exists() ? 2 : 1));
    if (lb_state >= 0 && value[0] != lb_state[0])
      fail($sformatf("CONTROL.LB_ENABLE read %0d, expected %0d", value[0], lb_state));
    if (register_file.freeze_exists() && freeze >= 0 && value[1] != freeze[0])
      fail($sformatf("CONTROL.COUNT_FREEZE read %0d, expected %0d", value[1], freeze));
  end
  else if (number == REG_STATUS) begin
    if (value[31:2] != 0)
      fail($sformatf("STATUS read %h: bits 31:2 must read 0", value));
    if (!value[0])
      fail("STATUS.INIT_DONE read 0 after the initialization");
    if (discard_flag_known && flag_epoch == discard_flag_epoch && value[1] != discard_flag)
      fail($sformatf("STATUS.FILL_DISCARDED read %0d, expected %0d", value[1], discard_flag));
  end
  else if (number == REG_REVISION) begin
    if (value != 32'(LAYOUT_REVISION))
      fail($sformatf("REVISION read %h, expected %h", value, 32'(LAYOUT_REVISION)));
  end
  else if (number > REG_REVISION) begin
    if (value != 0)
      fail($sformatf("reserved register %0d read %h", number, value));
  end
  else if (is_counter(number) && freeze != 0) begin
    if (freeze == 1)
      check_frozen_read(number, value);
  end
  else if (exact_counter(number) && anchor_known[number]) begin
    counter_range(number, first, last, low, high);
    if (!counter_in_range(value, low, high))
      fail($sformatf("%s read %0d, expected %0d to %0d", name, value, low, high));
  end
endfunction

// A write that a reset cut or delayed may or may not have taken effect. Where that leaves
// COUNT_FREEZE open, no counter can be predicted until it is written.
function automatic void forget_register(bit [3:0] number, bit [31:0] value = '0);
  anchor_known[number] = 1'b0;
  frozen_known[number] = 1'b0;
  counter_written[number] = 1'b1;
  if (number == REG_CONTROL) begin
    lb_state = -1;
    if (register_file.frozen_now() != int'(value[1] && register_file.freeze_exists())) begin
      register_file.freeze_change(-1, cycle, cycle);
      for (int n = REG_LOAD0; n <= REG_DISCARD; n++) begin
        anchor_known[n] = 1'b0;
        frozen_known[n] = 1'b0;
        counter_written[n] = 1'b1;
      end
    end
  end
  if (number == REG_STATUS)
    discard_flag_known = 1'b0;
endfunction

// Setting COUNT_FREEZE holds each counter at its value after the access cycle, and clearing it lets
// the counter go on from the value that it held.
function automatic void control_written(bit [31:0] value, longint first, longint last);
  int previous = register_file.frozen_now();
  int current;
  register_file.control_written(value, first, last);
  current = register_file.frozen_now();
  for (int n = REG_LOAD0; n <= REG_DISCARD; n++)
    if (previous == 0 && current == 1) begin
      frozen_known[n] = anchor_known[n] && exact_counter(4'(n));
      if (frozen_known[n])
        counter_range(4'(n), first, last + 1, frozen_low[n], frozen_high[n]);
      counter_written[n] = 1'b1;
    end
    else if (previous == 1 && current == 0) begin
      anchor_known[n] = frozen_known[n] && frozen_low[n] == frozen_high[n];
      if (anchor_known[n]) begin
        anchor_value[n] = 32'(frozen_low[n]);
        set_anchor_bases(4'(n), first, last + 1);
      end
    end
    else if (previous < 0 && current == 1)
      frozen_known[n] = 1'b0;
endfunction

function automatic void note_write(bit [3:0] number, bit [31:0] value, longint first, longint last,
                                   longint resets_before, longint discards_before,
                                   longint access_first, longint access_last);
  if (clk_resets_seen != resets_before) begin
    forget_register(number, value);
    return;
  end
  if (number == REG_CONTROL) begin
    lb_state = value[0];
    control_written(value, access_first, access_last);
  end
  if (number == REG_STATUS && value[1]) begin
    discard_flag_epoch++;
    discard_flag_known = events[EV_DISCARD_ACCEPTED] == discards_before;
    if (fill_active)
      if (fill_current.discarded)
        discard_flag_known = 1'b0;
    discard_flag = 1'b0;
  end
  if (is_counter(number)) begin
    anchor_value[number] = value;
    set_anchor_bases(number, first, last);
    anchor_known[number] = register_file.frozen_now() == 0;
    frozen_known[number] = register_file.frozen_now() == 1;
    frozen_low[number] = longint'(value);
    frozen_high[number] = longint'(value);
    counter_written[number] = 1'b1;
  end
endfunction

// The clk side performs the access in the cycle that begins at the third clk edge after the reg_clk
// edge that takes the request. Where a clk edge lies within EDGE_MARGIN_NS of that edge, or a
// reg_clk reset has just ended, the bench allows a few cycles either way.
function automatic void note_take();
  realtime since = $realtime - clk_rise_time;
  realtime period = clk_high_ns + clk_low_ns;
  access_first_cycle = cycle + 4;
  access_last_cycle = cycle + 4;
  if (since < EDGE_MARGIN_NS || since > period - EDGE_MARGIN_NS) begin
    access_first_cycle = cycle + 3;
    access_last_cycle = cycle + 6;
  end
  if ($realtime - reg_release_time < 4 * REG_PERIOD_NS)
    access_last_cycle = -1;
endfunction

// The reg_clk edge, at least lead clk cycles before its access cycle, that lies clear of the clk
// edges, so that the access cycle is known exactly. The period and phase of clk are taken from its
// last rising edge.
function automatic void plan_take(int lead, output realtime take_at, output longint access);
  realtime period = clk_high_ns + clk_low_ns;
  take_at = reg_rise_time + REG_PERIOD_NS;
  while (1'b1) begin
    realtime since = take_at - clk_rise_time;
    longint edges = longint'($floor(since / period));
    realtime phase = since - edges * period;
    access = cycle + edges + 4;
    if (take_at - REG_PERIOD_NS / 2.0 > $realtime && access >= cycle + lead && phase >= EDGE_MARGIN_NS
        && phase <= period - EDGE_MARGIN_NS)
      return;
    take_at += REG_PERIOD_NS;
  end
endfunction

// done is low when a reg_clk reset cut the access short. take_at, where given, is the time of the
// reg_clk edge that is to take the request.
task automatic reg_access(input bit write, input bit [3:0] number, input bit [31:0] value,
                          output bit [31:0] rdata, output bit done, input bit check = 1'b1,
                          input realtime take_at = 0);
  longint first;
  longint last;
  longint resets_before;
  longint flag_epoch;
  longint discards_before;
  longint access_first;
  longint access_last;
  done = 1'b0;
  rdata = '0;
  while (reg_port_busy)
    @(negedge reg_clk);
  reg_port_busy = 1'b1;
  @(negedge reg_clk);
  while (reg_ack || !reg_rst_n || reg_rst_low_edges != 0)
    @(negedge reg_clk);
  if (take_at > 0) begin
    while ($realtime < take_at - REG_PERIOD_NS / 2.0 - 0.01)
      @(negedge reg_clk);
    if ($realtime > take_at - REG_PERIOD_NS / 2.0 + 0.01)
      fail($sformatf("%s access planned for the reg_clk edge at %0t started late", register_name(number), take_at));
  end
  reg_write = write;
  reg_addr = number;
  reg_wdata = value;
  reg_access_is_write = write;
  reg_req = 1'b1;
  first = cycle;
  resets_before = clk_resets_seen;
  flag_epoch = discard_flag_epoch;
  if (write && number == REG_CONTROL) begin
    control_write_busy = 1'b1;
    lb_state = -1;
  end
  if (write && number == REG_STATUS && value[1]) begin
    status_clear_busy = 1'b1;
    discard_flag_known = 1'b0;
    discard_flag_epoch++;
  end
  discards_before = events[EV_DISCARD_ACCEPTED];

  @(posedge reg_clk);
  note_take();
  access_first = access_first_cycle;
  access_last = access_last_cycle;
  while (!reg_ack && reg_rst_n)
    @(posedge reg_clk);
  if (!reg_rst_n) begin
    reg_req = 1'b0;
    control_write_busy = 1'b0;
    status_clear_busy = 1'b0;
    if (write)
      forget_register(number, value);
    reg_port_busy = 1'b0;
    return;
  end
  rdata = reg_rdata;
  last = cycle;
  if (access_last < 0)
    access_last = last;

  @(negedge reg_clk);
  reg_req = 1'b0;
  reg_write = rng.chance(50);
  reg_addr = 4'(rng.below(16));
  reg_wdata = 32'(rng.next());
  do
    @(posedge reg_clk);
  while (reg_ack && reg_rst_n);
  control_write_busy = 1'b0;
  status_clear_busy = 1'b0;
  reg_port_busy = 1'b0;
  reg_access_count++;
  done = 1'b1;
  if (write)
    note_write(number, value, first, last, resets_before, discards_before, access_first, access_last);
  else if (check && clk_resets_seen == resets_before)
    check_read(number, rdata, first, last, flag_epoch);
endtask

task automatic reg_read(input bit [3:0] number, output bit [31:0] value);
  bit done;
  reg_access(1'b0, number, '0, value, done);
  if (!done)
    fail($sformatf("read of %s cut short", register_name(number)));
endtask

task automatic reg_write_value(input bit [3:0] number, input bit [31:0] value);
  bit [31:0] ignored;
  bit done;
  reg_access(1'b1, number, value, ignored, done);
  if (!done)
    fail($sformatf("write of %s cut short", register_name(number)));
endtask

always @(posedge reg_clk) begin
  realtime margin = 4 * REG_PERIOD_NS + 4 * (clk_high_ns + clk_low_ns);
  reg_rise_time = $realtime;
  if (!reg_rst_n)
    reg_rst_low_edges++;
  else begin
    if (reg_rst_low_edges != 0)
      reg_release_time = $realtime;
    reg_rst_low_edges = 0;
  end
  // the synchronized reset clears the reg_clk side at the third edge, so its outputs are judged from the fourth
  if (reg_rst_low_edges == 4)
    reg_checks_on = 1'b1;

  if (reg_checks_on) begin
    if (!reg_ack && reg_rdata != '0)
      fail($sformatf("reg_rdata %h not zero while reg_ack is low", reg_rdata));
    if (reg_ack && reg_access_is_write && reg_rdata != '0)
      fail($sformatf("reg_rdata %h not zero for a write", reg_rdata));
    if (reg_rst_low_edges >= 4 && reg_ack)
      fail("reg_ack high during a reg_clk reset");
    // reg_ack changed just after the previous edge, so it is judged against reg_req as sampled there
    if (reg_ack && !reg_ack_before) begin
      if (!reg_req_before)
        fail($sformatf("reg_ack rose without reg_req, %0t after the last reg_clk reset ended",
                       $realtime - reg_release_time));
      if (clk_side_down && $realtime - rst_fall_time > margin)
        fail($sformatf("reg_ack rose %0t after rst_n fell, while the clk side is in reset or initializing",
                       $realtime - rst_fall_time));
    end
    if (!reg_ack && reg_ack_before && reg_req_before && reg_rst_n)
      fail("reg_ack fell while reg_req was still high");

    reg_wait_edges = reg_req && !reg_ack && !clk_side_down && reg_rst_n ? reg_wait_edges + 1 : 0;
    if (reg_wait_edges == 24)
      fail("no reg_ack within 24 reg_clk cycles of reg_req");
    reg_drop_edges = !reg_req && reg_ack ? reg_drop_edges + 1 : 0;
    if (reg_drop_edges == 24)
      fail("reg_ack still high 24 reg_clk cycles after reg_req fell");
  end
  reg_ack_before = reg_ack;
  reg_req_before = reg_req;
end

function automatic bit [31:0] reset_value(bit [3:0] number);
  if (number == REG_CONTROL || number == REG_STATUS)
    return 32'd1;
  if (number == REG_REVISION)
    return 32'(LAYOUT_REVISION);
  return 32'd0;
endfunction

task automatic expect_register(bit [3:0] number, bit [31:0] expected);
  bit [31:0] value;
  reg_read(number, value);
  if (value != expected)
    fail($sformatf("%s read %h, expected %h", register_name(number), value, expected));
endtask

task automatic run_registers();
  bit [31:0] pattern [16];
  bit [39:0] lines [$];
  bit [39:0] first_four [$];
  bit [39:0] fresh [$];
  bit [31:0] value;
  bit [31:0] reads_before;
  bit [31:0] hits_before;
  bit [31:0] waits_before;
  longint slow_before;
  longint hits_loads_before;
  tb_op op;

  // reset values
  for (int n = 0; n < 16; n++)
    expect_register(4'(n), reset_value(4'(n)));

  // writable bits
  reg_write_value(REG_CONTROL, 32'hffff_fffe);
  expect_register(REG_CONTROL, 32'hffff_fffe & register_file.control_mask());
  reg_write_value(REG_CONTROL, 32'hffff_ffff);
  expect_register(REG_CONTROL, register_file.control_mask());
  reg_write_value(REG_CONTROL, 32'd1);
  expect_register(REG_CONTROL, 32'd1);
  reg_write_value(REG_STATUS, 32'd0);
  expect_register(REG_STATUS, 32'd1);
  reg_write_value(REG_STATUS, 32'hffff_ffff);
  expect_register(REG_STATUS, 32'd1);

  // counters hold their own values
  for (int n = REG_LOAD0; n <= REG_DISCARD; n++) begin
    pattern[n] = 32'(rng.next()) ^ {4'(n), 28'd0};
    reg_write_value(4'(n), pattern[n]);
  end
  for (int n = REG_LOAD0; n <= REG_DISCARD; n++)
    expect_register(4'(n), pattern[n]);
  foreach (pattern[n])
    if (n >= REG_LOAD0 && n <= REG_DISCARD) begin
      reg_write_value(4'(n), ~pattern[n]);
      expect_register(4'(n), ~pattern[n]);
    end

  // read-only and reserved addresses
  reg_read(REG_REVISION, value);
  $display("  REVISION reads %0d", value);
  for (int n = REG_REVISION; n < 16; n++) begin
    reg_write_value(4'(n), 32'hffff_ffff);
    expect_register(4'(n), reset_value(4'(n)));
    reg_write_value(4'(n), 32'd0);
    expect_register(4'(n), reset_value(4'(n)));
  end
  for (int n = REG_LOAD0; n <= REG_DISCARD; n++)
    expect_register(4'(n), ~pattern[n]);
  expect_register(REG_CONTROL, 32'd1);

  // every event from zero
  for (int n = REG_LOAD0; n <= REG_DISCARD; n++)
    reg_write_value(4'(n), 32'd0);
  for (int i = 0; i < 6; i++)
    lines.push_back(line_at(8'h40, 26'h100 + 26'(i)));
  for (int i = 0; i < 4; i++)
    first_four.push_back(lines[i]);
  preload(first_four);
  foreach (lines[i]) begin
    void'(push_load(0, lines[i]));
    void'(push_load(1, lines[i] + 40'h30));
    void'(push_store(lines[i] + 40'h10, 16'h00ff, rng.wide128()));
  end
  wait_idle(500);
  void'(push_fill(lines[4], 0, 1'b0, EXPECT_INSTALL));
  void'(push_fill(lines[1], 0, 1'b0, EXPECT_DISCARD));
  void'(push_fill(lines[5], 0, 1'b0, EXPECT_INSTALL));
  wait_idle(500);
  check_counters();
  expect_register(REG_STORE_MISS, 32'd2);
  expect_register(REG_EVICT, 32'd2);
  expect_register(REG_DISCARD, 32'd1);
  expect_register(REG_FILL, 32'd6);

  // discard flag
  expect_register(REG_STATUS, 32'd3);
  reg_write_value(REG_STATUS, 32'hffff_fffd);
  expect_register(REG_STATUS, 32'd3);
  reg_write_value(REG_STATUS, 32'd2);
  expect_register(REG_STATUS, 32'd1);

  // counters wrap
  reg_write_value(REG_LOAD0, 32'hffff_fffe);
  reg_write_value(REG_STORE, 32'hffff_ffff);
  for (int i = 0; i < 5; i++)
    void'(push_load(0, lines[2] + 40'(i)));
  void'(push_store(lines[2], 16'h0001, rng.wide128()));
  wait_idle(500);
  expect_register(REG_LOAD0, 32'd3);
  expect_register(REG_STORE, 32'd0);

  // write while counting
  for (int i = 0; i < 400; i++)
    void'(push_load(0, lines[i % 6] + 40'(16 * (i % 4))));
  wait_cycles(60);
  reg_write_value(REG_LOAD0, 32'h0001_0000);
  expect_register(REG_REVISION, 32'(LAYOUT_REVISION));
  reg_write_value(REG_REVISION, 32'h0000_000c);
  reg_read(REG_LOAD0, value);
  expect_register(REG_REVISION, 32'(LAYOUT_REVISION));
  wait_idle(1000);
  reg_read(REG_LOAD0, value);

  // with the line buffers off every hit load reads the arrays, and two loads to
  // different lines in one cycle take turns, so each pair adds one wait
  reg_write_value(REG_CONTROL, 32'd0);
  reg_read(REG_LINE_READ, reads_before);
  reg_read(REG_LB_HIT, hits_before);
  reg_read(REG_ARB_WAIT, waits_before);
  slow_before = events[EV_SLOW_LOADS];
  hits_loads_before = events[EV_HIT_LOADS];
  for (int i = 0; i < 40; i++) begin
    void'(push_load(0, lines[2 + 2 * (i % 2)] + 40'(16 * (i % 4))));
    void'(push_load(1, lines[3 + 2 * (i % 2)] + 40'(16 * (i % 4))));
  end
  wait_idle(1000);
  reg_read(REG_LB_HIT, value);
  if (value != hits_before)
    fail($sformatf("LB_HIT_COUNT rose from %0d to %0d with the line buffers off", hits_before, value));
  reg_read(REG_LINE_READ, value);
  if (longint'(value - reads_before) != events[EV_HIT_LOADS] - hits_loads_before)
    fail($sformatf("LINE_READ_COUNT rose by %0d for %0d hit loads with the line buffers off",
                   value - reads_before, events[EV_HIT_LOADS] - hits_loads_before));
  reg_read(REG_ARB_WAIT, value);
  if (longint'(value - waits_before) != events[EV_SLOW_LOADS] - slow_before)
    fail($sformatf("ARB_WAIT_COUNT rose by %0d for %0d loads that took 6 cycles",
                   value - waits_before, events[EV_SLOW_LOADS] - slow_before));
  if (events[EV_SLOW_LOADS] == slow_before)
    fail("no load waited for the arrays while both ports read different lines");

  // with them on, a stream through four lines on one port is served mostly
  // from the buffers, and each load is counted once
  reg_write_value(REG_CONTROL, 32'd1);
  for (int i = 0; i < 12; i++)
    fresh.push_back(line_at(8'h41 + 8'(i / 4), 26'h200 + 26'(i)));
  preload(fresh);
  for (int ports = 1; ports <= 3; ports++) begin
    bit [31:0] hits;
    bit [31:0] reads;
    int loads = ports == 3 ? 32 : 16;
    reg_read(REG_LB_HIT, hits_before);
    reg_read(REG_LINE_READ, reads_before);
    for (int i = 0; i < 16; i++)
      for (int port = 0; port < 2; port++)
        if (ports[port])
          void'(push_load(port, fresh[4 * (ports - 1) + (i / 4 + 2 * port) % 4] + 40'(16 * (i % 4)), 0, 1'b0,
                          EXPECT_HIT));
    wait_idle(500);
    reg_read(REG_LB_HIT, value);
    hits = value - hits_before;
    reg_read(REG_LINE_READ, value);
    reads = value - reads_before;
    $display("  %0d loads streaming through 4 lines (ports %b): %0d buffer hits, %0d line reads", loads, ports[1:0], hits, reads);
    if (hits == 0)
      fail("no load was served from a line buffer in a stream through four lines");
    if (reads != 4)
      fail($sformatf("a stream through four lines read the arrays %0d times, not once for each line", reads));
    if (hits + reads > loads)
      fail($sformatf("%0d loads counted as %0d buffer hits and %0d line reads", loads, hits, reads));
  end
  check_counters();

  count_freeze_in_traffic();
  count_freeze_boundaries();
endtask
