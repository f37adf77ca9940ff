diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -9,6 +9,7 @@
     "rtl/l1d_sram_256x32.sv",
     "rtl/l1d_bank.sv",
     "rtl/l1d_reg_port.sv",
+    "rtl/l1d_tie.sv",
     "rtl/l1d_registers.sv",
     "rtl/l1d_tag_ctrl.sv",
     "rtl/l1d_line_buffers.sv",
diff -ruN a/designs/l1d_bank.json b/designs/l1d_bank.json
--- a/designs/l1d_bank.json
+++ b/designs/l1d_bank.json
@@ -26,6 +26,7 @@
       "rtl/l1d_reset_sync.sv",
       "rtl/l1d_sram_256x32.sv",
       "rtl/l1d_reg_port.sv",
+      "rtl/l1d_tie.sv",
       "rtl/l1d_registers.sv",
       "rtl/l1d_tag_ctrl.sv",
       "rtl/l1d_line_buffers.sv",
diff -ruN a/rtl/l1d_registers.sv b/rtl/l1d_registers.sv
--- a/rtl/l1d_registers.sv
+++ b/rtl/l1d_registers.sv
@@ -22,6 +22,8 @@
 
   localparam logic [3:0] ADDR_CONTROL = 4'd0;
   localparam logic [3:0] ADDR_STATUS = 4'd1;
+  localparam logic [3:0] ADDR_REVISION = 4'd12;
+  localparam logic [3:0] REVISION = 4'd3;
   localparam int FIRST_COUNT = 2;
   localparam int LAST_COUNT = 11;
 
@@ -32,6 +34,7 @@
   logic [31:0] carry_one [FIRST_COUNT:LAST_COUNT];
   logic [31:0] carry_two [FIRST_COUNT:LAST_COUNT];
   logic [31:0] count [FIRST_COUNT:LAST_COUNT];
+  logic [3:0]  revision;
 
   assign write = acc_valid & acc_write;
 
@@ -102,6 +105,17 @@
     end
   end
 
+  // layout revision
+  // Every bit has its own tie cell, so that a metal-only respin can change the value by moving one
+  // connection per bit.
+  for (genvar index = 0; index < 4; index++) begin : g_revision
+    l1d_tie #(
+      .VALUE (REVISION[index])
+    ) u_tie (
+      .value (revision[index])
+    );
+  end
+
   // read data
   always_comb begin
     acc_rdata = '0;
@@ -111,6 +125,8 @@
       acc_rdata[1:0] = {fill_discarded, init_done};
     end else if (acc_addr <= 4'(LAST_COUNT)) begin
       acc_rdata = count[acc_addr];
+    end else if (acc_addr == ADDR_REVISION) begin
+      acc_rdata[3:0] = revision;
     end
   end
 
diff -ruN a/rtl/l1d_tie.sv b/rtl/l1d_tie.sv
--- a/rtl/l1d_tie.sv
+++ b/rtl/l1d_tie.sv
@@ -0,0 +1,17 @@
+module l1d_tie #(
+  parameter bit VALUE = 1'b0
+) (
+  output logic value
+);
+
+  if (VALUE) begin : g_cell
+    TIEHIx1_ASAP7_75t_R u_cell (
+      .H (value)
+    );
+  end else begin : g_cell
+    TIELOx1_ASAP7_75t_R u_cell (
+      .L (value)
+    );
+  end
+
+endmodule
