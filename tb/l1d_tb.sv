`timescale 1ns/1ps

module l1d_tb;

  import l1d_model_pkg::*;
  import l1d_tb_pkg::*;

  localparam real REG_PERIOD_NS = 10.0;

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

  // run state
  string     test_name = "";
  int        seed = 1;
  int        errors = 0;
  longint    cycle = 0;
  longint    cycle_limit = 0;
  real       clk_high_ns = 0.535;
  real       clk_low_ns = 0.536;
  l1d_model  model = new();
  register_model register_file = new(LAYOUT_REVISION);
  l2_memory  l2 = new();
  tb_random  rng = new(1);

  function automatic void fail(string message);
    errors++;
    $display("ERROR [%s] cycle %0d (%0t): %s", test_name, cycle, $realtime, message);
    if (errors >= 10) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic string hex_line(bit [33:0] line);
    return $sformatf("%h", {line, 6'd0});
  endfunction

  // clocks
  initial begin
    real period_ns = 1.071;
    if ($value$plusargs("period_ns=%f", period_ns) && (period_ns < 0.2 || period_ns > 100.0)) begin
      $display("ERROR +period_ns=%f is out of range", period_ns);
      $display("BENCH FAIL");
      $finish;
    end
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    int offset_ps;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    offset_ps = 1000 + (seed * 3217) % 7000;
    #(offset_ps / 1000.0);
    forever begin
      #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
    end
  end

  `include "l1d_tb_monitor.svh"
  `include "l1d_tb_register.svh"
  `include "l1d_tb_drivers.svh"
  `include "l1d_tb_common.svh"
  `include "l1d_tb_traffic.svh"
  `include "l1d_tb_hazards.svh"
  `include "l1d_tb_resets.svh"
  `include "l1d_tb_cases.svh"
  `include "l1d_tb_freeze.svh"

  // watchdog
  always @(posedge clk)
    if (cycle_limit != 0 && cycle > cycle_limit) begin
      $display("ERROR [%s] watchdog: the run did not finish within %0d cycles", test_name, cycle_limit);
      $display("BENCH FAIL");
      $finish;
    end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR no +test= given");
      $display("BENCH FAIL");
      $finish;
    end
    rng = new(seed);
    $display("run %s seed %0d", test_name, seed);
    cycle_limit = 100000;

    reset_both(8);
    case (test_name)
      "workload": run_workload();
      "random": run_random();
      "drain": run_drain();
      "hazards": run_hazards();
      "cases": run_cases();
      "regs": run_registers();
      "resets": run_resets();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    quiesce(2000);
    if (errors == 0 && unchecked_bench_state() != "")
      fail(unchecked_bench_state());
    $display("checked %0d loads (%0d around a fill, %0d pairs sharing a read, %0d pairs taking turns), %0d stores, %0d fills, %0d discarded fills (%0d offered across their line's eviction), %0d evictions, %0d register accesses",
             events[EV_LOAD_RESPONSES], window_loads, shared_pairs, turn_pairs, events[EV_STORE],
             events[EV_FILL_ENDED], events[EV_DISCARD_ENDED], stale_fills, events[EV_EVICT], reg_access_count);
    $display("run %s ended at cycle %0d", test_name, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
