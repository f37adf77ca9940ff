module l1d_fill_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         up_next,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [39:6]  fill_addr,
  input  logic [511:0] fill_data,
  output logic         st_req_ready,
  input  logic         store_room_next,
  input  logic         store_room_after_pop,

  input  logic         store_set_busy,
  input  logic         store_write_busy,
  input  logic         store_lookup_starved,
  output logic         accepted,
  output logic         fill_active,
  output logic [7:0]   fill_set,
  output logic         store_start_allowed_next,
  output logic         store_write_allowed_next,

  output logic         tag_read,
  output logic         tag_write,
  output logic [127:0] tag_word,
  output logic [5:0]   meta_word,
  input  logic [127:0] tag0_rdata,
  input  logic [5:0]   meta_rdata,

  input  logic [3:0]   rd_way_en,
  output logic         bank_fill_load,
  output logic [511:0] bank_fill_data,
  output logic         bank_fill_write,
  output logic         bank_evict_read,
  output logic [1:0]   victim_way,
  output logic [3:0]   evict_way_en,
  input  logic [511:0] bank_evict_data,

  output logic         evict_valid,
  input  logic         evict_ready,
  output logic [39:0]  evict_addr,
  output logic [511:0] evict_data,

  output logic         read_next,
  output logic         window_next,
  output logic         hold_next,
  output logic         victim_drop,
  output logic [33:0]  victim_line,

  output logic         ev_fill,
  output logic         ev_evict,
  output logic         ev_discard
);

  typedef enum logic [4:0] {
    FILL_IDLE,
    FILL_WAIT,
    FILL_READ,
    FILL_CAPTURE,
    FILL_COMPARE,
    FILL_DISCARD,
    EVICT_ISSUE,
    EVICT_READ,
    EVICT_DATA,
    EVICT_LOAD,
    EVICT_OFFER,
    WRITE_LOAD,
    WRITE_HOLD1,
    WRITE_HOLD2,
    WRITE_HOLD3,
    WRITE_LINE
  } fill_state_t;

  fill_state_t  state;
  fill_state_t  state_next;
  logic         accept;
  logic         fill_open;
  logic         fill_turn;
  logic         fill_waiting;
  logic         finishing;
  logic         end_held;
  logic         port_taken;
  logic         port_load;
  logic         port_clk;
  logic [33:0]  port_line;
  logic [511:0] buffer;
  logic [33:0]  line;
  logic         go;
  logic         idle_next;
  logic         open_next;

  logic [5:0]   meta_held;
  logic [3:0]   way_valid;
  logic [3:0]   way_same;
  logic         present;
  logic         stale_offer;
  logic         stale_fill;
  logic         discard;
  logic [1:0]   victim;
  logic         victim_all_valid;
  logic [25:0]  victim_tag;
  logic         victim_evict;
  logic         victim_replaced;
  logic         evict_collision;
  logic [3:0]   evict_fail;
  logic [3:0]   evict_fail_next;
  logic [33:0]  evict_line;
  logic [511:0] evict_buffer;
  logic [39:0]  evict_line_out;
  logic         evict_load;
  logic         evict_taken;
  logic         evict_valid_next;
  logic [3:0]   evict_shown;

  // fill port and buffer
  // The port's registers stand at the east edge and keep to themselves: the ready, the port's own
  // record of an acceptance and the buffer, which loads while the port is open and holds from the
  // acceptance on. The rest of the block takes a second registered acceptance and a second copy of
  // the line, because the port is a cycle's wire away from the tag copies.
  assign accept = fill_valid & fill_ready;
  assign port_load = fill_open & ~port_taken;

  // the buffer's clock is gated, so that fill_data and fill_addr meet no load select on their way in
  l1d_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_line <= fill_addr;
    buffer <= fill_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      port_taken <= 1'b0;
    end else begin
      accepted <= accept;
      port_taken <= accept;
    end
  end

  always_ff @(posedge clk) begin
    line <= port_line;
  end

  // A fill that is offered while the L2 takes the eviction of its line was read before that
  // eviction, so it carries the older copy. It is marked here and discarded once it is taken. The
  // mark lasts as long as the offer, which a reset of the clk side does not end, so the reset does
  // not clear it: the offer ends at its acceptance or when fill_valid falls.
  always_ff @(posedge clk) begin
    if (!fill_valid) begin
      stale_offer <= 1'b0;
    end else if (accept) begin
      stale_offer <= 1'b0;
    end else if (evict_valid & evict_ready & (fill_addr[39:6] == evict_line_out[39:6])) begin
      stale_offer <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_fill <= 1'b0;
    end else if (accept) begin
      stale_fill <= stale_offer;
    end
  end

  assign bank_fill_data = buffer;

  assign fill_active = state != FILL_IDLE;
  assign fill_set = line[7:0];

  // step 1 waits for stores to the set, then for the store's use of the 256x32
  assign go = (state == FILL_WAIT) & ~store_set_busy & ~store_write_busy;

  // Store starts and kept writes are allowed a cycle ahead, so the store queue can prepare its bank
  // command. In the wait the set check is a cycle old, which lets at most one more store start and
  // never one to the fill's set, since that one would be looked up and keep the fill waiting. They
  // are decoded from the present state, off the tag compare.
  assign store_start_allowed_next = ~((((state == FILL_IDLE) & accepted) | ((state == FILL_WAIT) & store_write_busy)) & ~store_set_busy) & (state != WRITE_LOAD) & (state != WRITE_HOLD1) & (state != WRITE_HOLD2);
  assign store_write_allowed_next = (state != WRITE_HOLD1) & (state != WRITE_HOLD2);

  // victim choice from tag copy 0 and the 256x32 word
  // Both words are registered as they leave the macros and compared in the next cycle, which keeps
  // the fill's compare off the tag copy's output. Nothing else changes the set in between.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_valid[w] = tag_word[32 * w + 31];
      way_same[w] = way_valid[w] & (tag_word[32 * w +: 26] == line[33:8]);
    end
  end

  assign present = |way_same;
  assign discard = present | stale_fill;
  assign victim_all_valid = &way_valid;

  always_comb begin
    if (!way_valid[0]) begin
      victim = 2'd0;
    end else if (!way_valid[1]) begin
      victim = 2'd1;
    end else if (!way_valid[2]) begin
      victim = 2'd2;
    end else if (!way_valid[3]) begin
      victim = 2'd3;
    end else begin
      victim = meta_held[5:4];
    end
  end

  assign victim_tag = tag_word[32 * victim +: 26];
  assign victim_evict = victim_all_valid & meta_held[{1'b0, victim}];

  always_ff @(posedge clk) begin
    if (state == FILL_CAPTURE) begin
      tag_word <= tag0_rdata;
      meta_held <= meta_rdata;
    end else if (state == FILL_COMPARE) begin
      victim_way <= victim;
      victim_replaced <= victim_all_valid;
      evict_line <= {victim_tag, line[7:0]};
      for (int w = 0; w < 4; w++) begin
        if (victim == 2'(w)) begin
          tag_word[32 * w +: 32] <= {1'b1, 5'd0, line[33:8]};
        end
      end
      meta_word <= {victim + 2'd1, meta_held[3:0] & ~(4'd1 << victim)};
    end
  end

  assign victim_line = evict_line;

  // eviction
  // The evict read is held on for as long as the state waits for it, so it leaves a register. The
  // bank reads once more in the cycle after a successful read, the same set and way.
  assign evict_collision = rd_way_en[victim_way];

  always_comb begin
    if ((state == EVICT_READ) & evict_collision & ~evict_fail[3]) begin
      evict_fail_next = evict_fail + 4'd1;
    end else if ((state == EVICT_READ) & ~evict_collision) begin
      evict_fail_next = '0;
    end else begin
      evict_fail_next = evict_fail;
    end
  end

  assign hold_next = evict_fail_next[3];

  // evict buffer and port
  // The line and address are held in registers near the banks, and the port shows them through one
  // AND with the valid register. Clearing the held line on the handshake instead would take
  // evict_ready to 552 registers across the block in the same cycle.
  always_ff @(posedge clk) begin
    if (evict_load) begin
      evict_buffer <= bank_evict_data;
      evict_line_out <= {evict_line, 6'd0};
    end
  end

  // each bank's chunk has its own copy of the valid register, so the select of its ANDs stays short
  assign evict_valid_next = evict_load | (evict_valid & ~evict_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_valid <= 1'b0;
      evict_shown <= '0;
      evict_taken <= 1'b0;
    end else begin
      evict_valid <= evict_valid_next;
      evict_shown <= {4{evict_valid_next}};
      evict_taken <= evict_valid & evict_ready;
    end
  end

  assign evict_addr = {40{evict_valid}} & evict_line_out;

  for (genvar b = 0; b < 4; b++) begin : g_evict_chunk
    assign evict_data[128 * b +: 128] = {128{evict_shown[b]}} & evict_buffer[128 * b +: 128];
  end

  assign read_next = go;
  assign window_next = (state == WRITE_LOAD) | (state == WRITE_HOLD1) | (state == WRITE_HOLD2) | (state == WRITE_HOLD3);

  always_comb begin
    state_next = state;
    case (state)
      FILL_IDLE: begin
        if (accepted) begin
          state_next = FILL_WAIT;
        end
      end
      FILL_WAIT: begin
        if (go) begin
          state_next = FILL_READ;
        end
      end
      FILL_READ: begin
        state_next = FILL_CAPTURE;
      end
      FILL_CAPTURE: begin
        state_next = FILL_COMPARE;
      end
      FILL_COMPARE: begin
        if (discard) begin
          state_next = FILL_DISCARD;
        end else if (victim_evict) begin
          state_next = EVICT_ISSUE;
        end else begin
          state_next = WRITE_LOAD;
        end
      end
      EVICT_ISSUE: begin
        state_next = EVICT_READ;
      end
      EVICT_READ: begin
        if (!evict_collision) begin
          state_next = EVICT_DATA;
        end
      end
      EVICT_DATA: begin
        state_next = EVICT_LOAD;
      end
      EVICT_LOAD: begin
        state_next = EVICT_OFFER;
      end
      EVICT_OFFER: begin
        if (evict_taken) begin
          state_next = WRITE_LOAD;
        end
      end
      WRITE_LOAD: begin
        state_next = WRITE_HOLD1;
      end
      WRITE_HOLD1: begin
        state_next = WRITE_HOLD2;
      end
      WRITE_HOLD2: begin
        state_next = WRITE_HOLD3;
      end
      WRITE_HOLD3: begin
        state_next = WRITE_LINE;
      end
      default: begin
        state_next = FILL_IDLE;
      end
    endcase
  end

  // The fill port opens in the cycle after a fill ends, so the end shows at the port, and
  // otherwise only for a fill that was offered and not taken in the last cycle, so the store port
  // keeps its full rate while no fill waits. The offer is registered at the port, so the store's
  // ready never waits for the late fill_valid. While both ports have work they take turns: a port
  // that was open in this cycle yields the next one. In a cycle in which the fill port is open no
  // store is accepted, and the room after the pop is the room. The turn is a copy of fill_ready
  // for the logic here, so that the port's own register stays at the port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_waiting <= 1'b0;
    end else begin
      fill_waiting <= fill_valid & ~fill_ready;
    end
  end

  assign finishing = (state == FILL_DISCARD) | (state == WRITE_LINE);
  assign idle_next = ((state == FILL_IDLE) & ~accepted) | (state == FILL_DISCARD) | (state == WRITE_LINE);
  assign open_next = up_next & idle_next & (fill_waiting | finishing | end_held) & ~(store_room_after_pop & fill_turn) & ~store_lookup_starved;

  // The port stays closed while a store waits too long for its tag lookup. A fill that ends in that
  // time opens the port once the store has looked up, so that the end still shows at the port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_held <= 1'b0;
    end else begin
      end_held <= (end_held | finishing) & ~open_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready <= 1'b0;
      fill_open <= 1'b0;
      fill_turn <= 1'b0;
      st_req_ready <= 1'b0;
    end else begin
      fill_ready <= open_next & ~accept;
      fill_open <= open_next;
      fill_turn <= open_next;
      st_req_ready <= up_next & store_room_next & ~open_next;
    end
  end

  // commands to the arrays and tags, decoded a cycle ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FILL_IDLE;
      evict_fail <= '0;
      tag_read <= 1'b0;
      tag_write <= 1'b0;
      bank_fill_load <= 1'b0;
      bank_fill_write <= 1'b0;
      bank_evict_read <= 1'b0;
      evict_way_en <= '0;
      evict_load <= 1'b0;
      victim_drop <= 1'b0;
      ev_discard <= 1'b0;
    end else begin
      state <= state_next;
      evict_fail <= evict_fail_next;
      tag_read <= state_next == FILL_READ;
      tag_write <= state_next == WRITE_LINE;
      bank_fill_load <= state_next == WRITE_LOAD;
      bank_fill_write <= state_next == WRITE_HOLD3;
      bank_evict_read <= (state_next == EVICT_ISSUE) | (state_next == EVICT_READ);
      evict_way_en <= {4{bank_evict_read}} & (4'b0001 << victim_way);
      evict_load <= state_next == EVICT_LOAD;
      victim_drop <= (state_next == WRITE_LINE) & victim_replaced;
      ev_discard <= (state == FILL_COMPARE) & discard;
    end
  end

  assign ev_fill = tag_write;
  assign ev_evict = evict_taken;

endmodule
