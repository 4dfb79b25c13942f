// Mode decision: best candidate per partition part, the symmetric refinement center, and the partition.
// Every slot's 13 part costs are compared with the best so far in one cycle, and a symmetric step moves
// the center in that same cycle. After the last slot of a CU the seven partition totals are formed and
// ranked one a cycle, and the two decision beats go into the queue.
module imd_decide
  import imd_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic                    cu_start,
  input  logic                    cu_tag,
  input  logic                    cu_picture,
  input  logic [31:0]             param_lambda,
  input  logic [17:0]             param_enable,

  input  logic                    cost_valid,
  input  logic                    cost_tag,
  input  logic [3:0]              cost_slot,
  input  logic                    cost_cand_valid,
  input  logic [2:0]              cost_mode,
  input  logic                    cost_use_fwd,
  input  logic                    cost_use_bwd,
  input  logic [31:0]             cost_mv_fwd,
  input  logic [31:0]             cost_mv_bwd,
  input  logic                    cost_sym,
  input  logic [13*COST_BITS-1:0] cost_part,

  output logic                    sym_done,
  output logic [31:0]             sym_center,

  output logic                    left_valid,
  output logic                    left_use_fwd,
  output logic                    left_use_bwd,
  output logic [31:0]             left_mv_fwd,
  output logic [31:0]             left_mv_bwd,

  output logic                    queue_room,
  output logic                    dec_valid,
  output logic [95:0]             dec_data,
  input  logic                    dec_ready
);

  localparam int SLOTS = 2 * LANES;
  localparam int PARTS = 13;

  typedef struct packed {
    logic [2:0]  mode;
    logic        use_fwd;
    logic        use_bwd;
    logic [31:0] mv_fwd;
    logic [31:0] mv_bwd;
  } choice_t;

  // Best so far
  // Slot 0 of a CU compares against nothing. Every valid candidate costs all parts, so the bests of a CU
  // are either all present or all absent, which best_any tracks.
  logic [COST_BITS-1:0] slot_cost [PARTS];
  logic [COST_BITS-1:0] best_cost [16];
  choice_t              best_choice [16];
  choice_t              slot_choice;
  logic                 best_any;
  logic                 slot_first;
  logic                 slot_last;
  logic                 best_empty;
  logic [PARTS-1:0]     take;

  assign slot_choice = '{
    mode:    cost_mode,
    use_fwd: cost_use_fwd,
    use_bwd: cost_use_bwd,
    mv_fwd:  cost_mv_fwd,
    mv_bwd:  cost_mv_bwd
  };

  assign slot_first = cost_slot == 4'd0;
  assign slot_last = cost_slot == 4'(SLOTS - 1);
  assign best_empty = slot_first || !best_any;

  for (genvar p = 0; p < PARTS; p++) begin : g_part
    logic                 part_clk;
    logic [COST_BITS-1:0] part_cost;
    choice_t              part_choice;

    assign slot_cost[p] = cost_part[COST_BITS*p +: COST_BITS];
    assign take[p] = cost_valid && cost_cand_valid && (best_empty || slot_cost[p] < best_cost[p]);

    imd_icg u_gate (
      .clk         (clk),
      .enable      (take[p] | reset),
      .test_enable (scan_en),
      .gated_clk   (part_clk)
    );

    always_ff @(posedge part_clk) begin
      part_cost <= slot_cost[p];
      part_choice <= slot_choice;
    end

    assign best_cost[p] = part_cost;
    assign best_choice[p] = part_choice;
  end

  // Part numbers 13 to 15 are never selected, and read as zero so the selectors decode completely.
  for (genvar p = PARTS; p < 16; p++) begin : g_unused_part
    assign best_cost[p] = '0;
    assign best_choice[p] = '0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      best_any <= 1'b0;
    end else if (cost_valid) begin
      best_any <= cost_cand_valid || (best_any && !slot_first);
    end
  end

  // Symmetric refinement
  // The first step's point is the motion estimator's forward vector, which is the starting center, so
  // the center is loaded from that step whether or not the step is valid.
  logic [COST_BITS-1:0] sym_cost;
  logic                 sym_any;
  logic                 sym_seen;
  logic                 sym_take;
  logic                 sym_load;

  assign sym_take = cost_cand_valid && (!sym_any || slot_cost[0] < sym_cost);
  assign sym_load = cost_valid && cost_sym && (sym_take || !sym_seen);

  always_ff @(posedge clk) begin
    if (reset) begin
      sym_any <= 1'b0;
      sym_seen <= 1'b0;
      sym_cost <= '0;
      sym_center <= '0;
      sym_done <= 1'b0;
    end else begin
      if (cost_valid && slot_first) begin
        sym_any <= 1'b0;
        sym_seen <= 1'b0;
      end else if (cost_valid && cost_sym) begin
        sym_any <= sym_any || sym_take;
        sym_seen <= 1'b1;
      end
      if (cost_valid && cost_sym && sym_take) begin
        sym_cost <= slot_cost[0];
      end
      if (sym_load) begin
        sym_center <= cost_mv_fwd;
      end
      sym_done <= cost_valid && cost_sym;
    end
  end

  // Picture start of each tag, as taken at cu_start
  logic [1:0] tag_picture;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_picture <= '0;
    end else if (cu_start) begin
      tag_picture[cu_tag] <= cu_picture;
    end
  end

  // Decision of a CU, from the cycle after its last compare
  // The CU's lambda and partition enables are taken with its last compare, so the overheads are formed
  // from a register of this unit.
  logic        decide_start;
  logic        decide_tag;
  logic        decide_write;
  logic [15:0] lambda;
  logic        rect_enable;
  logic        amp_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      decide_start <= 1'b0;
      decide_tag <= 1'b0;
      lambda <= '0;
      rect_enable <= 1'b0;
      amp_enable <= 1'b0;
    end else begin
      decide_start <= cost_valid && slot_last;
      if (cost_valid && slot_last) begin
        decide_tag <= cost_tag;
        lambda <= param_lambda[16*cost_tag +: 16];
        rect_enable <= param_enable[9*cost_tag + EN_RECT];
        amp_enable <= param_enable[9*cost_tag + EN_AMP];
      end
    end
  end

  // Signalling overhead (lambda * nb + 8) >> 4
  logic [14:0] over_one;
  logic [14:0] over_three;
  logic [14:0] over_five;

  assign over_one = 15'((19'(lambda) + 19'd8) >> 4);
  assign over_three = 15'((19'(lambda) + {2'b0, lambda, 1'b0} + 19'd8) >> 4);
  assign over_five = 15'((19'(lambda) + {1'b0, lambda, 2'b0} + 19'd8) >> 4);

  // Partition scan
  // One partition a cycle: its operands and overhead are picked in the cycle before, its total is formed
  // in one cycle and ranked against the least so far in the next. Only a strictly lower total of an
  // allowed partition replaces the least, so ties keep the lower partition number.
  logic                 scan_active;
  logic [2:0]           scan_index;
  logic                 scan_allowed;
  logic [2:0]           pick_index;
  logic [COST_BITS-1:0] pick_first;
  logic [COST_BITS-1:0] pick_second;
  logic [14:0]          pick_overhead;
  logic [COST_BITS-1:0] scan_first;
  logic [COST_BITS-1:0] scan_second;
  logic [14:0]          scan_overhead;
  logic                 pick_clk;
  logic [COST_BITS-1:0] total;
  logic [2:0]           total_index;
  logic                 total_allowed;
  logic                 total_valid;
  logic                 total_clk;
  logic [COST_BITS-1:0] least;
  logic [2:0]           partition;

  // Index 7 is picked after the last partition and reads the zero parts.
  assign pick_index = decide_start ? 3'd0 : scan_index + 3'd1;

  always_comb begin
    if (pick_index == 3'd0) begin
      pick_first = best_cost[0];
      pick_second = '0;
      pick_overhead = over_one;
    end else begin
      pick_first = best_cost[{pick_index, 1'b0} - 4'd1];
      pick_second = best_cost[{pick_index, 1'b0}];
      pick_overhead = pick_index < 3'd3 ? over_three : over_five;
    end
    if (scan_index == 3'd0) begin
      scan_allowed = 1'b1;
    end else if (scan_index < 3'd3) begin
      scan_allowed = rect_enable;
    end else begin
      scan_allowed = amp_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_active <= 1'b0;
      scan_index <= '0;
    end else if (decide_start) begin
      scan_active <= 1'b1;
      scan_index <= '0;
    end else if (scan_active) begin
      scan_active <= scan_index != 3'd6;
      scan_index <= scan_index + 3'd1;
    end
  end

  imd_icg u_pick_gate (
    .clk         (clk),
    .enable      (decide_start | scan_active | reset),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    scan_first <= pick_first;
    scan_second <= pick_second;
    scan_overhead <= pick_overhead;
  end

  imd_icg u_total_gate (
    .clk         (clk),
    .enable      (scan_active | reset),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total <= scan_first + scan_second + COST_BITS'(scan_overhead);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      total_valid <= 1'b0;
      total_index <= '0;
      total_allowed <= 1'b0;
      least <= '0;
      partition <= '0;
      decide_write <= 1'b0;
    end else begin
      total_valid <= scan_active;
      total_index <= scan_index;
      total_allowed <= scan_allowed;
      if (total_valid && (total_index == 3'd0 || (total_allowed && total < least))) begin
        least <= total;
        partition <= total_index;
      end
      decide_write <= total_valid && total_index == 3'd6;
    end
  end

  // Decision beats
  // Parts of partition n are 2n-1 and 2n; 2Nx2N has part 0 alone.
  logic [3:0]        first_part;
  logic [3:0]        second_part;
  logic              picture;
  logic [95:0]       first_beat;
  logic [95:0]       second_beat;
  logic              left_second;

  function automatic logic [95:0] pu_beat(input logic [2:0] partition_code, input logic pu,
                                          input logic picture_start, input choice_t choice,
                                          input logic [COST_BITS-1:0] cost);
    pu_beat = '0;
    pu_beat[2:0] = partition_code;
    pu_beat[3] = pu;
    pu_beat[5] = picture_start;
    pu_beat[8:6] = choice.mode;
    pu_beat[9] = choice.use_fwd;
    pu_beat[10] = choice.use_bwd;
    pu_beat[47:16] = choice.use_fwd ? choice.mv_fwd : '0;
    pu_beat[79:48] = choice.use_bwd ? choice.mv_bwd : '0;
    pu_beat[95:80] = cost > COST_BITS'(16'hFFFF) ? 16'hFFFF : cost[15:0];
  endfunction

  assign first_part = partition == PART_2NX2N ? 4'd0 : {partition, 1'b0} - 4'd1;
  assign second_part = {partition, 1'b0};
  assign picture = tag_picture[decide_tag];

  always_comb begin
    if (!best_any) begin
      first_beat = '0;
      first_beat[5] = picture;
      first_beat[8:6] = MODE_NONE;
      first_beat[95:80] = 16'hFFFF;
    end else begin
      first_beat = pu_beat(partition, 1'b0, picture, best_choice[first_part], best_cost[first_part]);
    end
    if (!best_any || partition == PART_2NX2N) begin
      second_beat = '0;
      second_beat[3] = 1'b1;
      second_beat[4] = 1'b1;
      second_beat[5] = picture;
    end else begin
      second_beat = pu_beat(partition, 1'b1, picture, best_choice[second_part], best_cost[second_part]);
    end
  end

  // Left neighbor for the next CU
  assign left_second = partition == PART_NX2N || partition == PART_NLX2N || partition == PART_NRX2N;

  always_ff @(posedge clk) begin
    if (reset) begin
      left_valid <= 1'b0;
      left_use_fwd <= 1'b0;
      left_use_bwd <= 1'b0;
      left_mv_fwd <= '0;
      left_mv_bwd <= '0;
    end else begin
      left_valid <= decide_write;
      if (decide_write) begin
        left_use_fwd <= left_second ? second_beat[9] : first_beat[9];
        left_use_bwd <= left_second ? second_beat[10] : first_beat[10];
        left_mv_fwd <= left_second ? second_beat[47:16] : first_beat[47:16];
        left_mv_bwd <= left_second ? second_beat[79:48] : first_beat[79:48];
      end
    end
  end

  imd_dec_queue u_queue (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .cu_start     (cu_start),
    .queue_room   (queue_room),
    .write        (decide_write),
    .write_first  (first_beat),
    .write_second (second_beat),
    .dec_valid    (dec_valid),
    .dec_data     (dec_data),
    .dec_ready    (dec_ready)
  );

  // Checks
  logic [3:0] slot_expect;
  logic       tag_expect;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_expect <= '0;
      tag_expect <= 1'b0;
    end else if (cost_valid) begin
      slot_expect <= slot_last ? 4'd0 : slot_expect + 4'd1;
      if (slot_last) begin
        tag_expect <= !cost_tag;
      end else begin
        tag_expect <= cost_tag;
      end
    end
  end

  property p_slot_order;
    @(posedge clk) disable iff (reset)
      cost_valid |-> cost_slot == slot_expect && cost_sym == cost_slot[0];
  endproperty
  a_slot_order : assert property (p_slot_order);

  property p_tag_order;
    @(posedge clk) disable iff (reset)
      cost_valid && !slot_first |-> cost_tag == tag_expect;
  endproperty
  a_tag_order : assert property (p_tag_order);

  // The scan reads the bests for ten cycles after the last compare, so the next CU's first compare
  // must come later.
  property p_bests_held;
    @(posedge clk) disable iff (reset)
      cost_valid |-> !decide_start && !scan_active && !total_valid && !decide_write;
  endproperty
  a_bests_held : assert property (p_bests_held);

endmodule
