localparam int FREEZE_LEAD = 16;

typedef enum int {
  PLACE_LOAD0, PLACE_LOAD1, PLACE_LB_HIT, PLACE_LINE_READ, PLACE_STORE, PLACE_STORE_MISS,
  PLACE_FILL, PLACE_FILL_EVICTED, PLACE_EVICT, PLACE_ARB_WAIT, PLACE_DISCARD
} placement_e;

tb_op placed [$];
bit [7:0] freeze_next_set = 8'h80;

// cycles from a fill's offer to its acceptance, as last seen: the spec gives only the earliest
int fill_take_delay = 1;

function automatic counter_e placement_counter(placement_e kind);
  case (kind)
    PLACE_LOAD0: return COUNT_LOAD0;
    PLACE_LOAD1: return COUNT_LOAD1;
    PLACE_LB_HIT: return COUNT_LB_HIT;
    PLACE_LINE_READ: return COUNT_LINE_READ;
    PLACE_STORE: return COUNT_STORE;
    PLACE_STORE_MISS: return COUNT_STORE_MISS;
    PLACE_EVICT: return COUNT_EVICT;
    PLACE_ARB_WAIT: return COUNT_ARB_WAIT;
    PLACE_DISCARD: return COUNT_DISCARD;
    default: return COUNT_FILL;
  endcase
endfunction

function automatic string placement_name(placement_e kind);
  case (kind)
    PLACE_LOAD0: return "load on port 0";
    PLACE_LOAD1: return "load on port 1";
    PLACE_LB_HIT: return "line buffer hit";
    PLACE_LINE_READ: return "line read";
    PLACE_STORE: return "store";
    PLACE_STORE_MISS: return "store miss";
    PLACE_FILL: return "fill without an eviction";
    PLACE_FILL_EVICTED: return "fill after an eviction";
    PLACE_EVICT: return "eviction";
    PLACE_ARB_WAIT: return "load waiting for the arrays";
    default: return "discarded fill";
  endcase
endfunction

// Each event is offered so that the table of sampling cycles places it in cycle target. An eviction
// is already offered, and the L2 takes it when told.
function automatic void place_event(placement_e kind, longint target, bit [39:0] line, bit [39:0] other);
  string origin = $sformatf("%s sampled in cycle %0d", placement_name(kind), target);
  placed.delete();
  case (kind)
    PLACE_LOAD0, PLACE_LOAD1:
      placed.push_back(push_load(kind == PLACE_LOAD1, line + 40'h10, target - 1, 1'b1, EXPECT_HIT, origin));
    PLACE_LB_HIT: begin
      placed.push_back(push_load(0, line + 40'h10, target - 11, 1'b1, EXPECT_HIT, "line read before a buffer hit"));
      placed.push_back(push_load(0, line + 40'h20, target - 1, 1'b1, EXPECT_HIT, origin));
    end
    PLACE_LINE_READ:
      placed.push_back(push_load(0, line + 40'h10, target - 2, 1'b1, EXPECT_HIT, origin));
    PLACE_STORE:
      placed.push_back(push_store(line + 40'h10, 16'h0ff0, rng.wide128(), target - 1, 1'b1, EXPECT_HIT, origin));
    PLACE_STORE_MISS:
      placed.push_back(push_store(line + 40'h10, 16'h0ff0, rng.wide128(), target - 4, 1'b1, EXPECT_MISS, origin));
    PLACE_FILL:
      placed.push_back(push_fill(line, target - 10 - fill_take_delay, 1'b1, EXPECT_INSTALL, origin));
    PLACE_DISCARD:
      placed.push_back(push_fill(line, target - 6 - fill_take_delay, 1'b1, EXPECT_DISCARD, origin));
    PLACE_FILL_EVICTED:
      set_evict_ready(1'b1, target - 6);
    PLACE_EVICT:
      set_evict_ready(1'b1, target - 1);
    PLACE_ARB_WAIT: begin
      placed.push_back(push_load(0, line + 40'h10, target - 1, 1'b1, EXPECT_HIT, origin));
      placed.push_back(push_load(1, other + 40'h10, target - 1, 1'b1, EXPECT_HIT, origin));
    end
    default: ;
  endcase
endfunction

// the sampling cycle of the placed event, from what the ports showed, or -1 where the event did
// not happen as offered
function automatic longint placed_sampling(placement_e kind, longint taken);
  counter_e counter = placement_counter(kind);
  int latency;
  case (kind)
    PLACE_LB_HIT:
      return sampling_cycle(counter, placed[1].accepted);
    PLACE_LINE_READ: begin
      latency = int'(placed[0].responded - placed[0].accepted);
      return sampling_cycle(counter, placed[0].accepted, latency == 6);
    end
    PLACE_STORE_MISS:
      return placed[0].hit ? -1 : sampling_cycle(counter, placed[0].responded);
    PLACE_FILL:
      return placed[0].discarded ? -1 : sampling_cycle(counter, placed[0].accepted);
    PLACE_DISCARD:
      return placed[0].discarded ? sampling_cycle(counter, placed[0].accepted) : -1;
    PLACE_FILL_EVICTED:
      return sampling_cycle(counter, taken, 1'b0, 1'b1);
    PLACE_EVICT:
      return sampling_cycle(counter, taken);
    PLACE_ARB_WAIT: begin
      if (placed[0].accepted != placed[1].accepted || placed[0].responded - placed[0].accepted != 5
          || placed[1].responded - placed[1].accepted != 6)
        return -1;
      return sampling_cycle(counter, placed[1].accepted);
    end
    default:
      return sampling_cycle(counter, placed[0].accepted);
  endcase
endfunction

// One write to CONTROL (3 sets COUNT_FREEZE, 1 clears it) and one event sampled offset cycles from
// that write's access cycle. Each call takes a set of its own, so that no earlier line, buffer entry
// or store takes part. A fill that was taken later than offered is reported as missed, unless this
// is the last try.
task automatic freeze_boundary(input placement_e kind, input int offset, input bit [31:0] control,
                               input bit last_try, output bit missed);
  bit [3:0] number = REG_LOAD0 + 4'(placement_counter(kind));
  bit [7:0] set = freeze_next_set++;
  bit [39:0] lines [$];
  bit [39:0] resident [$];
  bit [31:0] count_before;
  bit [31:0] count_after;
  bit [31:0] ignored;
  bit done;
  realtime take_at;
  longint access;
  longint target;
  longint sampled;
  longint evictions;
  longint taken = -1;
  int expected;
  tb_op fill_op = null;
  tb_op evicting = null;
  string what;
  missed = 1'b0;

  for (int t = 0; t < 5; t++)
    lines.push_back(line_at(set, 26'h2_5000 + 26'(t)));
  case (kind)
    PLACE_STORE_MISS, PLACE_FILL: ;
    PLACE_FILL_EVICTED, PLACE_EVICT: begin
      for (int t = 0; t < 4; t++)
        resident.push_back(lines[t]);
      preload(resident);
      for (int t = 0; t < 4; t++)
        dirty_line(lines[t], t);
    end
    default: begin
      resident.push_back(lines[0]);
      resident.push_back(lines[1]);
      preload(resident);
    end
  endcase
  wait_idle(500);
  reg_read(number, count_before);

  // the fill's dirty victim is held at the evict port until the L2 is told to take it
  evictions = events[EV_EVICT];
  if (kind == PLACE_FILL_EVICTED || kind == PLACE_EVICT) begin
    evict_mode = EVICT_LEVEL;
    evict_level = 1'b0;
    evicting = push_fill(lines[4], 0, 1'b0, EXPECT_INSTALL, "fill with a dirty victim");
    for (int i = 0; i < 200 && !evict_offered; i++)
      @(posedge clk);
    if (!evict_offered) begin
      fail($sformatf("the fill of %h offered no eviction of its dirty victim", lines[4]));
      set_evict_ready(1'b1, cycle + 1);
      wait_idle(500);
      evict_mode = EVICT_ALWAYS;
      return;
    end
  end

  plan_take(FREEZE_LEAD, take_at, access);
  target = access + offset;
  place_event(kind, target, lines[0], lines[1]);
  reg_access(1'b1, REG_CONTROL, control, ignored, done, 1'b1, take_at);
  if (!done)
    fail("write to CONTROL cut short");
  if (access_first_cycle != access || access_last_cycle != access)
    fail($sformatf("the write to CONTROL was planned for access cycle %0d, and its request was taken for cycles %0d to %0d",
                   access, access_first_cycle, access_last_cycle));
  wait_idle(500);
  evict_mode = EVICT_ALWAYS;

  if (kind == PLACE_FILL_EVICTED || kind == PLACE_EVICT) begin
    if (events[EV_EVICT] != evictions + 1)
      fail($sformatf("%0d evictions where the fill of %h had one dirty victim", events[EV_EVICT] - evictions, lines[4]));
    taken = evict_log_cycle[$];
  end
  sampled = placed_sampling(kind, taken);
  what = $sformatf("%s: %s placed %0d cycles from the access cycle (%0d) of the write of %0d to CONTROL",
                   register_name(number), placement_name(kind), offset, access, control);
  if (kind == PLACE_FILL || kind == PLACE_DISCARD) begin
    fill_op = placed[0];
    if (fill_op.accepted >= 0)
      fill_take_delay = int'(fill_op.accepted - fill_op.at);
    if (sampled != target && fill_op.accepted >= 0 && !last_try) begin
      $display("  %s: the fill offered in cycle %0d was taken in cycle %0d, so it is tried again", what,
               fill_op.at, fill_op.accepted);
      missed = 1'b1;
      return;
    end
  end
  if (sampled != target) begin
    fail($sformatf("%s was not sampled in cycle %0d as offered (%0d)", what, target, sampled));
    return;
  end

  // a fill is sampled in its last cycle, the one before fill_ready rises again
  if (kind == PLACE_FILL_EVICTED)
    fill_op = evicting;
  if (fill_op != null && fill_op.responded - 1 != sampled)
    fail($sformatf("%s: the fill of %h accepted in cycle %0d is sampled in cycle %0d, but its last cycle is %0d",
                   what, fill_op.addr, fill_op.accepted, sampled, fill_op.responded - 1));

  reg_read(number, count_after);
  expected = register_file.counted(sampled);
  $display("  %s: counted %0d", what, count_after - count_before);
  if (expected < 0)
    fail($sformatf("%s: the bench cannot tell whether it counts", what));
  else if (count_after - count_before != 32'(expected))
    fail($sformatf("%s: %s rose by %0d, expected %0d", what, register_name(number), count_after - count_before, expected));
endtask

// Every counted event sampled in the cycle before, the cycle of and the cycle after the access cycle
// of the write that sets COUNT_FREEZE, and of the write that clears it. Where the bit does not exist,
// every event is counted.
task automatic count_freeze_boundaries();
  bit missed;
  $display("TEST events sampled around the writes that set and clear COUNT_FREEZE");
  reg_write_value(REG_CONTROL, 32'd1);
  for (int kind = PLACE_LOAD0; kind <= PLACE_DISCARD; kind++)
    for (int offset = -1; offset <= 1; offset++)
      for (int control = 3; control >= 1; control -= 2)
        for (int attempt = 0; attempt < 3; attempt++) begin
          freeze_boundary(placement_e'(kind), offset, 32'(control), attempt == 2, missed);
          if (!missed)
            break;
          reg_write_value(REG_CONTROL, 32'(control ^ 2));
        end
  expect_register(REG_CONTROL, 32'd1);
endtask

task automatic read_counters(output bit [31:0] values [16]);
  for (int n = REG_LOAD0; n <= REG_DISCARD; n++)
    reg_read(4'(n), values[n]);
endtask

// Where COUNT_FREEZE exists, reads while it is set are checked against the held values as they are
// read. Where it does not, the loads in between must show.
function automatic void expect_loads_between(bit [31:0] first [16], bit [31:0] second [16], string during);
  if (register_file.freeze_exists())
    return;
  if (second[REG_LOAD0] == first[REG_LOAD0] || second[REG_LOAD1] == first[REG_LOAD1])
    fail($sformatf("LOAD0_COUNT (%0d, then %0d) and LOAD1_COUNT (%0d, then %0d) must both count %s, since CONTROL bit 1 has no effect",
                   first[REG_LOAD0], second[REG_LOAD0], first[REG_LOAD1], second[REG_LOAD1], during));
endfunction

task automatic count_freeze_in_traffic();
  bit [31:0] first [16];
  bit [31:0] second [16];
  bit [31:0] value;
  bit [31:0] hits_before;
  bit [39:0] stream [$];
  longint loads_before;
  longint fills_before;
  bit running = 1'b1;

  $display("TEST COUNT_FREEZE set in traffic");
  for (int s = 0; s < 3; s++)
    for (int t = 0; t < 6; t++)
      pool.push_back(line_at(8'h60 + 8'(s), 26'h2_6000 + 26'(t)));
  evict_mode = EVICT_RANDOM;
  fork
    while (running) begin
      random_step(70, 30, 20);
      @(posedge clk);
    end
    begin
      wait_cycles(200);
      reg_write_value(REG_CONTROL, 32'd3);
      expect_register(REG_CONTROL, 32'd3 & register_file.control_mask());
      read_counters(first);
      loads_before = events[EV_LOAD0] + events[EV_LOAD1];
      fills_before = events[EV_FILL_ENDED] + events[EV_DISCARD_ENDED];
      wait_cycles(300);
      read_counters(second);
      if (events[EV_LOAD0] + events[EV_LOAD1] == loads_before || events[EV_FILL_ENDED] + events[EV_DISCARD_ENDED] == fills_before)
        fail("no load or no fill between the two reads of the counters");
      expect_loads_between(first, second, "between the two reads");

      // a write to a counter still takes effect
      reg_write_value(REG_FILL, 32'h00c0_ffee);
      reg_write_value(REG_LOAD0, 32'h0000_0100);
      read_counters(first);
      if (first[REG_FILL] != 32'h00c0_ffee && register_file.freeze_exists())
        fail($sformatf("FILL_COUNT read %h after a write of 00c0ffee while frozen", first[REG_FILL]));
      wait_cycles(200);
      read_counters(second);
      expect_loads_between(first, second, "after a counter write");
      running = 1'b0;
    end
  join
  evict_mode = EVICT_ALWAYS;
  wait_idle(3000);

  // released with bit 0 kept, so the line buffers go on serving a stream through one line
  reg_read(REG_LB_HIT, hits_before);
  reg_write_value(REG_CONTROL, 32'd1);
  expect_register(REG_CONTROL, 32'd1);
  stream.push_back(line_at(8'h63, 26'h2_6100));
  preload(stream);
  for (int i = 0; i < 16; i++)
    void'(push_load(i % 2, stream[0] + 40'(16 * (i % 4)), 0, 1'b0, EXPECT_HIT));
  wait_idle(500);
  reg_read(REG_LB_HIT, value);
  $display("  LB_HIT_COUNT from %0d to %0d across the release and 16 loads of one line", hits_before, value);
  if (value - hits_before < 8)
    fail($sformatf("LB_HIT_COUNT rose by %0d for 16 loads of one line after a write of 1 to CONTROL", value - hits_before));
  pool.delete();
endtask

task automatic expect_loads_since_reset(string reset);
  bit [31:0] value;
  longint loads;
  wait_idle(1000);
  loads = events[EV_LOAD0] - events_at_reset[EV_LOAD0];
  reg_read(REG_LOAD0, value);
  if (loads == 0 || longint'(value) != loads)
    fail($sformatf("LOAD0_COUNT read %0d after %s, with %0d loads on port 0 since", value, reset, loads));
endtask

// A clk reset clears COUNT_FREEZE and a reg_clk reset alone leaves it set. The first register access
// is raised as each reset ends.
task automatic freeze_across_resets();
  bit [31:0] first [16];
  bit [31:0] second [16];
  bit [31:0] value;
  bit running;
  tb_op held [$];

  $display("TEST COUNT_FREEZE across a clk reset");
  reg_write_value(REG_CONTROL, 32'd3);
  expect_register(REG_CONTROL, 32'd3 & register_file.control_mask());
  clk_reset_in_traffic(4, 1'b0, REG_CONTROL);
  expect_loads_since_reset("a clk reset while frozen");

  $display("TEST COUNT_FREEZE across a reg_clk reset");
  reg_write_value(REG_CONTROL, 32'd3);
  read_counters(first);
  running = 1'b1;
  fork
    while (running) begin
      random_step(70, 30, 20);
      @(posedge clk);
    end
    begin
      wait_cycles(rng.range(50, 150));
      @(negedge reg_clk);
      #(rng.range(0, 9000) / 1000.0);
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
      repeat (4)
        @(posedge reg_clk);
      #(rng.range(1, 9000) / 1000.0);
      reg_rst_n = 1'b1;
      expect_register(REG_CONTROL, 32'd3 & register_file.control_mask());
      wait_cycles(200);
      running = 1'b0;
    end
  join
  wait_idle(2000);
  read_counters(second);
  expect_loads_between(first, second, "across a reg_clk reset");
  reg_write_value(REG_CONTROL, 32'd1);
  expect_register(REG_CONTROL, 32'd1);

  $display("TEST COUNT_FREEZE across both resets");
  reg_write_value(REG_CONTROL, 32'd3);
  @(negedge reg_clk);
  assert_rst();
  reg_rst_n = 1'b0;
  reg_req = 1'b0;
  repeat (3)
    @(negedge reg_clk);
  present_through_reset(held);
  @(negedge reg_clk);
  rst_n = 1'b1;
  reg_rst_n = 1'b1;
  fork
    first_register_access(REG_CONTROL);
  join_none
  wait_clk_up(2000);
  check_taken_at_init(held);
  expect_loads_since_reset("both resets while frozen");
endtask
