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

// the L2 reads the line when it raises fill_valid and holds it until taken
function automatic void drive_fill();
  if (fill_driven == null && fill_waiting.size() != 0)
    if (may_present(fill_waiting[0], fill_chance)) begin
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
  while (control_waiting.size() != 0 && control_waiting[0].at <= cycle + 1) begin
    tb_op op = control_waiting.pop_front();
    evict_mode = EVICT_LEVEL;
    evict_level = op.value[0];
    op.accepted = cycle + 1;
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
  scan_in = 6'(rng.next());
  drive_load(0);
  drive_load(1);
  drive_store();
  drive_fill();
  drive_evict_ready();
end
