// Distance scaling of one vector component
//
// The result is sign(v) * ((|v| * factor + 8192) >> 14), negated when negate is
// set, where factor = num * recip(den) comes precomputed. value, factor and
// negate must come from registers. Three partial products are registered here,
// and the rounding, shift and clip are left combinational for the caller's
// next register, so scaling takes three register stages counting the caller's.
module imd_scale (
  input  logic               clk,
  input  logic signed [15:0] value,
  input  logic [21:0]        factor,
  input  logic               negate,
  output logic signed [23:0] scaled_wide,
  output logic [15:0]        scaled
);

  // Partial products, one for each byte of the factor
  logic signed [24:0] product_low;
  logic signed [24:0] product_middle;
  logic signed [22:0] product_high;
  logic               negate_q;
  logic               round_down;

  always_ff @(posedge clk) begin
    product_low    <= value * $signed({1'b0, factor[7:0]});
    product_middle <= value * $signed({1'b0, factor[15:8]});
    product_high   <= value * $signed({1'b0, factor[21:16]});
    negate_q       <= negate;
    round_down     <= value[15] ^ negate;
  end

  // Sum, rounding and shift
  //
  // Rounding half away from zero on the signed product is
  // (product + 8192 - (product < 0)) >> 14, and a negated product is summed as
  // the inverted partial products plus 3.
  logic signed [37:0] term_low;
  logic signed [37:0] term_middle;
  logic signed [37:0] term_high;
  logic signed [37:0] term_round;
  logic [13:0]        fraction_unused;

  assign term_low    = negate_q ? ~38'(product_low) : 38'(product_low);
  assign term_middle = negate_q ? ~38'($signed({product_middle, 8'd0})) : 38'($signed({product_middle, 8'd0}));
  assign term_high   = negate_q ? ~38'($signed({product_high, 16'd0})) : 38'($signed({product_high, 16'd0}));
  assign term_round  = 38'sd8192 + (negate_q ? 38'sd3 : 38'sd0) - (round_down ? 38'sd1 : 38'sd0);
  assign {scaled_wide, fraction_unused} = term_low + term_middle + term_high + term_round;

  // Clip
  //
  // A negated result is the negation of the clipped scale, so its range is
  // -32767 to 32768, and 32768 wraps to 16'h8000 in 16 bits.
  always_comb begin
    if (!negate_q) begin
      if (scaled_wide > 24'sd32767)
        scaled = 16'h7FFF;
      else if (scaled_wide < -24'sd32768)
        scaled = 16'h8000;
      else
        scaled = scaled_wide[15:0];
    end else begin
      if (scaled_wide > 24'sd32767)
        scaled = 16'h8000;
      else if (scaled_wide < -24'sd32767)
        scaled = 16'h8001;
      else
        scaled = scaled_wide[15:0];
    end
  end

endmodule
