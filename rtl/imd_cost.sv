// Candidate cost: bi-average, residual against the source, 4x4 Hadamard SATD and the 13 part sums.
// Prediction beats are regrouped into quads (four pixels of one block row), up to two a cycle. The even
// quad of a source word goes to one SATD lane and the odd quad to the other, so each lane owns two block
// columns. The source is read ahead of the beats from the queued descriptors, and every part sum starts
// at the slot's rate, so the sums leave as complete costs C(p) in the decision unit's compare cycle.
module imd_cost
  import imd_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic                    desc_valid,
  input  logic                    desc_tag,
  input  logic [3:0]              desc_slot,
  input  logic                    desc_cand_valid,
  input  logic [2:0]              desc_mode,
  input  logic                    desc_use_fwd,
  input  logic                    desc_use_bwd,
  input  logic [31:0]             desc_mv_fwd,
  input  logic [31:0]             desc_mv_bwd,
  input  logic [RATE_BITS-1:0]    desc_rate,
  input  logic                    desc_sym,

  input  logic                    pred_valid,
  input  logic                    pred_last,
  input  logic [8*LANES-1:0]      pred_fwd,
  input  logic [8*LANES-1:0]      pred_bwd,
  input  logic                    pred_use_fwd,
  input  logic                    pred_use_bwd,

  output logic                    src_rd_en,
  output logic [5:0]              src_rd_addr,
  input  logic [63:0]             src_rd_data,
  output logic                    src_release,
  output logic                    src_release_tag,

  output logic                    cost_valid,
  output logic                    cost_tag,
  output logic [3:0]              cost_slot,
  output logic                    cost_cand_valid,
  output logic [2:0]              cost_mode,
  output logic                    cost_use_fwd,
  output logic                    cost_use_bwd,
  output logic [31:0]             cost_mv_fwd,
  output logic [31:0]             cost_mv_bwd,
  output logic                    cost_sym,
  output logic [13*COST_BITS-1:0] cost_part
);

  localparam int SLOTS = 2 * LANES;
  localparam int BEATS = (256 + LANES - 1) / LANES;
  localparam int PARTS = 13;
  localparam int DESC_DEPTH = 4;
  localparam int SOURCE_DEPTH = 3;
  localparam bit REPACK = (LANES % 4) != 0;

  typedef struct packed {
    logic                 tag;
    logic [3:0]           slot;
    logic                 cand_valid;
    logic [2:0]           mode;
    logic                 use_fwd;
    logic                 use_bwd;
    logic [31:0]          mv_fwd;
    logic [31:0]          mv_bwd;
    logic [RATE_BITS-1:0] rate;
    logic                 sym;
  } descriptor_t;

  // Descriptor queue
  // Entry 0 is the slot being summed and compared. The source reader walks ahead through the later entries.
  descriptor_t desc_entry [DESC_DEPTH];
  descriptor_t desc_in;
  logic [2:0]  desc_count;
  logic [2:0]  desc_base;
  logic        desc_pop;

  assign desc_in = '{
    tag:        desc_tag,
    slot:       desc_slot,
    cand_valid: desc_cand_valid,
    mode:       desc_mode,
    use_fwd:    desc_use_fwd,
    use_bwd:    desc_use_bwd,
    mv_fwd:     desc_mv_fwd,
    mv_bwd:     desc_mv_bwd,
    rate:       desc_rate,
    sym:        desc_sym
  };

  assign desc_pop = cost_valid;
  assign desc_base = desc_count - 3'(desc_pop);

  for (genvar i = 0; i < DESC_DEPTH; i++) begin : g_desc
    logic write_here;
    logic entry_clk;

    assign write_here = desc_valid && desc_base == i;

    imd_icg u_gate (
      .clk         (clk),
      .enable      (write_here | desc_pop | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    descriptor_t entry;

    if (i < DESC_DEPTH - 1) begin : g_shift
      always_ff @(posedge entry_clk) begin
        entry <= write_here ? desc_in : desc_entry[i + 1];
      end
    end else begin : g_last
      always_ff @(posedge entry_clk) begin
        entry <= desc_in;
      end
    end

    assign desc_entry[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_count <= '0;
    end else begin
      desc_count <= desc_base + 3'(desc_valid);
    end
  end

  // Source read-ahead
  // Up to three words wait in a shift queue, so both words that a cycle's quads can touch are registered.
  logic [63:0] source_word [SOURCE_DEPTH];
  logic [1:0]  source_count;
  logic [1:0]  source_base;
  logic        source_pending;
  logic [4:0]  read_word;
  logic [1:0]  read_entry;
  logic        read_have;
  logic        read_tag;
  logic [3:0]  read_slot;
  logic        read_issue;
  logic        word_pop;

  assign read_have = 3'(read_entry) < desc_count;
  assign read_tag = desc_entry[read_entry].tag;
  assign read_slot = desc_entry[read_entry].slot;
  assign source_base = source_count - 2'(word_pop);
  assign read_issue = read_have && (3'(source_base) + 3'(source_pending)) < 3'(SOURCE_DEPTH);

  assign src_rd_en = read_issue;
  assign src_rd_addr = {read_tag, read_word};

  for (genvar i = 0; i < SOURCE_DEPTH; i++) begin : g_source
    logic write_here;
    logic entry_clk;

    assign write_here = source_pending && source_base == i;

    imd_icg u_gate (
      .clk         (clk),
      .enable      (write_here | word_pop | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [63:0] word;

    if (i < SOURCE_DEPTH - 1) begin : g_shift
      always_ff @(posedge entry_clk) begin
        word <= write_here ? src_rd_data : source_word[i + 1];
      end
    end else begin : g_last
      always_ff @(posedge entry_clk) begin
        word <= src_rd_data;
      end
    end

    assign source_word[i] = word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      source_count <= '0;
      source_pending <= 1'b0;
      read_word <= '0;
      read_entry <= '0;
      src_release <= 1'b0;
      src_release_tag <= 1'b0;
    end else begin
      source_count <= source_base + 2'(source_pending);
      source_pending <= read_issue;
      if (read_issue) begin
        read_word <= read_word + 5'd1;
      end
      read_entry <= read_entry - 2'(desc_pop) + 2'(read_issue && read_word == 5'd31);
      src_release <= read_issue && read_word == 5'd31 && read_slot == 4'(SLOTS - 1);
      src_release_tag <= read_tag;
    end
  end

  // Bi-average
  logic [7:0] blend [LANES];

  logic [8:0] pair_sum [LANES];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      pair_sum[i] = 9'(pred_fwd[8*i +: 8]) + 9'(pred_bwd[8*i +: 8]) + 9'd1;
      if (pred_use_fwd && pred_use_bwd) begin
        blend[i] = pair_sum[i][8:1];
      end else if (pred_use_bwd) begin
        blend[i] = pred_bwd[8*i +: 8];
      end else begin
        blend[i] = pred_fwd[8*i +: 8];
      end
    end
  end

  // Regrouping into quads
  // quad_next counts the quads of the slot already passed on. At six or seven lanes up to three pixels
  // of a beat wait for the next one; pixels past the 256th are dropped with pred_last.
  logic [7:0] avail [8];
  logic [1:0] quad_count;
  logic [5:0] quad_next;

  if (REPACK) begin : g_repack
    logic [7:0] left_pixel [3];
    logic [1:0] left_count;
    logic [3:0] total;
    logic [1:0] left_next;
    logic [7:0] left_pixel_next [3];
    logic [7:0] joined [11];

    always_comb begin
      for (int j = 0; j < 11; j++) begin
        if (j < 3 && j < int'(left_count)) begin
          joined[j] = left_pixel[j];
        end else if (j >= int'(left_count) && j - int'(left_count) < LANES) begin
          joined[j] = blend[j - int'(left_count)];
        end else begin
          joined[j] = '0;
        end
      end
      total = 4'(left_count) + 4'(LANES);
      quad_count = total[3:2];
      left_next = total[1:0];
      for (int j = 0; j < 8; j++) begin
        avail[j] = joined[j];
      end
      for (int j = 0; j < 3; j++) begin
        left_pixel_next[j] = joined[4 * int'(quad_count) + j];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        left_count <= '0;
      end else if (pred_valid) begin
        left_count <= pred_last ? 2'd0 : left_next;
      end
    end

    // Only up to three pixels wait, so the leftover stays on the ungated clock with the control.
    always_ff @(posedge clk) begin
      if (pred_valid) begin
        left_pixel <= left_pixel_next;
      end
    end
  end else begin : g_direct
    always_comb begin
      for (int j = 0; j < 8; j++) begin
        avail[j] = blend[j];
      end
      quad_count = 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      quad_next <= '0;
    end else if (pred_valid) begin
      quad_next <= pred_last ? 6'd0 : quad_next + 6'(quad_count);
    end
  end

  // Quads to lanes
  // The quad at quad_next is the first of the cycle. When it is odd it ends the head source word, and the
  // second quad, if any, starts the next word.
  logic        first_odd;
  logic        first_valid;
  logic        second_valid;
  logic        even_valid;
  logic        odd_valid;
  logic [5:0]  even_quad;
  logic [5:0]  odd_quad;
  logic [31:0] even_pred;
  logic [31:0] odd_pred;
  logic [31:0] even_source;
  logic [31:0] odd_source;

  assign first_odd = quad_next[0];
  assign first_valid = pred_valid && quad_count != 2'd0;
  assign second_valid = pred_valid && quad_count == 2'd2;

  assign even_valid = first_odd ? second_valid : first_valid;
  assign odd_valid = first_odd ? first_valid : second_valid;
  assign even_quad = first_odd ? quad_next + 6'd1 : quad_next;
  assign odd_quad = first_odd ? quad_next : quad_next + 6'd1;
  assign even_pred = first_odd ? {avail[7], avail[6], avail[5], avail[4]} : {avail[3], avail[2], avail[1], avail[0]};
  assign odd_pred = first_odd ? {avail[3], avail[2], avail[1], avail[0]} : {avail[7], avail[6], avail[5], avail[4]};
  assign even_source = first_odd ? source_word[1][31:0] : source_word[0][31:0];
  assign odd_source = source_word[0][63:32];

  assign word_pop = odd_valid;

  // Residual
  logic [35:0] even_residual;
  logic [35:0] odd_residual;
  logic [35:0] even_residual_next;
  logic [35:0] odd_residual_next;
  logic        even_residual_valid;
  logic        odd_residual_valid;
  logic [5:0]  even_residual_quad;
  logic [5:0]  odd_residual_quad;
  logic        residual_clk;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      even_residual_next[9*i +: 9] = {1'b0, even_source[8*i +: 8]} - {1'b0, even_pred[8*i +: 8]};
      odd_residual_next[9*i +: 9] = {1'b0, odd_source[8*i +: 8]} - {1'b0, odd_pred[8*i +: 8]};
    end
  end

  imd_icg u_residual_gate (
    .clk         (clk),
    .enable      (pred_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (residual_clk)
  );

  always_ff @(posedge residual_clk) begin
    even_residual <= even_residual_next;
    odd_residual <= odd_residual_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      even_residual_valid <= 1'b0;
      odd_residual_valid <= 1'b0;
      even_residual_quad <= '0;
      odd_residual_quad <= '0;
    end else begin
      even_residual_valid <= even_valid;
      odd_residual_valid <= odd_valid;
      even_residual_quad <= even_quad;
      odd_residual_quad <= odd_quad;
    end
  end

  // SATD lanes
  // Quad q lies in block row q[5:4], block row line q[3:2] and block column q[1:0].
  logic        even_satd_valid;
  logic        odd_satd_valid;
  logic [3:0]  even_satd_block;
  logic [3:0]  odd_satd_block;
  logic [14:0] even_satd;
  logic [14:0] odd_satd;

  imd_satd_lane u_even_lane (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .in_valid    (even_residual_valid),
    .in_row      (even_residual_quad[3:2]),
    .in_column   (even_residual_quad[1]),
    .in_block    ({even_residual_quad[5:4], even_residual_quad[1:0]}),
    .in_residual (even_residual),
    .out_valid   (even_satd_valid),
    .out_block   (even_satd_block),
    .out_satd    (even_satd)
  );

  imd_satd_lane u_odd_lane (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .in_valid    (odd_residual_valid),
    .in_row      (odd_residual_quad[3:2]),
    .in_column   (odd_residual_quad[1]),
    .in_block    ({odd_residual_quad[5:4], odd_residual_quad[1:0]}),
    .in_residual (odd_residual),
    .out_valid   (odd_satd_valid),
    .out_block   (odd_satd_block),
    .out_satd    (odd_satd)
  );

  // Part membership of block {by, bx}
  function automatic logic [PARTS-1:0] part_mask(input logic [3:0] block);
    logic [1:0] bx;
    logic [1:0] by;
    bx = block[1:0];
    by = block[3:2];
    part_mask[0] = 1'b1;
    part_mask[1] = by < 2'd2;
    part_mask[2] = by >= 2'd2;
    part_mask[3] = bx < 2'd2;
    part_mask[4] = bx >= 2'd2;
    part_mask[5] = by == 2'd0;
    part_mask[6] = by != 2'd0;
    part_mask[7] = by != 2'd3;
    part_mask[8] = by == 2'd3;
    part_mask[9] = bx == 2'd0;
    part_mask[10] = bx != 2'd0;
    part_mask[11] = bx != 2'd3;
    part_mask[12] = bx == 2'd3;
  endfunction

  // Part sums
  // Block 0 opens a slot and loads the rate, block 15 closes it on the odd lane.
  logic [PARTS-1:0]     even_member;
  logic [PARTS-1:0]     odd_member;
  logic                 slot_open;
  logic                 slot_close;
  logic [COST_BITS-1:0] part_sum [PARTS];
  logic [COST_BITS-1:0] part_sum_next [PARTS];
  logic                 sum_clk;

  assign even_member = even_satd_valid ? part_mask(even_satd_block) : '0;
  assign odd_member = odd_satd_valid ? part_mask(odd_satd_block) : '0;
  assign slot_open = even_satd_valid && even_satd_block == 4'd0;
  assign slot_close = odd_satd_valid && odd_satd_block == 4'd15;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      part_sum_next[p] = (slot_open ? COST_BITS'(desc_entry[0].rate) : part_sum[p])
                       + (even_member[p] ? COST_BITS'(even_satd) : '0)
                       + (odd_member[p] ? COST_BITS'(odd_satd) : '0);
    end
  end

  imd_icg u_sum_gate (
    .clk         (clk),
    .enable      (even_satd_valid | odd_satd_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    part_sum <= part_sum_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= slot_close;
    end
  end

  // To the decision unit
  assign cost_tag = desc_entry[0].tag;
  assign cost_slot = desc_entry[0].slot;
  assign cost_cand_valid = desc_entry[0].cand_valid;
  assign cost_mode = desc_entry[0].mode;
  assign cost_use_fwd = desc_entry[0].use_fwd;
  assign cost_use_bwd = desc_entry[0].use_bwd;
  assign cost_mv_fwd = desc_entry[0].mv_fwd;
  assign cost_mv_bwd = desc_entry[0].mv_bwd;
  assign cost_sym = desc_entry[0].sym;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      cost_part[COST_BITS*p +: COST_BITS] = part_sum[p];
    end
  end

  // Checks
  logic [5:0] beat_count;
  logic [3:0] desc_expect;
  logic [3:0] compare_expect;
  logic [5:0] last_beat_history;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_beat_history <= '0;
      beat_count <= '0;
      desc_expect <= '0;
      compare_expect <= '0;
    end else begin
      last_beat_history <= {last_beat_history[4:0], pred_valid && pred_last};
      if (pred_valid) begin
        beat_count <= pred_last ? 6'd0 : beat_count + 6'd1;
      end
      if (desc_valid) begin
        desc_expect <= desc_expect == 4'(SLOTS - 1) ? 4'd0 : desc_expect + 4'd1;
      end
      if (cost_valid) begin
        compare_expect <= compare_expect == 4'(SLOTS - 1) ? 4'd0 : compare_expect + 4'd1;
      end
    end
  end

  // Back-end share of read to compare: the compare is the sixth cycle after the slot's last beat.
  property p_last_beat_to_compare;
    @(posedge clk) disable iff (reset)
      cost_valid == last_beat_history[5];
  endproperty
  a_last_beat_to_compare : assert property (p_last_beat_to_compare);

  property p_slot_length;
    @(posedge clk) disable iff (reset)
      pred_valid |-> (pred_last == (beat_count == 6'(BEATS - 1)));
  endproperty
  a_slot_length : assert property (p_slot_length);

  property p_desc_order;
    @(posedge clk) disable iff (reset)
      desc_valid |-> desc_slot == desc_expect && desc_sym == desc_slot[0];
  endproperty
  a_desc_order : assert property (p_desc_order);

  property p_desc_room;
    @(posedge clk) disable iff (reset)
      desc_valid |-> desc_base < 3'(DESC_DEPTH);
  endproperty
  a_desc_room : assert property (p_desc_room);

  property p_read_entry_range;
    @(posedge clk) disable iff (reset)
      read_issue && read_word == 5'd31 |-> read_entry != 2'(DESC_DEPTH - 1);
  endproperty
  a_read_entry_range : assert property (p_read_entry_range);

  property p_compare_has_desc;
    @(posedge clk) disable iff (reset)
      cost_valid |-> desc_count != 3'd0 && cost_slot == compare_expect && read_entry != 2'd0;
  endproperty
  a_compare_has_desc : assert property (p_compare_has_desc);

  property p_source_ready;
    @(posedge clk) disable iff (reset)
      (even_valid || odd_valid) |-> source_count >= (first_odd && even_valid ? 2'd2 : 2'd1);
  endproperty
  a_source_ready : assert property (p_source_ready);

  property p_quads_in_slot;
    @(posedge clk) disable iff (reset)
      pred_valid |-> 7'(quad_next) + 7'(quad_count) <= 7'd64 && (pred_last == (7'(quad_next) + 7'(quad_count) == 7'd64));
  endproperty
  a_quads_in_slot : assert property (p_quads_in_slot);

endmodule
