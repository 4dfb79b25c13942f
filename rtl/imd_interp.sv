// Quarter-pel interpolation for one direction.
//
// Footprint rows 0 to 6 of the next candidate are shifted into a preload
// buffer while the current candidate still filters, and row 7 moves them into
// the eight-row window in one step. From then on every row shifts the window
// by one. Each output row is taken in two halves of eight pixels: the vertical
// filter runs on the raw window columns of the half, the horizontal filter on
// its 15 vertical samples, and the result is rounded and clipped.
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
  logic                     buffer_clk;
  logic [6:0][ROW_BITS-1:0] buffer_rows;

  imd_icg u_gate_buffer (
    .clk         (clk),
    .enable      ((row_valid && !row_main) || reset),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_rows <= {row_pixels, buffer_rows[6:1]};
  end

  // Filter window
  logic                     window_clk;
  logic [7:0][ROW_BITS-1:0] window_rows;

  imd_icg u_gate_window (
    .clk         (clk),
    .enable      ((row_valid && row_main) || reset),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (row_first)
      window_rows <= {row_pixels, buffer_rows};
    else
      window_rows <= {row_pixels, window_rows[7:1]};
  end

  // Stage valid bits, half and phases
  // The half and the phases come a cycle ahead of filter_valid, so that their
  // wide fanout starts from a register in this unit.
  logic       vertical_valid;
  logic       sample_valid;
  logic       horizontal_valid;
  logic       vertical_half;
  logic [3:0] vertical_select;
  logic [1:0] early_phase_x;
  logic [1:0] vertical_phase_x;
  logic [3:0] horizontal_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      vertical_valid    <= 1'b0;
      sample_valid      <= 1'b0;
      horizontal_valid  <= 1'b0;
      vertical_half     <= 1'b0;
      vertical_select   <= 4'b0001;
      early_phase_x     <= '0;
      vertical_phase_x  <= '0;
      horizontal_select <= 4'b0001;
    end else begin
      vertical_valid   <= filter_valid;
      sample_valid     <= vertical_valid;
      horizontal_valid <= sample_valid;
      vertical_half    <= filter_half;
      vertical_select  <= 4'b0001 << filter_phase_y;
      early_phase_x    <= filter_phase_x;
      if (filter_valid)
        vertical_phase_x <= early_phase_x;
      if (vertical_valid)
        horizontal_select <= 4'b0001 << vertical_phase_x;
    end
  end

  // Vertical filter, first stage
  logic                   vertical_clk;
  logic [14:0][15:0]      vertical_outer;
  logic [14:0][15:0]      vertical_middle;
  logic [14:0][15:0]      vertical_outer_next;
  logic [14:0][15:0]      vertical_middle_next;
  logic [14:0][7:0][7:0]  column_samples;

  always_comb begin
    for (int column = 0; column < 15; column++)
      for (int tap = 0; tap < 8; tap++)
        column_samples[column][tap] = window_rows[tap][8 * (column + 8 * vertical_half) +: 8];
  end

  for (genvar column = 0; column < 15; column++) begin : g_vertical
    imd_filter8 #(
      .IN_WIDTH     (8),
      .SIGNED_INPUT (1'b0),
      .SUM_WIDTH    (16),
      .BIAS         (0)
    ) u_filter (
      .phase_select (vertical_select),
      .samples      (column_samples[column]),
      .sum_outer    (vertical_outer_next[column]),
      .sum_middle   (vertical_middle_next[column])
    );
  end

  imd_icg u_gate_vertical (
    .clk         (clk),
    .enable      (filter_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (vertical_clk)
  );

  always_ff @(posedge vertical_clk) begin
    vertical_outer  <= vertical_outer_next;
    vertical_middle <= vertical_middle_next;
  end

  // Vertical filter, second stage
  logic              sample_clk;
  logic [14:0][15:0] samples;

  imd_icg u_gate_sample (
    .clk         (clk),
    .enable      (vertical_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    for (int column = 0; column < 15; column++)
      samples[column] <= vertical_outer[column] + vertical_middle[column];
  end

  // Horizontal filter, first stage, with the rounding constant in the middle sum
  logic                  horizontal_clk;
  logic [7:0][22:0]      horizontal_outer;
  logic [7:0][22:0]      horizontal_middle;
  logic [7:0][22:0]      horizontal_outer_next;
  logic [7:0][22:0]      horizontal_middle_next;
  logic [7:0][7:0][15:0] lane_samples;

  always_comb begin
    for (int lane = 0; lane < 8; lane++)
      for (int tap = 0; tap < 8; tap++)
        lane_samples[lane][tap] = samples[lane + tap];
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_horizontal
    imd_filter8 #(
      .IN_WIDTH     (16),
      .SIGNED_INPUT (1'b1),
      .SUM_WIDTH    (23),
      .BIAS         (2048)
    ) u_filter (
      .phase_select (horizontal_select),
      .samples      (lane_samples[lane]),
      .sum_outer    (horizontal_outer_next[lane]),
      .sum_middle   (horizontal_middle_next[lane])
    );
  end

  imd_icg u_gate_horizontal (
    .clk         (clk),
    .enable      (sample_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (horizontal_clk)
  );

  always_ff @(posedge horizontal_clk) begin
    horizontal_outer  <= horizontal_outer_next;
    horizontal_middle <= horizontal_middle_next;
  end

  // Horizontal filter, second stage: sum, shift and clip
  logic [7:0][22:0] totals;
  logic [7:0][7:0]  half_row;
  logic [7:0][11:0] unused_fraction;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      totals[lane]          = horizontal_outer[lane] + horizontal_middle[lane];
      unused_fraction[lane] = totals[lane][11:0];
      if (totals[lane][22])
        half_row[lane] = 8'd0;
      else if (totals[lane][21:20] != 2'b00)
        half_row[lane] = 8'd255;
      else
        half_row[lane] = totals[lane][19:12];
    end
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
