// Distance scaling of one vector component
//
// The result is floor((v * factor + term) / 16384), with v * factor negated
// when negate is set, clipped to 16 bits. term is bias, or 16383 - bias where
// the flip below is set. value, factor, bias and the two flags must come from
// registers. Three partial products and the term are registered here, and the
// sum, shift and clip are left combinational for the caller's next register.
module imd_scale (
  input  logic               clk,
  input  logic signed [15:0] value,
  input  logic [21:0]        factor,
  input  logic [13:0]        bias,
  input  logic               bias_by_sign,
  input  logic               negate,
  output logic signed [23:0] scaled_wide,
  output logic [15:0]        scaled
);

  // Partial products, one for each byte of the factor
  logic signed [24:0] product_low;
  logic signed [24:0] product_middle;
  logic signed [22:0] product_high;
  logic               negate_q;
  logic [13:0]        term_q;

  always_ff @(posedge clk) begin
    product_low    <= value * $signed({1'b0, factor[7:0]});
    product_middle <= value * $signed({1'b0, factor[15:8]});
    product_high   <= value * $signed({1'b0, factor[21:16]});
    negate_q       <= negate;
    term_q         <= (negate ^ (bias_by_sign & value[15])) ? ~bias : bias;
  end

  // Sum, rounding and shift
  //
  // A negated product is summed as the inverted partial products plus 3. The
  // symmetric mirror takes bias 8192 and no flip by sign, which gives
  // -((p + 8192) >> 14) as (-p + 8191) >> 14. Direct takes recip(d_col) - 1
  // and flips by sign, which gives sign(v) * ((|p| + recip - 1) >> 14).
  logic signed [37:0] term_low;
  logic signed [37:0] term_middle;
  logic signed [37:0] term_high;
  logic signed [37:0] term_round;
  logic [13:0]        fraction_unused;

  assign term_low    = negate_q ? ~38'(product_low) : 38'(product_low);
  assign term_middle = negate_q ? ~38'($signed({product_middle, 8'd0})) : 38'($signed({product_middle, 8'd0}));
  assign term_high   = negate_q ? ~38'($signed({product_high, 16'd0})) : 38'($signed({product_high, 16'd0}));
  assign term_round  = 38'(term_q) + (negate_q ? 38'sd3 : 38'sd0);
  assign {scaled_wide, fraction_unused} = term_low + term_middle + term_high + term_round;

  // Clip
  always_comb begin
    if (scaled_wide > 24'sd32767)
      scaled = 16'h7FFF;
    else if (scaled_wide < -24'sd32768)
      scaled = 16'h8000;
    else
      scaled = scaled_wide[15:0];
  end

endmodule
