Dual-hypothesis revision of rtl/, written by make dual-patch
diff -ruN a/rtl/imd_cand.sv b/rtl/imd_cand.sv
--- a/rtl/imd_cand.sv
+++ b/rtl/imd_cand.sv
@@ -23,6 +23,7 @@
   input  logic [1:0][8:0]  param_enable,
   input  logic [1:0][7:0]  param_dist_fwd,
   input  logic [1:0][7:0]  param_dist_bwd,
+  input  logic [1:0][7:0]  param_dist_fwd2,
 
   // Vector store
   input  logic             vec_rec_ready,
@@ -181,13 +182,15 @@
   logic [15:0] lambda;
   logic [7:0]  dist_fwd;
   logic [7:0]  dist_bwd;
+  logic [7:0]  dist_fwd2;
 
   assign enable = param_enable[cur_tag];
 
   always_ff @(posedge clk) begin
-    lambda   <= param_lambda[cur_tag];
-    dist_fwd <= param_dist_fwd[cur_tag];
-    dist_bwd <= param_dist_bwd[cur_tag];
+    lambda    <= param_lambda[cur_tag];
+    dist_fwd  <= param_dist_fwd[cur_tag];
+    dist_bwd  <= param_dist_bwd[cur_tag];
+    dist_fwd2 <= param_dist_fwd2[cur_tag];
   end
 
   // ---------------------------------------------------------------------
@@ -268,7 +271,7 @@
   end
 
   // Spare set, one clock gate per beat
-  logic [6:2]  next_flags;
+  logic [7:2]  next_flags;
   logic [7:0]  next_dcol;
   logic [31:0] next_me_fwd;
   logic [31:0] next_me_bwd;
@@ -299,7 +302,7 @@
   end
 
   always_ff @(posedge beat_clk[0]) begin
-    next_flags <= vec_rd_data[6:2];
+    next_flags <= vec_rd_data[7:2];
     next_dcol  <= vec_rd_data[15:8];
   end
 
@@ -343,7 +346,7 @@
   end
 
   // Active set
-  logic [6:2]  cur_flags;
+  logic [7:2]  cur_flags;
   logic [7:0]  cur_dcol;
   logic [31:0] cur_me_fwd;
   logic [31:0] cur_me_bwd;
@@ -398,6 +401,7 @@
   logic [21:0] factor_direct_fwd;
   logic [21:0] factor_direct_bwd;
   logic [13:0] bias_direct;
+  logic        dual;
 
   always_ff @(posedge clk) begin
     if (reset)
@@ -411,10 +415,20 @@
   end
 
   assign recip_index     = (param_step == 3'd2) ? dist_fwd : cur_dcol;
-  assign factor_distance = (param_step == 3'd4) ? dist_fwd : dist_bwd;
+  assign factor_distance = (param_step == 3'd4) ? dist_fwd
+                         : (dual && (param_step == 3'd3)) ? dist_fwd2
+                         : dist_bwd;
   assign factor_product  = factor_distance * recip_q;
   assign bias_direct     = 14'(recip_q - 15'd1);
 
+  // A dual CU scales its refinement by d_fwd2 / d_fwd and keeps the sign.
+  always_ff @(posedge clk) begin
+    if (reset)
+      dual <= 1'b0;
+    else if (param_step == 3'd2)
+      dual <= enable[EN_DUAL] && cur_flags[7];
+  end
+
   always_ff @(posedge clk) begin
     if ((param_step == 3'd2) || (param_step == 3'd3))
       recip_q <= RECIPROCAL[recip_index];
@@ -479,7 +493,7 @@
     launch_step   = 3'd0;
     launch_base   = cur_me_fwd;
     launch_factor = factor_sym;
-    launch_negate = 1'b1;
+    launch_negate = !dual;
     launch_bias   = ROUND_HALF;
     launch_bias_by_sign = 1'b0;
     if (sym_launch) begin
@@ -496,6 +510,7 @@
       launch_dest   = DEST_DIRECT_BWD;
       launch_base   = cur_col;
       launch_factor = factor_direct_bwd;
+      launch_negate = 1'b1;
       launch_bias   = bias_direct;
       launch_bias_by_sign = 1'b1;
     end
@@ -1025,7 +1040,7 @@
   assign desc_tag        = cur_tag;
   assign desc_slot       = request_slot;
   assign desc_cand_valid = cand_use_fwd || cand_use_bwd;
-  assign desc_mode       = response_sym ? MODE_SYM : ind_mode;
+  assign desc_mode       = response_sym ? (dual ? MODE_DUAL : MODE_SYM) : ind_mode;
   assign desc_use_fwd    = cand_use_fwd;
   assign desc_use_bwd    = cand_use_bwd;
   assign desc_mv_fwd     = cand_mv_fwd;
diff -ruN a/rtl/imd_regs.sv b/rtl/imd_regs.sv
--- a/rtl/imd_regs.sv
+++ b/rtl/imd_regs.sv
@@ -36,7 +36,7 @@
   output logic [1:0][7:0]       param_dist_fwd2
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h01494D44;
+  localparam logic [31:0] ID_VALUE = 32'h02494D44;
 
   localparam logic [15:0] LAMBDA_RESET = 16'h0010;
   localparam logic [23:0] DIST_RESET   = 24'h010101;
diff -ruN a/rtl/mataura_imd.sv b/rtl/mataura_imd.sv
--- a/rtl/mataura_imd.sv
+++ b/rtl/mataura_imd.sv
@@ -333,6 +333,7 @@
     .param_enable    (param_enable),
     .param_dist_fwd  (param_dist_fwd),
     .param_dist_bwd  (param_dist_bwd),
+    .param_dist_fwd2 (param_dist_fwd2),
     .vec_rec_ready   (vec_rec_ready),
     .vec_rd_en       (vec_rd_en),
     .vec_rd_beat     (vec_rd_beat),
