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
  output logic         room_after_pop,

  output logic         lookup_request,
  output logic [7:0]   lookup_set,
  input  logic         lookup_grant,
  input  logic         lookup_copy,
  input  logic [127:0] tag0_rdata,
  input  logic [127:0] tag1_rdata,
  output logic         lookup_drop_next,
  output logic         lookup_starved,

  input  logic         fill_active,
  input  logic [7:0]   fill_set,
  output logic         fill_set_busy,
  output logic         write_busy,
  input  logic         start_allowed_next,
  input  logic         write_allowed_next,

  input  logic [3:0]   rd_way_en,
  input  logic [3:0]   evict_way_en,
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

  localparam logic [1:0] CMD_NONE = 2'd0;
  localparam logic [1:0] CMD_READ = 2'd1;
  localparam logic [1:0] CMD_MERGE = 2'd2;
  localparam logic [1:0] CMD_KEPT = 2'd3;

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
  logic [2:0]   issued_all;
  logic         accept;
  logic         pop;
  logic         pop_hit;
  logic         pop_miss;
  logic [2:0]   count_next;
  logic [2:0]   live_next;

  logic [1:0]   lookup_index;
  logic         compare_valid;
  logic [1:0]   compare_index;
  logic         compare_copy;
  logic [127:0] compare_rdata;
  logic [3:0]   compare_match;
  logic         compare_hit;
  logic [1:0]   compare_way;
  logic         lookup_pending;
  logic         lookup_wait_q;
  logic [2:0]   starve_count;
  logic         lookup_limit;

  array_state_t array_state;
  array_state_t array_next;
  logic         meta_pending;
  logic         collision;
  logic         reading;
  logic         writing;
  logic         keeping;
  logic [1:0]   command;
  logic [3:0]   fail_count;
  logic [3:0]   fail_next;
  logic         head_dirty;
  logic [3:0]   set_busy;

  // the access of the next cycle, prepared from next-cycle state
  logic [1:0]   first_next;
  logic [1:0]   second_next;
  logic [1:0]   command_index_next;
  logic         first_ready_next;
  logic         second_ready_next;
  logic         read_first_next;
  logic         read_second_next;
  logic [1:0]   clear_next;
  logic [1:0]   collide_next;
  logic [3:0]   chunk_next;
  logic [3:0]   chunk_kept_next;
  logic [3:0]   first_way_en;
  logic [7:0]   bank_clear;
  logic [7:0]   bank_collide;
  logic [1:0]   command_clear;
  logic [1:0]   command_collide;
  logic [7:0]   set_clear;
  logic [7:0]   set_kept;
  logic [1:0]   way_clear;
  logic [1:0]   way_kept;

  // queue
  assign accept = st_req_valid & st_req_ready;
  assign pop_hit = meta_pending;
  assign pop_miss = ~meta_pending & (count != 3'd0) & entry_looked[head] & ~entry_hit[head];
  assign pop = pop_hit | pop_miss;
  assign live_next = count - {2'd0, pop};
  assign count_next = live_next + {2'd0, accept};
  assign room_next = ~count_next[2];
  assign room_after_pop = ~live_next[2];

  // The free entry after the queue takes the port's fields whenever the port is ready, so the large
  // write enable does not wait for st_req_valid. Only the count marks the entry as taken.
  always_ff @(posedge clk) begin
    if (st_req_ready) begin
      entry_addr[head + count[1:0]] <= st_req_addr;
      entry_data[head + count[1:0]] <= st_req_data;
      entry_be[head + count[1:0]] <= st_req_be;
    end
  end

  // A lookup grant sets only the compare register. The count of entries sent to the tags follows a
  // cycle later, and the compare in flight is added wherever the count is read.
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
      issued <= issued + {2'd0, compare_valid} - {2'd0, pop};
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

  assign issued_all = issued + {2'd0, compare_valid};

  assign ev_store_miss = st_resp_valid & ~st_resp_hit;

  // tag lookup, oldest new entry first
  assign lookup_index = head + issued_all[1:0];
  assign lookup_set = entry_addr[lookup_index][9:2];
  assign lookup_pending = issued_all != count;
  assign lookup_request = lookup_pending & ~(fill_active & (lookup_set == fill_set));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      lookup_wait_q <= 1'b0;
    end else begin
      compare_valid <= lookup_grant;
      lookup_wait_q <= lookup_pending & ~lookup_grant;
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

  assign compare_hit = |compare_match;
  assign compare_way = {compare_match[3] | compare_match[2], compare_match[3] | compare_match[1]};

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      entry_hit[compare_index] <= compare_hit;
      entry_way[compare_index] <= compare_way;
    end
  end

  // After eight cycles without a lookup, port 1 gives up its copy for a cycle. The count runs on the
  // registered wait, so the drop is decided before this cycle's grant is known. Cycles in which a
  // fill of the entry's set blocks it also count.
  assign lookup_limit = lookup_wait_q & (starve_count >= 3'd6);
  assign lookup_drop_next = lookup_request & lookup_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starve_count <= '0;
    end else if (!lookup_wait_q) begin
      starve_count <= '0;
    end else if (starve_count != 3'd7) begin
      starve_count <= starve_count + 3'd1;
    end
  end

  // A stream of fills to the entry's set can cover every cycle in which port 1's drop frees a copy,
  // so from the drop on the fill port stays closed until the lookup. The flag is set with the drop
  // and cleared by the compare after the grant, so that only registers feed it and it can cross to
  // the fill port in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_starved <= 1'b0;
    end else begin
      lookup_starved <= ~compare_valid & (lookup_starved | lookup_limit);
    end
  end

  // fills wait for looked-up stores to their set
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      set_busy[i] = ({1'b0, 2'(i) - head} < issued_all) & (entry_addr[i][9:2] == fill_set);
    end
  end

  assign fill_set_busy = |set_busy;

  // array access: read, then merge and write in the next cycle
  // The command for the banks is prepared a cycle ahead for both outcomes of the collision check,
  // which is the only late choice. The oldest entry that is not yet written is the first; the next
  // entry may start its read in the cycle in which the first writes. A write that meets a line read
  // writes the kept chunk in the next cycle, which a line stream leaves free, so that outcome has
  // the first entry's set and way, while the other has those of the entry that starts its read.
  assign collision = |((rd_way_en | evict_way_en) & first_way_en);
  assign reading = array_state == ARRAY_READ;
  assign writing = array_state == ARRAY_WRITE;
  assign keeping = array_state == ARRAY_KEEP;
  assign write_done = writing & ~collision;

  assign command = collision ? command_collide : command_clear;

  for (genvar b = 0; b < 4; b++) begin : g_bank_cmd
    assign bank_cmd[2 * b +: 2] = collision ? bank_collide[2 * b +: 2] : bank_clear[2 * b +: 2];
  end

  assign bank_set = collision ? set_kept : set_clear;
  assign bank_way = collision ? way_kept : way_clear;

  // A write that meets a higher-priority access writes the kept chunk in the next cycle. Where the
  // kept write is not allowed then, it waits and writes it later.
  always_comb begin
    if (command == CMD_READ) begin
      array_next = ARRAY_READ;
    end else if ((command == CMD_MERGE) | (command == CMD_KEPT)) begin
      array_next = ARRAY_WRITE;
    end else if ((writing & collision) | keeping) begin
      array_next = ARRAY_KEEP;
    end else begin
      array_next = ARRAY_IDLE;
    end
  end

  assign write_busy = writing | (command == CMD_MERGE) | (command == CMD_KEPT);

  assign first_next = head + {1'b0, pop} + {1'b0, write_done};
  assign second_next = first_next + 2'd1;
  assign command_index_next = array_next == ARRAY_WRITE ? second_next : first_next;
  // An entry whose compare is in this cycle starts a cycle later, so the tag copies' outputs do not
  // reach the command registers.
  assign first_ready_next = (live_next > {2'd0, write_done}) & entry_looked[first_next] & entry_hit[first_next];
  assign second_ready_next = (live_next > 3'd1) & entry_looked[second_next] & entry_hit[second_next];
  assign read_first_next = first_ready_next & start_allowed_next;
  assign read_second_next = second_ready_next & start_allowed_next;

  always_comb begin
    case (array_next)
      ARRAY_IDLE: begin
        clear_next = read_first_next ? CMD_READ : CMD_NONE;
        collide_next = clear_next;
      end
      ARRAY_READ: begin
        clear_next = CMD_MERGE;
        collide_next = start_allowed_next ? CMD_READ : CMD_NONE;
      end
      ARRAY_WRITE: begin
        clear_next = read_second_next ? CMD_READ : CMD_NONE;
        collide_next = write_allowed_next ? CMD_KEPT : CMD_NONE;
      end
      default: begin
        clear_next = write_allowed_next ? CMD_KEPT : CMD_NONE;
        collide_next = clear_next;
      end
    endcase
  end

  assign chunk_next = 4'b0001 << entry_addr[command_index_next][1:0];
  assign chunk_kept_next = 4'b0001 << entry_addr[first_next][1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      array_state <= ARRAY_IDLE;
      meta_pending <= 1'b0;
      fail_count <= '0;
      command_clear <= CMD_NONE;
      command_collide <= CMD_NONE;
      bank_clear <= '0;
      bank_collide <= '0;
    end else begin
      array_state <= array_next;
      meta_pending <= write_done;
      fail_count <= fail_next;
      command_clear <= clear_next;
      command_collide <= collide_next;
      for (int b = 0; b < 4; b++) begin
        bank_clear[2 * b +: 2] <= chunk_next[b] ? clear_next : CMD_NONE;
        bank_collide[2 * b +: 2] <= chunk_kept_next[b] ? collide_next : CMD_NONE;
      end
    end
  end

  always_ff @(posedge clk) begin
    first_way_en <= 4'b0001 << entry_way[first_next];
    set_clear <= entry_addr[command_index_next][9:2];
    way_clear <= entry_way[command_index_next];
    set_kept <= entry_addr[first_next][9:2];
    way_kept <= entry_way[first_next];
    bank_data <= entry_data[command_index_next];
    bank_be <= entry_be[command_index_next];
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

  // dirty bit: read in the write cycle, written in the next if it was clear
  assign write_line = entry_addr[head][35:2];
  assign meta_read = write_done;
  assign meta_set = entry_addr[head][9:2];
  assign head_dirty = meta_rdata[{1'b0, entry_way[head]}];
  assign meta_write = meta_pending & ~head_dirty;
  assign meta_wdata = meta_rdata | {2'd0, 4'd1 << entry_way[head]};

endmodule
