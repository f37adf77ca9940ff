module l1d_load_ctrl #(
  parameter int LB_ENTRIES = 16
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          ld0_req_valid,
  output logic                          ld0_req_ready,
  input  logic [39:0]                   ld0_req_addr,
  input  logic                          ld1_req_valid,
  output logic                          ld1_req_ready,
  input  logic [39:0]                   ld1_req_addr,

  input  logic                          up_next,
  input  logic                          fill_read_next,
  input  logic                          lookup_drop_next,
  input  logic                          fill_window_next,
  input  logic                          hold_next,

  output logic                          load0_accept,
  output logic                          load1_accept,
  input  logic                          buffer0_hit,
  input  logic [LB_ENTRIES-1:0]         buffer0_match,
  input  logic                          buffer1_hit,
  input  logic [LB_ENTRIES-1:0]         buffer1_match,
  input  logic                          alloc0_ready,
  input  logic [$clog2(LB_ENTRIES)-1:0] alloc0_entry,
  input  logic                          alloc1_ready,
  input  logic [$clog2(LB_ENTRIES)-1:0] alloc1_entry,
  output logic                          pending0,
  output logic [$clog2(LB_ENTRIES)-1:0] pending0_entry,
  output logic [33:0]                   pending0_line,
  output logic                          pending0_hit,
  output logic                          pending1,
  output logic [$clog2(LB_ENTRIES)-1:0] pending1_entry,
  output logic [33:0]                   pending1_line,
  output logic                          pending1_hit,
  output logic [LB_ENTRIES-1:0]         read0_match,
  input  logic                          read0_hit,
  input  logic                          read0_live,
  output logic [LB_ENTRIES-1:0]         read1_match,
  input  logic                          read1_hit,
  input  logic                          read1_live,
  input  logic                          line_accept,

  output logic                          tag0_needed,
  output logic                          tag1_needed,
  input  logic [127:0]                  tag0_rdata,
  input  logic [127:0]                  tag1_rdata,

  output logic [7:0]                    rd_set,
  output logic                          rd_alloc,
  output logic [$clog2(LB_ENTRIES)-1:0] rd_entry,
  output logic [3:0]                    rd_way_en,
  output logic [3:0]                    out0_en,
  output logic                          out0_slice,
  output logic [$clog2(LB_ENTRIES)-1:0] out0_entry,
  output logic [3:0]                    out1_en,
  output logic                          out1_slice,
  output logic [$clog2(LB_ENTRIES)-1:0] out1_entry,

  output logic                          take0,
  output logic                          take0_hit,
  output logic [4:0]                    take0_offset,
  output logic                          take1,
  output logic                          take1_hit,
  output logic [4:0]                    take1_offset,

  output logic                          ev_load0,
  output logic                          ev_load1,
  output logic [1:0]                    ev_lb_hit,
  output logic                          ev_arb_wait,
  output logic                          ev_line_read
);

  localparam int INDEX_BITS = $clog2(LB_ENTRIES);

  logic                  same_line;
  logic                  repeat0;
  logic                  repeat1;
  logic                  owner0;
  logic                  owner1;
  logic                  owner1_missed;
  logic                  wait1_port0_hit;
  logic                  wait1_port0_miss;
  logic                  ready0_base;
  logic                  ready1_base;
  logic                  read_owed;
  logic                  wait0;
  logic                  wait1;
  logic                  alloc0;
  logic                  alloc1;
  logic                  ready0_next;
  logic                  ready1_next;

  // cycle 1 registers
  logic [1:0]            s1_valid;
  logic [1:0]            s1_owner;
  logic                  s1_sharer;
  logic [1:0]            s1_buffer;
  logic [1:0]            s1_wait;
  logic [1:0]            s1_alloc;
  logic [25:0]           s1_tag [2];
  logic [7:0]            s1_set [2];
  logic [5:0]            s1_offset [2];
  logic [LB_ENTRIES-1:0] s1_buffer_match [2];
  logic [INDEX_BITS-1:0] s1_alloc_entry [2];

  logic [3:0]            way_match0;
  logic [3:0]            way_match1;
  logic                  tag_hit0;
  logic                  tag_hit1;
  logic                  hit0;
  logic                  hit1;
  logic                  win_new0;
  logic                  win_new1;
  logic [3:0]            way_enable_next;

  // loads waiting one cycle for the arrays
  logic [1:0]            wait_valid;
  logic [3:0]            wait_match [2];
  logic [7:0]            wait_set [2];
  logic [5:0]            wait_offset [2];
  logic [1:0]            wait_alloc;
  logic [INDEX_BITS-1:0] wait_alloc_entry [2];
  logic [INDEX_BITS-1:0] s1_entry [2];

  // cycle 2 registers
  logic [1:0]            s2_valid;
  logic [1:0]            s2_hit;
  logic [1:0]            s2_slice;
  logic [INDEX_BITS-1:0] s2_entry [2];
  logic [5:0]            s2_offset [2];

  // cycle 0: owners, sharer and readiness
  assign load0_accept = ld0_req_valid & ld0_req_ready;
  assign load1_accept = ld1_req_valid & ld1_req_ready;
  assign same_line = ~|(ld0_req_addr[39:6] ^ ld1_req_addr[39:6]);

  // The buffer hits come last in cycle 0, so every function of them below is written as a choice
  // between its values for a hit and a miss, made from the other inputs beforehand.
  assign owner1_missed = load1_accept & ~(load0_accept & same_line);
  assign owner0 = buffer0_hit ? 1'b0 : load0_accept;
  assign owner1 = buffer1_hit ? 1'b0 : owner1_missed;

  // the tag copy select cannot wait for the full buffer match. A port gives up its copy only for a load
  // to the line of its last load, whose entry is known live, in a cycle without a store or fill
  assign repeat0 = (s1_buffer[0] | s1_alloc[0]) & read0_live & ~line_accept & ~|(ld0_req_addr[39:6] ^ {s1_tag[0], s1_set[0]});
  assign repeat1 = (s1_buffer[1] | s1_alloc[1]) & read1_live & ~line_accept & ~|(ld1_req_addr[39:6] ^ {s1_tag[1], s1_set[1]});
  assign tag0_needed = load0_accept & ~repeat0;
  assign tag1_needed = load1_accept & ~repeat1;

  assign alloc0 = buffer0_hit ? 1'b0 : load0_accept & alloc0_ready;
  assign alloc1 = buffer1_hit ? 1'b0 : owner1_missed & alloc1_ready;

  // a load accepted last cycle still owes a read, and a new owner waits behind it
  assign read_owed = |s1_wait;
  assign wait0 = buffer0_hit ? 1'b0 : load0_accept & read_owed;
  assign wait1_port0_hit = owner1_missed & read_owed;
  assign wait1_port0_miss = owner1_missed & (load0_accept | read_owed);
  assign wait1 = buffer1_hit ? 1'b0 : (buffer0_hit ? wait1_port0_hit : wait1_port0_miss);

  assign ready0_base = up_next & ~fill_read_next & ~fill_window_next & ~hold_next;
  assign ready1_base = up_next & ~lookup_drop_next & ~fill_window_next & ~hold_next;
  assign ready0_next = buffer0_hit ? ready0_base : ready0_base & ~(load0_accept & read_owed);
  assign ready1_next = buffer1_hit ? ready1_base : (buffer0_hit ? ready1_base & ~wait1_port0_hit : ready1_base & ~wait1_port0_miss);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld0_req_ready <= 1'b0;
      ld1_req_ready <= 1'b0;
      s1_valid <= '0;
      s1_owner <= '0;
      s1_sharer <= 1'b0;
      s1_buffer <= '0;
      s1_wait <= '0;
      s1_alloc <= '0;
    end else begin
      ld0_req_ready <= ready0_next;
      ld1_req_ready <= ready1_next;
      s1_valid <= {load1_accept, load0_accept};
      s1_owner <= {owner1, owner0};
      s1_sharer <= buffer1_hit ? 1'b0 : load1_accept & load0_accept & same_line;
      s1_buffer <= {load1_accept & buffer1_hit, load0_accept & buffer0_hit};
      s1_wait <= {wait1, wait0};
      s1_alloc <= {alloc1, alloc0};
    end
  end

  // The winner of the cycle-1 array slot among the new owners is registered in cycle 0, so the set
  // and slice entry of the line read reach the far banks one AND-OR after registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_new0 <= 1'b0;
      win_new1 <= 1'b0;
    end else begin
      win_new0 <= buffer0_hit ? 1'b0 : load0_accept & ~read_owed;
      win_new1 <= buffer1_hit ? 1'b0 : (buffer0_hit ? owner1_missed & ~read_owed : owner1_missed & ~load0_accept & ~read_owed);
    end
  end

  always_ff @(posedge clk) begin
    s1_tag[0] <= ld0_req_addr[39:14];
    s1_tag[1] <= ld1_req_addr[39:14];
    s1_set[0] <= ld0_req_addr[13:6];
    s1_set[1] <= ld1_req_addr[13:6];
    s1_offset[0] <= ld0_req_addr[5:0];
    s1_offset[1] <= ld1_req_addr[5:0];
    s1_buffer_match[0] <= buffer0_match;
    s1_buffer_match[1] <= buffer1_match;
    s1_alloc_entry[0] <= alloc0_entry;
    s1_alloc_entry[1] <= alloc1_entry;
  end

  // cycle 1: tag compare
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_match0[w] = tag0_rdata[32 * w + 31] & (tag0_rdata[32 * w +: 26] == s1_tag[0]);
      way_match1[w] = tag1_rdata[32 * w + 31] & (tag1_rdata[32 * w +: 26] == s1_tag[1]);
    end
  end

  assign tag_hit0 = |way_match0;
  assign tag_hit1 = |way_match1;

  // a sharer takes port 0's compare, a buffer hit the entry's own result
  assign hit0 = (s1_owner[0] & tag_hit0) | (s1_buffer[0] & read0_hit);
  assign hit1 = (s1_owner[1] & tag_hit1) | (s1_sharer & tag_hit0) | (s1_buffer[1] & read1_hit);

  assign pending0 = s1_alloc[0];
  assign pending0_entry = s1_alloc_entry[0];
  assign pending0_line = {s1_tag[0], s1_set[0]};
  assign pending0_hit = tag_hit0;
  assign pending1 = s1_alloc[1];
  assign pending1_entry = s1_alloc_entry[1];
  assign pending1_line = {s1_tag[1], s1_set[1]};
  assign pending1_hit = tag_hit1;
  assign read0_match = s1_buffer_match[0];
  assign read1_match = s1_buffer_match[1];

  // the matched entry is registered one-hot and numbered here, off the cycle-0 match
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      s1_entry[p] = '0;
      for (int e = 0; e < LB_ENTRIES; e++) begin
        if (s1_buffer_match[p][e]) begin
          s1_entry[p] = s1_entry[p] | INDEX_BITS'(e);
        end
      end
    end
  end

  // cycle 1: array slot, a waiting load first, then port 0, then port 1
  assign rd_set = ({8{wait_valid[0]}} & wait_set[0]) | ({8{wait_valid[1]}} & wait_set[1]) | ({8{win_new0}} & s1_set[0]) | ({8{win_new1}} & s1_set[1]);
  assign rd_alloc = (wait_valid[0] & wait_alloc[0]) | (wait_valid[1] & wait_alloc[1]) | (win_new0 & s1_alloc[0]) | (win_new1 & s1_alloc[1]);
  assign rd_entry = ({INDEX_BITS{wait_valid[0]}} & wait_alloc_entry[0]) | ({INDEX_BITS{wait_valid[1]}} & wait_alloc_entry[1]) | ({INDEX_BITS{win_new0}} & s1_alloc_entry[0]) | ({INDEX_BITS{win_new1}} & s1_alloc_entry[1]);
  assign way_enable_next = ({4{wait_valid[0]}} & wait_match[0]) | ({4{wait_valid[1]}} & wait_match[1]) | ({4{win_new0}} & way_match0) | ({4{win_new1}} & way_match1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_way_en <= '0;
      wait_valid <= '0;
    end else begin
      rd_way_en <= way_enable_next;
      wait_valid <= s1_wait;
    end
  end

  always_ff @(posedge clk) begin
    wait_match[0] <= way_match0;
    wait_match[1] <= way_match1;
    wait_set[0] <= s1_set[0];
    wait_set[1] <= s1_set[1];
    wait_offset[0] <= s1_offset[0];
    wait_offset[1] <= s1_offset[1];
    wait_alloc <= s1_alloc;
    wait_alloc_entry[0] <= s1_alloc_entry[0];
    wait_alloc_entry[1] <= s1_alloc_entry[1];
  end

  // cycle 2: what each port takes from the banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= '0;
      s2_hit <= '0;
    end else begin
      s2_valid[0] <= wait_valid[0] | (s1_valid[0] & ~s1_wait[0]);
      s2_valid[1] <= wait_valid[1] | (s1_valid[1] & ~s1_wait[1]);
      s2_hit[0] <= (wait_valid[0] & (|wait_match[0])) | (~s1_wait[0] & hit0);
      s2_hit[1] <= (wait_valid[1] & (|wait_match[1])) | (~s1_wait[1] & hit1);
    end
  end

  always_ff @(posedge clk) begin
    s2_slice <= s1_buffer;
    s2_entry[0] <= s1_entry[0];
    s2_entry[1] <= s1_entry[1];
    s2_offset[0] <= wait_valid[0] ? wait_offset[0] : s1_offset[0];
    s2_offset[1] <= wait_valid[1] ? wait_offset[1] : s1_offset[1];
  end

  // chunk c and, unless the load is aligned, chunk c + 1
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      out0_en[b] = s2_hit[0] & ((s2_offset[0][5:4] == 2'(b)) | ((s2_offset[0][5:4] + 2'd1 == 2'(b)) & (b != 0) & (s2_offset[0][3:0] != 4'd0)));
      out1_en[b] = s2_hit[1] & ((s2_offset[1][5:4] == 2'(b)) | ((s2_offset[1][5:4] + 2'd1 == 2'(b)) & (b != 0) & (s2_offset[1][3:0] != 4'd0)));
    end
  end

  assign out0_slice = s2_slice[0];
  assign out0_entry = s2_entry[0];
  assign out1_slice = s2_slice[1];
  assign out1_entry = s2_entry[1];

  assign take0 = s2_valid[0];
  assign take0_hit = s2_hit[0];
  assign take0_offset = s2_offset[0][4:0];
  assign take1 = s2_valid[1];
  assign take1_hit = s2_hit[1];
  assign take1_offset = s2_offset[1][4:0];

  // event strobes, all from registers; buffer hits go as a count of 0 to 2
  assign ev_load0 = s1_valid[0];
  assign ev_load1 = s1_valid[1];
  assign ev_lb_hit = {s1_buffer[0] & s1_buffer[1], s1_buffer[0] ^ s1_buffer[1]};
  assign ev_arb_wait = |s1_wait;
  assign ev_line_read = |rd_way_en;

endmodule
