module l1d_bank #(
  parameter int LB_ENTRIES = l1d_pkg::LB_ENTRIES
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          scan_out,
  input  logic [7:0]                    rd_set,
  input  logic                          rd_alloc,
  input  logic [$clog2(LB_ENTRIES)-1:0] rd_entry,
  input  logic [3:0]                    rd_way_en,
  input  logic                          out0_en,
  input  logic                          out0_slice,
  input  logic [$clog2(LB_ENTRIES)-1:0] out0_entry,
  input  logic                          out1_en,
  input  logic                          out1_slice,
  input  logic [$clog2(LB_ENTRIES)-1:0] out1_entry,
  input  logic [1:0]                    st_cmd,
  input  logic [7:0]                    st_set,
  input  logic [1:0]                    st_way,
  input  logic [127:0]                  st_data,
  input  logic [15:0]                   st_be,
  input  logic                          fill_load,
  input  logic [127:0]                  fill_data,
  input  logic                          fill_wr,
  input  logic                          ev_rd,
  input  logic [7:0]                    vic_set,
  input  logic [1:0]                    vic_way,
  output logic [127:0]                  out0_data,
  output logic [127:0]                  out1_data,
  output logic [127:0]                  ev_data
);

  localparam int ENTRY_BITS = $clog2(LB_ENTRIES);

  localparam logic [1:0] CMD_NONE = 2'd0;
  localparam logic [1:0] CMD_READ = 2'd1;
  localparam logic [1:0] CMD_MERGE = 2'd2;

  // input registers
  logic [7:0]            rd_set_q;
  logic                  rd_alloc_q;
  logic [ENTRY_BITS-1:0] rd_entry_q;
  logic                  out0_en_q;
  logic                  out0_slice_q;
  logic [ENTRY_BITS-1:0] out0_entry_q;
  logic                  out1_en_q;
  logic                  out1_slice_q;
  logic [ENTRY_BITS-1:0] out1_entry_q;
  logic [1:0]            st_cmd_q;
  logic [3:0]            st_select_q;
  logic [127:0]          st_data_q;
  logic [15:0]           st_be_q;
  logic [127:0]          fill_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_alloc_q <= 1'b0;
      out0_en_q <= 1'b0;
      out1_en_q <= 1'b0;
      st_cmd_q <= CMD_NONE;
    end else begin
      rd_alloc_q <= rd_alloc;
      out0_en_q <= out0_en;
      out1_en_q <= out1_en;
      st_cmd_q <= st_cmd;
    end
  end

  always_ff @(posedge clk) begin
    rd_set_q <= rd_set;
    rd_entry_q <= rd_entry;
    out0_slice_q <= out0_slice;
    out0_entry_q <= out0_entry;
    out1_slice_q <= out1_slice;
    out1_entry_q <= out1_entry;
  end

  always_ff @(posedge clk) begin
    if (st_cmd == CMD_READ) begin
      st_data_q <= st_data;
      st_be_q <= st_be;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_load) begin
      fill_q <= fill_data;
    end
  end

  // macro priority
  // accesses other than the line read are decoded before the input registers, so the late rd_way_en
  // only chooses between the line read and the registered access of each macro
  logic [3:0] vic_select;
  logic [3:0] st_select;
  logic [3:0] victim_next;
  logic [3:0] fill_next;
  logic [3:0] evict_next;
  logic [3:0] store_next;
  logic [3:0] fill_access;
  logic [3:0] evict_access;
  logic [3:0] store_access;
  logic [7:0] other_addr [4];
  logic [3:0] other_ce;
  logic [3:0] other_we;

  assign vic_select = 4'b0001 << vic_way;
  assign st_select = 4'b0001 << st_way;
  assign victim_next = {4{fill_wr | ev_rd}} & vic_select;
  assign fill_next = {4{fill_wr}} & vic_select;
  assign evict_next = {4{ev_rd}} & vic_select & ~fill_next;
  assign store_next = {4{st_cmd != CMD_NONE}} & st_select & ~fill_next & ~evict_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_access <= 4'b0000;
      evict_access <= 4'b0000;
      store_access <= 4'b0000;
    end else begin
      fill_access <= fill_next;
      evict_access <= evict_next;
      store_access <= store_next;
    end
  end

  always_ff @(posedge clk) begin
    st_select_q <= st_select;
    for (int way = 0; way < 4; way++) begin
      other_addr[way] <= victim_next[way] ? vic_set : st_set;
    end
  end

  assign other_ce = fill_access | evict_access | store_access;
  assign other_we = fill_access | (store_access & {4{st_cmd_q[1]}});

  // store merge and kept chunk
  logic [127:0] rdata [4];
  logic [127:0] store_rdata;
  logic [127:0] merged;
  logic [127:0] kept_q;
  logic [127:0] store_wdata;

  always_comb begin
    store_rdata = '0;
    for (int way = 0; way < 4; way++) begin
      store_rdata = store_rdata | (rdata[way] & {128{st_select_q[way]}});
    end
  end

  always_comb begin
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      merged[byte_index*8 +: 8] = st_be_q[byte_index] ? st_data_q[byte_index*8 +: 8] : store_rdata[byte_index*8 +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (st_cmd_q == CMD_MERGE) begin
      kept_q <= merged;
    end
  end

  assign store_wdata = (st_cmd_q == CMD_MERGE) ? merged : kept_q;

  // macro pins
  logic [3:0]   ce;
  logic [3:0]   we;
  logic [7:0]   addr [4];
  logic [127:0] wdata [4];

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      ce[way] = rd_way_en[way] | other_ce[way];
      we[way] = ~rd_way_en[way] & other_we[way];
      addr[way] = rd_way_en[way] ? rd_set_q : other_addr[way];
      wdata[way] = fill_access[way] ? fill_q : store_wdata;
    end
  end

  l1d_sram_256x128 u_way0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce[0]),
    .we      (we[0]),
    .addr    (addr[0]),
    .wdata   (wdata[0]),
    .rdata   (rdata[0])
  );

  l1d_sram_256x128 u_way1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce[1]),
    .we      (we[1]),
    .addr    (addr[1]),
    .wdata   (wdata[1]),
    .rdata   (rdata[1])
  );

  l1d_sram_256x128 u_way2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce[2]),
    .we      (we[2]),
    .addr    (addr[2]),
    .wdata   (wdata[2]),
    .rdata   (rdata[2])
  );

  l1d_sram_256x128 u_way3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce[3]),
    .we      (we[3]),
    .addr    (addr[3]),
    .wdata   (wdata[3]),
    .rdata   (rdata[3])
  );

  // read-cycle state
  logic [3:0]            read_way_q;
  logic                  alloc_q;
  logic [ENTRY_BITS-1:0] alloc_entry_q;
  logic [3:0]            evict_way_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_way_q <= 4'b0000;
      alloc_q <= 1'b0;
      evict_way_q <= 4'b0000;
    end else begin
      read_way_q <= rd_way_en;
      alloc_q <= rd_alloc_q;
      evict_way_q <= evict_access & ~rd_way_en;
    end
  end

  always_ff @(posedge clk) begin
    alloc_entry_q <= rd_entry_q;
  end

  // way select
  logic [127:0] read_data;

  always_comb begin
    read_data = '0;
    for (int way = 0; way < 4; way++) begin
      read_data = read_data | (rdata[way] & {128{read_way_q[way]}});
    end
  end

  // line-buffer slice
  logic                  slice_write;
  logic [LB_ENTRIES-1:0] slice_enable;
  logic [LB_ENTRIES-1:0] slice_clk;
  logic [127:0]          slice [LB_ENTRIES];

  assign slice_write = alloc_q & (|read_way_q);

  for (genvar entry = 0; entry < LB_ENTRIES; entry++) begin : g_entry
    assign slice_enable[entry] = slice_write & (alloc_entry_q == ENTRY_BITS'(entry));

    l1d_clock_gate u_gate (
      .clk         (clk),
      .enable      (slice_enable[entry]),
      .test_enable (scan_en),
      .gated_clk   (slice_clk[entry])
    );

    logic [127:0] entry_data;

    always_ff @(posedge slice_clk[entry]) begin
      entry_data <= read_data;
    end

    assign slice[entry] = entry_data;
  end

  // port outputs
  // a slice entry written in this cycle is read from the line read that writes it
  logic         forward0;
  logic         forward1;
  logic [127:0] chunk0;
  logic [127:0] chunk1;

  assign forward0 = slice_write & (out0_entry_q == alloc_entry_q);
  assign forward1 = slice_write & (out1_entry_q == alloc_entry_q);
  assign chunk0 = (out0_slice_q & ~forward0) ? slice[out0_entry_q] : read_data;
  assign chunk1 = (out1_slice_q & ~forward1) ? slice[out1_entry_q] : read_data;

  always_ff @(posedge clk) begin
    out0_data <= out0_en_q ? chunk0 : '0;
    out1_data <= out1_en_q ? chunk1 : '0;
  end

  // evict chunk
  logic [127:0] evict_data;

  always_comb begin
    evict_data = '0;
    for (int way = 0; way < 4; way++) begin
      evict_data = evict_data | (rdata[way] & {128{evict_way_q[way]}});
    end
  end

  always_ff @(posedge clk) begin
    if (|evict_way_q) begin
      ev_data <= evict_data;
    end
  end

  // chains are stitched after placement
  assign scan_out = 1'b0;

endmodule
