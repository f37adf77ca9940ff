module l1d_fill_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         up_next,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [39:6]  fill_addr,
  input  logic [511:0] fill_data,
  output logic         st_req_ready,
  input  logic         store_room_next,

  input  logic         store_set_busy,
  input  logic         store_write_busy,
  output logic         fill_active,
  output logic [7:0]   fill_set,
  output logic         store_start_allowed,
  output logic         store_write_allowed,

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
  output logic         evict_reading,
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

  typedef enum logic [3:0] {
    FILL_IDLE,
    FILL_WAIT,
    FILL_READ,
    FILL_COMPARE,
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
  logic [33:0]  line;
  logic [511:0] buffer;
  logic         go;
  logic         turn;
  logic         fill_idle_next;

  logic [3:0]   way_valid;
  logic [3:0]   way_same;
  logic         present;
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

  // fill buffer, loaded in every cycle in which the port is ready
  always_ff @(posedge clk) begin
    if (fill_ready) begin
      line <= fill_addr;
      buffer <= fill_data;
    end
  end

  assign fill_active = state != FILL_IDLE;
  assign fill_set = line[7:0];

  // step 1 waits for stores to the set, then for the store's use of the 256x32
  assign go = (state == FILL_WAIT) & ~store_set_busy & ~store_write_busy;
  assign store_start_allowed = ~((state == FILL_WAIT) & ~store_set_busy) & (state != WRITE_HOLD1) & (state != WRITE_HOLD2) & (state != WRITE_HOLD3);
  assign store_write_allowed = (state != WRITE_HOLD2) & (state != WRITE_HOLD3);

  assign tag_read = state == FILL_READ;
  assign tag_write = state == WRITE_LINE;

  // victim choice from tag copy 0 and the 256x32 word
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_valid[w] = tag0_rdata[32 * w + 31];
      way_same[w] = way_valid[w] & (tag0_rdata[32 * w +: 26] == line[33:8]);
    end
  end

  assign present = |way_same;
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
      victim = meta_rdata[5:4];
    end
  end

  assign victim_tag = tag0_rdata[32 * victim +: 26];
  assign victim_evict = victim_all_valid & meta_rdata[{1'b0, victim}];

  always_ff @(posedge clk) begin
    if (state == FILL_COMPARE) begin
      victim_way <= victim;
      victim_replaced <= victim_all_valid;
      evict_line <= {victim_tag, line[7:0]};
      for (int w = 0; w < 4; w++) begin
        tag_word[32 * w +: 32] <= victim == 2'(w) ? {1'b1, 5'd0, line[33:8]} : tag0_rdata[32 * w +: 32];
      end
      meta_word <= {victim + 2'd1, meta_rdata[3:0] & ~(4'd1 << victim)};
    end
  end

  assign victim_drop = tag_write & victim_replaced;
  assign victim_line = evict_line;

  // eviction
  assign evict_reading = state == EVICT_READ;
  assign evict_collision = rd_way_en[victim_way];
  assign bank_evict_read = (state == EVICT_ISSUE) | (evict_reading & evict_collision);

  always_comb begin
    if (evict_reading & evict_collision & ~evict_fail[3]) begin
      evict_fail_next = evict_fail + 4'd1;
    end else if (evict_reading & ~evict_collision) begin
      evict_fail_next = '0;
    end else begin
      evict_fail_next = evict_fail;
    end
  end

  assign hold_next = evict_fail_next[3];

  always_ff @(posedge clk) begin
    if (state == EVICT_LOAD) begin
      evict_buffer <= bank_evict_data;
    end
  end

  assign evict_valid = state == EVICT_OFFER;
  assign evict_addr = {40{evict_valid}} & {evict_line, 6'd0};
  assign evict_data = {512{evict_valid}} & evict_buffer;

  // line write
  assign bank_fill_load = state == WRITE_LOAD;
  assign bank_fill_data = buffer;
  assign bank_fill_write = state == WRITE_HOLD3;

  assign read_next = go;
  assign window_next = (state == WRITE_LOAD) | (state == WRITE_HOLD1) | (state == WRITE_HOLD2) | (state == WRITE_HOLD3);

  always_comb begin
    state_next = state;
    case (state)
      FILL_IDLE: begin
        if (fill_valid & fill_ready) begin
          state_next = FILL_WAIT;
        end
      end
      FILL_WAIT: begin
        if (go) begin
          state_next = FILL_READ;
        end
      end
      FILL_READ: begin
        state_next = FILL_COMPARE;
      end
      FILL_COMPARE: begin
        if (present) begin
          state_next = FILL_IDLE;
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
        if (evict_ready) begin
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

  // store and fill ports take turns when both have room
  assign fill_idle_next = state_next == FILL_IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FILL_IDLE;
      evict_fail <= '0;
      fill_ready <= 1'b0;
      st_req_ready <= 1'b0;
      turn <= 1'b0;
      ev_evict <= 1'b0;
      ev_discard <= 1'b0;
    end else begin
      state <= state_next;
      evict_fail <= evict_fail_next;
      fill_ready <= up_next & fill_idle_next & ~(store_room_next & ~turn);
      st_req_ready <= up_next & store_room_next & ~(fill_idle_next & turn);
      if (up_next & fill_idle_next & store_room_next) begin
        turn <= ~turn;
      end
      ev_evict <= evict_valid & evict_ready;
      ev_discard <= (state == FILL_COMPARE) & present;
    end
  end

  assign ev_fill = tag_write;

endmodule
