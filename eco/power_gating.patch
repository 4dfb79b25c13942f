Release 1.2 clock gating of rtl/, written by diff -ruN a/rtl b/rtl in a work copy; the Makefile applies it
to a copy of rtl/ in the release's build folder, and the dual change on top of that copy.

Each gate stands where the power census of release 1.1's base (run r15, section "Clock gating", and
classes 1 and 2 of its expected savings: free-running registers of eight or more flops whose outputs
toggle in under 1% and under 10% of the workload's cycles, 2.495 and 0.912 mW) lists registers that hold
their value in most cycles without a gate:

  imd_seq    g_entry[*].u_gate, u_fill_gate   buffer_data (two entries, 256 flops, 0.337 mW, the largest
                                              line) and fill_data
  imd_vec    u_stage_gate                     stage_data (64 flops) and its address
  imd_src    u_stage_gate                     stage_data (64 flops) and its address
  imd_cand   u_icg_hold, u_icg_direct_fwd, u_icg_direct_bwd, u_icg_left, u_icg_stage_a, u_icg_ind
                                              the candidate generator's held, direct and left motion
                                              vectors (32-flop lines) with their rates and use flags
  imd_decide u_sym_cost_gate, u_sym_center_gate, u_lambda_gate, u_least_gate, u_left_gate
                                              the decider's symmetric cost and centre, lambda, least
                                              cost and left motion vectors (32-flop lines)
  mataura_imd                                 scan_en to the new gates' test enable

Every register behind a new gate keeps its own load condition, so a gate that opens more often than it
must changes no value; the gates are enable-style, with no combinational isolation (design review R24).

diff -ruN a/rtl/imd_cand.sv b/rtl/imd_cand.sv
--- a/rtl/imd_cand.sv
+++ b/rtl/imd_cand.sv
@@ -649,24 +649,39 @@
   logic [31:0] hold_mv_fwd;
   logic [31:0] hold_mv_bwd;
   logic [19:0] hold_rate;
+  logic        hold_clk;
 
   always_ff @(posedge clk) begin
+    if (reset)
+      hold_valid <= 1'b0;
+    else if (sym_result)
+      hold_valid <= 1'b1;
+    else if (copy)
+      hold_valid <= 1'b0;
+  end
+
+  // The registers behind each gate of this unit keep their own load condition,
+  // so a gate that opens more often than it must changes nothing.
+  imd_icg u_icg_hold (
+    .clk        (clk),
+    .enable     (sym_result || reset),
+    .test_enable(scan_en),
+    .gated_clk  (hold_clk)
+  );
+
+  always_ff @(posedge hold_clk) begin
     if (reset) begin
-      hold_valid  <= 1'b0;
       hold_step   <= 3'd0;
       hold_use    <= 1'b0;
       hold_mv_fwd <= 32'd0;
       hold_mv_bwd <= 32'd0;
       hold_rate   <= 20'd0;
     end else if (sym_result) begin
-      hold_valid  <= 1'b1;
       hold_step   <= stage2_step;
       hold_use    <= sym_result_valid;
       hold_mv_fwd <= stage2_point;
       hold_mv_bwd <= {scaled_y, scaled_x};
       hold_rate   <= sym_result_rate;
-    end else if (copy) begin
-      hold_valid  <= 1'b0;
     end
   end
 
@@ -684,10 +699,36 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (stage2_valid && (stage2_dest == DEST_DIRECT_FWD))
+  logic        direct_fwd_load;
+  logic        direct_bwd_load;
+  logic        direct_fwd_clk;
+  logic        direct_bwd_clk;
+
+  assign direct_fwd_load = stage2_valid && (stage2_dest == DEST_DIRECT_FWD);
+  assign direct_bwd_load = stage2_valid && (stage2_dest == DEST_DIRECT_BWD);
+
+  // No reset here, so reset does not open the gates
+  imd_icg u_icg_direct_fwd (
+    .clk        (clk),
+    .enable     (direct_fwd_load),
+    .test_enable(scan_en),
+    .gated_clk  (direct_fwd_clk)
+  );
+
+  always_ff @(posedge direct_fwd_clk) begin
+    if (direct_fwd_load)
       direct_fwd <= {scaled_y, scaled_x};
-    if (stage2_valid && (stage2_dest == DEST_DIRECT_BWD))
+  end
+
+  imd_icg u_icg_direct_bwd (
+    .clk        (clk),
+    .enable     (direct_bwd_load),
+    .test_enable(scan_en),
+    .gated_clk  (direct_bwd_clk)
+  );
+
+  always_ff @(posedge direct_bwd_clk) begin
+    if (direct_bwd_load)
       direct_bwd <= {scaled_y, scaled_x};
   end
 
@@ -703,22 +744,33 @@
   logic [31:0] left_mv_fwd_q;
   logic [31:0] left_mv_bwd_q;
   logic        left_ready;
+  logic        left_clk;
 
   always_ff @(posedge clk) begin
+    if (reset)
+      undecided <= 2'd0;
+    else
+      undecided <= undecided + {1'b0, cu_start} - {1'b0, left_valid};
+  end
+
+  imd_icg u_icg_left (
+    .clk        (clk),
+    .enable     (left_valid || reset),
+    .test_enable(scan_en),
+    .gated_clk  (left_clk)
+  );
+
+  always_ff @(posedge left_clk) begin
     if (reset) begin
-      undecided      <= 2'd0;
       left_use_fwd_q <= 1'b0;
       left_use_bwd_q <= 1'b0;
       left_mv_fwd_q  <= 32'd0;
       left_mv_bwd_q  <= 32'd0;
-    end else begin
-      undecided <= undecided + {1'b0, cu_start} - {1'b0, left_valid};
-      if (left_valid) begin
-        left_use_fwd_q <= left_use_fwd;
-        left_use_bwd_q <= left_use_bwd;
-        left_mv_fwd_q  <= left_mv_fwd;
-        left_mv_bwd_q  <= left_mv_bwd;
-      end
+    end else if (left_valid) begin
+      left_use_fwd_q <= left_use_fwd;
+      left_use_bwd_q <= left_use_bwd;
+      left_mv_fwd_q  <= left_mv_fwd;
+      left_mv_bwd_q  <= left_mv_bwd;
     end
   end
 
@@ -866,8 +918,17 @@
   logic        stage_a_enabled;
   logic [7:0]  stage_a_count;
   logic [2:0]  stage_a_mode;
+  logic        stage_a_clk;
 
-  always_ff @(posedge clk) begin
+  // No reset here, so reset does not open the gate
+  imd_icg u_icg_stage_a (
+    .clk        (clk),
+    .enable     (accept && !request_sym),
+    .test_enable(scan_en),
+    .gated_clk  (stage_a_clk)
+  );
+
+  always_ff @(posedge stage_a_clk) begin
     if (accept && !request_sym) begin
       stage_a_use_fwd <= select_use_fwd;
       stage_a_use_bwd <= select_use_bwd;
@@ -894,8 +955,16 @@
   logic [31:0] ind_mv_bwd;
   logic [2:0]  ind_mode;
   logic [19:0] ind_rate;
+  logic        ind_clk;
 
-  always_ff @(posedge clk) begin
+  imd_icg u_icg_ind (
+    .clk        (clk),
+    .enable     (answer_independent || reset),
+    .test_enable(scan_en),
+    .gated_clk  (ind_clk)
+  );
+
+  always_ff @(posedge ind_clk) begin
     if (reset) begin
       ind_use_fwd <= 1'b0;
       ind_use_bwd <= 1'b0;
diff -ruN a/rtl/imd_decide.sv b/rtl/imd_decide.sv
--- a/rtl/imd_decide.sv
+++ b/rtl/imd_decide.sv
@@ -126,16 +126,18 @@
   logic                 sym_seen;
   logic                 sym_take;
   logic                 sym_load;
+  logic                 sym_cost_load;
+  logic                 sym_cost_clk;
+  logic                 sym_center_clk;
 
   assign sym_take = cost_cand_valid && (!sym_any || slot_cost[0] < sym_cost);
   assign sym_load = cost_valid && cost_sym && (sym_take || !sym_seen);
+  assign sym_cost_load = cost_valid && cost_sym && sym_take;
 
   always_ff @(posedge clk) begin
     if (reset) begin
       sym_any <= 1'b0;
       sym_seen <= 1'b0;
-      sym_cost <= '0;
-      sym_center <= '0;
       sym_done <= 1'b0;
     end else begin
       if (cost_valid && slot_first) begin
@@ -145,16 +147,42 @@
         sym_any <= sym_any || sym_take;
         sym_seen <= 1'b1;
       end
-      if (cost_valid && cost_sym && sym_take) begin
-        sym_cost <= slot_cost[0];
-      end
-      if (sym_load) begin
-        sym_center <= cost_mv_fwd;
-      end
       sym_done <= cost_valid && cost_sym;
     end
   end
 
+  // The registers behind each gate added here keep their own load condition, so a gate that opens more
+  // often than it must changes nothing.
+  imd_icg u_sym_cost_gate (
+    .clk         (clk),
+    .enable      (sym_cost_load | reset),
+    .test_enable (scan_en),
+    .gated_clk   (sym_cost_clk)
+  );
+
+  always_ff @(posedge sym_cost_clk) begin
+    if (reset) begin
+      sym_cost <= '0;
+    end else if (sym_cost_load) begin
+      sym_cost <= slot_cost[0];
+    end
+  end
+
+  imd_icg u_sym_center_gate (
+    .clk         (clk),
+    .enable      (sym_load | reset),
+    .test_enable (scan_en),
+    .gated_clk   (sym_center_clk)
+  );
+
+  always_ff @(posedge sym_center_clk) begin
+    if (reset) begin
+      sym_center <= '0;
+    end else if (sym_load) begin
+      sym_center <= cost_mv_fwd;
+    end
+  end
+
   // Picture start of each tag, as taken at cu_start
   logic [1:0] tag_picture;
 
@@ -175,22 +203,34 @@
   logic [15:0] lambda;
   logic        rect_enable;
   logic        amp_enable;
+  logic        lambda_clk;
 
   always_ff @(posedge clk) begin
     if (reset) begin
       decide_start <= 1'b0;
+    end else begin
+      decide_start <= cost_valid && slot_last;
+    end
+  end
+
+  imd_icg u_lambda_gate (
+    .clk         (clk),
+    .enable      ((cost_valid && slot_last) | reset),
+    .test_enable (scan_en),
+    .gated_clk   (lambda_clk)
+  );
+
+  always_ff @(posedge lambda_clk) begin
+    if (reset) begin
       decide_tag <= 1'b0;
       lambda <= '0;
       rect_enable <= 1'b0;
       amp_enable <= 1'b0;
-    end else begin
-      decide_start <= cost_valid && slot_last;
-      if (cost_valid && slot_last) begin
-        decide_tag <= cost_tag;
-        lambda <= param_lambda[16*cost_tag +: 16];
-        rect_enable <= param_enable[9*cost_tag + EN_RECT];
-        amp_enable <= param_enable[9*cost_tag + EN_AMP];
-      end
+    end else if (cost_valid && slot_last) begin
+      decide_tag <= cost_tag;
+      lambda <= param_lambda[16*cost_tag +: 16];
+      rect_enable <= param_enable[9*cost_tag + EN_RECT];
+      amp_enable <= param_enable[9*cost_tag + EN_AMP];
     end
   end
 
@@ -225,6 +265,8 @@
   logic                 total_clk;
   logic [COST_BITS-1:0] least;
   logic [2:0]           partition;
+  logic                 least_load;
+  logic                 least_clk;
 
   // Index 7 is picked after the last partition and reads the zero parts.
   assign pick_index = decide_start ? 3'd0 : scan_index + 3'd1;
@@ -290,21 +332,34 @@
       total_valid <= 1'b0;
       total_index <= '0;
       total_allowed <= 1'b0;
-      least <= '0;
-      partition <= '0;
       decide_write <= 1'b0;
     end else begin
       total_valid <= scan_active;
       total_index <= scan_index;
       total_allowed <= scan_allowed;
-      if (total_valid && (total_index == 3'd0 || (total_allowed && total < least))) begin
-        least <= total;
-        partition <= total_index;
-      end
       decide_write <= total_valid && total_index == 3'd6;
     end
   end
 
+  assign least_load = total_valid && (total_index == 3'd0 || (total_allowed && total < least));
+
+  imd_icg u_least_gate (
+    .clk         (clk),
+    .enable      (least_load | reset),
+    .test_enable (scan_en),
+    .gated_clk   (least_clk)
+  );
+
+  always_ff @(posedge least_clk) begin
+    if (reset) begin
+      least <= '0;
+      partition <= '0;
+    end else if (least_load) begin
+      least <= total;
+      partition <= total_index;
+    end
+  end
+
   // Decision beats
   // Parts of partition n are 2n-1 and 2n; 2Nx2N has part 0 alone.
   logic [3:0]        first_part;
@@ -355,21 +410,34 @@
   // Left neighbor for the next CU
   assign left_second = partition == PART_NX2N || partition == PART_NLX2N || partition == PART_NRX2N;
 
+  logic left_clk;
+
   always_ff @(posedge clk) begin
     if (reset) begin
       left_valid <= 1'b0;
+    end else begin
+      left_valid <= decide_write;
+    end
+  end
+
+  imd_icg u_left_gate (
+    .clk         (clk),
+    .enable      (decide_write | reset),
+    .test_enable (scan_en),
+    .gated_clk   (left_clk)
+  );
+
+  always_ff @(posedge left_clk) begin
+    if (reset) begin
       left_use_fwd <= 1'b0;
       left_use_bwd <= 1'b0;
       left_mv_fwd <= '0;
       left_mv_bwd <= '0;
-    end else begin
-      left_valid <= decide_write;
-      if (decide_write) begin
-        left_use_fwd <= left_second ? second_beat[9] : first_beat[9];
-        left_use_bwd <= left_second ? second_beat[10] : first_beat[10];
-        left_mv_fwd <= left_second ? second_beat[47:16] : first_beat[47:16];
-        left_mv_bwd <= left_second ? second_beat[79:48] : first_beat[79:48];
-      end
+    end else if (decide_write) begin
+      left_use_fwd <= left_second ? second_beat[9] : first_beat[9];
+      left_use_bwd <= left_second ? second_beat[10] : first_beat[10];
+      left_mv_fwd <= left_second ? second_beat[47:16] : first_beat[47:16];
+      left_mv_bwd <= left_second ? second_beat[79:48] : first_beat[79:48];
     end
   end
 
diff -ruN a/rtl/imd_seq.sv b/rtl/imd_seq.sv
--- a/rtl/imd_seq.sv
+++ b/rtl/imd_seq.sv
@@ -11,6 +11,7 @@
 ) (
   input  logic         clk,
   input  logic         reset,
+  input  logic         scan_en,
 
   input  logic         wfill_valid,
   input  logic [127:0] wfill_data,
@@ -201,9 +202,30 @@
 
   assign buffer_count_next = buffer_count + 2'(push) - 2'(pop);
 
-  always_ff @(posedge clk) begin
-    if (push)
-      buffer_data[buffer_write_pointer] <= wfill_data;
+  // Entry data, one clock gate each
+  // The data registers have no reset, so reset does not open their gates. Each
+  // keeps its own load condition, so a gate that opens more often than it must
+  // changes nothing.
+  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
+    logic         entry_load;
+    logic         entry_clk;
+    logic [127:0] data;
+
+    assign entry_load = push && buffer_write_pointer == 1'(entry);
+
+    imd_icg u_gate (
+      .clk         (clk),
+      .enable      (entry_load),
+      .test_enable (scan_en),
+      .gated_clk   (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
+      if (entry_load)
+        data <= wfill_data;
+    end
+
+    assign buffer_data[entry] = data;
   end
 
   always_ff @(posedge clk) begin
@@ -501,7 +523,16 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  logic fill_clk;
+
+  imd_icg u_fill_gate (
+    .clk         (clk),
+    .enable      (pop),
+    .test_enable (scan_en),
+    .gated_clk   (fill_clk)
+  );
+
+  always_ff @(posedge fill_clk) begin
     if (pop)
       fill_data <= buffer_data[buffer_read_pointer];
   end
diff -ruN a/rtl/imd_src.sv b/rtl/imd_src.sv
--- a/rtl/imd_src.sv
+++ b/rtl/imd_src.sv
@@ -9,6 +9,7 @@
 module imd_src (
   input  logic        clk,
   input  logic        reset,
+  input  logic        scan_en,
 
   input  logic        src_valid,
   input  logic [63:0] src_data,
@@ -60,7 +61,17 @@
       stage_valid <= take;
   end
 
-  always_ff @(posedge clk) begin
+  // No reset here, so reset does not open the gate
+  logic stage_clk;
+
+  imd_icg u_stage_gate (
+    .clk         (clk),
+    .enable      (take),
+    .test_enable (scan_en),
+    .gated_clk   (stage_clk)
+  );
+
+  always_ff @(posedge stage_clk) begin
     if (take) begin
       stage_address <= write_address;
       stage_data    <= src_data;
diff -ruN a/rtl/imd_vec.sv b/rtl/imd_vec.sv
--- a/rtl/imd_vec.sv
+++ b/rtl/imd_vec.sv
@@ -7,6 +7,7 @@
 module imd_vec (
   input  logic        clk,
   input  logic        reset,
+  input  logic        scan_en,
 
   input  logic        mvin_valid,
   input  logic [63:0] mvin_data,
@@ -66,7 +67,17 @@
       stage_valid <= 1'b0;
   end
 
-  always_ff @(posedge clk) begin
+  // No reset here, so reset does not open the gate
+  logic stage_clk;
+
+  imd_icg u_stage_gate (
+    .clk         (clk),
+    .enable      (take),
+    .test_enable (scan_en),
+    .gated_clk   (stage_clk)
+  );
+
+  always_ff @(posedge stage_clk) begin
     if (take) begin
       stage_address <= {write_slot, write_beat};
       stage_data    <= mvin_data;
diff -ruN a/rtl/mataura_imd.sv b/rtl/mataura_imd.sv
--- a/rtl/mataura_imd.sv
+++ b/rtl/mataura_imd.sv
@@ -228,6 +228,7 @@
   ) u_seq (
     .clk                (clk),
     .reset              (reset),
+    .scan_en            (scan_en),
     .wfill_valid        (wfill_valid),
     .wfill_data         (wfill_data),
     .wfill_ready        (wfill_ready_core),
@@ -285,6 +286,7 @@
   imd_vec u_vec (
     .clk             (clk),
     .reset           (reset),
+    .scan_en         (scan_en),
     .mvin_valid      (mvin_valid),
     .mvin_data       (mvin_data),
     .mvin_ready      (mvin_ready_core),
@@ -303,6 +305,7 @@
   imd_src u_src (
     .clk             (clk),
     .reset           (reset),
+    .scan_en         (scan_en),
     .src_valid       (src_valid),
     .src_data        (src_data),
     .src_ready       (src_ready_core),
