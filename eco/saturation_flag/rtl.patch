diff -ruN base/rtl/campbellite_chn.sv patched/rtl/campbellite_chn.sv
--- base/rtl/campbellite_chn.sv	2026-12-23 12:45:16.887367300 +0000
+++ patched/rtl/campbellite_chn.sv	2026-12-23 12:45:17.053673136 +0000
@@ -51,6 +51,7 @@
   logic        eng_running;
   logic        eng_clearing;
   logic        eng_draining;
+  logic        clipped;
   logic        frame_start;
   logic [1:0]  frame_plan;
   logic [3:0]  plan_busy;
@@ -172,7 +173,8 @@
     .coef_write_ok (coef_write_ok),
     .coef_grant    (coef_grant),
     .coef_rvalid   (coef_rvalid),
-    .coef_rdata    (coef_rdata)
+    .coef_rdata    (coef_rdata),
+    .clipped       (clipped)
   );
 
   // Streams
@@ -237,7 +239,8 @@
     .out_push      (out_push),
     .out_data      (out_data),
     .out_dest      (out_dest),
-    .out_free      (out_free)
+    .out_free      (out_free),
+    .clipped       (clipped)
   );
 
 endmodule
diff -ruN base/rtl/chn_engine.sv patched/rtl/chn_engine.sv
--- base/rtl/chn_engine.sv	2026-12-23 12:45:16.887614795 +0000
+++ patched/rtl/chn_engine.sv	2026-12-23 12:45:17.053027405 +0000
@@ -35,7 +35,8 @@
   output logic        out_push,
   output logic [31:0] out_data,
   output logic [2:0]  out_dest,
-  input  logic [5:0]  out_free
+  input  logic [5:0]  out_free,
+  output logic        clipped
 );
 
   // scheduler to address generator
@@ -434,7 +435,8 @@
     .high_band     (high_band),
     .out_push      (out_push),
     .out_data      (out_data),
-    .out_dest      (out_dest)
+    .out_dest      (out_dest),
+    .clipped       (clipped)
   );
 
 endmodule
diff -ruN base/rtl/chn_regfile.sv patched/rtl/chn_regfile.sv
--- base/rtl/chn_regfile.sv	2026-12-23 12:45:16.888275233 +0000
+++ patched/rtl/chn_regfile.sv	2026-12-23 12:45:20.235756581 +0000
@@ -2,7 +2,7 @@
 // in one cycle for the control registers, while a coefficient access asks the
 // engine for a cycle of its memory with coef_req and completes after
 // coef_grant. Refused requests are acknowledged like any other and set the
-// sticky ERROR bit.
+// sticky ERROR bit. A clipped write-back result sets the sticky SATURATED bit.
 module chn_regfile #(
   parameter int LANES = 8
 ) (
@@ -33,7 +33,8 @@
   output logic        coef_write_ok,
   input  logic        coef_grant,
   input  logic        coef_rvalid,
-  input  logic [31:0] coef_rdata
+  input  logic [31:0] coef_rdata,
+  input  logic        clipped
 );
 
   localparam logic [31:0] ID = {24'h4348_01, 8'(LANES)};
@@ -56,6 +57,7 @@
   logic        coef_refused;
   logic        refused;
   logic        error;
+  logic        saturated;
   logic        coef_granted;
   logic [1:0]  coef_plan;
   logic        plan_in_use;
@@ -123,6 +125,7 @@
     if (!rst_sync_n) begin
       coef_granted <= 1'b0;
       error <= 1'b0;
+      saturated <= 1'b0;
     end else begin
       if (coef_req && coef_grant)
         coef_granted <= 1'b1;
@@ -133,6 +136,11 @@
         error <= 1'b1;
       else if (register_write && select_status && acc_wdata[2])
         error <= 1'b0;
+
+      if (clipped)
+        saturated <= 1'b1;
+      else if (register_write && select_status && acc_wdata[5])
+        saturated <= 1'b0;
     end
   end
 
@@ -175,7 +183,7 @@
   always_comb begin
     case (acc_addr)
       16'h0000: register_rdata = ID;
-      16'h0002: register_rdata = {27'd0, eng_draining, pending, error, eng_clearing, eng_running};
+      16'h0002: register_rdata = {26'd0, saturated, eng_draining, pending, error, eng_clearing, eng_running};
       16'h0003: register_rdata = {11'd0, tree_l};
       16'h0004: register_rdata = {30'd0, plan_active};
       16'h0005: register_rdata = {30'd0, plan_next};
diff -ruN base/rtl/chn_round_sat.sv patched/rtl/chn_round_sat.sv
--- base/rtl/chn_round_sat.sv	2026-12-23 12:45:16.888449650 +0000
+++ patched/rtl/chn_round_sat.sv	2026-12-23 12:54:56.781682010 +0000
@@ -1,7 +1,8 @@
 // Rounds a 40-bit sum at a scale of 2^15 half to even, and saturates it to a 16-bit sample.
 module chn_round_sat (
   input  logic [39:0] value,
-  output logic [15:0] result
+  output logic [15:0] result,
+  output logic        clipped
 );
 
   logic round_up;
@@ -9,6 +10,7 @@
   logic in_range;
   logic at_maximum;
   logic saturate;
+  logic lands_on_minimum;
   logic [15:0] limit;
   logic [15:0] rounded;
 
@@ -35,4 +37,9 @@
   assign limit = negative ? 16'h8000 : 16'h7fff;
   assign result = saturate ? limit : rounded;
 
+  // A quotient of -32769 that rounds up lands on -32768, which the limit
+  // gives as well, so that result is not counted as clipped.
+  assign lands_on_minimum = (value[39:15] == 25'h1ff_7fff) && round_up;
+  assign clipped = saturate && !lands_on_minimum;
+
 endmodule
diff -ruN base/rtl/chn_writeback.sv patched/rtl/chn_writeback.sv
--- base/rtl/chn_writeback.sv	2026-12-23 12:45:16.888843378 +0000
+++ patched/rtl/chn_writeback.sv	2026-12-23 12:45:20.231756581 +0000
@@ -18,7 +18,8 @@
   output logic [31:0] high_band,
   output logic        out_push,
   output logic [31:0] out_data,
-  output logic [2:0]  out_dest
+  output logic [2:0]  out_dest,
+  output logic        clipped
 );
 
   logic        model_second;
@@ -35,6 +36,10 @@
   logic        model_second_clk;
   logic        mask_clk;
   logic        mask_second_clk;
+  logic [1:0]  ya_clipped;
+  logic [1:0]  yc_clipped;
+  logic [1:0]  low_clipped;
+  logic [1:0]  high_clipped;
 
   always_ff @(posedge clk) begin
     if (!rst_sync_n) begin
@@ -102,8 +107,9 @@
     assign high_part = high_sample[16*part+:16];
 
     chn_round_sat u_round_ya (
-      .value  (model_acc[part]),
-      .result (ya_next)
+      .value   (model_acc[part]),
+      .result  (ya_next),
+      .clipped (ya_clipped[part])
     );
 
     chn_prefix_add #(
@@ -116,13 +122,15 @@
     );
 
     chn_round_sat u_round_yc (
-      .value  (complement[part]),
-      .result (yc_next)
+      .value   (complement[part]),
+      .result  (yc_next),
+      .clipped (yc_clipped[part])
     );
 
     chn_round_sat u_round_low (
-      .value  (mask_acc[part]),
-      .result (low_next)
+      .value   (mask_acc[part]),
+      .result  (low_next),
+      .clipped (low_clipped[part])
     );
 
     chn_prefix_add #(
@@ -135,8 +143,9 @@
     );
 
     chn_round_sat u_round_high (
-      .value  (difference[part]),
-      .result (high_next)
+      .value   (difference[part]),
+      .result  (high_next),
+      .clipped (high_clipped[part])
     );
 
     always_ff @(posedge model_clk) begin
@@ -158,6 +167,19 @@
     end
   end
 
+  // Clipped results that a write-back register takes. Each register loads
+  // only on its enable, and every loaded result is written to a bank, a
+  // masking line or the output FIFO.
+  always_ff @(posedge clk) begin
+    if (!rst_sync_n)
+      clipped <= 1'b0;
+    else
+      clipped <= (model_round && (|ya_clipped))
+              || (model_second && (|yc_clipped))
+              || (mask_round && (|low_clipped))
+              || (mask_second && (|high_clipped));
+  end
+
   // masking line word and child samples
   assign line_word = {yc[1], yc[0], ya[1], ya[0]};
   assign low_band = {low[1], low[0]};
