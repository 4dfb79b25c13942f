`timescale 1ns/1ps
// Unit bench of imd_cand: refinement steps of dual and symmetric CUs, and DIRECT beside them
module imd_cand_dual_tb;
  import imd_pkg::*;

  localparam int STEPS = 8;
  localparam int RANDOM_CUS = 400;
  localparam int WATCH_CYCLES = 200;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #0.5 clk = !clk;

  // Design ports
  logic             cu_start = 1'b0;
  logic             cu_tag = 1'b0;
  logic [1:0][15:0] param_lambda;
  logic [1:0][8:0]  param_enable;
  logic [1:0][7:0]  param_dist_fwd;
  logic [1:0][7:0]  param_dist_bwd;
  logic [1:0][7:0]  param_dist_fwd2;
  logic             vec_rec_ready = 1'b0;
  logic             vec_rd_en;
  logic [2:0]       vec_rd_beat;
  logic [63:0]      vec_rd_data;
  logic             rec_release;
  logic             cand_req = 1'b0;
  logic [3:0]       cand_slot = 4'd0;
  logic             cand_rsp;
  logic             cand_use_fwd;
  logic             cand_use_bwd;
  logic [31:0]      cand_mv_fwd;
  logic [31:0]      cand_mv_bwd;
  logic             desc_valid;
  logic             desc_tag;
  logic [3:0]       desc_slot;
  logic             desc_cand_valid;
  logic [2:0]       desc_mode;
  logic             desc_use_fwd;
  logic             desc_use_bwd;
  logic [31:0]      desc_mv_fwd;
  logic [31:0]      desc_mv_bwd;
  logic [19:0]      desc_rate;
  logic             desc_sym;
  logic             sym_done = 1'b0;
  logic [31:0]      sym_center = 32'd0;

  imd_cand #(
    .LANES (STEPS)
  ) u_cand (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .cu_start        (cu_start),
    .cu_tag          (cu_tag),
    .cu_stripe       (1'b1),
    .param_lambda    (param_lambda),
    .param_enable    (param_enable),
    .param_dist_fwd  (param_dist_fwd),
    .param_dist_bwd  (param_dist_bwd),
    .param_dist_fwd2 (param_dist_fwd2),
    .vec_rec_ready   (vec_rec_ready),
    .vec_rd_en       (vec_rd_en),
    .vec_rd_beat     (vec_rd_beat),
    .vec_rd_data     (vec_rd_data),
    .rec_release     (rec_release),
    .cand_req        (cand_req),
    .cand_slot       (cand_slot),
    .cand_rsp        (cand_rsp),
    .cand_use_fwd    (cand_use_fwd),
    .cand_use_bwd    (cand_use_bwd),
    .cand_mv_fwd     (cand_mv_fwd),
    .cand_mv_bwd     (cand_mv_bwd),
    .desc_valid      (desc_valid),
    .desc_tag        (desc_tag),
    .desc_slot       (desc_slot),
    .desc_cand_valid (desc_cand_valid),
    .desc_mode       (desc_mode),
    .desc_use_fwd    (desc_use_fwd),
    .desc_use_bwd    (desc_use_bwd),
    .desc_mv_fwd     (desc_mv_fwd),
    .desc_mv_bwd     (desc_mv_bwd),
    .desc_rate       (desc_rate),
    .desc_sym        (desc_sym),
    .sym_done        (sym_done),
    .sym_center      (sym_center),
    .left_valid      (1'b0),
    .left_use_fwd    (1'b0),
    .left_use_bwd    (1'b0),
    .left_mv_fwd     (32'd0),
    .left_mv_bwd     (32'd0)
  );

  // Vector store, one record, read data a cycle after the read
  logic [63:0] record [8];

  always_ff @(posedge clk) begin
    if (vec_rd_en)
      vec_rd_data <= record[vec_rd_beat];
  end

  // Reference arithmetic
  function automatic longint reciprocal(input int distance);
    return 16384 / distance;
  endfunction

  // The clip takes the exact value, after any negation
  function automatic logic [15:0] clip(input longint value, input bit negate);
    longint result;
    result = negate ? -value : value;
    if (result > 32767)
      result = 32767;
    if (result < -32768)
      result = -32768;
    return 16'(result);
  endfunction

  // Symmetric mirror and dual step: the shift floors the signed product, so halves round up
  function automatic logic [15:0] scale(input logic [15:0] value, input int numerator, input int denominator,
                                        input bit negate);
    return clip((longint'($signed(value)) * numerator * reciprocal(denominator) + 8192) >>> 14, negate);
  endfunction

  // DIRECT: sign and magnitude, with recip(d_col) - 1 as the rounding term
  function automatic logic [15:0] scale_direct(input logic [15:0] value, input int numerator, input int denominator,
                                               input bit negate);
    longint v;
    longint magnitude;
    v = longint'($signed(value));
    magnitude = (((v < 0) ? -v : v) * numerator * reciprocal(denominator) + reciprocal(denominator) - 1) >>> 14;
    return clip((v < 0) ? -magnitude : magnitude, negate);
  endfunction

  function automatic logic [31:0] scale_vector(input logic [31:0] vector, input int numerator,
                                               input int denominator, input bit negate);
    return {scale(vector[31:16], numerator, denominator, negate), scale(vector[15:0], numerator, denominator, negate)};
  endfunction

  function automatic logic [31:0] direct_vector(input logic [31:0] vector, input int numerator,
                                                input int denominator, input bit negate);
    return {scale_direct(vector[31:16], numerator, denominator, negate),
            scale_direct(vector[15:0], numerator, denominator, negate)};
  endfunction

  function automatic bit inside_window(input logic [31:0] vector);
    int x;
    int y;
    x = int'($signed(vector[15:0]));
    y = int'($signed(vector[31:16]));
    return (x >= -180) && (x <= 179) && (y >= -84) && (y <= 83);
  endfunction

  function automatic int se_bits(input int difference);
    int k;
    int length;
    k = (difference > 0) ? 2 * difference - 1 : -2 * difference;
    length = 0;
    while ((k + 1) >> (length + 1) != 0)
      length++;
    return 2 * length + 1;
  endfunction

  function automatic logic [19:0] rate(input int lambda, input int count);
    return 20'((lambda * count + 8) >> 4);
  endfunction

  function automatic logic [31:0] offset(input int step);
    case (step)
      1:       return {16'd0, 16'd2};
      2:       return {16'd0, -16'sd2};
      3:       return {16'd2, 16'd0};
      4:       return {-16'sd2, 16'd0};
      5:       return {16'd0, 16'd1};
      6:       return {16'd0, -16'sd1};
      7:       return {16'd1, 16'd0};
      default: return 32'd0;
    endcase
  endfunction

  // Checks
  int errors = 0;
  int checked_dual = 0;
  int checked_sym = 0;
  int checked_valid = 0;
  int checked_clipped = 0;
  int checked_direct = 0;
  int loop_dual = 0;
  int loop_sym = 0;

  task automatic expect_value(input string what, input longint seen, input longint wanted);
    if (seen != wanted) begin
      errors++;
      if (errors <= 10)
        $display("mismatch at %0t: %s is 0x%0h, expected 0x%0h", $time, what, seen, wanted);
    end
  endtask

  // One request, raised with sym_done when done is set, and the cycles to its answer
  task automatic request(input logic [3:0] slot, input bit done, input logic [31:0] center, output int waited);
    @(negedge clk);
    cand_req   = 1'b1;
    cand_slot  = slot;
    sym_done   = done;
    sym_center = center;
    waited = 0;
    do begin
      @(negedge clk);
      sym_done = 1'b0;
      waited++;
      if (waited > WATCH_CYCLES) begin
        $display("UNIT FAIL: slot %0d was not answered", slot);
        $fatal(1);
      end
    end while (!cand_rsp);
    cand_req = 1'b0;
    expect_value("desc_valid", desc_valid, 1);
    expect_value("desc_slot", desc_slot, slot);
  endtask

  typedef struct {
    logic        tag;
    logic [8:0]  enable;
    bit          forward_only;
    bit          col_present;
    int          d_fwd;
    int          d_bwd;
    int          d_fwd2;
    int          d_col;
    int          lambda;
    logic [31:0] me_fwd;
    logic [31:0] mvp_fwd;
    logic [31:0] col;
  } cu_t;

  task automatic run_cu(input cu_t cu);
    bit          dual;
    logic [31:0] center;
    logic [31:0] step_offset;
    logic [31:0] point;
    logic [31:0] second;
    logic [31:0] direct_fwd;
    logic [31:0] direct_bwd;
    bit          valid;
    int          count;
    int          numerator;
    int          waited;

    dual = cu.enable[EN_DUAL] && cu.forward_only;

    // Parameter set of the tag and the record
    @(negedge clk);
    param_lambda[cu.tag]    = 16'(cu.lambda);
    param_enable[cu.tag]    = cu.enable;
    param_dist_fwd[cu.tag]  = 8'(cu.d_fwd);
    param_dist_bwd[cu.tag]  = 8'(cu.d_bwd);
    param_dist_fwd2[cu.tag] = 8'(cu.d_fwd2);
    record[0] = {48'd0, 8'(cu.d_col), cu.forward_only, cu.col_present, 6'b000011};
    record[1] = {$urandom(), cu.me_fwd};
    record[2] = {$urandom(), cu.mvp_fwd};
    record[3] = {$urandom(), $urandom()};
    record[4] = {$urandom(), $urandom()};
    record[5] = {$urandom(), cu.col};
    vec_rec_ready = 1'b1;
    @(posedge vec_rd_en);
    @(negedge clk);
    vec_rec_ready = 1'b0;
    repeat (12) @(negedge clk);
    cu_start = 1'b1;
    cu_tag   = cu.tag;
    @(negedge clk);
    cu_start = 1'b0;

    // DIRECT keeps its own factors, and its backward vector stays negated
    request({3'd6, 1'b0}, 1'b0, 32'd0, waited);
    direct_fwd = direct_vector(cu.col, cu.d_fwd, cu.d_col, 1'b0);
    direct_bwd = direct_vector(cu.col, cu.d_bwd, cu.d_col, 1'b1);
    valid = cu.enable[EN_DIRECT] && cu.col_present && inside_window(direct_fwd) && inside_window(direct_bwd);
    expect_value("direct mode", desc_mode, MODE_DIRECT);
    expect_value("direct use", {desc_use_fwd, desc_use_bwd}, {valid, valid});
    expect_value("direct forward", desc_mv_fwd, valid ? direct_fwd : 32'd0);
    expect_value("direct backward", desc_mv_bwd, valid ? direct_bwd : 32'd0);
    checked_direct++;

    // Refinement
    numerator = dual ? cu.d_fwd2 : cu.d_bwd;
    center = cu.me_fwd;
    for (int step = 0; step < STEPS; step++) begin
      step_offset = offset(step);
      point       = {center[31:16] + step_offset[31:16], center[15:0] + step_offset[15:0]};
      second      = scale_vector(point, numerator, cu.d_fwd, !dual);
      valid       = cu.enable[EN_SYM] && inside_window(point) && inside_window(second);
      count       = 2 + se_bits(int'($signed(point[15:0])) - int'($signed(cu.mvp_fwd[15:0])))
                    + se_bits(int'($signed(point[31:16])) - int'($signed(cu.mvp_fwd[31:16])));

      // From step 1 on, the request goes up with the sym_done of the step before, so the wait is the loop's
      request({3'(step), 1'b1}, step != 0, center, waited);
      if (step != 0) begin
        if (dual)
          loop_dual = (waited > loop_dual) ? waited : loop_dual;
        else
          loop_sym = (waited > loop_sym) ? waited : loop_sym;
      end
      expect_value("mode", desc_mode, dual ? MODE_DUAL : MODE_SYM);
      expect_value("symmetric flag", desc_sym, 1);
      expect_value("tag", desc_tag, cu.tag);
      expect_value("use", {desc_use_fwd, desc_use_bwd, desc_cand_valid}, {valid, valid, valid});
      expect_value("first vector", desc_mv_fwd, point);
      expect_value("second vector", desc_mv_bwd, second);
      expect_value("rate", desc_rate, rate(cu.lambda, count));
      if (dual)
        checked_dual++;
      else
        checked_sym++;
      if (valid)
        checked_valid++;
      if ((second[15:0] == 16'h7FFF) || (second[15:0] == 16'h8000) || (second[15:0] == 16'h8001))
        checked_clipped++;

      // The center moves to the point now and then, as a lower cost would move it
      if (valid && ($urandom_range(1) == 1))
        center = point;
      repeat ($urandom_range(3)) @(negedge clk);
    end
    sym_done = 1'b1;
    @(negedge clk);
    sym_done = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  function automatic logic [15:0] near(input int limit);
    return 16'($signed($urandom_range(2 * limit)) - limit);
  endfunction

  function automatic int distance();
    case ($urandom_range(3))
      0:       return 1;
      1:       return $urandom_range(1, 4);
      default: return $urandom_range(1, 255);
    endcase
  endfunction

  cu_t cu;

  initial begin
    param_lambda    = '0;
    param_enable    = '0;
    param_dist_fwd  = {2{8'd1}};
    param_dist_bwd  = {2{8'd1}};
    param_dist_fwd2 = {2{8'd1}};
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (4) @(negedge clk);

    // Worked values of the reference
    expect_value("reference mirror", scale_vector({-16'sd7, -16'sd4}, 3, 2, 1'b1), {16'sd10, 16'sd6});
    expect_value("reference mirror", scale_vector({16'sd63, 16'sd126}, 1, 6, 1'b1), {-16'sd10, -16'sd21});
    expect_value("reference direct", direct_vector({-16'sd5, 16'sd13}, 2, 6, 1'b0), {-16'sd1, 16'sd4});
    expect_value("reference direct", direct_vector({-16'sd5, 16'sd5}, 1, 2, 1'b1), {16'sd2, -16'sd2});
    expect_value("reference dual", scale_vector({-16'sd11, -16'sd29}, 3, 2, 1'b0), {-16'sd16, -16'sd43});
    expect_value("reference clip", scale_vector({16'h8000, 16'h7FFF}, 2, 1, 1'b1), {16'h7FFF, 16'h8000});

    // Worked cases: mirrors on halves, DIRECT at co-located distances 2 and 6, dual steps on halves
    cu = '{tag: 1'b0, enable: 9'h0FF, forward_only: 1'b0, col_present: 1'b1, d_fwd: 2, d_bwd: 3, d_fwd2: 1,
           d_col: 2, lambda: 40, me_fwd: {-16'sd7, -16'sd4}, mvp_fwd: {-16'sd8, -16'sd4}, col: {-16'sd5, 16'sd5}};
    run_cu(cu);
    cu.tag = 1'b1;
    cu.me_fwd = {-16'sd7, 16'sd6};
    run_cu(cu);
    cu.tag = 1'b0;
    cu.d_fwd = 6;
    cu.d_bwd = 1;
    cu.me_fwd = {16'sd63, 16'sd126};
    run_cu(cu);
    cu.tag = 1'b1;
    cu.d_fwd = 1;
    cu.d_bwd = 1;
    run_cu(cu);
    cu.tag = 1'b0;
    cu.d_fwd = 2;
    cu.d_bwd = 2;
    cu.d_col = 6;
    cu.col = {-16'sd5, 16'sd13};
    run_cu(cu);
    cu.tag = 1'b1;
    cu.enable = 9'h1FF;
    cu.forward_only = 1'b1;
    cu.d_bwd = 1;
    cu.d_fwd2 = 3;
    cu.me_fwd = {-16'sd7, 16'sd6};
    run_cu(cu);
    cu.tag = 1'b0;
    cu.me_fwd = {-16'sd11, -16'sd29};
    run_cu(cu);

    // Fixed CUs: the four combinations of ENABLE[8] and the record bit, then scales that clip in both modes
    cu = '{tag: 1'b0, enable: 9'h1FF, forward_only: 1'b1, col_present: 1'b1, d_fwd: 3, d_bwd: 5, d_fwd2: 7,
           d_col: 2, lambda: 40, me_fwd: {16'd10, 16'd20}, mvp_fwd: {16'd8, 16'd16}, col: {16'd6, -16'sd12}};
    run_cu(cu);
    cu.tag = 1'b1;
    cu.forward_only = 1'b0;
    run_cu(cu);
    cu.tag = 1'b0;
    cu.enable = 9'h0FF;
    cu.forward_only = 1'b1;
    run_cu(cu);
    cu.tag = 1'b1;
    cu.forward_only = 1'b0;
    run_cu(cu);
    cu.tag = 1'b0;
    cu.enable = 9'h1FF;
    cu.forward_only = 1'b1;
    cu.d_fwd = 1;
    cu.d_fwd2 = 255;
    cu.me_fwd = {-16'sd170, 16'd175};
    run_cu(cu);
    cu.tag = 1'b1;
    cu.forward_only = 1'b0;
    cu.d_bwd = 255;
    run_cu(cu);

    // Random CUs
    for (int n = 0; n < RANDOM_CUS; n++) begin
      cu.tag          = !cu.tag;
      cu.enable       = 9'($urandom());
      cu.enable[3]    = ($urandom_range(7) != 0);
      cu.forward_only = $urandom_range(1);
      cu.col_present  = $urandom_range(1);
      cu.d_fwd        = distance();
      cu.d_bwd        = distance();
      cu.d_fwd2       = distance();
      cu.d_col        = distance();
      cu.lambda       = $urandom_range(65535);
      cu.me_fwd       = {near(90), near(190)};
      cu.mvp_fwd      = {near(300), near(300)};
      cu.col          = {near(120), near(240)};
      run_cu(cu);
    end

    $display("steps checked: %0d dual, %0d symmetric, %0d valid, %0d clipped; %0d DIRECT", checked_dual,
             checked_sym, checked_valid, checked_clipped, checked_direct);
    $display("sym_done to answer: %0d cycles in dual CUs, %0d in symmetric CUs", loop_dual, loop_sym);
    expect_value("dual loop cycles", loop_dual, loop_sym);
    if (loop_sym > 3)
      expect_value("symmetric loop cycles", loop_sym, 3);
    if (errors != 0) begin
      $display("UNIT FAIL: %0d mismatches", errors);
      $fatal(1);
    end
    $display("UNIT PASS");
    $finish;
  end

endmodule
