// Candidate generator
//
// A record is copied from the vector store into a spare register set as soon
// as it is complete, one CU ahead, and moves to the active set when its CU
// starts. Independent candidates are selected and checked on request in two
// cycles. Symmetric steps and DIRECT go through one three-stage scaling
// pipeline, started by the CU start for step 0 and DIRECT and by sym_done for
// later steps, so a step is ready three cycles after the compare before it.
module imd_cand
  import imd_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // CU start and parameter sets
  input  logic             cu_start,
  input  logic             cu_tag,
  input  logic             cu_stripe,
  input  logic [1:0][15:0] param_lambda,
  input  logic [1:0][8:0]  param_enable,
  input  logic [1:0][7:0]  param_dist_fwd,
  input  logic [1:0][7:0]  param_dist_bwd,

  // Vector store
  input  logic             vec_rec_ready,
  output logic             vec_rd_en,
  output logic [2:0]       vec_rd_beat,
  input  logic [63:0]      vec_rd_data,
  output logic             rec_release,

  // Requests
  input  logic             cand_req,
  input  logic [3:0]       cand_slot,
  output logic             cand_rsp,
  output logic             cand_use_fwd,
  output logic             cand_use_bwd,
  output logic [31:0]      cand_mv_fwd,
  output logic [31:0]      cand_mv_bwd,

  // Descriptor
  output logic             desc_valid,
  output logic             desc_tag,
  output logic [3:0]       desc_slot,
  output logic             desc_cand_valid,
  output logic [2:0]       desc_mode,
  output logic             desc_use_fwd,
  output logic             desc_use_bwd,
  output logic [31:0]      desc_mv_fwd,
  output logic [31:0]      desc_mv_bwd,
  output logic [19:0]      desc_rate,
  output logic             desc_sym,

  // Decision feedback
  input  logic             sym_done,
  input  logic [31:0]      sym_center,
  input  logic             left_valid,
  input  logic             left_use_fwd,
  input  logic             left_use_bwd,
  input  logic [31:0]      left_mv_fwd,
  input  logic [31:0]      left_mv_bwd
);

  localparam int STEPS = LANES;

  // Independent list
  localparam logic [2:0] IDX_FWD      = 3'd0;
  localparam logic [2:0] IDX_BWD      = 3'd1;
  localparam logic [2:0] IDX_BI       = 3'd2;
  localparam logic [2:0] IDX_SKIP_L   = 3'd3;
  localparam logic [2:0] IDX_SKIP_T   = 3'd4;
  localparam logic [2:0] IDX_SKIP_TR  = 3'd5;
  localparam logic [2:0] IDX_DIRECT   = 3'd6;
  localparam logic [2:0] IDX_SKIP_MED = 3'd7;

  // Scaling pipeline destinations
  localparam logic [1:0] DEST_SYM        = 2'd0;
  localparam logic [1:0] DEST_DIRECT_FWD = 2'd1;
  localparam logic [1:0] DEST_DIRECT_BWD = 2'd2;

  // Rounding term of the symmetric mirror and the dual step
  localparam logic [13:0] ROUND_HALF = 14'd8192;

  // Helpers
  function automatic logic [255:0][14:0] reciprocal_table();
    logic [255:0][14:0] table_value;
    table_value[0] = 15'd16384;
    for (int d = 1; d < 256; d++)
      table_value[d] = 15'(16384 / d);
    return table_value;
  endfunction

  localparam logic [255:0][14:0] RECIPROCAL = reciprocal_table();

  function automatic logic [2:0] offset_x(input logic [2:0] step);
    case (step)
      3'd1:    return 3'sd2;
      3'd2:    return -3'sd2;
      3'd5:    return 3'sd1;
      3'd6:    return -3'sd1;
      default: return 3'sd0;
    endcase
  endfunction

  function automatic logic [2:0] offset_y(input logic [2:0] step);
    case (step)
      3'd3:    return 3'sd2;
      3'd4:    return -3'sd2;
      3'd7:    return 3'sd1;
      default: return 3'sd0;
    endcase
  endfunction

  function automatic logic in_window(input logic [31:0] vector);
    logic signed [15:0] x;
    logic signed [15:0] y;
    x = vector[15:0];
    y = vector[31:16];
    return (x >= -16'sd180) && (x <= 16'sd179) && (y >= -16'sd84) && (y <= 16'sd83);
  endfunction

  function automatic logic in_window_wide(input logic signed [23:0] x, input logic signed [23:0] y);
    return (x >= -24'sd180) && (x <= 24'sd179) && (y >= -24'sd84) && (y <= 24'sd83);
  endfunction

  function automatic logic [15:0] median3(input logic signed [15:0] a, input logic signed [15:0] b,
                                          input logic signed [15:0] c);
    logic signed [15:0] low;
    logic signed [15:0] high;
    low  = (a < b) ? a : b;
    high = (a < b) ? b : a;
    if (c < low)
      return low;
    else if (c > high)
      return high;
    else
      return c;
  endfunction

  function automatic logic [4:0] bit_length(input logic [16:0] value);
    logic [4:0] length;
    length = 5'd0;
    for (int i = 0; i < 17; i++)
      if (value[i])
        length = 5'(i + 1);
    return length;
  endfunction

  // Bit length of |d| as {correction, length}: for negative d we take the
  // length of ~d = |d| - 1 and add one where ~d is all ones below its top bit.
  function automatic logic [5:0] magnitude_bits(input logic [16:0] difference);
    logic [16:0] folded;
    logic        correction;
    folded     = difference ^ {17{difference[16]}};
    correction = difference[16] && (((folded >> 1) & ~folded) == 17'd0);
    return {correction, bit_length(folded)};
  endfunction

  // Bit estimate n = 4 + 2 * (sum of the two magnitude lengths)
  function automatic logic [6:0] pair_bits(input logic [5:0] bits_x, input logic [5:0] bits_y);
    logic [5:0] sum;
    sum = 6'(bits_x[4:0]) + 6'(bits_y[4:0]) + 6'(bits_x[5]) + 6'(bits_y[5]);
    return 7'd4 + {sum, 1'b0};
  endfunction

  function automatic logic [19:0] rate(input logic [15:0] lambda, input logic [7:0] count);
    logic [23:0] product;
    product = lambda * count;
    return 20'((product + 24'd8) >> 4);
  endfunction

  // Active parameter set
  //
  // The set of a tag changes at that tag's cu_start, so lambda and the
  // distances are registered here from the second cycle after it.
  logic        cur_tag;
  logic        cur_stripe;
  logic [8:0]  enable;
  logic [15:0] lambda;
  logic [7:0]  dist_fwd;
  logic [7:0]  dist_bwd;

  assign enable = param_enable[cur_tag];

  always_ff @(posedge clk) begin
    lambda   <= param_lambda[cur_tag];
    dist_fwd <= param_dist_fwd[cur_tag];
    dist_bwd <= param_dist_bwd[cur_tag];
  end

  // ---------------------------------------------------------------------
  // Record copy
  // ---------------------------------------------------------------------

  logic [3:0]  fetch_step;
  logic        fetch_start;
  logic        next_valid;
  logic        start_waiting;
  logic        cur_valid;
  logic        copy;
  logic        capture_valid;
  logic [2:0]  capture_beat;

  assign copy        = next_valid && (cu_start || start_waiting);
  assign fetch_start = (fetch_step == 4'd0) && !next_valid && vec_rec_ready && !rec_release;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_step <= 4'd0;
    end else if (fetch_step == 4'd0) begin
      if (fetch_start)
        fetch_step <= 4'd1;
    end else if (fetch_step == 4'd9) begin
      fetch_step <= 4'd0;
    end else begin
      fetch_step <= fetch_step + 4'd1;
    end
  end

  // Beats 0 to 5, one read a cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      vec_rd_en     <= 1'b0;
      vec_rd_beat   <= 3'd0;
      capture_valid <= 1'b0;
      capture_beat  <= 3'd0;
    end else begin
      vec_rd_en     <= fetch_start || ((fetch_step >= 4'd1) && (fetch_step <= 4'd5));
      vec_rd_beat   <= fetch_start ? 3'd0 : fetch_step[2:0];
      capture_valid <= vec_rd_en;
      capture_beat  <= vec_rd_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_valid    <= 1'b0;
      start_waiting <= 1'b0;
      cur_valid     <= 1'b0;
      cur_tag       <= 1'b0;
      cur_stripe    <= 1'b0;
      rec_release   <= 1'b0;
    end else begin
      if (fetch_step == 4'd9)
        next_valid <= 1'b1;
      else if (copy)
        next_valid <= 1'b0;

      if (cu_start && !next_valid)
        start_waiting <= 1'b1;
      else if (copy)
        start_waiting <= 1'b0;

      if (copy)
        cur_valid <= 1'b1;
      else if (cu_start)
        cur_valid <= 1'b0;

      if (cu_start) begin
        cur_tag    <= cu_tag;
        cur_stripe <= cu_stripe;
      end

      rec_release <= copy;
    end
  end

  // Spare set, one clock gate per beat
  logic [6:2]  next_flags;
  logic [7:0]  next_dcol;
  logic [31:0] next_me_fwd;
  logic [31:0] next_me_bwd;
  logic [31:0] next_mvp_fwd;
  logic [31:0] next_mvp_bwd;
  logic [31:0] next_top_fwd;
  logic [31:0] next_top_bwd;
  logic [31:0] next_tr_fwd;
  logic [31:0] next_tr_bwd;
  logic [31:0] next_col;
  logic [5:0]  next_bits_fx;
  logic [5:0]  next_bits_fy;
  logic [5:0]  next_bits_bx;
  logic [5:0]  next_bits_by;
  logic [7:0]  next_n_fwd;
  logic [7:0]  next_n_bwd;
  logic [7:0]  next_n_bi;

  logic [5:0]  beat_clk;

  for (genvar beat = 0; beat < 6; beat++) begin : g_beat_gate
    imd_icg u_icg (
      .clk        (clk),
      .enable     ((capture_valid && (capture_beat == beat)) || reset),
      .test_enable(scan_en),
      .gated_clk  (beat_clk[beat])
    );
  end

  always_ff @(posedge beat_clk[0]) begin
    next_flags <= vec_rd_data[6:2];
    next_dcol  <= vec_rd_data[15:8];
  end

  always_ff @(posedge beat_clk[1]) begin
    next_me_fwd <= vec_rd_data[31:0];
    next_me_bwd <= vec_rd_data[63:32];
  end

  always_ff @(posedge beat_clk[2]) begin
    next_mvp_fwd <= vec_rd_data[31:0];
    next_mvp_bwd <= vec_rd_data[63:32];
  end

  always_ff @(posedge beat_clk[3]) begin
    next_top_fwd <= vec_rd_data[31:0];
    next_top_bwd <= vec_rd_data[63:32];
  end

  always_ff @(posedge beat_clk[4]) begin
    next_tr_fwd <= vec_rd_data[31:0];
    next_tr_bwd <= vec_rd_data[63:32];
  end

  always_ff @(posedge beat_clk[5]) begin
    next_col <= vec_rd_data[31:0];
  end

  // Vector bit estimates of the motion estimator's vectors
  always_ff @(posedge clk) begin
    if (fetch_step == 4'd8) begin
      next_bits_fx <= magnitude_bits(17'($signed(next_me_fwd[15:0]))  - 17'($signed(next_mvp_fwd[15:0])));
      next_bits_fy <= magnitude_bits(17'($signed(next_me_fwd[31:16])) - 17'($signed(next_mvp_fwd[31:16])));
      next_bits_bx <= magnitude_bits(17'($signed(next_me_bwd[15:0]))  - 17'($signed(next_mvp_bwd[15:0])));
      next_bits_by <= magnitude_bits(17'($signed(next_me_bwd[31:16])) - 17'($signed(next_mvp_bwd[31:16])));
    end
    if (fetch_step == 4'd9) begin
      next_n_fwd <= 8'(pair_bits(next_bits_fx, next_bits_fy));
      next_n_bwd <= 8'(pair_bits(next_bits_bx, next_bits_by));
      next_n_bi  <= 8'(pair_bits(next_bits_fx, next_bits_fy)) + 8'(pair_bits(next_bits_bx, next_bits_by)) - 8'd2;
    end
  end

  // Active set
  logic [6:2]  cur_flags;
  logic [7:0]  cur_dcol;
  logic [31:0] cur_me_fwd;
  logic [31:0] cur_me_bwd;
  logic [31:0] cur_mvp_fwd;
  logic [31:0] cur_top_fwd;
  logic [31:0] cur_top_bwd;
  logic [31:0] cur_tr_fwd;
  logic [31:0] cur_tr_bwd;
  logic [31:0] cur_col;
  logic [7:0]  cur_n_fwd;
  logic [7:0]  cur_n_bwd;
  logic [7:0]  cur_n_bi;
  logic        cur_clk;

  imd_icg u_icg_cur (
    .clk        (clk),
    .enable     (copy || reset),
    .test_enable(scan_en),
    .gated_clk  (cur_clk)
  );

  always_ff @(posedge cur_clk) begin
    cur_flags   <= next_flags;
    cur_dcol    <= next_dcol;
    cur_me_fwd  <= next_me_fwd;
    cur_me_bwd  <= next_me_bwd;
    cur_mvp_fwd <= next_mvp_fwd;
    cur_top_fwd <= next_top_fwd;
    cur_top_bwd <= next_top_bwd;
    cur_tr_fwd  <= next_tr_fwd;
    cur_tr_bwd  <= next_tr_bwd;
    cur_col     <= next_col;
    cur_n_fwd   <= next_n_fwd;
    cur_n_bwd   <= next_n_bwd;
    cur_n_bi    <= next_n_bi;
  end

  // ---------------------------------------------------------------------
  // Distance factors
  // ---------------------------------------------------------------------

  // Steps after the copy: 1 waits for the registered distances, 2 recip(d_fwd),
  // 3 recip(d_col) and the symmetric factor, 4 the DIRECT forward factor and
  // the step 0 launch, 5 the DIRECT backward factor and its forward launch,
  // 6 the backward launch.
  logic [2:0]  param_step;
  logic [14:0] recip_q;
  logic [7:0]  recip_index;
  logic [7:0]  factor_distance;
  logic [21:0] factor_product;
  logic [21:0] factor_sym;
  logic [21:0] factor_direct_fwd;
  logic [21:0] factor_direct_bwd;
  logic [13:0] bias_direct;

  always_ff @(posedge clk) begin
    if (reset)
      param_step <= 3'd0;
    else if (copy)
      param_step <= 3'd1;
    else if (param_step == 3'd6)
      param_step <= 3'd0;
    else if (param_step != 3'd0)
      param_step <= param_step + 3'd1;
  end

  assign recip_index     = (param_step == 3'd2) ? dist_fwd : cur_dcol;
  assign factor_distance = (param_step == 3'd4) ? dist_fwd : dist_bwd;
  assign factor_product  = factor_distance * recip_q;
  assign bias_direct     = 14'(recip_q - 15'd1);

  always_ff @(posedge clk) begin
    if ((param_step == 3'd2) || (param_step == 3'd3))
      recip_q <= RECIPROCAL[recip_index];
    if (param_step == 3'd3)
      factor_sym <= factor_product;
    if (param_step == 3'd4)
      factor_direct_fwd <= factor_product;
    if (param_step == 3'd5)
      factor_direct_bwd <= factor_product;
  end

  // ---------------------------------------------------------------------
  // Symmetric step accounting
  // ---------------------------------------------------------------------

  // A CU's last sym_done can arrive after the next CU has started, and is then
  // counted against the old CU.
  logic [3:0] done_count;
  logic       owe_previous;
  logic       sym_counted;
  logic       sym_launch;
  logic [3:0] done_next;

  assign sym_counted = sym_done && !owe_previous;
  assign done_next   = done_count + 4'd1;
  assign sym_launch  = sym_counted && !cu_start && (done_next < 4'(STEPS));

  always_ff @(posedge clk) begin
    if (reset) begin
      done_count   <= 4'(STEPS);
      owe_previous <= 1'b0;
    end else if (cu_start) begin
      done_count   <= 4'd0;
      owe_previous <= (sym_counted ? done_next : done_count) != 4'(STEPS);
    end else if (sym_done) begin
      if (owe_previous)
        owe_previous <= 1'b0;
      else
        done_count <= done_next;
    end
  end

  // ---------------------------------------------------------------------
  // Scaling pipeline
  // ---------------------------------------------------------------------

  logic        launch;
  logic [1:0]  launch_dest;
  logic [2:0]  launch_step;
  logic [31:0] launch_base;
  logic [21:0] launch_factor;
  logic        launch_negate;
  logic [13:0] launch_bias;
  logic        launch_bias_by_sign;
  logic        param_launch;

  assign param_launch = param_step >= 3'd4;
  assign launch       = param_launch || sym_launch;

  always_comb begin
    launch_dest   = DEST_SYM;
    launch_step   = 3'd0;
    launch_base   = cur_me_fwd;
    launch_factor = factor_sym;
    launch_negate = 1'b1;
    launch_bias   = ROUND_HALF;
    launch_bias_by_sign = 1'b0;
    if (sym_launch) begin
      launch_step = done_next[2:0];
      launch_base = sym_center;
    end else if (param_step == 3'd5) begin
      launch_dest   = DEST_DIRECT_FWD;
      launch_base   = cur_col;
      launch_factor = factor_direct_fwd;
      launch_negate = 1'b0;
      launch_bias   = bias_direct;
      launch_bias_by_sign = 1'b1;
    end else if (param_step == 3'd6) begin
      launch_dest   = DEST_DIRECT_BWD;
      launch_base   = cur_col;
      launch_factor = factor_direct_bwd;
      launch_bias   = bias_direct;
      launch_bias_by_sign = 1'b1;
    end
  end

  // Stage 1: point, and its difference to the forward predictor
  //
  // The point wraps in 16 bits, and the difference is taken from the wrapped
  // point in 17 bits. Both are formed side by side from the base, so the
  // difference flips bit 16 where the point wrapped.
  logic [2:0]  launch_offset_x;
  logic [2:0]  launch_offset_y;
  logic [16:0] launch_sum_x;
  logic [16:0] launch_sum_y;
  logic [16:0] launch_diff_x;
  logic [16:0] launch_diff_y;

  assign launch_offset_x = offset_x(launch_step);
  assign launch_offset_y = offset_y(launch_step);
  assign launch_sum_x    = 17'($signed(launch_base[15:0]))  + 17'($signed(launch_offset_x));
  assign launch_sum_y    = 17'($signed(launch_base[31:16])) + 17'($signed(launch_offset_y));
  assign launch_diff_x   = 17'($signed(launch_base[15:0]))  + 17'($signed(launch_offset_x))
                         - 17'($signed(cur_mvp_fwd[15:0]));
  assign launch_diff_y   = 17'($signed(launch_base[31:16])) + 17'($signed(launch_offset_y))
                         - 17'($signed(cur_mvp_fwd[31:16]));

  logic        stage1_valid;
  logic [1:0]  stage1_dest;
  logic [2:0]  stage1_step;
  logic [31:0] stage1_point;
  logic [16:0] stage1_diff_x;
  logic [16:0] stage1_diff_y;
  logic [21:0] stage1_factor;
  logic        stage1_negate;
  logic [13:0] stage1_bias;
  logic        stage1_bias_by_sign;
  logic        stage1_clk;

  imd_icg u_icg_stage1 (
    .clk        (clk),
    .enable     (launch || reset),
    .test_enable(scan_en),
    .gated_clk  (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_point  <= {launch_sum_y[15:0], launch_sum_x[15:0]};
    stage1_diff_x <= {launch_diff_x[16] ^ launch_sum_x[16] ^ launch_sum_x[15], launch_diff_x[15:0]};
    stage1_diff_y <= {launch_diff_y[16] ^ launch_sum_y[16] ^ launch_sum_y[15], launch_diff_y[15:0]};
    stage1_factor <= launch_factor;
    stage1_negate <= launch_negate;
    stage1_bias   <= launch_bias;
    stage1_bias_by_sign <= launch_bias_by_sign;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage1_dest  <= DEST_SYM;
      stage1_step  <= 3'd0;
    end else begin
      stage1_valid <= launch;
      stage1_dest  <= launch_dest;
      stage1_step  <= launch_step;
    end
  end

  // Stage 2: half products, point check, symmetric bit estimate
  logic        stage2_valid;
  logic [1:0]  stage2_dest;
  logic [2:0]  stage2_step;
  logic [31:0] stage2_point;
  logic        stage2_inside;
  logic [5:0]  stage2_bits;
  logic        stage2_clk;
  logic [5:0]  stage1_bits_x;
  logic [5:0]  stage1_bits_y;

  imd_icg u_icg_stage2 (
    .clk        (clk),
    .enable     (stage1_valid || reset),
    .test_enable(scan_en),
    .gated_clk  (stage2_clk)
  );

  assign stage1_bits_x = magnitude_bits(stage1_diff_x);
  assign stage1_bits_y = magnitude_bits(stage1_diff_y);

  always_ff @(posedge stage2_clk) begin
    stage2_point  <= stage1_point;
    stage2_inside <= in_window(stage1_point);
    stage2_bits   <= 6'(stage1_bits_x[4:0]) + 6'(stage1_bits_y[4:0]) + 6'(stage1_bits_x[5])
                     + 6'(stage1_bits_y[5]) + 6'd2;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
      stage2_dest  <= DEST_SYM;
      stage2_step  <= 3'd0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_dest  <= stage1_dest;
      stage2_step  <= stage1_step;
    end
  end

  logic signed [23:0] scaled_wide_x;
  logic signed [23:0] scaled_wide_y;
  logic [15:0]        scaled_x;
  logic [15:0]        scaled_y;

  imd_scale u_scale_x (
    .clk        (stage2_clk),
    .value      (stage1_point[15:0]),
    .factor     (stage1_factor),
    .bias       (stage1_bias),
    .bias_by_sign(stage1_bias_by_sign),
    .negate     (stage1_negate),
    .scaled_wide(scaled_wide_x),
    .scaled     (scaled_x)
  );

  imd_scale u_scale_y (
    .clk        (stage2_clk),
    .value      (stage1_point[31:16]),
    .factor     (stage1_factor),
    .bias       (stage1_bias),
    .bias_by_sign(stage1_bias_by_sign),
    .negate     (stage1_negate),
    .scaled_wide(scaled_wide_y),
    .scaled     (scaled_y)
  );

  // Stage 3: results
  logic        sym_result;
  logic        sym_result_valid;
  logic [19:0] sym_result_rate;
  logic [22:0] sym_rate_product;

  assign sym_result       = stage2_valid && (stage2_dest == DEST_SYM);
  assign sym_result_valid = enable[EN_SYM] && stage2_inside && in_window_wide(scaled_wide_x, scaled_wide_y);
  assign sym_rate_product = lambda * stage2_bits;
  assign sym_result_rate  = 20'((sym_rate_product + 23'd4) >> 3);

  // A symmetric step keeps its vectors even when invalid, because u_decide
  // takes the starting center from the point of step 0.
  logic        hold_valid;
  logic [2:0]  hold_step;
  logic        hold_use;
  logic [31:0] hold_mv_fwd;
  logic [31:0] hold_mv_bwd;
  logic [19:0] hold_rate;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid  <= 1'b0;
      hold_step   <= 3'd0;
      hold_use    <= 1'b0;
      hold_mv_fwd <= 32'd0;
      hold_mv_bwd <= 32'd0;
      hold_rate   <= 20'd0;
    end else if (sym_result) begin
      hold_valid  <= 1'b1;
      hold_step   <= stage2_step;
      hold_use    <= sym_result_valid;
      hold_mv_fwd <= stage2_point;
      hold_mv_bwd <= {scaled_y, scaled_x};
      hold_rate   <= sym_result_rate;
    end else if (copy) begin
      hold_valid  <= 1'b0;
    end
  end

  logic        direct_valid;
  logic [31:0] direct_fwd;
  logic [31:0] direct_bwd;

  always_ff @(posedge clk) begin
    if (reset) begin
      direct_valid <= 1'b0;
    end else if (stage2_valid && (stage2_dest == DEST_DIRECT_BWD)) begin
      direct_valid <= 1'b1;
    end else if (copy) begin
      direct_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid && (stage2_dest == DEST_DIRECT_FWD))
      direct_fwd <= {scaled_y, scaled_x};
    if (stage2_valid && (stage2_dest == DEST_DIRECT_BWD))
      direct_bwd <= {scaled_y, scaled_x};
  end

  // ---------------------------------------------------------------------
  // Left neighbor
  // ---------------------------------------------------------------------

  // undecided counts started CUs without a left_valid yet; the newest CU's
  // left neighbor is known when only the newest CU is undecided.
  logic [1:0]  undecided;
  logic        left_use_fwd_q;
  logic        left_use_bwd_q;
  logic [31:0] left_mv_fwd_q;
  logic [31:0] left_mv_bwd_q;
  logic        left_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      undecided      <= 2'd0;
      left_use_fwd_q <= 1'b0;
      left_use_bwd_q <= 1'b0;
      left_mv_fwd_q  <= 32'd0;
      left_mv_bwd_q  <= 32'd0;
    end else begin
      undecided <= undecided + {1'b0, cu_start} - {1'b0, left_valid};
      if (left_valid) begin
        left_use_fwd_q <= left_use_fwd;
        left_use_bwd_q <= left_use_bwd;
        left_mv_fwd_q  <= left_mv_fwd;
        left_mv_bwd_q  <= left_mv_bwd;
      end
    end
  end

  assign left_ready = undecided == 2'd1;

  // SKIP_MED vectors, kept up to date with the left neighbor and the active
  // record so that a request needs no compare
  logic [31:0] median_left_fwd;
  logic [31:0] median_left_bwd;
  logic [31:0] median_top_fwd;
  logic [31:0] median_top_bwd;
  logic [31:0] median_tr_fwd;
  logic [31:0] median_tr_bwd;
  logic [31:0] median_fwd_q;
  logic [31:0] median_bwd_q;

  assign median_left_fwd = left_valid ? left_mv_fwd : left_mv_fwd_q;
  assign median_left_bwd = left_valid ? left_mv_bwd : left_mv_bwd_q;
  assign median_top_fwd  = copy ? next_top_fwd : cur_top_fwd;
  assign median_top_bwd  = copy ? next_top_bwd : cur_top_bwd;
  assign median_tr_fwd   = copy ? next_tr_fwd : cur_tr_fwd;
  assign median_tr_bwd   = copy ? next_tr_bwd : cur_tr_bwd;

  always_ff @(posedge clk) begin
    median_fwd_q <= {median3(median_left_fwd[31:16], median_top_fwd[31:16], median_tr_fwd[31:16]),
                     median3(median_left_fwd[15:0], median_top_fwd[15:0], median_tr_fwd[15:0])};
    median_bwd_q <= {median3(median_left_bwd[31:16], median_top_bwd[31:16], median_tr_bwd[31:16]),
                     median3(median_left_bwd[15:0], median_top_bwd[15:0], median_tr_bwd[15:0])};
  end

  // ---------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------

  logic [2:0]  request_index;
  logic        request_sym;
  logic        request_wait;
  logic        accept;
  logic        busy;
  logic        wait_sym;
  logic [2:0]  wait_step;
  logic [3:0]  request_slot;
  logic        answer_sym;
  logic        answer_independent;
  logic        response_sym;

  assign request_index = cand_slot[3:1];
  assign request_sym   = cand_slot[0];
  assign request_wait  = !request_sym
                         && ((((request_index == IDX_SKIP_L) || (request_index == IDX_SKIP_MED))
                              && !cur_stripe && !left_ready)
                             || ((request_index == IDX_DIRECT) && !direct_valid));
  assign accept        = cand_req && !busy && cur_valid && !cu_start && !request_wait;

  assign answer_sym = wait_sym
                      && ((hold_valid && (hold_step == wait_step))
                          || (sym_result && (stage2_step == wait_step)));

  // Stage A: selection
  logic        select_use_fwd;
  logic        select_use_bwd;
  logic [31:0] select_mv_fwd;
  logic [31:0] select_mv_bwd;
  logic        select_enabled;
  logic [7:0]  select_count;
  logic [2:0]  select_mode;
  logic        median_fwd;
  logic        median_bwd;

  assign median_fwd = left_use_fwd_q && cur_flags[2] && cur_flags[4];
  assign median_bwd = left_use_bwd_q && cur_flags[3] && cur_flags[5];

  always_comb begin
    select_use_fwd = 1'b0;
    select_use_bwd = 1'b0;
    select_mv_fwd  = cur_me_fwd;
    select_mv_bwd  = cur_me_bwd;
    select_enabled = 1'b0;
    select_count   = 8'd1;
    select_mode    = MODE_SKIP;
    case (request_index)
      IDX_FWD: begin
        select_use_fwd = 1'b1;
        select_enabled = enable[EN_FWD];
        select_count   = cur_n_fwd;
        select_mode    = MODE_FWD;
      end
      IDX_BWD: begin
        select_use_bwd = 1'b1;
        select_enabled = enable[EN_BWD];
        select_count   = cur_n_bwd;
        select_mode    = MODE_BWD;
      end
      IDX_BI: begin
        select_use_fwd = 1'b1;
        select_use_bwd = 1'b1;
        select_enabled = enable[EN_BI];
        select_count   = cur_n_bi;
        select_mode    = MODE_BI;
      end
      IDX_SKIP_L: begin
        select_use_fwd = left_use_fwd_q;
        select_use_bwd = left_use_bwd_q;
        select_mv_fwd  = left_mv_fwd_q;
        select_mv_bwd  = left_mv_bwd_q;
        select_enabled = enable[EN_SKIP] && !cur_stripe;
      end
      IDX_SKIP_T: begin
        select_use_fwd = cur_flags[2];
        select_use_bwd = cur_flags[3];
        select_mv_fwd  = cur_top_fwd;
        select_mv_bwd  = cur_top_bwd;
        select_enabled = enable[EN_SKIP];
      end
      IDX_SKIP_TR: begin
        select_use_fwd = cur_flags[4];
        select_use_bwd = cur_flags[5];
        select_mv_fwd  = cur_tr_fwd;
        select_mv_bwd  = cur_tr_bwd;
        select_enabled = enable[EN_SKIP];
      end
      IDX_DIRECT: begin
        select_use_fwd = 1'b1;
        select_use_bwd = 1'b1;
        select_mv_fwd  = direct_fwd;
        select_mv_bwd  = direct_bwd;
        select_enabled = enable[EN_DIRECT] && cur_flags[6];
        select_mode    = MODE_DIRECT;
      end
      default: begin
        select_use_fwd = median_fwd;
        select_use_bwd = median_bwd;
        select_mv_fwd  = median_fwd_q;
        select_mv_bwd  = median_bwd_q;
        select_enabled = enable[EN_SKIP] && !cur_stripe;
      end
    endcase
  end

  logic        stage_a_valid;
  logic        stage_a_use_fwd;
  logic        stage_a_use_bwd;
  logic [31:0] stage_a_mv_fwd;
  logic [31:0] stage_a_mv_bwd;
  logic        stage_a_enabled;
  logic [7:0]  stage_a_count;
  logic [2:0]  stage_a_mode;

  always_ff @(posedge clk) begin
    if (accept && !request_sym) begin
      stage_a_use_fwd <= select_use_fwd;
      stage_a_use_bwd <= select_use_bwd;
      stage_a_mv_fwd  <= select_mv_fwd;
      stage_a_mv_bwd  <= select_mv_bwd;
      stage_a_enabled <= select_enabled;
      stage_a_count   <= select_count;
      stage_a_mode    <= select_mode;
    end
  end

  // Stage B: footprint check, use bits and rate
  logic independent_valid;

  assign answer_independent = stage_a_valid;
  assign independent_valid  = stage_a_enabled
                              && (stage_a_use_fwd || stage_a_use_bwd)
                              && (!stage_a_use_fwd || in_window(stage_a_mv_fwd))
                              && (!stage_a_use_bwd || in_window(stage_a_mv_bwd));

  logic        ind_use_fwd;
  logic        ind_use_bwd;
  logic [31:0] ind_mv_fwd;
  logic [31:0] ind_mv_bwd;
  logic [2:0]  ind_mode;
  logic [19:0] ind_rate;

  always_ff @(posedge clk) begin
    if (reset) begin
      ind_use_fwd <= 1'b0;
      ind_use_bwd <= 1'b0;
      ind_mv_fwd  <= 32'd0;
      ind_mv_bwd  <= 32'd0;
      ind_mode    <= MODE_NONE;
      ind_rate    <= 20'd0;
    end else if (answer_independent) begin
      ind_use_fwd <= independent_valid && stage_a_use_fwd;
      ind_use_bwd <= independent_valid && stage_a_use_bwd;
      ind_mv_fwd  <= (independent_valid && stage_a_use_fwd) ? stage_a_mv_fwd : 32'd0;
      ind_mv_bwd  <= (independent_valid && stage_a_use_bwd) ? stage_a_mv_bwd : 32'd0;
      ind_mode    <= stage_a_mode;
      ind_rate    <= rate(lambda, stage_a_count);
    end
  end

  // Request control
  always_ff @(posedge clk) begin
    if (reset) begin
      busy          <= 1'b0;
      wait_sym      <= 1'b0;
      wait_step     <= 3'd0;
      request_slot  <= 4'd0;
      stage_a_valid <= 1'b0;
      cand_rsp      <= 1'b0;
      response_sym  <= 1'b0;
    end else begin
      if (accept) begin
        busy         <= 1'b1;
        request_slot <= cand_slot;
      end else if (cand_rsp) begin
        busy <= 1'b0;
      end

      stage_a_valid <= accept && !request_sym;

      if (accept && request_sym) begin
        wait_sym  <= 1'b1;
        wait_step <= request_index;
      end else if (answer_sym) begin
        wait_sym <= 1'b0;
      end

      cand_rsp <= answer_sym || answer_independent;
      if (answer_sym || answer_independent)
        response_sym <= answer_sym;
    end
  end

  // Answer and descriptor
  assign cand_use_fwd    = response_sym ? hold_use : ind_use_fwd;
  assign cand_use_bwd    = response_sym ? hold_use : ind_use_bwd;
  assign cand_mv_fwd     = response_sym ? hold_mv_fwd : ind_mv_fwd;
  assign cand_mv_bwd     = response_sym ? hold_mv_bwd : ind_mv_bwd;

  assign desc_valid      = cand_rsp;
  assign desc_tag        = cur_tag;
  assign desc_slot       = request_slot;
  assign desc_cand_valid = cand_use_fwd || cand_use_bwd;
  assign desc_mode       = response_sym ? MODE_SYM : ind_mode;
  assign desc_use_fwd    = cand_use_fwd;
  assign desc_use_bwd    = cand_use_bwd;
  assign desc_mv_fwd     = cand_mv_fwd;
  assign desc_mv_bwd     = cand_mv_bwd;
  assign desc_rate       = response_sym ? hold_rate : ind_rate;
  assign desc_sym        = response_sym;

  // ---------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------

  no_launch_overlap: assert property (@(posedge clk) disable iff (reset)
    !(param_launch && sym_launch));

  no_start_while_busy: assert property (@(posedge clk) disable iff (reset)
    cu_start |-> !busy);

  one_owed_done: assert property (@(posedge clk) disable iff (reset)
    cu_start |-> !(owe_previous && !sym_done));

endmodule
