// Eight-tap AVS2 luma filter as two partial sums.
//
// Taps i and 7-i are added first, since every phase weights them nearly alike,
// and each pair then adds a few rows of shifted samples that the phase picks.
// Phase 3 is phase 1 mirrored, so it takes phase 1's rows with the samples of
// each pair exchanged. Rows carry only their own bits: signed samples enter in
// offset binary, a negated row as its one's complement within the row, and one
// constant per phase puts back the offsets, the missing ones and the bias.
module imd_filter8 #(
  parameter int IN_WIDTH     = 8,
  parameter bit SIGNED_INPUT = 1'b0,
  parameter int SUM_WIDTH    = 16,
  parameter int BIAS         = 0
) (
  input  logic [3:0]                 phase_select,
  input  logic [7:0][IN_WIDTH-1:0]   samples,
  output logic [SUM_WIDTH-1:0]       sum_outer,
  output logic [SUM_WIDTH-1:0]       sum_middle
);

  localparam int W        = SUM_WIDTH;
  localparam int F        = IN_WIDTH + 1;
  localparam int ROW_ONES = (1 << F) - 1;
  localparam int OFFSET   = SIGNED_INPUT ? (1 << (IN_WIDTH - 1)) : 0;

  // Every phase has weights summing to 64, so the input offset is one constant
  localparam logic [W-1:0] OUTER_CONSTANT      = W'(-12 * ROW_ONES);
  localparam logic [W-1:0] MIDDLE_CONSTANT     = W'(BIAS - 64 * OFFSET);
  localparam logic [W-1:0] MIDDLE_CONSTANT_ODD = W'(BIAS - 64 * OFFSET - 8 * ROW_ONES);

  logic [7:0][F-1:0] offset_samples;

  always_comb begin
    for (int tap = 0; tap < 8; tap++)
      offset_samples[tap] = {1'b0, samples[tap] ^ IN_WIDTH'(SIGNED_INPUT ? OFFSET : 0)};
  end

  logic p0;
  logic p1;
  logic p2;
  logic p3;

  assign p0 = phase_select[0];
  assign p1 = phase_select[1];
  assign p2 = phase_select[2];
  assign p3 = phase_select[3];

  // Pair sums
  logic [F-1:0] pair07;
  logic [F-1:0] pair16;
  logic [F-1:0] pair25;
  logic [F-1:0] pair34;

  assign pair07 = offset_samples[0] + offset_samples[7];
  assign pair16 = offset_samples[1] + offset_samples[6];
  assign pair25 = offset_samples[2] + offset_samples[5];
  assign pair34 = offset_samples[3] + offset_samples[4];

  // Phase 3 exchanges the samples of each pair
  logic         odd;
  logic [F-1:0] near6;
  logic [F-1:0] near2;
  logic [F-1:0] far5;
  logic [F-1:0] near3;
  logic [F-1:0] far4;

  assign odd   = p1 || p3;
  assign near6 = p3 ? offset_samples[1] : offset_samples[6];
  assign near2 = p3 ? offset_samples[5] : offset_samples[2];
  assign far5  = p3 ? offset_samples[2] : offset_samples[5];
  assign near3 = p3 ? offset_samples[4] : offset_samples[3];
  assign far4  = p3 ? offset_samples[3] : offset_samples[4];

  // Complements within the row width
  logic [F-1:0] pair07_inverse;
  logic [F-1:0] pair25_inverse;
  logic [F-1:0] near6_inverse;
  logic [F-1:0] near2_inverse;
  logic [F-1:0] near3_inverse;

  assign pair07_inverse = ~pair07;
  assign pair25_inverse = ~pair25;
  assign near6_inverse  = ~near6;
  assign near2_inverse  = ~near2;
  assign near3_inverse  = ~near3;

  // Outer pairs: -1 -1, then 4 3 / 4 4 / 3 4, then -10 -7 / -11 -11 / -7 -10
  logic [W-1:0] outer_a;
  logic [W-1:0] outer_b;
  logic [W-1:0] outer_c;
  logic [W-1:0] outer_d;
  logic [W-1:0] outer_e;
  logic [W-1:0] outer_f;
  logic [W-1:0] outer_constant;

  always_comb begin
    outer_a        = p0 ? '0 : W'(pair07_inverse);
    outer_b        = p0 ? '0 : W'(pair16) << 2;
    outer_c        = odd ? W'(near6_inverse) : '0;
    outer_d        = p0 ? '0 : W'(pair25_inverse) << 3;
    outer_e        = odd ? W'(near2_inverse) << 1 : p2 ? W'(pair25_inverse) << 1 : '0;
    outer_f        = odd ? W'(far5) : p2 ? W'(pair25_inverse) : '0;
    outer_constant = p0 ? '0 : OUTER_CONSTANT;
  end

  assign sum_outer = outer_a + outer_b + outer_c + outer_d + outer_e + outer_f + outer_constant;

  // Middle pair: 64 0 / 57 19 / 40 40 / 19 57
  logic [W-1:0] middle_a;
  logic [W-1:0] middle_b;
  logic [W-1:0] middle_c;
  logic [W-1:0] middle_d;
  logic [W-1:0] middle_e;
  logic [W-1:0] middle_constant;

  always_comb begin
    middle_a        = p2 ? W'(pair34) << 5 : W'(near3) << 6;
    middle_b        = odd ? W'(near3_inverse) << 3 : p2 ? W'(pair34) << 3 : '0;
    middle_c        = odd ? W'(far4) << 4 : '0;
    middle_d        = odd ? W'(far4) << 1 : '0;
    middle_e        = odd ? W'(pair34) : '0;
    middle_constant = odd ? MIDDLE_CONSTANT_ODD : MIDDLE_CONSTANT;
  end

  assign sum_middle = middle_a + middle_b + middle_c + middle_d + middle_e + middle_constant;

endmodule
