module l1d_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [3:0]  acc_addr,
  input  logic [31:0] acc_wdata,
  output logic [31:0] acc_rdata,
  input  logic        init_done,
  output logic        lb_enable,
  input  logic        ev_load0,
  input  logic        ev_load1,
  input  logic [1:0]  ev_lb_hit,
  input  logic        ev_line_read,
  input  logic        ev_store,
  input  logic        ev_store_miss,
  input  logic        ev_fill,
  input  logic        ev_evict,
  input  logic        ev_arb_wait,
  input  logic        ev_discard
);

  localparam logic [3:0] ADDR_CONTROL = 4'd0;
  localparam logic [3:0] ADDR_STATUS = 4'd1;
  localparam int FIRST_COUNT = 2;
  localparam int LAST_COUNT = 11;

  logic        write;
  logic        fill_discarded;
  logic [1:0]  increment [FIRST_COUNT:LAST_COUNT];
  logic [1:0]  event_q [FIRST_COUNT:LAST_COUNT];
  logic [31:0] carry_one [FIRST_COUNT:LAST_COUNT];
  logic [31:0] carry_two [FIRST_COUNT:LAST_COUNT];
  logic [31:0] count [FIRST_COUNT:LAST_COUNT];

  assign write = acc_valid & acc_write;

  // control and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lb_enable <= 1'b1;
    end else if (write && acc_addr == ADDR_CONTROL) begin
      lb_enable <= acc_wdata[0];
    end
  end

  // a discard in the cycle of a clearing write leaves the bit set, so that no discard goes unreported
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_discarded <= 1'b0;
    end else if (ev_discard) begin
      fill_discarded <= 1'b1;
    end else if (write && acc_addr == ADDR_STATUS && acc_wdata[1]) begin
      fill_discarded <= 1'b0;
    end
  end

  // event counters
  // The strobes come from all over the block, so they are registered here and counted a cycle late.
  assign increment[2] = {1'b0, ev_load0};
  assign increment[3] = {1'b0, ev_load1};
  assign increment[4] = ev_lb_hit;
  assign increment[5] = {1'b0, ev_line_read};
  assign increment[6] = {1'b0, ev_store};
  assign increment[7] = {1'b0, ev_store_miss};
  assign increment[8] = {1'b0, ev_fill};
  assign increment[9] = {1'b0, ev_evict};
  assign increment[10] = {1'b0, ev_arb_wait};
  assign increment[11] = {1'b0, ev_discard};

  // The carries of an increment by one and by two are formed from the count alone, and the event
  // only chooses the bits to flip, so that a late strobe meets no carry chain.
  for (genvar index = FIRST_COUNT; index <= LAST_COUNT; index++) begin : g_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        event_q[index] <= '0;
      end else begin
        event_q[index] <= increment[index];
      end
    end

    always_comb begin
      carry_one[index][0] = 1'b1;
      carry_two[index][0] = 1'b0;
      carry_two[index][1] = 1'b1;
      for (int bit_index = 1; bit_index < 32; bit_index++) begin
        carry_one[index][bit_index] = carry_one[index][bit_index - 1] & count[index][bit_index - 1];
      end
      for (int bit_index = 2; bit_index < 32; bit_index++) begin
        carry_two[index][bit_index] = carry_two[index][bit_index - 1] & count[index][bit_index - 1];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[index] <= '0;
      end else if (write && acc_addr == 4'(index)) begin
        count[index] <= acc_wdata;
      end else begin
        count[index] <= count[index] ^ ({32{event_q[index][0]}} & carry_one[index]) ^ ({32{event_q[index][1]}} & carry_two[index]);
      end
    end
  end

  // read data
  always_comb begin
    acc_rdata = '0;
    if (acc_addr == ADDR_CONTROL) begin
      acc_rdata[0] = lb_enable;
    end else if (acc_addr == ADDR_STATUS) begin
      acc_rdata[1:0] = {fill_discarded, init_done};
    end else if (acc_addr <= 4'(LAST_COUNT)) begin
      acc_rdata = count[acc_addr];
    end
  end

endmodule
