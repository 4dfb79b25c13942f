// Source buffer
//
// The 64x64 two-port SRAM holds two CU halves of 32 words, filled in turn, so
// CU k uses half k mod 2, the same as its tag. Beats are registered before the
// write port. A half is marked taken when its last beat arrives (src_ready),
// full when that beat is written, and in use from its CU's start, and all three
// marks clear on release. src_avail needs full and not in use, because the half
// of CU k+2 still holds CU k's source until u_cost releases it.
module imd_src (
  input  logic        clk,
  input  logic        reset,

  input  logic        src_valid,
  input  logic [63:0] src_data,
  output logic        src_ready,

  input  logic        cu_start,
  input  logic        cu_tag,
  output logic        src_avail,

  input  logic        src_rd_en,
  input  logic [5:0]  src_rd_addr,
  output logic [63:0] src_rd_data,
  input  logic        src_release,
  input  logic        src_release_tag
);

  logic [5:0]  write_address;
  logic [1:0]  half_taken;
  logic [1:0]  half_full;
  logic [1:0]  half_in_use;
  logic        next_tag;

  logic        stage_valid;
  logic [5:0]  stage_address;
  logic [63:0] stage_data;

  logic        take;
  logic        last_taken;
  logic        last_written;

  // Input handshake
  assign src_ready    = !half_taken[write_address[5]];
  assign take         = src_valid && src_ready;
  assign last_taken   = take && (write_address[4:0] == 5'd31);
  assign last_written = stage_valid && (stage_address[4:0] == 5'd31);

  always_ff @(posedge clk) begin
    if (reset)
      write_address <= 6'd0;
    else if (take)
      write_address <= write_address + 6'd1;
  end

  // Input register
  always_ff @(posedge clk) begin
    if (reset)
      stage_valid <= 1'b0;
    else
      stage_valid <= take;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      stage_address <= write_address;
      stage_data    <= src_data;
    end
  end

  // Half marks
  always_ff @(posedge clk) begin
    if (reset) begin
      half_taken  <= 2'b00;
      half_full   <= 2'b00;
      half_in_use <= 2'b00;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (src_release && (src_release_tag == half[0])) begin
          half_taken[half]  <= 1'b0;
          half_full[half]   <= 1'b0;
          half_in_use[half] <= 1'b0;
        end else begin
          if (last_taken && (write_address[5] == half[0]))
            half_taken[half] <= 1'b1;
          if (last_written && (stage_address[5] == half[0]))
            half_full[half] <= 1'b1;
          if (cu_start && (cu_tag == half[0]))
            half_in_use[half] <= 1'b1;
        end
      end
    end
  end

  // Next CU to start
  always_ff @(posedge clk) begin
    if (reset)
      next_tag <= 1'b0;
    else if (cu_start)
      next_tag <= !cu_tag;
  end

  logic avail_tag;

  assign avail_tag = cu_start ? !cu_tag : next_tag;

  always_ff @(posedge clk) begin
    if (reset)
      src_avail <= 1'b0;
    else
      src_avail <= half_full[avail_tag] && !half_in_use[avail_tag];
  end

  // SRAM ports
  imd_ram_src u_ram_src (
    .clk          (clk),
    .read_enable  (src_rd_en),
    .read_address (src_rd_addr),
    .read_data    (src_rd_data),
    .write_enable (stage_valid),
    .write_address(stage_address),
    .write_data   (stage_data)
  );

endmodule
