`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_CLK_CYCLES = 4;
  localparam int RESET_REG_CLK_CYCLES = 4;
  localparam int INIT_CYCLES = 256;
  localparam int AFTER_INIT_CYCLES = 300;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;

  logic         ld0_req_valid = 1'b0;
  logic         ld0_req_ready;
  logic [39:0]  ld0_req_addr = '0;
  logic         ld0_resp_valid;
  logic         ld0_resp_hit;
  logic [127:0] ld0_resp_data;

  logic         ld1_req_valid = 1'b0;
  logic         ld1_req_ready;
  logic [39:0]  ld1_req_addr = '0;
  logic         ld1_resp_valid;
  logic         ld1_resp_hit;
  logic [127:0] ld1_resp_data;

  logic         st_req_valid = 1'b0;
  logic         st_req_ready;
  logic [39:0]  st_req_addr = '0;
  logic [127:0] st_req_data = '0;
  logic [15:0]  st_req_be = '0;
  logic         st_resp_valid;
  logic         st_resp_hit;

  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [39:0]  fill_addr = '0;
  logic [511:0] fill_data = '0;

  logic         evict_valid;
  logic         evict_ready = 1'b1;
  logic [39:0]  evict_addr;
  logic [511:0] evict_data;

  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [3:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;

  logic         scan_en = 1'b0;
  logic [5:0]   scan_in = '0;
  logic [5:0]   scan_out;

  l1d_cache dut (.*);

  always #0.535 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  // clk side controls
  logic [10:0] clk_controls;
  assign clk_controls = {ld0_req_ready, ld0_resp_valid, ld0_resp_hit,
                         ld1_req_ready, ld1_resp_valid, ld1_resp_hit,
                         st_req_ready, st_resp_valid, st_resp_hit,
                         fill_ready, evict_valid};
  localparam string CLK_NAMES [11] = '{"ld0_req_ready", "ld0_resp_valid", "ld0_resp_hit",
                                        "ld1_req_ready", "ld1_resp_valid", "ld1_resp_hit",
                                        "st_req_ready", "st_resp_valid", "st_resp_hit",
                                        "fill_ready", "evict_valid"};

  bit     clk_checking = 0;
  bit     reg_checking = 0;
  int     unknown = 0;
  longint checked = 0;
  longint clk_cycles = 0;
  longint init_done_cycle = -1;

  always @(posedge clk) begin
    if (clk_checking) begin
      clk_cycles++;
      for (int index = 0; index < 11; index++) begin
        checked++;
        if ($isunknown(clk_controls[10 - index])) begin
          unknown++;
          if (unknown <= 10)
            $display("unknown %s at clk cycle %0d after reset (%0t)", CLK_NAMES[index], clk_cycles, $realtime);
        end
      end
      if (init_done_cycle < 0 && ld0_req_ready === 1'b1)
        init_done_cycle = clk_cycles;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_checking) begin
      checked++;
      if ($isunknown(reg_ack)) begin
        unknown++;
        if (unknown <= 10)
          $display("unknown reg_ack after reset (%0t)", $realtime);
      end
    end
  end

  // both resets at their minimum lengths, from an unknown start
  initial begin
    repeat (RESET_CLK_CYCLES) @(posedge clk);
    #0.2 rst_n = 1'b1;
    clk_checking = 1;
  end

  initial begin
    repeat (RESET_REG_CLK_CYCLES) @(posedge reg_clk);
    #1 reg_rst_n = 1'b1;
    reg_checking = 1;
  end

  initial begin
    wait (clk_checking && reg_checking);
    while (clk_cycles < INIT_CYCLES + AFTER_INIT_CYCLES + 16)
      @(posedge clk);
    if (init_done_cycle < 0)
      $display("ld0_req_ready never rose after the reset");
    $display("RESET_X checked %0d output samples over %0d clk cycles after reset, initialization ended at cycle %0d, unknown %0d",
             checked, clk_cycles, init_done_cycle, unknown);
    if (unknown != 0 || init_done_cycle < 0)
      $error("control outputs are unknown after reset, or the cache never became ready");
    $finish;
  end

endmodule
