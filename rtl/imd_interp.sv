// Quarter-pel interpolation for one direction.
//
// Footprint rows 0 to 6 of the next candidate are shifted into a preload
// buffer while the current candidate still filters, and row 7 moves them into
// the eight-row window in one step. From then on every row shifts the window
// by one. Each output row is taken in two halves of eight pixels: the vertical
// filter runs on the raw window columns of the half, the horizontal filter on
// its 15 vertical samples, and the result is rounded and clipped. Both filters
// end in carry-save words, which the stage after them adds.
module imd_interp #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 row_valid,
  input  logic                 row_main,
  input  logic                 row_first,
  input  logic [183:0]         row_pixels,

  input  logic                 filter_valid,
  input  logic                 filter_half,
  input  logic [1:0]           filter_phase_x,
  input  logic [1:0]           filter_phase_y,

  input  logic                 output_valid,
  input  logic [3:0]           output_offset,

  output logic [8*LANES-1:0]   pred_pixels
);

  localparam int ROW_BITS = 23 * 8;

  // Preload buffer
  // Every other history row is held inverted (rows 1, 3 and 5 of the buffer,
  // rows 0, 2, 4 and 6 of the window). The flops have only an inverted output,
  // so the shifts and the load of the window then need no inverters.
  logic                     buffer_clk;
  logic [6:0][ROW_BITS-1:0] buffer_rows;

  imd_icg u_gate_buffer (
    .clk         (clk),
    .enable      ((row_valid && !row_main) || reset),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_rows <= {row_pixels, ~buffer_rows[6:1]};
  end

  // Filter window
  logic                     window_clk;
  logic [7:0][ROW_BITS-1:0] window_rows;
  logic [7:0][22:0][7:0]    window_pixels;

  imd_icg u_gate_window (
    .clk         (clk),
    .enable      ((row_valid && row_main) || reset),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (row_first)
      window_rows <= {row_pixels, ~buffer_rows};
    else
      window_rows <= {row_pixels, ~window_rows[7:1]};
  end

  always_comb begin
    for (int tap = 0; tap < 8; tap++)
      window_pixels[tap] = (tap % 2 == 1) ? window_rows[tap] : ~window_rows[tap];
  end

  // Stage valid bits
  logic vertical_valid;
  logic sample_valid;
  logic horizontal_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      vertical_valid   <= 1'b0;
      sample_valid     <= 1'b0;
      horizontal_valid <= 1'b0;
    end else begin
      vertical_valid   <= filter_valid;
      sample_valid     <= vertical_valid;
      horizontal_valid <= sample_valid;
    end
  end

  // Half and phases, staged with the half-row
  // The half and the phases come a cycle ahead of filter_valid. The selects are
  // copied, two for each vertical column and horizontal lane, because one
  // register would drive close to a thousand multiplexers.
  logic                  vertical_half;
  logic [1:0]            vertical_phase_x;
  logic [1:0]            sample_phase_x;
  logic [2:0]            low_select;
  logic [2:0]            high_select;
  logic                  lane_mirror;
  logic                  output_mirror;
  logic [15:0]           column_half;
  logic [14:0][1:0][3:0] column_phase;
  logic [7:0][1:0][2:0]  lane_phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      vertical_half    <= 1'b0;
      vertical_phase_x <= '0;
      sample_phase_x   <= '0;
      low_select       <= 3'b001;
      high_select      <= 3'b001;
      lane_mirror      <= 1'b0;
      output_mirror    <= 1'b0;
      column_half      <= '0;
      column_phase     <= {30{4'b0001}};
      lane_phase       <= {16{3'b001}};
    end else begin
      vertical_half    <= filter_half;
      vertical_phase_x <= filter_phase_x;
      sample_phase_x   <= vertical_phase_x;
      low_select       <= {vertical_phase_x == 2'd3, vertical_phase_x != 2'd3 && vertical_half,
                           vertical_phase_x != 2'd3 && !vertical_half};
      high_select      <= {vertical_phase_x == 2'd3 && vertical_half, vertical_phase_x == 2'd3 && !vertical_half,
                           vertical_phase_x != 2'd3};
      lane_mirror      <= sample_phase_x == 2'd3;
      output_mirror    <= lane_mirror;
      column_half      <= {16{filter_half}};
      column_phase     <= {30{4'b0001 << filter_phase_y}};
      lane_phase       <= {16{3'b001 << (sample_phase_x == 2'd3 ? 2'd1 : sample_phase_x)}};
    end
  end

  // Vertical filter, first stage
  // Every vertical sample carries an extra 32, which the horizontal weights,
  // summing to 64, turn into the rounding constant of 2048. Columns 8 to 14
  // serve both halves, so the second half takes their samples from the first,
  // and only the filters of columns 7 to 14 move on to columns 15 to 22.
  logic                   vertical_clk;
  logic [14:0][15:0]      vertical_sum;
  logic [14:0][15:1]      vertical_carry;
  logic [14:0][15:0]      vertical_sum_next;
  logic [14:0][15:1]      vertical_carry_next;
  logic [14:0][15:0]      filter_sum;
  logic [14:0][1:0][15:1] filter_carries;
  logic [14:0][7:0][7:0]  column_samples;

  always_comb begin
    for (int tap = 0; tap < 8; tap++) begin
      for (int column = 0; column < 7; column++)
        column_samples[column][tap] = window_pixels[tap][column];
      for (int column = 7; column < 15; column++)
        column_samples[column][tap] = column_half[2 * (column - 7) + tap / 4] ? window_pixels[tap][column + 8]
                                                                              : window_pixels[tap][column];
    end
  end

  for (genvar column = 0; column < 15; column++) begin : g_vertical
    imd_filter8 #(
      .IN_WIDTH     (8),
      .SIGNED_INPUT (1'b0),
      .SUM_WIDTH    (16),
      .BIAS         (32)
    ) u_filter (
      .phase_select (column_phase[column]),
      .samples      (column_samples[column]),
      .sum          (filter_sum[column]),
      .carries      (filter_carries[column])
    );
  end

  // Three words to two
  always_comb begin
    for (int column = 0; column < 15; column++) begin
      logic [15:0] first;
      logic [15:0] second;
      first                       = {filter_carries[column][0], 1'b0};
      second                      = {filter_carries[column][1], 1'b0};
      vertical_sum_next[column]   = filter_sum[column] ^ first ^ second;
      vertical_carry_next[column] = (filter_sum[column][14:0] & first[14:0]) | (filter_sum[column][14:0] & second[14:0])
                                  | (first[14:0] & second[14:0]);
    end
  end

  imd_icg u_gate_vertical (
    .clk         (clk),
    .enable      (filter_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (vertical_clk)
  );

  always_ff @(posedge vertical_clk) begin
    vertical_sum   <= vertical_sum_next;
    vertical_carry <= vertical_carry_next;
  end

  // Vertical filter, second stage
  // Phase 3 of the horizontal filter is phase 1 on the samples in reverse
  // order, with the lanes reversed at the output. Sample k then holds column
  // 14 - k of the half (22 - k in the second half). Positions 0 to 6 and 8 to
  // 14 choose among the new column, the mirrored one and the sample kept from
  // the first half. Samples are held as the complement of their offset binary
  // form, which the inverted outputs of the flops hand to the horizontal adders
  // as it is.
  logic              sample_clk;
  logic [14:0][15:0] column_codes;
  logic [14:0][15:0] sample_codes;

  always_comb begin
    for (int column = 0; column < 15; column++)
      column_codes[column] = ~((vertical_sum[column] + {vertical_carry[column], 1'b0}) ^ 16'h8000);
  end

  imd_icg u_gate_sample (
    .clk         (clk),
    .enable      (vertical_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    for (int position = 0; position < 7; position++)
      sample_codes[position] <= ({16{low_select[0]}} & column_codes[position])
                              | ({16{low_select[1]}} & sample_codes[position + 8])
                              | ({16{low_select[2]}} & column_codes[14 - position]);
    sample_codes[7] <= column_codes[7];
    for (int position = 8; position < 15; position++)
      sample_codes[position] <= ({16{high_select[0]}} & column_codes[position])
                              | ({16{high_select[1]}} & column_codes[14 - position])
                              | ({16{high_select[2]}} & sample_codes[position - 8]);
  end

  // Horizontal filter, first stage, ending in a sum word and two carry words
  logic                  horizontal_clk;
  logic [7:0][22:0]      horizontal_sum;
  logic [7:0][1:0][22:1] horizontal_carries;
  logic [7:0][22:0]      horizontal_sum_next;
  logic [7:0][1:0][22:1] horizontal_carries_next;
  logic [7:0][7:0][15:0] lane_samples;

  always_comb begin
    for (int lane = 0; lane < 8; lane++)
      for (int tap = 0; tap < 8; tap++)
        lane_samples[lane][tap] = ~sample_codes[lane + tap] ^ 16'h8000;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_horizontal
    imd_filter8 #(
      .IN_WIDTH     (16),
      .SIGNED_INPUT (1'b1),
      .SUM_WIDTH    (23),
      .BIAS         (0)
    ) u_filter (
      .phase_select ({{1'b0, lane_phase[lane][1]}, {1'b0, lane_phase[lane][0]}}),
      .samples      (lane_samples[lane]),
      .sum          (horizontal_sum_next[lane]),
      .carries      (horizontal_carries_next[lane])
    );
  end

  imd_icg u_gate_horizontal (
    .clk         (clk),
    .enable      (sample_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (horizontal_clk)
  );

  always_ff @(posedge horizontal_clk) begin
    horizontal_sum     <= horizontal_sum_next;
    horizontal_carries <= horizontal_carries_next;
  end

  // Horizontal filter, second stage: sum, shift, clip and lane order
  logic [7:0][22:0] totals;
  logic [7:0][7:0]  lane_pixels;
  logic [7:0][7:0]  half_row;
  logic [7:0][11:0] unused_fraction;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      totals[lane]          = horizontal_sum[lane] + {horizontal_carries[lane][0], 1'b0}
                            + {horizontal_carries[lane][1], 1'b0};
      unused_fraction[lane] = totals[lane][11:0];
      if (totals[lane][22])
        lane_pixels[lane] = 8'd0;
      else if (totals[lane][21:20] != 2'b00)
        lane_pixels[lane] = 8'd255;
      else
        lane_pixels[lane] = totals[lane][19:12];
    end
    for (int lane = 0; lane < 8; lane++)
      half_row[lane] = output_mirror ? lane_pixels[7 - lane] : lane_pixels[lane];
  end

  logic output_clk;

  if (LANES == 8) begin : g_direct

    logic unused_output;

    assign unused_output = ^{output_valid, output_offset};

    imd_icg u_gate_output (
      .clk         (clk),
      .enable      (horizontal_valid || reset),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
      if (reset)
        pred_pixels <= '0;
      else
        pred_pixels <= half_row;
    end

  end else begin : g_rechunk

    // Beats of fewer than eight pixels are cut from the newest two half-rows
    logic             half_clk;
    logic [7:0][7:0]  newest_half;
    logic [7:0][7:0]  previous_half;
    logic [23:0][7:0] pair;

    imd_icg u_gate_half (
      .clk         (clk),
      .enable      (horizontal_valid || reset),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      newest_half   <= half_row;
      previous_half <= newest_half;
    end

    assign pair = {64'd0, newest_half, previous_half};

    imd_icg u_gate_output (
      .clk         (clk),
      .enable      (output_valid || reset),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
      if (reset)
        pred_pixels <= '0;
      else
        for (int lane = 0; lane < LANES; lane++)
          pred_pixels[8 * lane +: 8] <= pair[5'(output_offset) + 5'(lane)];
    end

  end

endmodule
