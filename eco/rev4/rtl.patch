diff -ruN a/rtl/l1d_registers.sv b/rtl/l1d_registers.sv
--- a/rtl/l1d_registers.sv
+++ b/rtl/l1d_registers.sv
@@ -23,11 +23,12 @@
   localparam logic [3:0] ADDR_CONTROL = 4'd0;
   localparam logic [3:0] ADDR_STATUS = 4'd1;
   localparam logic [3:0] ADDR_REVISION = 4'd12;
-  localparam logic [3:0] REVISION = 4'd3;
+  localparam logic [3:0] REVISION = 4'd4;
   localparam int FIRST_COUNT = 2;
   localparam int LAST_COUNT = 11;
 
   logic        write;
+  logic        count_freeze;
   logic        fill_discarded;
   logic [1:0]  increment [FIRST_COUNT:LAST_COUNT];
   logic [1:0]  event_q [FIRST_COUNT:LAST_COUNT];
@@ -47,6 +48,15 @@
     end
   end
 
+  // COUNT_FREEZE is cleared by a reset of the clk side only, as every register here
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      count_freeze <= 1'b0;
+    end else if (write && acc_addr == ADDR_CONTROL) begin
+      count_freeze <= acc_wdata[1];
+    end
+  end
+
   // a discard in the cycle of a clearing write leaves the bit set, so that no discard goes unreported
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -75,7 +85,8 @@
   // only chooses the bits to flip, so that a late strobe meets no carry chain.
   for (genvar index = FIRST_COUNT; index <= LAST_COUNT; index++) begin : g_count
     always_ff @(posedge clk) begin
-      if (!rst_n) begin
+      // An event counts only if COUNT_FREEZE is clear in the cycle in which its strobe arrives here.
+      if (!rst_n || count_freeze) begin
         event_q[index] <= '0;
       end else begin
         event_q[index] <= increment[index];
@@ -120,7 +131,7 @@
   always_comb begin
     acc_rdata = '0;
     if (acc_addr == ADDR_CONTROL) begin
-      acc_rdata[0] = lb_enable;
+      acc_rdata[1:0] = {count_freeze, lb_enable};
     end else if (acc_addr == ADDR_STATUS) begin
       acc_rdata[1:0] = {fill_discarded, init_done};
     end else if (acc_addr <= 4'(LAST_COUNT)) begin
