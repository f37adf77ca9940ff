diff -ruN a/tb/l1d_tb_pkg.sv b/tb/l1d_tb_pkg.sv
--- a/tb/l1d_tb_pkg.sv
+++ b/tb/l1d_tb_pkg.sv
@@ -22,7 +22,8 @@
   localparam bit [3:0] REG_REVISION = 4'd12;
 
-  // REVISION reads 0 in the first and second revisions, where address 12 is reserved, and 3 in the third
-  localparam bit [3:0] LAYOUT_REVISION = 4'd3;
+  // REVISION reads 0 in the first and second revisions, where address 12 is reserved, 3 in the third
+  // and 4 in the fourth
+  localparam bit [3:0] LAYOUT_REVISION = 4'd4;
 
   function automatic string register_name(bit [3:0] number);
     case (number)
