module l1d_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         ld0_req_valid,
  output logic         ld0_req_ready,
  input  logic [39:0]  ld0_req_addr,
  output logic         ld0_resp_valid,
  output logic         ld0_resp_hit,
  output logic [127:0] ld0_resp_data,

  input  logic         ld1_req_valid,
  output logic         ld1_req_ready,
  input  logic [39:0]  ld1_req_addr,
  output logic         ld1_resp_valid,
  output logic         ld1_resp_hit,
  output logic [127:0] ld1_resp_data,

  input  logic         st_req_valid,
  output logic         st_req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  st_req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0] st_req_data,
  input  logic [15:0]  st_req_be,
  output logic         st_resp_valid,
  output logic         st_resp_hit,

  input  logic         fill_valid,
  output logic         fill_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  fill_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [511:0] fill_data,

  output logic         evict_valid,
  input  logic         evict_ready,
  output logic [39:0]  evict_addr,
  output logic [511:0] evict_data,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [3:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]   scan_out
);

  localparam int LB_ENTRIES = l1d_pkg::LB_ENTRIES;
  localparam int INDEX_BITS = $clog2(LB_ENTRIES);

  logic                  clk_rst_n;
  logic                  reg_clk_rst_n;

  // tag copies and the 256x32
  logic                  tag0_ce;
  logic                  tag0_we;
  logic [7:0]            tag0_addr;
  logic [127:0]          tag0_wdata;
  logic [127:0]          tag0_rdata;
  logic                  tag1_ce;
  logic                  tag1_we;
  logic [7:0]            tag1_addr;
  logic [127:0]          tag1_wdata;
  logic [127:0]          tag1_rdata;
  logic                  meta_ce;
  logic                  meta_we;
  logic [7:0]            meta_addr;
  logic [31:0]           meta_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]           meta_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  init_done;
  logic                  up_next;

  // registers
  logic                  acc_valid;
  logic                  acc_write;
  logic [3:0]            acc_addr;
  logic [31:0]           acc_wdata;
  logic [31:0]           acc_rdata;
  logic                  lb_enable;
  logic                  ev_load0;
  logic                  ev_load1;
  logic [1:0]            ev_lb_hit;
  logic                  ev_line_read;
  logic                  ev_store;
  logic                  ev_store_miss;
  logic                  ev_fill;
  logic                  ev_evict;
  logic                  ev_arb_wait;
  logic                  ev_discard;

  // load pipeline and line buffers
  logic                  load0_accept;
  logic                  load1_accept;
  logic                  buffer0_hit;
  logic [LB_ENTRIES-1:0] buffer0_match;
  logic                  buffer1_hit;
  logic [LB_ENTRIES-1:0] buffer1_match;
  logic                  alloc0_ready;
  logic [INDEX_BITS-1:0] alloc0_entry;
  logic                  alloc1_ready;
  logic [INDEX_BITS-1:0] alloc1_entry;
  logic                  pending0;
  logic [INDEX_BITS-1:0] pending0_entry;
  logic [33:0]           pending0_line;
  logic                  pending0_hit;
  logic                  pending1;
  logic [INDEX_BITS-1:0] pending1_entry;
  logic [33:0]           pending1_line;
  logic                  pending1_hit;
  logic [LB_ENTRIES-1:0] read0_match;
  logic                  read0_hit;
  logic                  read0_live;
  logic [LB_ENTRIES-1:0] read1_match;
  logic                  read1_hit;
  logic                  read1_live;
  logic                  line_accept;
  logic                  tag0_needed;
  logic                  tag1_needed;
  logic                  take0;
  logic                  take0_hit;
  logic [4:0]            take0_offset;
  logic                  take1;
  logic                  take1_hit;
  logic [4:0]            take1_offset;
  logic                  hold_next;

  // store queue
  logic                  store_room_next;
  logic                  store_room_after_pop;
  logic                  lookup_request;
  logic [7:0]            lookup_set;
  logic                  lookup_grant;
  logic                  lookup_copy;
  logic                  lookup_drop_next;
  logic                  lookup_starved;
  logic                  store_set_busy;
  logic                  store_write_busy;
  logic                  store_start_allowed_next;
  logic                  store_write_allowed_next;
  logic                  store_hold_next;
  logic                  store_meta_read;
  logic                  store_meta_write;
  logic [7:0]            store_meta_set;
  logic [5:0]            store_meta_word;
  logic                  store_write_done;
  logic [33:0]           store_write_line;

  // fill and eviction
  logic                  fill_accepted;
  logic                  fill_active;
  logic [7:0]            fill_set;
  logic                  fill_tag_read;
  logic                  fill_tag_write;
  logic [127:0]          fill_tag_word;
  logic [5:0]            fill_meta_word;
  logic                  fill_read_next;
  logic                  fill_window_next;
  logic                  evict_hold_next;
  logic [3:0]            evict_way_en;
  logic                  victim_drop;
  logic [33:0]           victim_line;

  // bank controls
  logic [7:0]            rd_set;
  logic                  rd_alloc;
  logic [INDEX_BITS-1:0] rd_entry;
  logic [3:0]            rd_way_en;
  logic [3:0]            out0_en;
  logic                  out0_slice;
  logic [INDEX_BITS-1:0] out0_entry;
  logic [3:0]            out1_en;
  logic                  out1_slice;
  logic [INDEX_BITS-1:0] out1_entry;
  logic [7:0]            st_cmd;
  logic [7:0]            st_set;
  logic [1:0]            st_way;
  logic [127:0]          st_data;
  logic [15:0]           st_be;
  logic                  bank_fill_load;
  logic [511:0]          bank_fill_data;
  logic                  bank_fill_write;
  logic                  bank_evict_read;
  logic [1:0]            victim_way;
  logic [127:0]          out0_data [4];
  logic [127:0]          out1_data [4];
  logic [511:0]          ev_data;
  logic [3:0]            bank_rst_n;

  // resets
  l1d_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (clk_rst_n)
  );

  l1d_reset_sync u_reg_rst_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (reg_clk_rst_n)
  );

  // register port
  l1d_reg_port u_reg_port (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_clk_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .up        (init_done),
    .acc_valid (acc_valid),
    .acc_write (acc_write),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_rdata (acc_rdata)
  );

  l1d_registers u_registers (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .acc_valid     (acc_valid),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_rdata     (acc_rdata),
    .init_done     (init_done),
    .lb_enable     (lb_enable),
    .ev_load0      (ev_load0),
    .ev_load1      (ev_load1),
    .ev_lb_hit     (ev_lb_hit),
    .ev_line_read  (ev_line_read),
    .ev_store      (ev_store),
    .ev_store_miss (ev_store_miss),
    .ev_fill       (ev_fill),
    .ev_evict      (ev_evict),
    .ev_arb_wait   (ev_arb_wait),
    .ev_discard    (ev_discard)
  );

  // tag copies and the 256x32
  l1d_tag_ctrl u_tag_ctrl (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .load0_accept     (load0_accept),
    .tag0_needed      (tag0_needed),
    .load0_set        (ld0_req_addr[13:6]),
    .load1_accept     (load1_accept),
    .tag1_needed      (tag1_needed),
    .load1_set        (ld1_req_addr[13:6]),
    .lookup_request   (lookup_request),
    .lookup_set       (lookup_set),
    .lookup_grant     (lookup_grant),
    .lookup_copy      (lookup_copy),
    .fill_read        (fill_tag_read),
    .fill_write       (fill_tag_write),
    .fill_set         (fill_set),
    .fill_tag_word    (fill_tag_word),
    .fill_meta_word   (fill_meta_word),
    .store_meta_read  (store_meta_read),
    .store_meta_write (store_meta_write),
    .store_meta_set   (store_meta_set),
    .store_meta_word  (store_meta_word),
    .tag0_ce          (tag0_ce),
    .tag0_we          (tag0_we),
    .tag0_addr        (tag0_addr),
    .tag0_wdata       (tag0_wdata),
    .tag1_ce          (tag1_ce),
    .tag1_we          (tag1_we),
    .tag1_addr        (tag1_addr),
    .tag1_wdata       (tag1_wdata),
    .meta_ce          (meta_ce),
    .meta_we          (meta_we),
    .meta_addr        (meta_addr),
    .meta_wdata       (meta_wdata),
    .init_done        (init_done),
    .up_next          (up_next)
  );

  l1d_sram_256x128 u_tag0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (tag0_ce),
    .we      (tag0_we),
    .addr    (tag0_addr),
    .wdata   (tag0_wdata),
    .rdata   (tag0_rdata)
  );

  l1d_sram_256x128 u_tag1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (tag1_ce),
    .we      (tag1_we),
    .addr    (tag1_addr),
    .wdata   (tag1_wdata),
    .rdata   (tag1_rdata)
  );

  l1d_sram_256x32 u_meta (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (meta_ce),
    .we      (meta_we),
    .addr    (meta_addr),
    .wdata   (meta_wdata),
    .rdata   (meta_rdata)
  );

  // loads
  l1d_line_buffers #(
    .LB_ENTRIES (LB_ENTRIES)
  ) u_line_buffers (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .lb_enable      (lb_enable),
    .load0_accept   (load0_accept),
    .load0_line     (ld0_req_addr[39:6]),
    .load1_accept   (load1_accept),
    .load1_line     (ld1_req_addr[39:6]),
    .load0_hit      (buffer0_hit),
    .load0_match    (buffer0_match),
    .load1_hit      (buffer1_hit),
    .load1_match    (buffer1_match),
    .store_valid    (st_req_valid),
    .store_ready    (st_req_ready),
    .store_line     (st_req_addr[39:6]),
    .fill_accepted  (fill_accepted),
    .fill_set       (fill_addr[13:6]),
    .write_valid    (store_write_done),
    .write_line     (store_write_line),
    .victim_valid   (victim_drop),
    .victim_line    (victim_line),
    .alloc0_ready   (alloc0_ready),
    .alloc0_entry   (alloc0_entry),
    .alloc1_ready   (alloc1_ready),
    .alloc1_entry   (alloc1_entry),
    .pending0       (pending0),
    .pending0_entry (pending0_entry),
    .pending0_line  (pending0_line),
    .pending0_hit   (pending0_hit),
    .pending1       (pending1),
    .pending1_entry (pending1_entry),
    .pending1_line  (pending1_line),
    .pending1_hit   (pending1_hit),
    .read0_match    (read0_match),
    .read0_hit      (read0_hit),
    .read0_live     (read0_live),
    .read1_match    (read1_match),
    .read1_hit      (read1_hit),
    .read1_live     (read1_live),
    .accept_valid   (line_accept)
  );

  assign hold_next = store_hold_next | evict_hold_next;

  l1d_load_ctrl #(
    .LB_ENTRIES (LB_ENTRIES)
  ) u_load_ctrl (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .ld0_req_valid    (ld0_req_valid),
    .ld0_req_ready    (ld0_req_ready),
    .ld0_req_addr     (ld0_req_addr),
    .ld1_req_valid    (ld1_req_valid),
    .ld1_req_ready    (ld1_req_ready),
    .ld1_req_addr     (ld1_req_addr),
    .up_next          (up_next),
    .fill_read_next   (fill_read_next),
    .lookup_drop_next (lookup_drop_next),
    .fill_window_next (fill_window_next),
    .hold_next        (hold_next),
    .load0_accept     (load0_accept),
    .load1_accept     (load1_accept),
    .buffer0_hit      (buffer0_hit),
    .buffer0_match    (buffer0_match),
    .buffer1_hit      (buffer1_hit),
    .buffer1_match    (buffer1_match),
    .alloc0_ready     (alloc0_ready),
    .alloc0_entry     (alloc0_entry),
    .alloc1_ready     (alloc1_ready),
    .alloc1_entry     (alloc1_entry),
    .pending0         (pending0),
    .pending0_entry   (pending0_entry),
    .pending0_line    (pending0_line),
    .pending0_hit     (pending0_hit),
    .pending1         (pending1),
    .pending1_entry   (pending1_entry),
    .pending1_line    (pending1_line),
    .pending1_hit     (pending1_hit),
    .read0_match      (read0_match),
    .read0_hit        (read0_hit),
    .read0_live       (read0_live),
    .read1_match      (read1_match),
    .read1_hit        (read1_hit),
    .read1_live       (read1_live),
    .line_accept      (line_accept),
    .tag0_needed      (tag0_needed),
    .tag1_needed      (tag1_needed),
    .tag0_rdata       (tag0_rdata),
    .tag1_rdata       (tag1_rdata),
    .rd_set           (rd_set),
    .rd_alloc         (rd_alloc),
    .rd_entry         (rd_entry),
    .rd_way_en        (rd_way_en),
    .out0_en          (out0_en),
    .out0_slice       (out0_slice),
    .out0_entry       (out0_entry),
    .out1_en          (out1_en),
    .out1_slice       (out1_slice),
    .out1_entry       (out1_entry),
    .take0            (take0),
    .take0_hit        (take0_hit),
    .take0_offset     (take0_offset),
    .take1            (take1),
    .take1_hit        (take1_hit),
    .take1_offset     (take1_offset),
    .ev_load0         (ev_load0),
    .ev_load1         (ev_load1),
    .ev_lb_hit        (ev_lb_hit),
    .ev_arb_wait      (ev_arb_wait),
    .ev_line_read     (ev_line_read)
  );

  l1d_return u_return0 (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .take        (take0),
    .take_hit    (take0_hit),
    .take_offset (take0_offset),
    .bank0_data  (out0_data[0]),
    .bank1_data  (out0_data[1]),
    .bank2_data  (out0_data[2]),
    .bank3_data  (out0_data[3]),
    .resp_valid  (ld0_resp_valid),
    .resp_hit    (ld0_resp_hit),
    .resp_data   (ld0_resp_data)
  );

  l1d_return u_return1 (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .take        (take1),
    .take_hit    (take1_hit),
    .take_offset (take1_offset),
    .bank0_data  (out1_data[0]),
    .bank1_data  (out1_data[1]),
    .bank2_data  (out1_data[2]),
    .bank3_data  (out1_data[3]),
    .resp_valid  (ld1_resp_valid),
    .resp_hit    (ld1_resp_hit),
    .resp_data   (ld1_resp_data)
  );

  // stores
  l1d_store_queue u_store_queue (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .st_req_valid     (st_req_valid),
    .st_req_ready     (st_req_ready),
    .st_req_addr      (st_req_addr[39:4]),
    .st_req_data      (st_req_data),
    .st_req_be        (st_req_be),
    .st_resp_valid    (st_resp_valid),
    .st_resp_hit      (st_resp_hit),
    .room_next        (store_room_next),
    .room_after_pop   (store_room_after_pop),
    .lookup_request   (lookup_request),
    .lookup_set       (lookup_set),
    .lookup_grant     (lookup_grant),
    .lookup_copy      (lookup_copy),
    .tag0_rdata       (tag0_rdata),
    .tag1_rdata       (tag1_rdata),
    .lookup_drop_next (lookup_drop_next),
    .lookup_starved   (lookup_starved),
    .fill_active      (fill_active),
    .fill_set         (fill_set),
    .fill_set_busy    (store_set_busy),
    .write_busy       (store_write_busy),
    .start_allowed_next (store_start_allowed_next),
    .write_allowed_next (store_write_allowed_next),
    .rd_way_en        (rd_way_en),
    .evict_way_en     (evict_way_en),
    .bank_cmd         (st_cmd),
    .bank_set         (st_set),
    .bank_way         (st_way),
    .bank_data        (st_data),
    .bank_be          (st_be),
    .hold_next        (store_hold_next),
    .meta_read        (store_meta_read),
    .meta_write       (store_meta_write),
    .meta_set         (store_meta_set),
    .meta_wdata       (store_meta_word),
    .meta_rdata       (meta_rdata[5:0]),
    .write_done       (store_write_done),
    .write_line       (store_write_line),
    .ev_store         (ev_store),
    .ev_store_miss    (ev_store_miss)
  );

  // fills and evictions
  l1d_fill_ctrl u_fill_ctrl (
    .clk                 (clk),
    .rst_n               (clk_rst_n),
    .scan_en             (scan_en),
    .up_next             (up_next),
    .fill_valid          (fill_valid),
    .fill_ready          (fill_ready),
    .fill_addr           (fill_addr[39:6]),
    .fill_data           (fill_data),
    .st_req_ready        (st_req_ready),
    .store_room_next     (store_room_next),
    .store_room_after_pop (store_room_after_pop),
    .store_set_busy      (store_set_busy),
    .store_write_busy    (store_write_busy),
    .store_lookup_starved (lookup_starved),
    .accepted            (fill_accepted),
    .fill_active         (fill_active),
    .fill_set            (fill_set),
    .store_start_allowed_next (store_start_allowed_next),
    .store_write_allowed_next (store_write_allowed_next),
    .tag_read            (fill_tag_read),
    .tag_write           (fill_tag_write),
    .tag_word            (fill_tag_word),
    .meta_word           (fill_meta_word),
    .tag0_rdata          (tag0_rdata),
    .meta_rdata          (meta_rdata[5:0]),
    .rd_way_en           (rd_way_en),
    .bank_fill_load      (bank_fill_load),
    .bank_fill_data      (bank_fill_data),
    .bank_fill_write     (bank_fill_write),
    .bank_evict_read     (bank_evict_read),
    .victim_way          (victim_way),
    .evict_way_en        (evict_way_en),
    .bank_evict_data     (ev_data),
    .evict_valid         (evict_valid),
    .evict_ready         (evict_ready),
    .evict_addr          (evict_addr),
    .evict_data          (evict_data),
    .read_next           (fill_read_next),
    .window_next         (fill_window_next),
    .hold_next           (evict_hold_next),
    .victim_drop         (victim_drop),
    .victim_line         (victim_line),
    .ev_fill             (ev_fill),
    .ev_evict            (ev_evict),
    .ev_discard          (ev_discard)
  );

  // bank partitions, bank b holding chunk b of every line
  // Each bank takes its reset a cycle after the top, from a register of its own, because one
  // synchronizer output cannot reach the far banks in a cycle.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_rst_n[b] <= clk_rst_n;
    end
  end

  l1d_bank u_bank0 (
    .clk        (clk),
    .rst_n      (bank_rst_n[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[0]),
    .scan_out   (scan_out[0]),
    .rd_set     (rd_set),
    .rd_alloc   (rd_alloc),
    .rd_entry   (rd_entry),
    .rd_way_en  (rd_way_en),
    .out0_en    (out0_en[0]),
    .out0_slice (out0_slice),
    .out0_entry (out0_entry),
    .out1_en    (out1_en[0]),
    .out1_slice (out1_slice),
    .out1_entry (out1_entry),
    .st_cmd     (st_cmd[1:0]),
    .st_set     (st_set),
    .st_way     (st_way),
    .st_data    (st_data),
    .st_be      (st_be),
    .fill_load  (bank_fill_load),
    .fill_data  (bank_fill_data[127:0]),
    .fill_wr    (bank_fill_write),
    .ev_rd      (bank_evict_read),
    .vic_set    (fill_set),
    .vic_way    (victim_way),
    .out0_data  (out0_data[0]),
    .out1_data  (out1_data[0]),
    .ev_data    (ev_data[127:0])
  );

  l1d_bank u_bank1 (
    .clk        (clk),
    .rst_n      (bank_rst_n[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1]),
    .scan_out   (scan_out[1]),
    .rd_set     (rd_set),
    .rd_alloc   (rd_alloc),
    .rd_entry   (rd_entry),
    .rd_way_en  (rd_way_en),
    .out0_en    (out0_en[1]),
    .out0_slice (out0_slice),
    .out0_entry (out0_entry),
    .out1_en    (out1_en[1]),
    .out1_slice (out1_slice),
    .out1_entry (out1_entry),
    .st_cmd     (st_cmd[3:2]),
    .st_set     (st_set),
    .st_way     (st_way),
    .st_data    (st_data),
    .st_be      (st_be),
    .fill_load  (bank_fill_load),
    .fill_data  (bank_fill_data[255:128]),
    .fill_wr    (bank_fill_write),
    .ev_rd      (bank_evict_read),
    .vic_set    (fill_set),
    .vic_way    (victim_way),
    .out0_data  (out0_data[1]),
    .out1_data  (out1_data[1]),
    .ev_data    (ev_data[255:128])
  );

  l1d_bank u_bank2 (
    .clk        (clk),
    .rst_n      (bank_rst_n[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2]),
    .scan_out   (scan_out[2]),
    .rd_set     (rd_set),
    .rd_alloc   (rd_alloc),
    .rd_entry   (rd_entry),
    .rd_way_en  (rd_way_en),
    .out0_en    (out0_en[2]),
    .out0_slice (out0_slice),
    .out0_entry (out0_entry),
    .out1_en    (out1_en[2]),
    .out1_slice (out1_slice),
    .out1_entry (out1_entry),
    .st_cmd     (st_cmd[5:4]),
    .st_set     (st_set),
    .st_way     (st_way),
    .st_data    (st_data),
    .st_be      (st_be),
    .fill_load  (bank_fill_load),
    .fill_data  (bank_fill_data[383:256]),
    .fill_wr    (bank_fill_write),
    .ev_rd      (bank_evict_read),
    .vic_set    (fill_set),
    .vic_way    (victim_way),
    .out0_data  (out0_data[2]),
    .out1_data  (out1_data[2]),
    .ev_data    (ev_data[383:256])
  );

  l1d_bank u_bank3 (
    .clk        (clk),
    .rst_n      (bank_rst_n[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3]),
    .scan_out   (scan_out[3]),
    .rd_set     (rd_set),
    .rd_alloc   (rd_alloc),
    .rd_entry   (rd_entry),
    .rd_way_en  (rd_way_en),
    .out0_en    (out0_en[3]),
    .out0_slice (out0_slice),
    .out0_entry (out0_entry),
    .out1_en    (out1_en[3]),
    .out1_slice (out1_slice),
    .out1_entry (out1_entry),
    .st_cmd     (st_cmd[7:6]),
    .st_set     (st_set),
    .st_way     (st_way),
    .st_data    (st_data),
    .st_be      (st_be),
    .fill_load  (bank_fill_load),
    .fill_data  (bank_fill_data[511:384]),
    .fill_wr    (bank_fill_write),
    .ev_rd      (bank_evict_read),
    .vic_set    (fill_set),
    .vic_way    (victim_way),
    .out0_data  (out0_data[3]),
    .out1_data  (out1_data[3]),
    .ev_data    (ev_data[511:384])
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[5:4] = 2'b00;

endmodule
