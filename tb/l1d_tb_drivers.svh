typedef enum int {EVICT_ALWAYS, EVICT_RANDOM, EVICT_LEVEL} evict_mode_e;

int           load_chance [2] = '{100, 100};
int           store_chance = 100;
int           fill_chance = 100;
evict_mode_e  evict_mode = EVICT_ALWAYS;
bit           evict_level = 1'b1;
int           evict_ready_chance = 70;
int           evict_hold_per_mille = 3;
int           evict_hold = 0;
bit [511:0]   fill_driven_data;
tb_op         control_waiting [$];

// the L2's own answer to each offered eviction, when either mode is on
int           evict_hold_cycles = 0;
bit           refetch_on = 1'b0;
int           refetch_lead = 0;
longint       take_cycle = -1;
longint       refetch_cycle = -1;
bit [39:0]    refetch_addr;
tb_op         refetch_op;
tb_op         refetch_ops [$];
bit           l2_random = 1'b0;
bit           refetch_optional = 1'b0;
longint       refetches_skipped = 0;

function automatic bit may_present(tb_op op, int chance);
  if (op.at > cycle + 1)
    return 1'b0;
  return op.exact || rng.chance(chance);
endfunction

// idle request inputs carry random values, so that nothing may depend on them
function automatic void drive_load(int port);
  tb_op op;
  bit valid = 1'b1;
  if (load_driven[port] == null && load_waiting[port].size() != 0)
    if (may_present(load_waiting[port][0], load_chance[port]))
      load_driven[port] = load_waiting[port].pop_front();
  op = load_driven[port];
  if (op == null) begin
    op = new(port == 0 ? OP_LOAD0 : OP_LOAD1, 0);
    op.addr = 40'(rng.next());
    valid = 1'b0;
  end
  if (port == 0) begin
    ld0_req_valid = valid;
    ld0_req_addr = op.addr;
  end
  else begin
    ld1_req_valid = valid;
    ld1_req_addr = op.addr;
  end
endfunction

function automatic void drive_store();
  if (store_driven == null && store_waiting.size() != 0)
    if (may_present(store_waiting[0], store_chance))
      store_driven = store_waiting.pop_front();
  st_req_valid = store_driven != null;
  if (store_driven != null) begin
    st_req_addr = store_driven.addr;
    st_req_data = store_driven.data;
    st_req_be = store_driven.enables;
  end
  else begin
    st_req_addr = 40'(rng.next());
    st_req_data = rng.wide128();
    st_req_be = 16'(rng.next());
  end
endfunction

function automatic bit l2_answers_evictions();
  return evict_hold_cycles != 0 || refetch_on || l2_random;
endfunction

// The take is planned from the cycle in which the eviction was first seen, and a refetch rises
// refetch_lead cycles before it, which the cache cannot accept until the evicting fill has ended.
function automatic void plan_eviction();
  if (!l2_answers_evictions() || !evict_offered || take_cycle >= 0)
    return;
  if (l2_random) begin
    evict_hold_cycles = rng.range(1, 60);
    refetch_on = rng.chance(70);
    refetch_lead = rng.range(-3, 8);
  end
  take_cycle = evict_offer_cycle + evict_hold_cycles;
  if (take_cycle < cycle + 1)
    take_cycle = cycle + 1;
  if (!refetch_on)
    return;
  if (take_cycle < cycle + 1 + refetch_lead)
    take_cycle = cycle + 1 + refetch_lead;
  refetch_cycle = take_cycle - refetch_lead;
  refetch_addr = evict_offered_addr;
  refetch_optional = l2_random;
  refetch_op = null;
endfunction

function automatic void apply_controls();
  while (control_waiting.size() != 0 && control_waiting[0].at <= cycle + 1) begin
    tb_op op = control_waiting.pop_front();
    case (op.kind)
      OP_EVICT_HOLD: evict_hold_cycles = int'(op.value);
      OP_REFETCH: begin
        refetch_on = op.check_value;
        refetch_lead = int'(op.value);
      end
      default: begin
        evict_mode = EVICT_LEVEL;
        evict_level = op.value[0];
      end
    endcase
    op.accepted = cycle + 1;
  end
endfunction

function automatic string refetch_name(int lead);
  string cycles = "cycles";
  if (lead == 1 || lead == -1)
    cycles = "cycle";
  if (lead < 0)
    return $sformatf("refetch %0d %s after the take", -lead, cycles);
  return $sformatf("refetch %0d %s before the take", lead, cycles);
endfunction

// a refetch is a fill like any other, but it needs the port to itself at its cycle
function automatic void raise_refetch();
  tb_op op;
  if (refetch_cycle < 0 || refetch_cycle > cycle + 1)
    return;
  refetch_cycle = -1;
  if (fill_driven != null) begin
    if (refetch_optional)
      refetches_skipped++;
    else
      fail($sformatf("the L2 could not raise its refetch of %h, because the fill of %h is still offered",
                     refetch_addr, fill_driven.addr));
    return;
  end
  op = new(OP_FILL, cycle + 1, refetch_addr);
  op.exact = 1'b1;
  op.expected = refetch_lead >= 0 ? EXPECT_DISCARD : EXPECT_INSTALL;
  op.origin = refetch_name(refetch_lead);
  op.evict_taken = refetch_lead < 0 && evict_log_cycle.size() != 0 ? evict_log_cycle[$] : -1;
  fill_driven = op;
  fill_driven_data = l2.read(refetch_addr[39:6]);
  refetch_op = op;
  refetch_ops.push_back(op);
endfunction

// The L2 reads the line when it raises fill_valid and holds it until taken. In the random phase it
// offers nothing new while a fill is in progress, so that the port is free for the refetch.
function automatic void drive_fill();
  bit refetch_first;
  refetch_first = l2_random && (fill_active || refetch_cycle >= 0);
  raise_refetch();
  // refetch_first stays out of the first test, which Verilator 5.046 got wrong with it joined
  if (fill_driven == null && fill_waiting.size() != 0)
    if (!refetch_first && may_present(fill_waiting[0], fill_chance)) begin
      fill_driven = fill_waiting.pop_front();
      fill_driven_data = l2.read(fill_driven.addr[39:6]);
    end
  fill_valid = fill_driven != null;
  if (fill_driven != null) begin
    fill_addr = fill_driven.addr;
    fill_data = fill_driven_data;
  end
  else begin
    fill_addr = 40'(rng.next());
    fill_data = {rng.wide128(), rng.wide128(), rng.wide128(), rng.wide128()};
  end
endfunction

function automatic void drive_evict_ready();
  if (take_cycle >= 0) begin
    evict_ready = cycle + 1 >= take_cycle;
    return;
  end
  if (l2_answers_evictions()) begin
    evict_ready = 1'b0;
    return;
  end
  case (evict_mode)
    EVICT_ALWAYS: evict_ready = 1'b1;
    EVICT_LEVEL: evict_ready = evict_level;
    default: begin
      if (evict_hold == 0 && rng.below(1000) < evict_hold_per_mille)
        evict_hold = rng.range(20, 300);
      if (evict_hold != 0) begin
        evict_hold--;
        evict_ready = 1'b0;
      end
      else
        evict_ready = rng.chance(evict_ready_chance);
    end
  endcase
endfunction

always @(negedge clk) begin
  apply_controls();
  plan_eviction();
  scan_in = 6'(rng.next());
  drive_load(0);
  drive_load(1);
  drive_store();
  drive_fill();
  drive_evict_ready();
end
