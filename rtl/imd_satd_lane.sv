// One SATD lane: 4x4 Hadamard of the residual quads of two block columns, giving satd4 per block.
// Each quad (one block row) is row-transformed in carry-save form and added into the running column
// transform of its block, whose low bits are resolved in that stage and high bits in the next. The sum
// of |T| is then reduced in carry-save form and resolved in two halves over the last two stages, so the
// output follows the input by four cycles.
module imd_satd_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [1:0]  in_row,
  input  logic        in_column,
  input  logic [3:0]  in_block,
  input  logic [35:0] in_residual,

  output logic        out_valid,
  output logic [3:0]  out_block,
  output logic [14:0] out_satd
);

  // The transform scales the Frobenius norm by 4 and the residuals are within +-255, so the norm of T is
  // at most 4 * 4 * 255 and the sum of its 16 magnitudes at most 4 times that, 16,320. The tree of that
  // sum therefore works in 14 bits, and satd4 needs 13.
  localparam int ACC_BITS = 13;
  localparam int ACC_LOW = 6;
  localparam int ACC_HIGH = ACC_BITS - ACC_LOW;
  localparam int SUM_BITS = 14;
  localparam int SUM_LOW = 4;
  localparam int SUM_HIGH = SUM_BITS - SUM_LOW;

  // Sign of H[a][b], with H the Sylvester-ordered Hadamard matrix of the transform
  function automatic logic hadamard_negative(input int a, input int b);
    logic [1:0] common;
    common = 2'(a & b);
    return ^common;
  endfunction

  // One row of full adders: the sum word, and the carry word moved up one weight. The carry word's
  // lowest bit is free and takes the slot input.
  function automatic logic [2*ACC_BITS-1:0] compress_column(input logic [ACC_BITS-1:0] a,
                                                            input logic [ACC_BITS-1:0] b,
                                                            input logic [ACC_BITS-1:0] c, input logic slot);
    logic [ACC_BITS-2:0] low_a;
    logic [ACC_BITS-2:0] low_b;
    logic [ACC_BITS-2:0] low_c;
    low_a = a[ACC_BITS-2:0];
    low_b = b[ACC_BITS-2:0];
    low_c = c[ACC_BITS-2:0];
    return {(low_a & low_b) | (low_a & low_c) | (low_b & low_c), slot, a ^ b ^ c};
  endfunction

  function automatic logic [2*SUM_BITS-1:0] compress_sum(input logic [SUM_BITS-1:0] a, input logic [SUM_BITS-1:0] b,
                                                         input logic [SUM_BITS-1:0] c, input logic slot);
    logic [SUM_BITS-2:0] low_a;
    logic [SUM_BITS-2:0] low_b;
    logic [SUM_BITS-2:0] low_c;
    low_a = a[SUM_BITS-2:0];
    low_b = b[SUM_BITS-2:0];
    low_c = c[SUM_BITS-2:0];
    return {(low_a & low_b) | (low_a & low_c) | (low_b & low_c), slot, a ^ b ^ c};
  endfunction

  // Row transform in carry-save form
  // Columns 1 to 3 subtract two residuals, whose +1 terms sit in the free carry bits.
  logic [ACC_BITS-1:0] residual [4];
  logic [ACC_BITS-1:0] row_sum [4];
  logic [ACC_BITS-1:0] row_carry [4];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      residual[l] = ACC_BITS'(signed'(in_residual[9*l +: 9]));
    end
    for (int j = 0; j < 4; j++) begin
      logic [ACC_BITS-1:0] term [4];
      logic [ACC_BITS-1:0] first_sum;
      logic [ACC_BITS-1:0] first_carry;
      for (int l = 0; l < 4; l++) begin
        term[l] = residual[l] ^ {ACC_BITS{hadamard_negative(l, j)}};
      end
      {first_carry, first_sum} = compress_column(term[0], term[1], term[2], j != 0);
      {row_carry[j], row_sum[j]} = compress_column(first_sum, first_carry, term[3], j != 0);
    end
  end

  // Accumulation into the column transform
  // Entry (i, j) is kept as B = H[i][k] times the partial column transform after row k, so each row adds
  // its coefficient unchanged and the sign change, H[i][k] H[i][k-1], falls on the stored value, which is
  // ready early. It inverts the stored word and adds one in the free carry bit. After row 3 the entry is
  // H[i][3] T, which has the magnitude of T. Row 0 starts from zero. The low bits are final in this stage,
  // the high bits leave as a sum word, a carry word and the low adder's carry.
  logic [3:0][3:0][ACC_LOW-1:0]  column_low [2];
  logic [3:0][3:0][ACC_HIGH-1:0] column_high [2];
  logic [ACC_LOW:0]    low_next [4][4];
  logic [ACC_HIGH-1:0] upper_sum_next [4][4];
  logic [ACC_HIGH-1:0] upper_carry_next [4][4];
  logic                flip [4];

  assign flip[0] = 1'b0;
  assign flip[1] = in_row != 2'd0;
  assign flip[2] = in_row == 2'd2;
  assign flip[3] = in_row[0];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        logic [ACC_BITS-1:0] start;
        logic [ACC_BITS-1:0] sum;
        logic [ACC_BITS-1:0] carry;
        start = in_row == 2'd0 ? '0
              : {column_high[in_column][i][j], column_low[in_column][i][j]} ^ {ACC_BITS{flip[i]}};
        {carry, sum} = compress_column(start, row_sum[j], row_carry[j], flip[i]);
        low_next[i][j] = (ACC_LOW + 1)'(sum[ACC_LOW-1:0]) + (ACC_LOW + 1)'(carry[ACC_LOW-1:0]);
        upper_sum_next[i][j] = sum[ACC_BITS-1:ACC_LOW];
        upper_carry_next[i][j] = carry[ACC_BITS-1:ACC_LOW];
      end
    end
  end

  // The stored arrays are packed, so that every reader names their bits alike.
  logic [3:0][3:0][ACC_HIGH-1:0] upper_sum;
  logic [3:0][3:0][ACC_HIGH-1:0] upper_carry;
  logic [3:0][3:0]               low_carry;
  logic                row_valid;
  logic [1:0]          row_index;
  logic                row_column;
  logic [3:0]          row_block;
  logic                row_clk;

  imd_icg u_row_gate (
    .clk         (clk),
    .enable      (in_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        upper_sum[i][j] <= upper_sum_next[i][j];
        upper_carry[i][j] <= upper_carry_next[i][j];
        low_carry[i][j] <= low_next[i][j][ACC_LOW];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_valid <= 1'b0;
      row_index <= '0;
      row_column <= 1'b0;
      row_block <= '0;
    end else begin
      row_valid <= in_valid;
      row_index <= in_row;
      row_column <= in_column;
      row_block <= in_block;
    end
  end

  // High bits of the column transform
  logic [ACC_HIGH-1:0] upper [4][4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        upper[i][j] = upper_sum[i][j] + upper_carry[i][j] + ACC_HIGH'(low_carry[i][j]);
      end
    end
  end

  // Running column transform of each block column, one gate per half. The last row's high bits go
  // straight on to the absolute values and are not stored.
  for (genvar c = 0; c < 2; c++) begin : g_column
    logic low_write;
    logic high_write;
    logic low_clk;
    logic high_clk;

    assign low_write = in_valid && in_column == c;
    assign high_write = row_valid && row_column == c && row_index != 2'd3;

    imd_icg u_low_gate (
      .clk         (clk),
      .enable      (low_write | reset),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    imd_icg u_high_gate (
      .clk         (clk),
      .enable      (high_write | reset),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    logic [3:0][3:0][ACC_LOW-1:0]  low;
    logic [3:0][3:0][ACC_HIGH-1:0] high;

    always_ff @(posedge low_clk) begin
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          low[i][j] <= low_next[i][j][ACC_LOW-1:0];
        end
      end
    end

    always_ff @(posedge high_clk) begin
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          high[i][j] <= upper[i][j];
        end
      end
    end

    assign column_low[c] = low;
    assign column_high[c] = high;
  end

  // Absolute values, first two adder rows
  // |T| is the ones' complement of a negative entry plus its sign. The signs go into the free lowest bits
  // of the carry words. The last magnitude is added to two signs as single-bit words, which gives the
  // first row a sixth carry word and leaves enough free bits for all 16 signs.
  logic [SUM_BITS-1:0]   magnitude [16];
  logic                  negative_entry [16];
  logic [SUM_BITS-1:0]   first_word [12];
  logic [SUM_BITS-1:0]   second_sum [4];
  logic [SUM_BITS-1:0]   second_carry [4];
  logic [SUM_BITS-2:0]   fold_sum [4];
  logic [SUM_BITS-1:0]   fold_carry [4];
  logic                  fold_sign [4];
  logic                  coef_valid;
  logic [3:0]            coef_block;
  logic                  coef_load;
  logic                  coef_clk;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        logic [ACC_BITS-1:0] entry;
        entry = {upper[i][j], column_low[row_column][i][j]};
        negative_entry[4*i + j] = entry[ACC_BITS-1];
        magnitude[4*i + j] = SUM_BITS'(entry[ACC_BITS-2:0] ^ {(ACC_BITS - 1){entry[ACC_BITS-1]}});
      end
    end

    for (int g = 0; g < 5; g++) begin
      {first_word[2*g + 1], first_word[2*g]} = compress_sum(magnitude[3*g], magnitude[3*g + 1], magnitude[3*g + 2],
                                                            negative_entry[g]);
    end
    {first_word[11], first_word[10]} = compress_sum(magnitude[15], SUM_BITS'(negative_entry[5]),
                                                    SUM_BITS'(negative_entry[6]), negative_entry[7]);

    for (int g = 0; g < 4; g++) begin
      {second_carry[g], second_sum[g]} = compress_sum(first_word[3*g], first_word[3*g + 1], first_word[3*g + 2],
                                                      negative_entry[8 + g]);
    end
  end

  assign coef_load = row_valid && row_index == 2'd3;

  imd_icg u_coef_gate (
    .clk         (clk),
    .enable      (coef_load | reset),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  // The first row's words are below 2^13, so the second row's sums are too.
  always_ff @(posedge coef_clk) begin
    for (int g = 0; g < 4; g++) begin
      fold_sum[g] <= second_sum[g][SUM_BITS-2:0];
      fold_carry[g] <= second_carry[g][SUM_BITS-1:0];
      fold_sign[g] <= negative_entry[12 + g];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      coef_valid <= 1'b0;
      coef_block <= '0;
    end else begin
      coef_valid <= coef_load;
      coef_block <= row_block;
    end
  end

  // Remaining adder rows and the low half of the sum
  logic [SUM_BITS-1:0] fold_word [8];
  logic [SUM_BITS-1:0] third_word [6];
  logic [SUM_BITS-1:0] fourth_word [4];
  logic [SUM_BITS-1:0] fifth_word [3];
  logic [SUM_BITS-1:0] last_word [2];
  logic [SUM_LOW:0]    partial_low_next;
  logic [SUM_LOW:0]    partial_low;
  logic [SUM_HIGH-1:0] partial_high [2];
  logic                partial_valid;
  logic [3:0]          partial_block;
  logic                partial_clk;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      fold_word[2*g] = SUM_BITS'(fold_sum[g]);
      fold_word[2*g + 1] = SUM_BITS'(fold_carry[g]);
    end

    for (int g = 0; g < 2; g++) begin
      {third_word[2*g + 1], third_word[2*g]} = compress_sum(fold_word[3*g], fold_word[3*g + 1], fold_word[3*g + 2],
                                                            fold_sign[g]);
    end
    third_word[4] = fold_word[6];
    third_word[5] = fold_word[7];

    for (int g = 0; g < 2; g++) begin
      {fourth_word[2*g + 1], fourth_word[2*g]} = compress_sum(third_word[3*g], third_word[3*g + 1], third_word[3*g + 2],
                                                              fold_sign[2 + g]);
    end

    {fifth_word[1], fifth_word[0]} = compress_sum(fourth_word[0], fourth_word[1], fourth_word[2], 1'b0);
    fifth_word[2] = fourth_word[3];

    {last_word[1], last_word[0]} = compress_sum(fifth_word[0], fifth_word[1], fifth_word[2], 1'b0);

    partial_low_next = (SUM_LOW + 1)'(last_word[0][SUM_LOW-1:0]) + (SUM_LOW + 1)'(last_word[1][SUM_LOW-1:0]);
  end

  imd_icg u_partial_gate (
    .clk         (clk),
    .enable      (coef_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_low <= partial_low_next;
    partial_high[0] <= last_word[0][SUM_BITS-1:SUM_LOW];
    partial_high[1] <= last_word[1][SUM_BITS-1:SUM_LOW];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_valid <= 1'b0;
      partial_block <= '0;
    end else begin
      partial_valid <= coef_valid;
      partial_block <= coef_block;
    end
  end

  // High half of the sum and the halving
  // The 16 entries of T share the parity of the block sum, so the sum of |T| is even and halving it
  // needs no rounding term.
  logic [SUM_HIGH-1:0]   total_high;
  logic [SUM_BITS-1:0]   total;
  logic [SUM_BITS-2:0]   satd;
  logic                  satd_clk;

  assign total_high = partial_high[0] + partial_high[1] + SUM_HIGH'(partial_low[SUM_LOW]);
  assign total = {total_high, partial_low[SUM_LOW-1:0]};

  imd_icg u_satd_gate (
    .clk         (clk),
    .enable      (partial_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (satd_clk)
  );

  always_ff @(posedge satd_clk) begin
    satd <= total[SUM_BITS-1:1];
  end

  assign out_satd = 15'(satd);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_block <= '0;
    end else begin
      out_valid <= partial_valid;
      out_block <= partial_block;
    end
  end

  // Checks
  // A block column's next quad must come two cycles or more after its last one, once the high bits of
  // the last one are stored.
  property p_column_spacing;
    @(posedge clk) disable iff (reset)
      in_valid && row_valid |-> in_column != row_column;
  endproperty
  a_column_spacing : assert property (p_column_spacing);

  property p_total_even;
    @(posedge clk) disable iff (reset)
      partial_valid |-> !total[0];
  endproperty
  a_total_even : assert property (p_total_even);

endmodule
