// Eight-tap AVS2 luma filter in carry-save form.
//
// Taps i and 7-i are added first, since every phase weights them nearly alike,
// and the phase then picks nine rows of shifted pair sums, samples and small
// multiples. Phase 3 is phase 1 mirrored, so it takes phase 1's rows with the
// samples of each pair exchanged. Rows carry only their own bits: signed
// samples enter in offset binary and a negated row as its one's complement
// within the row. The constant that puts back the offsets and the missing ones
// rides in bits that the rows leave free, so the nine rows reduce in three
// levels of full adders to a sum word and two carry words, which the reader
// adds.
module imd_filter8 #(
  parameter int IN_WIDTH     = 8,
  parameter bit SIGNED_INPUT = 1'b0,
  parameter int SUM_WIDTH    = 16,
  parameter int BIAS         = 0     // a multiple of 8 below 64
) (
  input  logic [1:0][3:0]           phase_select,
  input  logic [7:0][IN_WIDTH-1:0]  samples,
  output logic [SUM_WIDTH-1:0]      sum,
  output logic [1:0][SUM_WIDTH-1:1] carries
);

  localparam int W      = SUM_WIDTH;
  localparam int F      = IN_WIDTH + 1;
  localparam int OFFSET = SIGNED_INPUT ? (1 << (IN_WIDTH - 1)) : 0;

  // Constant above the row width
  // Every phase has weights summing to 64, so the input offset is 64 times the
  // offset. The twelve complemented units of phases 1 to 3 each lack their top
  // 2^F, and the twelve ones that they also lack go into the low bits below.
  localparam logic [W-F-1:0] HIGH_INTEGER = (W-F)'((-64 * OFFSET) >>> F);
  localparam logic [W-F-1:0] HIGH_OTHER   = (W-F)'((-64 * OFFSET - 12 * (1 << F)) >>> F);

  logic [7:0][F-1:0] offset_samples;

  always_comb begin
    for (int tap = 0; tap < 8; tap++)
      offset_samples[tap] = {1'b0, samples[tap] ^ IN_WIDTH'(OFFSET)};
  end

  // Phase decode
  // The one-hot phase comes twice, to keep the fanout of each copy low: copy 0
  // steers the rows of the outer taps, copy 1 those of the middle taps.
  logic [1:0] integer_phase;
  logic [1:0] half_phase;
  logic [1:0] mirrored_phase;
  logic [1:0] quarter_phase;
  logic       unused_select;

  always_comb begin
    for (int copy = 0; copy < 2; copy++) begin
      integer_phase[copy]  = phase_select[copy][0];
      half_phase[copy]     = phase_select[copy][2];
      mirrored_phase[copy] = phase_select[copy][3];
      quarter_phase[copy]  = phase_select[copy][1] || phase_select[copy][3];
    end
  end

  assign unused_select = integer_phase[1];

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
  logic [F-1:0] near6;
  logic [F-1:0] near2;
  logic [F-1:0] far5;
  logic [F-1:0] near3;
  logic [F-1:0] far4;

  assign near6 = mirrored_phase[0] ? offset_samples[1] : offset_samples[6];
  assign near2 = mirrored_phase[0] ? offset_samples[5] : offset_samples[2];
  assign far5  = mirrored_phase[0] ? offset_samples[2] : offset_samples[5];
  assign near3 = mirrored_phase[1] ? offset_samples[4] : offset_samples[3];
  assign far4  = mirrored_phase[1] ? offset_samples[3] : offset_samples[4];

  // Middle multiples: 57 19 is 8 x 7 and 2 x 9 beside the pair sum
  logic [F+1:0] near3_seven;
  logic [F+2:0] far4_nine;

  assign near3_seven = (F+2)'({near3, 3'(BIAS / 8)} - {3'b000, near3});
  assign far4_nine   = {far4, 3'b000} + {3'b000, far4};

  // Complements within the row width
  logic [F-1:0] pair07_inverse;
  logic [F-1:0] pair25_inverse;
  logic [F-1:0] near6_inverse;
  logic [F-1:0] near2_inverse;

  assign pair07_inverse = ~pair07;
  assign pair25_inverse = ~pair25;
  assign near6_inverse  = ~near6;
  assign near2_inverse  = ~near2;

  // Rows
  // Outer taps: -1 -1, then 4 3 / 4 4 / 3 4, then -10 -7 / -11 -11 / -7 -10.
  // Middle taps: 64 0 / 57 19 / 40 40 / 19 57. The low constant of 12 sits in
  // free bits as 2 + 4 + 2 + 4, and the bias in the low bits of the middle row,
  // in row 3 or in the multiple of 7.
  logic [8:0][W-1:0] rows;

  always_comb begin
    rows[0] = {integer_phase[0] ? HIGH_INTEGER : HIGH_OTHER, integer_phase[0] ? F'(0) : pair07_inverse};
    rows[1] = integer_phase[0] ? '0 : W'({pair16, 2'b10});
    rows[2] = integer_phase[0] ? '0 : W'({pair25_inverse, 3'b100});
    rows[3] = quarter_phase[0] ? W'(near6_inverse) : half_phase[0] ? W'(BIAS) : '0;
    rows[4] = quarter_phase[0] ? W'(near2_inverse) << 1 : half_phase[0] ? W'(pair25_inverse) << 1 : '0;
    rows[5] = quarter_phase[0] ? W'(far5) : half_phase[0] ? W'(pair25_inverse) : '0;
    rows[6] = quarter_phase[1] ? W'({near3_seven, 3'b110})
            : half_phase[1]    ? W'({pair34, 5'b00110})
            :                    W'({near3, 6'(BIAS)});
    rows[7] = quarter_phase[1] ? W'(far4_nine) << 1 : half_phase[1] ? W'(pair34) << 3 : '0;
    rows[8] = quarter_phase[1] ? W'(pair34) : '0;
  end

  // Carry-save tree, nine rows to three
  logic [5:0][W-1:0] level1;
  logic [2:0][W-1:0] level2;

  always_comb begin
    {level1[1], level1[0]} = compress(rows[0], rows[1], rows[6]);
    {level1[3], level1[2]} = compress(rows[2], rows[4], rows[7]);
    {level1[5], level1[4]} = compress(rows[3], rows[5], rows[8]);
    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    level2[2]              = level1[3] ^ level1[4] ^ level1[5];
    carries[1]             = majority(level1[3][W-2:0], level1[4][W-2:0], level1[5][W-2:0]);
    sum                    = level2[0] ^ level2[1] ^ level2[2];
    carries[0]             = majority(level2[0][W-2:0], level2[1][W-2:0], level2[2][W-2:0]);
  end

  // Three words to two, the carry word shifted up by one
  function automatic logic [W-2:0] majority(input logic [W-2:0] a, input logic [W-2:0] b, input logic [W-2:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  function automatic logic [2*W-1:0] compress(input logic [W-1:0] a, input logic [W-1:0] b, input logic [W-1:0] c);
    return {majority(a[W-2:0], b[W-2:0], c[W-2:0]), 1'b0, a ^ b ^ c};
  endfunction

endmodule
