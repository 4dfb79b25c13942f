// Mataura-IMD inter mode decision engine
//
// Takes 16x16 luma CUs from four valid/ready streams (window fill, source
// pixels, vector records) and returns the best inter partition and modes on
// the decision stream. The core runs on clk, the AHB register file on hclk.
// Ready and valid outputs are held low while the core is in reset, so no
// transfer is taken or given then.
module mataura_imd #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,

  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  input  logic         wfill_valid,
  input  logic [127:0] wfill_data,
  output logic         wfill_ready,

  input  logic         src_valid,
  input  logic [63:0]  src_data,
  output logic         src_ready,

  input  logic         mvin_valid,
  input  logic [63:0]  mvin_data,
  output logic         mvin_ready,

  output logic         dec_valid,
  output logic [95:0]  dec_data,
  input  logic         dec_ready,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import imd_pkg::*;

  // Supported lane counts
  if (LANES < 6 || LANES > 8) begin : g_lanes_check
    $fatal(1, "LANES must be 6, 7 or 8");
  end

  // Core reset
  logic core_rst_n;
  logic reset;

  imd_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_rst_n (core_rst_n)
  );

  assign reset = !core_rst_n;

  // CU start
  logic cu_start;
  logic cu_tag;
  logic cu_picture;
  logic cu_stripe;
  logic rec_hdr_valid;
  logic rec_hdr_stripe;
  logic rec_hdr_picture;
  logic rec_done;
  logic src_avail;
  logic param_pending;
  logic queue_room;

  // Parameter sets by tag
  logic [1:0][15:0] param_lambda;
  logic [1:0][8:0]  param_enable;
  logic [1:0][7:0]  param_dist_fwd;
  logic [1:0][7:0]  param_dist_bwd;
  logic [1:0][7:0]  param_dist_fwd2;

  // Candidates
  logic        cand_req;
  logic [3:0]  cand_slot;
  logic        cand_rsp;
  logic        cand_use_fwd;
  logic        cand_use_bwd;
  logic [31:0] cand_mv_fwd;
  logic [31:0] cand_mv_bwd;

  logic                 desc_valid;
  logic                 desc_tag;
  logic [3:0]           desc_slot;
  logic                 desc_cand_valid;
  logic [2:0]           desc_mode;
  logic                 desc_use_fwd;
  logic                 desc_use_bwd;
  logic [31:0]          desc_mv_fwd;
  logic [31:0]          desc_mv_bwd;
  logic [RATE_BITS-1:0] desc_rate;
  logic                 desc_sym;

  logic        sym_done;
  logic [31:0] sym_center;
  logic        left_valid;
  logic        left_use_fwd;
  logic        left_use_bwd;
  logic [31:0] left_mv_fwd;
  logic [31:0] left_mv_bwd;

  // Record store
  logic        vec_rec_ready;
  logic        vec_rd_en;
  logic [2:0]  vec_rd_beat;
  logic [63:0] vec_rd_data;
  logic        rec_release;

  // Source buffer
  logic        src_rd_en;
  logic [5:0]  src_rd_addr;
  logic [63:0] src_rd_data;
  logic        src_release;
  logic        src_release_tag;

  // Window reads and fill
  logic [3:0]   bank_select_fwd;
  logic [3:0]   bank_write_fwd;
  logic [31:0]  bank_address_fwd;
  logic         read_valid_fwd;
  logic         read_main_fwd;
  logic         read_first_fwd;
  logic [4:0]   read_rotate_fwd;
  logic [3:0]   bank_select_bwd;
  logic [3:0]   bank_write_bwd;
  logic [31:0]  bank_address_bwd;
  logic         read_valid_bwd;
  logic         read_main_bwd;
  logic         read_first_bwd;
  logic [4:0]   read_rotate_bwd;
  logic [127:0] fill_data;

  // Aligned rows
  logic         row_valid_fwd;
  logic         row_main_fwd;
  logic         row_first_fwd;
  logic [183:0] row_pixels_fwd;
  logic         row_valid_bwd;
  logic         row_main_bwd;
  logic         row_first_bwd;
  logic [183:0] row_pixels_bwd;

  // Filter control
  logic       filter_valid_fwd;
  logic       filter_valid_bwd;
  logic       filter_half_fwd;
  logic       filter_half_bwd;
  logic [1:0] filter_phase_x_fwd;
  logic [1:0] filter_phase_y_fwd;
  logic [1:0] filter_phase_x_bwd;
  logic [1:0] filter_phase_y_bwd;
  logic       output_valid_fwd;
  logic       output_valid_bwd;
  logic [3:0] output_offset;

  // Predictions
  logic               pred_valid;
  logic               pred_last;
  logic               pred_use_fwd;
  logic               pred_use_bwd;
  logic [8*LANES-1:0] pred_fwd;
  logic [8*LANES-1:0] pred_bwd;

  // Costs
  logic                   cost_valid;
  logic                   cost_tag;
  logic [3:0]             cost_slot;
  logic                   cost_cand_valid;
  logic [2:0]             cost_mode;
  logic                   cost_use_fwd;
  logic                   cost_use_bwd;
  logic [31:0]            cost_mv_fwd;
  logic [31:0]            cost_mv_bwd;
  logic                   cost_sym;
  logic [13*COST_BITS-1:0] cost_part;

  // Stream handshakes before the reset gate
  logic        wfill_ready_core;
  logic        src_ready_core;
  logic        mvin_ready_core;
  logic        dec_valid_core;
  logic [95:0] dec_data_core;

  // Register file
  imd_regs u_regs (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .clk             (clk),
    .reset           (reset),
    .cu_start        (cu_start),
    .cu_tag          (cu_tag),
    .cu_picture      (cu_picture),
    .param_pending   (param_pending),
    .param_lambda    (param_lambda),
    .param_enable    (param_enable),
    .param_dist_fwd  (param_dist_fwd),
    .param_dist_bwd  (param_dist_bwd),
    .param_dist_fwd2 (param_dist_fwd2)
  );

  // Sequencer
  imd_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk                (clk),
    .reset              (reset),
    .wfill_valid        (wfill_valid),
    .wfill_data         (wfill_data),
    .wfill_ready        (wfill_ready_core),
    .rec_hdr_valid      (rec_hdr_valid),
    .rec_hdr_stripe     (rec_hdr_stripe),
    .rec_hdr_picture    (rec_hdr_picture),
    .rec_done           (rec_done),
    .src_avail          (src_avail),
    .param_pending      (param_pending),
    .queue_room         (queue_room),
    .cu_start           (cu_start),
    .cu_tag             (cu_tag),
    .cu_picture         (cu_picture),
    .cu_stripe          (cu_stripe),
    .cand_req           (cand_req),
    .cand_slot          (cand_slot),
    .cand_rsp           (cand_rsp),
    .cand_use_fwd       (cand_use_fwd),
    .cand_use_bwd       (cand_use_bwd),
    .cand_mv_fwd        (cand_mv_fwd),
    .cand_mv_bwd        (cand_mv_bwd),
    .pred_valid         (pred_valid),
    .pred_last          (pred_last),
    .pred_use_fwd       (pred_use_fwd),
    .pred_use_bwd       (pred_use_bwd),
    .bank_select_fwd    (bank_select_fwd),
    .bank_write_fwd     (bank_write_fwd),
    .bank_address_fwd   (bank_address_fwd),
    .read_valid_fwd     (read_valid_fwd),
    .read_main_fwd      (read_main_fwd),
    .read_first_fwd     (read_first_fwd),
    .read_rotate_fwd    (read_rotate_fwd),
    .bank_select_bwd    (bank_select_bwd),
    .bank_write_bwd     (bank_write_bwd),
    .bank_address_bwd   (bank_address_bwd),
    .read_valid_bwd     (read_valid_bwd),
    .read_main_bwd      (read_main_bwd),
    .read_first_bwd     (read_first_bwd),
    .read_rotate_bwd    (read_rotate_bwd),
    .fill_data          (fill_data),
    .filter_valid_fwd   (filter_valid_fwd),
    .filter_valid_bwd   (filter_valid_bwd),
    .filter_half_fwd    (filter_half_fwd),
    .filter_half_bwd    (filter_half_bwd),
    .filter_phase_x_fwd (filter_phase_x_fwd),
    .filter_phase_y_fwd (filter_phase_y_fwd),
    .filter_phase_x_bwd (filter_phase_x_bwd),
    .filter_phase_y_bwd (filter_phase_y_bwd),
    .output_valid_fwd   (output_valid_fwd),
    .output_valid_bwd   (output_valid_bwd),
    .output_offset      (output_offset)
  );

  // Vector store
  imd_vec u_vec (
    .clk             (clk),
    .reset           (reset),
    .mvin_valid      (mvin_valid),
    .mvin_data       (mvin_data),
    .mvin_ready      (mvin_ready_core),
    .rec_hdr_valid   (rec_hdr_valid),
    .rec_hdr_stripe  (rec_hdr_stripe),
    .rec_hdr_picture (rec_hdr_picture),
    .rec_done        (rec_done),
    .vec_rec_ready   (vec_rec_ready),
    .vec_rd_en       (vec_rd_en),
    .vec_rd_beat     (vec_rd_beat),
    .vec_rd_data     (vec_rd_data),
    .rec_release     (rec_release)
  );

  // Source buffer
  imd_src u_src (
    .clk             (clk),
    .reset           (reset),
    .src_valid       (src_valid),
    .src_data        (src_data),
    .src_ready       (src_ready_core),
    .cu_start        (cu_start),
    .cu_tag          (cu_tag),
    .src_avail       (src_avail),
    .src_rd_en       (src_rd_en),
    .src_rd_addr     (src_rd_addr),
    .src_rd_data     (src_rd_data),
    .src_release     (src_release),
    .src_release_tag (src_release_tag)
  );

  // Candidate generator
  imd_cand #(
    .LANES (LANES)
  ) u_cand (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .cu_start        (cu_start),
    .cu_tag          (cu_tag),
    .cu_stripe       (cu_stripe),
    .param_lambda    (param_lambda),
    .param_enable    (param_enable),
    .param_dist_fwd  (param_dist_fwd),
    .param_dist_bwd  (param_dist_bwd),
    .vec_rec_ready   (vec_rec_ready),
    .vec_rd_en       (vec_rd_en),
    .vec_rd_beat     (vec_rd_beat),
    .vec_rd_data     (vec_rd_data),
    .rec_release     (rec_release),
    .cand_req        (cand_req),
    .cand_slot       (cand_slot),
    .cand_rsp        (cand_rsp),
    .cand_use_fwd    (cand_use_fwd),
    .cand_use_bwd    (cand_use_bwd),
    .cand_mv_fwd     (cand_mv_fwd),
    .cand_mv_bwd     (cand_mv_bwd),
    .desc_valid      (desc_valid),
    .desc_tag        (desc_tag),
    .desc_slot       (desc_slot),
    .desc_cand_valid (desc_cand_valid),
    .desc_mode       (desc_mode),
    .desc_use_fwd    (desc_use_fwd),
    .desc_use_bwd    (desc_use_bwd),
    .desc_mv_fwd     (desc_mv_fwd),
    .desc_mv_bwd     (desc_mv_bwd),
    .desc_rate       (desc_rate),
    .desc_sym        (desc_sym),
    .sym_done        (sym_done),
    .sym_center      (sym_center),
    .left_valid      (left_valid),
    .left_use_fwd    (left_use_fwd),
    .left_use_bwd    (left_use_bwd),
    .left_mv_fwd     (left_mv_fwd),
    .left_mv_bwd     (left_mv_bwd)
  );

  // Window fetch, forward and backward
  imd_fetch u_fetch_fwd (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .bank_select  (bank_select_fwd),
    .bank_write   (bank_write_fwd),
    .bank_address (bank_address_fwd),
    .fill_data    (fill_data),
    .read_valid   (read_valid_fwd),
    .read_main    (read_main_fwd),
    .read_first   (read_first_fwd),
    .read_rotate  (read_rotate_fwd),
    .row_valid    (row_valid_fwd),
    .row_main     (row_main_fwd),
    .row_first    (row_first_fwd),
    .row_pixels   (row_pixels_fwd)
  );

  imd_fetch u_fetch_bwd (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .bank_select  (bank_select_bwd),
    .bank_write   (bank_write_bwd),
    .bank_address (bank_address_bwd),
    .fill_data    (fill_data),
    .read_valid   (read_valid_bwd),
    .read_main    (read_main_bwd),
    .read_first   (read_first_bwd),
    .read_rotate  (read_rotate_bwd),
    .row_valid    (row_valid_bwd),
    .row_main     (row_main_bwd),
    .row_first    (row_first_bwd),
    .row_pixels   (row_pixels_bwd)
  );

  // Interpolation, forward and backward
  imd_interp #(
    .LANES (LANES)
  ) u_interp_fwd (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .row_valid      (row_valid_fwd),
    .row_main       (row_main_fwd),
    .row_first      (row_first_fwd),
    .row_pixels     (row_pixels_fwd),
    .filter_valid   (filter_valid_fwd),
    .filter_half    (filter_half_fwd),
    .filter_phase_x (filter_phase_x_fwd),
    .filter_phase_y (filter_phase_y_fwd),
    .output_valid   (output_valid_fwd),
    .output_offset  (output_offset),
    .pred_pixels    (pred_fwd)
  );

  imd_interp #(
    .LANES (LANES)
  ) u_interp_bwd (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .row_valid      (row_valid_bwd),
    .row_main       (row_main_bwd),
    .row_first      (row_first_bwd),
    .row_pixels     (row_pixels_bwd),
    .filter_valid   (filter_valid_bwd),
    .filter_half    (filter_half_bwd),
    .filter_phase_x (filter_phase_x_bwd),
    .filter_phase_y (filter_phase_y_bwd),
    .output_valid   (output_valid_bwd),
    .output_offset  (output_offset),
    .pred_pixels    (pred_bwd)
  );

  // Cost
  imd_cost #(
    .LANES (LANES)
  ) u_cost (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .desc_valid      (desc_valid),
    .desc_tag        (desc_tag),
    .desc_slot       (desc_slot),
    .desc_cand_valid (desc_cand_valid),
    .desc_mode       (desc_mode),
    .desc_use_fwd    (desc_use_fwd),
    .desc_use_bwd    (desc_use_bwd),
    .desc_mv_fwd     (desc_mv_fwd),
    .desc_mv_bwd     (desc_mv_bwd),
    .desc_rate       (desc_rate),
    .desc_sym        (desc_sym),
    .pred_valid      (pred_valid),
    .pred_last       (pred_last),
    .pred_fwd        (pred_fwd),
    .pred_bwd        (pred_bwd),
    .pred_use_fwd    (pred_use_fwd),
    .pred_use_bwd    (pred_use_bwd),
    .src_rd_en       (src_rd_en),
    .src_rd_addr     (src_rd_addr),
    .src_rd_data     (src_rd_data),
    .src_release     (src_release),
    .src_release_tag (src_release_tag),
    .cost_valid      (cost_valid),
    .cost_tag        (cost_tag),
    .cost_slot       (cost_slot),
    .cost_cand_valid (cost_cand_valid),
    .cost_mode       (cost_mode),
    .cost_use_fwd    (cost_use_fwd),
    .cost_use_bwd    (cost_use_bwd),
    .cost_mv_fwd     (cost_mv_fwd),
    .cost_mv_bwd     (cost_mv_bwd),
    .cost_sym        (cost_sym),
    .cost_part       (cost_part)
  );

  // Decision
  imd_decide #(
    .LANES (LANES)
  ) u_decide (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .cu_start        (cu_start),
    .cu_tag          (cu_tag),
    .cu_picture      (cu_picture),
    .param_lambda    (param_lambda),
    .param_enable    (param_enable),
    .cost_valid      (cost_valid),
    .cost_tag        (cost_tag),
    .cost_slot       (cost_slot),
    .cost_cand_valid (cost_cand_valid),
    .cost_mode       (cost_mode),
    .cost_use_fwd    (cost_use_fwd),
    .cost_use_bwd    (cost_use_bwd),
    .cost_mv_fwd     (cost_mv_fwd),
    .cost_mv_bwd     (cost_mv_bwd),
    .cost_sym        (cost_sym),
    .cost_part       (cost_part),
    .sym_done        (sym_done),
    .sym_center      (sym_center),
    .left_valid      (left_valid),
    .left_use_fwd    (left_use_fwd),
    .left_use_bwd    (left_use_bwd),
    .left_mv_fwd     (left_mv_fwd),
    .left_mv_bwd     (left_mv_bwd),
    .queue_room      (queue_room),
    .dec_valid       (dec_valid_core),
    .dec_data        (dec_data_core),
    .dec_ready       (dec_ready)
  );

  // Stream outputs held off in reset
  assign wfill_ready = wfill_ready_core & core_rst_n;
  assign src_ready   = src_ready_core & core_rst_n;
  assign mvin_ready  = mvin_ready_core & core_rst_n;
  assign dec_valid   = dec_valid_core & core_rst_n;
  assign dec_data    = dec_data_core & {96{core_rst_n}};

  // Chains are stitched at layout
  assign scan_out = '0;

endmodule
