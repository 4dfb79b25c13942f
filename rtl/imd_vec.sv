// Vector store
//
// Records of 8 beats are kept in the 128x64 SRAM as a ring of 16 slots. A beat
// is taken into an input register and written one or more cycles later, because
// reads from u_cand have the single port first. A slot counts as held from the
// moment its beat 0 is taken until u_cand releases it.
module imd_vec (
  input  logic        clk,
  input  logic        reset,

  input  logic        mvin_valid,
  input  logic [63:0] mvin_data,
  output logic        mvin_ready,

  output logic        rec_hdr_valid,
  output logic        rec_hdr_stripe,
  output logic        rec_hdr_picture,
  output logic        rec_done,

  output logic        vec_rec_ready,
  input  logic        vec_rd_en,
  input  logic [2:0]  vec_rd_beat,
  output logic [63:0] vec_rd_data,
  input  logic        rec_release
);

  logic [3:0]  write_slot;
  logic [2:0]  write_beat;
  logic [3:0]  read_slot;
  logic [4:0]  held_count;
  logic [4:0]  complete_count;
  logic        first_record;

  logic        stage_valid;
  logic [6:0]  stage_address;
  logic [63:0] stage_data;

  logic        ring_room;
  logic        stage_write;
  logic        take;

  // Input handshake
  assign ring_room   = (write_beat != 3'd0) || !held_count[4];
  assign stage_write = stage_valid && !vec_rd_en;
  assign mvin_ready  = ring_room && (!stage_valid || stage_write);
  assign take        = mvin_valid && mvin_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= 4'd0;
      write_beat <= 3'd0;
    end else if (take) begin
      write_beat <= write_beat + 3'd1;
      if (write_beat == 3'd7)
        write_slot <= write_slot + 4'd1;
    end
  end

  // Input register
  always_ff @(posedge clk) begin
    if (reset)
      stage_valid <= 1'b0;
    else if (take)
      stage_valid <= 1'b1;
    else if (stage_write)
      stage_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      stage_address <= {write_slot, write_beat};
      stage_data    <= mvin_data;
    end
  end

  // Header and completion pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      rec_hdr_valid  <= 1'b0;
      rec_hdr_stripe  <= 1'b0;
      rec_hdr_picture <= 1'b0;
      first_record    <= 1'b1;
      rec_done       <= 1'b0;
    end else begin
      rec_hdr_valid <= take && (write_beat == 3'd0);
      if (take && (write_beat == 3'd0)) begin
        rec_hdr_stripe  <= mvin_data[0] || mvin_data[1] || first_record;
        rec_hdr_picture <= mvin_data[0] || first_record;
        first_record    <= 1'b0;
      end
      rec_done <= stage_write && (stage_address[2:0] == 3'd7);
    end
  end

  // Slot accounting
  always_ff @(posedge clk) begin
    if (reset) begin
      held_count     <= 5'd0;
      complete_count <= 5'd0;
      read_slot      <= 4'd0;
    end else begin
      held_count     <= held_count + {4'd0, take && (write_beat == 3'd0)} - {4'd0, rec_release};
      complete_count <= complete_count + {4'd0, stage_write && (stage_address[2:0] == 3'd7)}
                        - {4'd0, rec_release};
      if (rec_release)
        read_slot <= read_slot + 4'd1;
    end
  end

  assign vec_rec_ready = complete_count != 5'd0;

  // SRAM port
  imd_ram_vec u_ram_vec (
    .clk       (clk),
    .enable    (vec_rd_en || stage_valid),
    .write     (!vec_rd_en),
    .address   (vec_rd_en ? {read_slot, vec_rd_beat} : stage_address),
    .write_data(stage_data),
    .read_data (vec_rd_data)
  );

endmodule
