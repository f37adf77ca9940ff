module l1d_store_queue (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         st_req_valid,
  input  logic         st_req_ready,
  input  logic [39:4]  st_req_addr,
  input  logic [127:0] st_req_data,
  input  logic [15:0]  st_req_be,
  output logic         st_resp_valid,
  output logic         st_resp_hit,
  output logic         room_next,

  output logic         lookup_request,
  output logic [7:0]   lookup_set,
  input  logic         lookup_grant,
  input  logic         lookup_copy,
  input  logic [127:0] tag0_rdata,
  input  logic [127:0] tag1_rdata,
  output logic         lookup_drop_next,

  input  logic         fill_active,
  input  logic [7:0]   fill_set,
  output logic         fill_set_busy,
  output logic         write_busy,
  input  logic         start_allowed,
  input  logic         write_allowed,

  input  logic [3:0]   rd_way_en,
  input  logic         evict_reading,
  input  logic [1:0]   victim_way,
  output logic [7:0]   bank_cmd,
  output logic [7:0]   bank_set,
  output logic [1:0]   bank_way,
  output logic [127:0] bank_data,
  output logic [15:0]  bank_be,
  output logic         hold_next,

  output logic         meta_read,
  output logic         meta_write,
  output logic [7:0]   meta_set,
  output logic [5:0]   meta_wdata,
  input  logic [5:0]   meta_rdata,

  output logic         write_done,
  output logic [33:0]  write_line,

  output logic         ev_store,
  output logic         ev_store_miss
);

  typedef enum logic [1:0] {
    ARRAY_IDLE,
    ARRAY_READ,
    ARRAY_WRITE,
    ARRAY_KEEP
  } array_state_t;

  // entries hold address bits 39:4: tag 35:10, set 9:2, chunk 1:0
  logic [35:0]  entry_addr [4];
  logic [127:0] entry_data [4];
  logic [15:0]  entry_be [4];
  logic [3:0]   entry_looked;
  logic [3:0]   entry_hit;
  logic [1:0]   entry_way [4];

  logic [1:0]   head;
  logic [2:0]   count;
  logic [2:0]   issued;
  logic         accept;
  logic         pop;
  logic         pop_hit;
  logic         pop_miss;
  logic [2:0]   count_next;

  logic [1:0]   lookup_index;
  logic         compare_valid;
  logic [1:0]   compare_index;
  logic         compare_copy;
  logic [127:0] compare_rdata;
  logic [3:0]   compare_match;
  logic         lookup_wait;
  logic [2:0]   starve_count;

  array_state_t array_state;
  array_state_t array_next;
  logic         meta_pending;
  logic [1:0]   data_index;
  logic         collision;
  logic         reading;
  logic         writing;
  logic         keeping;
  logic         advance;
  logic [1:0]   start_index;
  logic         start;
  logic         retry_read;
  logic         write_merge;
  logic         write_kept;
  logic [1:0]   command;
  logic [1:0]   command_index;
  logic [3:0]   fail_count;
  logic [3:0]   fail_next;
  logic         head_dirty;
  logic [3:0]   set_busy;

  // queue
  assign accept = st_req_valid & st_req_ready;
  assign pop_hit = meta_pending;
  assign pop_miss = ~meta_pending & (count != 3'd0) & entry_looked[head] & ~entry_hit[head];
  assign pop = pop_hit | pop_miss;
  assign count_next = count + {2'd0, accept} - {2'd0, pop};
  assign room_next = ~count_next[2];

  always_ff @(posedge clk) begin
    if (accept) begin
      entry_addr[head + count[1:0]] <= st_req_addr;
      entry_data[head + count[1:0]] <= st_req_data;
      entry_be[head + count[1:0]] <= st_req_be;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      count <= '0;
      issued <= '0;
      entry_looked <= '0;
      st_resp_valid <= 1'b0;
      st_resp_hit <= 1'b0;
      ev_store <= 1'b0;
    end else begin
      head <= head + {1'b0, pop};
      count <= count_next;
      issued <= issued + {2'd0, lookup_grant} - {2'd0, pop};
      if (accept) begin
        entry_looked[head + count[1:0]] <= 1'b0;
      end
      if (compare_valid) begin
        entry_looked[compare_index] <= 1'b1;
      end
      st_resp_valid <= pop;
      st_resp_hit <= pop_hit;
      ev_store <= accept;
    end
  end

  assign ev_store_miss = st_resp_valid & ~st_resp_hit;

  // tag lookup, oldest new entry first
  assign lookup_index = head + issued[1:0];
  assign lookup_set = entry_addr[lookup_index][9:2];
  assign lookup_request = (issued != count) & ~(fill_active & (lookup_set == fill_set));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= lookup_grant;
    end
  end

  always_ff @(posedge clk) begin
    compare_index <= lookup_index;
    compare_copy <= lookup_copy;
  end

  assign compare_rdata = compare_copy ? tag1_rdata : tag0_rdata;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      compare_match[w] = compare_rdata[32 * w + 31] & (compare_rdata[32 * w +: 26] == entry_addr[compare_index][35:10]);
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      entry_hit[compare_index] <= |compare_match;
      entry_way[compare_index] <= {compare_match[3] | compare_match[2], compare_match[3] | compare_match[1]};
    end
  end

  // after eight cycles without a free tag copy, port 1 gives up its copy for a cycle
  assign lookup_wait = lookup_request & ~lookup_grant;
  assign lookup_drop_next = lookup_wait & (starve_count == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starve_count <= '0;
    end else if (!lookup_wait) begin
      starve_count <= '0;
    end else if (starve_count != 3'd7) begin
      starve_count <= starve_count + 3'd1;
    end
  end

  // fills wait for looked-up stores to their set
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      set_busy[i] = ({1'b0, 2'(i) - head} < issued) & (entry_addr[i][9:2] == fill_set);
    end
  end

  assign fill_set_busy = |set_busy;

  // array access: read, then merge and write in the next cycle
  assign data_index = head + {1'b0, meta_pending};
  assign collision = rd_way_en[entry_way[data_index]] | (evict_reading & (victim_way == entry_way[data_index]));
  assign reading = array_state == ARRAY_READ;
  assign writing = array_state == ARRAY_WRITE;
  assign keeping = array_state == ARRAY_KEEP;
  assign write_done = writing & ~collision;

  // the next entry may start in the cycle in which the previous one writes
  assign advance = meta_pending | write_done;
  assign start_index = head + {1'b0, advance};
  assign start = ((array_state == ARRAY_IDLE) | write_done) & (count > {2'd0, advance}) & entry_looked[start_index] & entry_hit[start_index] & start_allowed;
  assign retry_read = reading & collision & start_allowed;
  assign write_merge = reading & ~collision;
  assign write_kept = ((writing & collision) | keeping) & write_allowed;

  always_comb begin
    if (start | retry_read) begin
      command = 2'd1;
    end else if (write_merge) begin
      command = 2'd2;
    end else if (write_kept) begin
      command = 2'd3;
    end else begin
      command = 2'd0;
    end
  end

  always_comb begin
    if (start | retry_read) begin
      array_next = ARRAY_READ;
    end else if (write_merge | write_kept) begin
      array_next = ARRAY_WRITE;
    end else if ((writing & collision) | keeping) begin
      array_next = ARRAY_KEEP;
    end else begin
      array_next = ARRAY_IDLE;
    end
  end

  assign write_busy = writing | write_merge | write_kept;

  assign command_index = start ? start_index : data_index;
  assign bank_set = entry_addr[command_index][9:2];
  assign bank_way = entry_way[command_index];
  assign bank_data = entry_data[command_index];
  assign bank_be = entry_be[command_index];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_cmd[2 * b +: 2] = entry_addr[command_index][1:0] == 2'(b) ? command : 2'd0;
    end
  end

  // eight failed tries hold both load ports until the write is done
  always_comb begin
    if (write_done) begin
      fail_next = '0;
    end else if ((reading | writing) & collision & ~fail_count[3]) begin
      fail_next = fail_count + 4'd1;
    end else begin
      fail_next = fail_count;
    end
  end

  assign hold_next = fail_next[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      array_state <= ARRAY_IDLE;
      meta_pending <= 1'b0;
      fail_count <= '0;
    end else begin
      array_state <= array_next;
      meta_pending <= write_done;
      fail_count <= fail_next;
    end
  end

  // dirty bit: read in the write cycle, written in the next if it was clear
  assign write_line = entry_addr[head][35:2];
  assign meta_read = write_done;
  assign meta_set = entry_addr[head][9:2];
  assign head_dirty = meta_rdata[{1'b0, entry_way[head]}];
  assign meta_write = meta_pending & ~head_dirty;
  assign meta_wdata = meta_rdata | {2'd0, 4'd1 << entry_way[head]};

endmodule
