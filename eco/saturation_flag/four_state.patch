diff -ruN a/tests/xsim/four_state_tb.sv b/tests/xsim/four_state_tb.sv
--- a/tests/xsim/four_state_tb.sv	2026-12-23 12:56:28.593023596 +0000
+++ b/tests/xsim/four_state_tb.sv	2026-12-23 12:56:28.723650428 +0000
@@ -22,6 +22,7 @@
   localparam logic [31:0] TREE_VALUE = 32'h0009_2493;
   localparam logic [31:0] CONTROL_START = 32'h1;
   localparam logic [31:0] STATUS_RUNNING = 32'h1;
+  localparam logic [31:0] STATUS_SATURATED = 32'h20;
 
   // ports, every input defined from time zero
   logic        clk = 1'b0;
@@ -202,8 +203,9 @@
     if (fault == "x_tready")
       m_axis_tready = 1'bx;
 
-    // register write and read back
+    // register write and read back, SATURATED clear after reset
     reg_read_expect(REG_ID, ID_VALUE, '1);
+    reg_read_expect(REG_STATUS, '0, STATUS_SATURATED);
     reg_access(1'b1, REG_TREE, TREE_VALUE, ignored);
     reg_read_expect(REG_TREE, TREE_VALUE, 32'h001F_FFFF);
 
