typedef enum int {CLK_UP, CLK_RESET, CLK_INIT} clk_state_e;

typedef enum int {
  EV_LOAD0, EV_LOAD1, EV_STORE, EV_STORE_MISS, EV_FILL_ACCEPTED, EV_FILL_ENDED,
  EV_EVICT, EV_DISCARD_ACCEPTED, EV_DISCARD_ENDED, EV_HIT_LOADS, EV_SLOW_LOADS,
  EV_LOAD_RESPONSES, EV_COUNT
} event_e;

localparam int HISTORY = 16384;
localparam int INIT_CYCLES = 256;
localparam int INIT_LIMIT = 300;

// requests waiting to be driven, and the one being driven on each port
tb_op        load_waiting [2][$];
tb_op        load_driven [2];
tb_op        store_waiting [$];
tb_op        store_driven;
tb_op        fill_waiting [$];
tb_op        fill_driven;

// accepted and not yet answered
load_record  load_flight [2][$];
tb_op        load_flight_op [2][$];
int          load_flight_latency [2][$];
bit          load_flight_paired [2][$];
tb_op        store_flight_op [$];
longint      store_head_from = 0;
int          store_head_wait = 0;
fill_record  fill_current;
tb_op        fill_current_op;
bit          fill_active = 1'b0;
bit          evict_offered = 1'b0;
bit [39:0]   evict_offered_addr;
bit [511:0]  evict_offered_data;
longint      evict_offer_cycle = -1;
longint      pair_response [2][longint];

// evictions taken by the L2, for directed tests
bit [33:0]   evict_log_line [$];
bit [511:0]  evict_log_data [$];
longint      evict_log_cycle [$];

// event counts since time 0, and their history for register reads
longint      events [EV_COUNT] = '{default: 0};
longint      history [HISTORY][EV_COUNT] = '{default: '{default: 0}};
longint      events_at_reset [EV_COUNT] = '{default: 0};

// reset sequence
clk_state_e  clk_state = CLK_RESET;
bit          checks_on = 1'b0;
int          rst_low_edges = 0;
longint      release_cycle = 0;
longint      init_end_cycle = 0;
realtime     clk_rise_time = 0;
realtime     rst_fall_time = 0;
realtime     init_end_time = 0;
bit          clk_side_down = 1'b1;
bit          init_late_reported = 1'b0;
bit          power_up_reset_over = 1'b0;
bit          power_up_fill_low = 1'b0;
int          lb_state = 1;
bit          control_write_busy = 1'b0;
bit          status_clear_busy = 1'b0;

// STATUS.FILL_DISCARDED as far as the bench can tell
bit          discard_flag_known = 1'b1;
bit          discard_flag = 1'b0;
longint      discard_flag_epoch = 0;

// ready rules
int          both_low_run = 0;
longint      gap_deadline [$];
int          gap_best [$];
bit [33:0]   gap_line [$];
longint      pair_ready_cycle = -1;

bit [3:0]    ready_early = '0;
longint      ready_early_cycle = -1;
int          up_cycles = 0;
bit          fill_offer_waiting = 1'b0;

// what the checks have seen
longint      window_loads = 0;
longint      shared_pairs = 0;
longint      turn_pairs = 0;
longint      stale_fills = 0;

// progress
longint      load_driven_age [2] = '{0, 0};
longint      store_driven_age = 0;
longint      fill_driven_age = 0;
longint      store_age = 0;
longint      fill_age = 0;
int          store_bound = 300;
int          fill_bound = 400;

function automatic void count(event_e kind);
  events[kind]++;
endfunction

function automatic longint history_at(event_e kind, longint at);
  if (at >= cycle)
    return events[kind];
  if (at < 0)
    return 0;
  if (cycle - at >= HISTORY - 1) begin
    fail($sformatf("cycle %0d is older than the event history", at));
    return 0;
  end
  return history[at % HISTORY][kind];
endfunction

function automatic void flush_clk_side();
  model.reset();
  for (int p = 0; p < 2; p++) begin
    load_flight[p].delete();
    load_flight_op[p].delete();
    load_flight_latency[p].delete();
    load_flight_paired[p].delete();
    pair_response[p].delete();
  end
  store_flight_op.delete();
  store_head_wait = 0;
  fill_active = 1'b0;
  fill_current = null;
  evict_offered = 1'b0;
  gap_deadline.delete();
  gap_best.delete();
  gap_line.delete();
  pair_ready_cycle = -1;
  store_age = 0;
  fill_age = 0;
  take_cycle = -1;
  refetch_cycle = -1;
  refetch_op = null;
  events_at_reset = events;
  lb_state = control_write_busy ? -1 : 1;
  reset_counter_anchors();
endfunction

function automatic void track_clk_reset();
  if (!rst_n) begin
    rst_low_edges++;
    return;
  end
  if (rst_low_edges >= 3) begin
    clk_state = CLK_INIT;
    release_cycle = cycle;
    init_late_reported = 1'b0;
  end
  rst_low_edges = 0;
endfunction

// The L2's rule at power-up: fill_valid is low in at least one cycle of the first clk reset from its
// third cycle on, which is what gives the stale-fill mark a known value. Called after
// track_clk_reset, so rst_low_edges counts the present edge.
function automatic void check_power_up_fill();
  if (power_up_reset_over)
    return;
  if (!rst_n) begin
    if (rst_low_edges >= 3 && !fill_valid)
      power_up_fill_low = 1'b1;
    return;
  end
  power_up_reset_over = 1'b1;
  if (!power_up_fill_low)
    fail("the L2 held fill_valid high in every cycle of the first clk reset from its third, which the interface forbids after power-up");
endfunction

// every ready stays low from the reset's effect to the end of initialization
function automatic void check_held_in_reset();
  bit any_ready = ld0_req_ready || ld1_req_ready || st_req_ready || fill_ready;
  if (clk_state == CLK_INIT && any_ready) begin
    if (cycle - release_cycle < INIT_CYCLES)
      fail($sformatf("a ready output rose %0d cycles after rst_n rose, before the %0d-cycle initialization could end",
                     cycle - release_cycle, INIT_CYCLES));
    clk_state = CLK_UP;
    init_end_cycle = cycle;
    init_end_time = $realtime;
    clk_side_down = 1'b0;
    return;
  end
  if (any_ready)
    fail("a ready output is high during reset");
  if (ld0_resp_valid || ld1_resp_valid || st_resp_valid)
    fail("a response during reset or initialization");
  if (evict_valid)
    fail("evict_valid high during reset or initialization");
  if (clk_state == CLK_INIT && cycle - release_cycle > INIT_LIMIT && !init_late_reported) begin
    fail($sformatf("no ready output rose within %0d cycles after rst_n rose", INIT_LIMIT));
    init_late_reported = 1'b1;
  end
endfunction

function automatic void check_quiet();
  if (!ld0_resp_valid && ld0_resp_hit)
    fail("ld0_resp_hit high without ld0_resp_valid");
  if (!(ld0_resp_valid && ld0_resp_hit) && ld0_resp_data != '0)
    fail($sformatf("ld0_resp_data %h is not zero without a hit response", ld0_resp_data));
  if (!ld1_resp_valid && ld1_resp_hit)
    fail("ld1_resp_hit high without ld1_resp_valid");
  if (!(ld1_resp_valid && ld1_resp_hit) && ld1_resp_data != '0)
    fail($sformatf("ld1_resp_data %h is not zero without a hit response", ld1_resp_data));
  if (!st_resp_valid && st_resp_hit)
    fail("st_resp_hit high without st_resp_valid");
  if (!evict_valid && (evict_addr != '0 || evict_data != '0))
    fail("evict_addr or evict_data not zero while evict_valid is low");
  if (evict_valid && evict_addr[5:0] != '0)
    fail($sformatf("evict_addr %h has bits 5:0 set", evict_addr));
  if (st_req_ready && fill_ready)
    fail("st_req_ready and fill_ready are both high");
endfunction

function automatic void observe_fill_end();
  string message;
  if (!(fill_active && fill_ready))
    return;
  message = model.fill_end(cycle);
  if (message != "")
    fail(message);
  fill_active = 1'b0;
  fill_age = 0;
  if (fill_current.discarded) begin
    count(EV_DISCARD_ENDED);
    discard_flag_epoch++;
    discard_flag_known = !status_clear_busy;
    discard_flag = 1'b1;
  end
  else begin
    count(EV_FILL_ENDED);
    foreach (gap_deadline[i])
      if (gap_deadline[i] == NEVER && gap_line[i] == fill_current.line)
        gap_deadline[i] = cycle + 4;
  end
  if (fill_current_op != null)
    fill_current_op.responded = cycle;
endfunction

function automatic void observe_store_accept();
  tb_op op = store_driven;
  if (!(st_req_valid && st_req_ready))
    return;
  void'(model.store_accept(st_req_addr, st_req_data, st_req_be, cycle));
  count(EV_STORE);
  if (op == null)
    op = new(OP_STORE, cycle, st_req_addr);
  op.accepted = cycle;
  if (store_flight_op.size() == 0) begin
    store_head_from = cycle;
    store_head_wait = 0;
  end
  store_flight_op.push_back(op);
  store_driven = null;
  store_driven_age = 0;
endfunction

function automatic void observe_fill_accept();
  tb_op op = fill_driven;
  if (!fill_valid)
    model.fill_not_offered();
  if (!(fill_valid && fill_ready))
    return;
  if (fill_active)
    fail("a fill was accepted while another was in progress");
  fill_current = model.fill_accept(fill_addr, fill_data, cycle);
  fill_current_op = op;
  fill_active = 1'b1;
  fill_age = 0;
  if (fill_current.stale)
    stale_fills++;
  if (fill_current.discarded) begin
    count(EV_DISCARD_ACCEPTED);
    discard_flag_epoch++;
    discard_flag_known = 1'b0;
  end
  else begin
    count(EV_FILL_ACCEPTED);
    gap_deadline.push_back(NEVER);
    gap_best.push_back(0);
    gap_line.push_back(fill_current.line);
  end
  if (op != null) begin
    op.accepted = cycle;
    op.discarded = fill_current.discarded;
    if (op.expected == EXPECT_INSTALL && fill_current.discarded)
      fail($sformatf("fill of %h (%s) was expected to be installed, but %s", fill_addr, op.origin,
                     fill_current.stale ? "it was offered while the eviction of its line was taken" : "its line is present"));
    if (op.expected == EXPECT_DISCARD && !fill_current.discarded)
      fail($sformatf("fill of %h (%s) was expected to be discarded, but its line is absent and was not evicted while it was offered",
                     fill_addr, op.origin));
  end
  fill_driven = null;
  fill_driven_age = 0;
endfunction

function automatic void observe_load_accept(int port);
  bit valid = port == 0 ? ld0_req_valid : ld1_req_valid;
  bit ready = port == 0 ? ld0_req_ready : ld1_req_ready;
  bit [39:0] addr = port == 0 ? ld0_req_addr : ld1_req_addr;
  tb_op op = load_driven[port];
  if (!(valid && ready))
    return;
  if (op == null)
    op = new(port == 0 ? OP_LOAD0 : OP_LOAD1, cycle, addr);
  op.accepted = cycle;
  load_flight[port].push_back(model.load_accept(port, addr, cycle));
  if (load_flight[port][$].fill != null)
    window_loads++;
  load_flight_op[port].push_back(op);
  load_flight_latency[port].push_back(0);
  load_flight_paired[port].push_back(1'b0);
  count(port == 0 ? EV_LOAD0 : EV_LOAD1);
  load_driven[port] = null;
  load_driven_age[port] = 0;
endfunction

// two loads accepted together: one line shares a read, two lines that both need the arrays take turns
function automatic void observe_load_pair();
  int last0 = load_flight[0].size() - 1;
  int last1 = load_flight[1].size() - 1;
  if (!(ld0_req_valid && ld0_req_ready && ld1_req_valid && ld1_req_ready))
    return;
  if (ld0_req_addr[39:6] == ld1_req_addr[39:6]) begin
    load_flight_paired[0][last0] = 1'b1;
    load_flight_paired[1][last1] = 1'b1;
    shared_pairs++;
  end
  else if (lb_state == 0 && model.settled_hit(ld0_req_addr[39:6], cycle)
           && model.settled_hit(ld1_req_addr[39:6], cycle)) begin
    load_flight_latency[0][last0] = 5;
    load_flight_latency[1][last1] = 6;
    turn_pairs++;
    pair_ready_cycle = cycle + 1;
  end
endfunction

function automatic void observe_load_response(int port);
  bit valid = port == 0 ? ld0_resp_valid : ld1_resp_valid;
  bit hit = port == 0 ? ld0_resp_hit : ld1_resp_hit;
  bit [127:0] got = port == 0 ? ld0_resp_data : ld1_resp_data;
  load_record r;
  tb_op op;
  int want;
  bit paired;
  longint latency;
  string message;
  if (!valid)
    return;
  if (load_flight[port].size() == 0) begin
    fail($sformatf("ld%0d response with no load outstanding", port));
    return;
  end
  r = load_flight[port].pop_front();
  op = load_flight_op[port].pop_front();
  want = load_flight_latency[port].pop_front();
  paired = load_flight_paired[port].pop_front();
  latency = cycle - r.accepted;
  if (latency < 5 || latency > 6)
    fail($sformatf("ld%0d load of %h accepted in cycle %0d responded after %0d cycles",
                   port, r.addr, r.accepted, latency));
  else if (want != 0 && latency != want)
    fail($sformatf("ld%0d load of %h accepted in cycle %0d with a load to another line on the other port responded after %0d cycles, expected %0d",
                   port, r.addr, r.accepted, latency, want));
  message = model.load_response(r, hit, got, cycle);
  if (message != "")
    fail(message);
  if (op.expected == EXPECT_HIT && !hit || op.expected == EXPECT_MISS && hit)
    fail($sformatf("ld%0d load of %h (%s) returned %s, expected %s", port, r.addr, op.origin,
                   hit ? "hit" : "miss", hit ? "miss" : "hit"));
  op.responded = cycle;
  op.hit = hit;
  op.result = got;
  count(EV_LOAD_RESPONSES);
  if (hit)
    count(EV_HIT_LOADS);
  if (latency == 6)
    count(EV_SLOW_LOADS);
  if (paired) begin
    if (pair_response[1 - port].exists(r.accepted)) begin
      if (pair_response[1 - port][r.accepted] != cycle)
        fail($sformatf("loads of line %h accepted together in cycle %0d responded in cycles %0d and %0d",
                       hex_line(r.addr[39:6]), r.accepted, pair_response[1 - port][r.accepted], cycle));
      pair_response[1 - port].delete(r.accepted);
    end
    else
      pair_response[port][r.accepted] = cycle;
  end
endfunction

function automatic void observe_store_response();
  store_record s;
  tb_op op;
  string message;
  if (!st_resp_valid)
    return;
  if (store_flight_op.size() == 0) begin
    fail("store response with no store outstanding");
    return;
  end
  op = store_flight_op.pop_front();
  store_head_from = cycle;
  store_head_wait = 0;
  message = model.store_response(st_resp_hit, cycle, s);
  if (message != "")
    fail(message);
  if (op.expected == EXPECT_HIT && !st_resp_hit || op.expected == EXPECT_MISS && st_resp_hit)
    fail($sformatf("store to %h (%s) responded %s", op.addr, op.origin, st_resp_hit ? "hit" : "miss"));
  op.responded = cycle;
  op.hit = st_resp_hit;
  if (!st_resp_hit)
    count(EV_STORE_MISS);
  store_age = 0;
endfunction

function automatic void observe_evict();
  string message;
  if (!evict_valid) begin
    if (evict_offered)
      fail($sformatf("eviction of %h withdrawn before evict_ready", evict_offered_addr));
    evict_offered = 1'b0;
    return;
  end
  if (!evict_offered) begin
    message = model.evict_offer(evict_addr, evict_data, cycle);
    if (message != "")
      fail(message);
    evict_offered = 1'b1;
    evict_offered_addr = evict_addr;
    evict_offered_data = evict_data;
    evict_offer_cycle = cycle;
  end
  else if (evict_addr != evict_offered_addr || evict_data != evict_offered_data)
    fail($sformatf("eviction of %h changed before evict_ready", evict_offered_addr));
  if (!evict_ready)
    return;
  message = model.evict_taken(cycle, fill_valid, fill_addr);
  if (message != "")
    fail(message);
  l2.write(evict_addr[39:6], evict_data);
  evict_log_line.push_back(evict_addr[39:6]);
  evict_log_data.push_back(evict_data);
  evict_log_cycle.push_back(cycle);
  count(EV_EVICT);
  evict_offered = 1'b0;
  take_cycle = -1;
  if (refetch_op != null && refetch_op.evict_taken < 0)
    refetch_op.evict_taken = cycle;
endfunction

// a fill keeps both load ports not ready for four cycles around its write
function automatic void check_ready_rules();
  if (checks_on && ready_early_cycle == cycle - 1 && readies() != ready_early)
    fail($sformatf("a ready output changed within a cycle (%b, then %b): it must come from a register",
                   ready_early, readies()));
  if (pair_ready_cycle == cycle && ld0_req_ready && ld1_req_ready)
    fail("both load ports ready in the cycle after two loads that both needed a line read");
  both_low_run = !ld0_req_ready && !ld1_req_ready ? both_low_run + 1 : 0;
  for (int i = 0; i < gap_deadline.size(); i++) begin
    if (both_low_run > gap_best[i])
      gap_best[i] = both_low_run;
    if (cycle >= gap_deadline[i]) begin
      if (gap_best[i] < 4)
        fail($sformatf("the fill of line %h held the load ports not ready for at most %0d cycles in a row, not four",
                       hex_line(gap_line[i]), gap_best[i]));
      gap_deadline.delete(i);
      gap_best.delete(i);
      gap_line.delete(i);
      i--;
    end
  end
endfunction

// The store port may only close for a full queue, a waiting fill or the open fill port. Ready is
// registered, so the queue is counted before this cycle's request and response.
function automatic void check_store_port();
  bit fill_waited = fill_offer_waiting;
  fill_offer_waiting = fill_valid && !fill_ready;
  up_cycles = clk_state == CLK_UP && rst_n && rst_low_edges == 0 ? up_cycles + 1 : 0;
  if (up_cycles < 2 || fill_waited || fill_ready || st_req_ready)
    return;
  if (store_flight_op.size() <= 3)
    fail($sformatf("st_req_ready low with %0d stores outstanding and no fill waiting",
                   store_flight_op.size()));
endfunction

function automatic void check_progress();
  bit blocked = evict_valid && !evict_ready;
  for (int p = 0; p < 2; p++) begin
    if (load_flight[p].size() != 0 && cycle > load_flight[p][0].accepted + 6) begin
      fail($sformatf("ld%0d load of %h accepted in cycle %0d has no response after 6 cycles",
                     p, load_flight[p][0].addr, load_flight[p][0].accepted));
      void'(load_flight[p].pop_front());
      void'(load_flight_op[p].pop_front());
      void'(load_flight_latency[p].pop_front());
      void'(load_flight_paired[p].pop_front());
    end
    load_driven_age[p] = load_driven[p] != null ? load_driven_age[p] + 1 : 0;
    if (load_driven_age[p] == 200)
      fail($sformatf("ld%0d not ready for 200 cycles", p));
  end
  if (blocked)
    return;
  store_age = store_flight_op.size() != 0 ? store_age + 1 : 0;
  if (store_age == store_bound)
    fail($sformatf("store to %h accepted in cycle %0d has no response after %0d cycles",
                   store_flight_op[0].addr, store_flight_op[0].accepted, store_bound));
  fill_age = fill_active ? fill_age + 1 : 0;
  if (fill_age == fill_bound)
    fail($sformatf("fill of line %h has not ended after %0d cycles", hex_line(fill_current.line), fill_bound));
  store_driven_age = store_driven != null ? store_driven_age + 1 : 0;
  if (store_driven_age == 600)
    fail("st_req_ready low for 600 cycles");
  fill_driven_age = fill_driven != null ? fill_driven_age + 1 : 0;
  if (fill_driven_age == 800)
    fail("fill_ready low for 800 cycles");
endfunction

// The oldest store responds at most STORE_RESPONSE_BOUND cycles after the later of its acceptance and
// the previous response, leaving out cycles in which the L2 holds an offered eviction. This cycle is
// counted before its response is seen.
function automatic void check_store_bound();
  if (store_flight_op.size() == 0 || cycle <= store_head_from || evict_valid && !evict_ready)
    return;
  store_head_wait++;
  if (store_head_wait == STORE_RESPONSE_BOUND + 1)
    fail($sformatf("store to %h accepted in cycle %0d has no response %0d cycles after cycle %0d, above the bound of %0d",
                   store_flight_op[0].addr, store_flight_op[0].accepted, STORE_RESPONSE_BOUND,
                   store_head_from, STORE_RESPONSE_BOUND));
endfunction

function automatic bit [3:0] readies();
  return {ld0_req_ready, ld1_req_ready, st_req_ready, fill_ready};
endfunction

// taken after the edge's register updates and before the inputs change
always @(posedge clk) begin
  #(clk_high_ns / 2.0);
  ready_early = readies();
  ready_early_cycle = cycle;
end

always @(posedge clk) begin
  bit effect;
  cycle++;
  clk_rise_time = $realtime;
  track_clk_reset();
  check_power_up_fill();
  effect = rst_low_edges == 3;
  if (checks_on) begin
    check_quiet();
    check_store_port();
    if (clk_state != CLK_UP)
      check_held_in_reset();
    observe_fill_end();
    if (clk_state == CLK_UP)
      check_store_bound();
    observe_store_accept();
    observe_fill_accept();
    observe_load_accept(0);
    observe_load_accept(1);
    observe_load_pair();
    observe_load_response(0);
    observe_load_response(1);
    observe_store_response();
    observe_evict();
    check_ready_rules();
    if (clk_state == CLK_UP)
      check_progress();
  end
  if (effect) begin
    flush_clk_side();
    checks_on = 1'b1;
    clk_state = CLK_RESET;
  end
  for (int k = 0; k < EV_COUNT; k++)
    history[cycle % HISTORY][k] = events[k];
end
