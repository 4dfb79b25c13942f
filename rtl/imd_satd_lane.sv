// One SATD lane: 4x4 Hadamard of the residual quads of two block columns, giving satd4 per block.
// A quad (one block row of four residuals) is transformed as it arrives, rows 0 to 2 of each block are
// held, and row 3 completes the column transform. The lane output follows its input by four cycles.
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

  // Row transform
  logic signed [8:0]  residual [4];
  logic signed [10:0] row_sum [4];
  logic signed [10:0] row_coef [4];
  logic               row_valid;
  logic [1:0]         row_index;
  logic               row_column;
  logic [3:0]         row_block;
  logic               row_clk;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      residual[i] = in_residual[9*i +: 9];
    end
    row_sum[0] = 11'(residual[0]) + 11'(residual[1]) + 11'(residual[2]) + 11'(residual[3]);
    row_sum[1] = 11'(residual[0]) - 11'(residual[1]) + 11'(residual[2]) - 11'(residual[3]);
    row_sum[2] = 11'(residual[0]) + 11'(residual[1]) - 11'(residual[2]) - 11'(residual[3]);
    row_sum[3] = 11'(residual[0]) - 11'(residual[1]) - 11'(residual[2]) + 11'(residual[3]);
  end

  imd_icg u_row_gate (
    .clk         (clk),
    .enable      (in_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_coef <= row_sum;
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

  // Held rows 0 to 2 of each block column, one gate a row
  logic signed [10:0] held [2][3][4];

  for (genvar c = 0; c < 2; c++) begin : g_column
    for (genvar k = 0; k < 3; k++) begin : g_row
      logic               held_write;
      logic               held_clk;
      logic signed [10:0] held_row [4];

      assign held_write = row_valid && row_column == c && row_index == k;

      imd_icg u_held_gate (
        .clk         (clk),
        .enable      (held_write | reset),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
      );

      always_ff @(posedge held_clk) begin
        held_row <= row_coef;
      end

      assign held[c][k] = held_row;
    end
  end

  // Column transform on row 3
  logic signed [10:0] rows [4][4];
  logic signed [11:0] sum01 [4];
  logic signed [11:0] diff01 [4];
  logic signed [11:0] sum23 [4];
  logic signed [11:0] diff23 [4];
  logic signed [12:0] transform [4][4];
  logic signed [12:0] coef [4][4];
  logic               coef_valid;
  logic [3:0]         coef_block;
  logic               coef_load;
  logic               coef_clk;

  always_comb begin
    rows[0] = held[row_column][0];
    rows[1] = held[row_column][1];
    rows[2] = held[row_column][2];
    rows[3] = row_coef;
    for (int j = 0; j < 4; j++) begin
      sum01[j] = 12'(rows[0][j]) + 12'(rows[1][j]);
      diff01[j] = 12'(rows[0][j]) - 12'(rows[1][j]);
      sum23[j] = 12'(rows[2][j]) + 12'(rows[3][j]);
      diff23[j] = 12'(rows[2][j]) - 12'(rows[3][j]);
      transform[0][j] = 13'(sum01[j]) + 13'(sum23[j]);
      transform[1][j] = 13'(diff01[j]) + 13'(diff23[j]);
      transform[2][j] = 13'(sum01[j]) - 13'(sum23[j]);
      transform[3][j] = 13'(diff01[j]) - 13'(diff23[j]);
    end
  end

  assign coef_load = row_valid && row_index == 2'd3;

  imd_icg u_coef_gate (
    .clk         (clk),
    .enable      (coef_load | reset),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    coef <= transform;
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

  // Absolute values, summed by rows of T
  // The magnitude is taken as the ones' complement plus the sign, with the signs added into the same sum.
  logic [13:0] row_total [4];
  logic [13:0] partial [4];
  logic        partial_valid;
  logic [3:0]  partial_block;
  logic        partial_clk;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      row_total[i] = '0;
      for (int j = 0; j < 4; j++) begin
        row_total[i] = row_total[i]
                     + 14'(coef[i][j][11:0] ^ {12{coef[i][j][12]}})
                     + 14'(coef[i][j][12]);
      end
    end
  end

  imd_icg u_partial_gate (
    .clk         (clk),
    .enable      (coef_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial <= row_total;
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

  // Block sum and rounding
  logic [14:0] block_satd;
  logic        satd_clk;

  assign block_satd = 15'((16'(partial[0]) + 16'(partial[1]) + 16'(partial[2]) + 16'(partial[3]) + 16'd1) >> 1);

  imd_icg u_satd_gate (
    .clk         (clk),
    .enable      (partial_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (satd_clk)
  );

  always_ff @(posedge satd_clk) begin
    out_satd <= block_satd;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_block <= '0;
    end else begin
      out_valid <= partial_valid;
      out_block <= partial_block;
    end
  end

endmodule
