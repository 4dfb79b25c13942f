// AHB-Lite register file and parameter sets
//
// Software writes the shadow registers and commits them with CTRL.COMMIT. The
// commit copies the shadows into a held set and raises a request, which crosses
// to clk through a synchronizer; the core copies the held set into its pending
// set when it sees the request and answers with an acknowledge, and the held
// set stays unchanged until the handshake has closed. At each CU start the
// CU's tag takes the pending set (picture start) or the current set, which is
// the set of the other tag.
module imd_regs (
  // AHB side
  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  hsel,
  input  logic [11:0]           haddr,
  input  logic [1:0]            htrans,
  input  logic                  hwrite,
  input  logic [2:0]            hsize,
  input  logic [31:0]           hwdata,
  input  logic                  hready,
  output logic [31:0]           hrdata,
  output logic                  hreadyout,
  output logic                  hresp,

  // Core side
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  cu_start,
  input  logic                  cu_tag,
  input  logic                  cu_picture,
  output logic                  param_pending,
  output logic [1:0][15:0]      param_lambda,
  output logic [1:0][8:0]       param_enable,
  output logic [1:0][7:0]       param_dist_fwd,
  output logic [1:0][7:0]       param_dist_bwd,
  output logic [1:0][7:0]       param_dist_fwd2
);

  localparam logic [31:0] ID_VALUE = 32'h01494D44;

  localparam logic [15:0] LAMBDA_RESET = 16'h0010;
  localparam logic [23:0] DIST_RESET   = 24'h010101;
  localparam logic [8:0]  ENABLE_RESET = 9'h0FF;

  // Commit handshake states (hclk)
  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] REQUEST = 2'd1;
  localparam logic [1:0] CLOSING = 2'd2;
  localparam logic [1:0] WAITING = 2'd3;

  // Address phase
  logic        phase_valid;
  logic        phase_write;
  logic [5:0]  phase_select;
  logic [3:0]  phase_lanes;
  logic [3:0]  lanes;
  logic        address_take;

  localparam int SEL_ID     = 0;
  localparam int SEL_CTRL   = 1;
  localparam int SEL_STATUS = 2;
  localparam int SEL_LAMBDA = 3;
  localparam int SEL_DIST   = 4;
  localparam int SEL_ENABLE = 5;

  assign address_take = hready;

  always_comb begin
    case (hsize)
      3'd0:    lanes = 4'b0001 << haddr[1:0];
      3'd1:    lanes = haddr[1] ? 4'b1100 : 4'b0011;
      default: lanes = 4'b1111;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase_valid  <= 1'b0;
      phase_write  <= 1'b0;
      phase_select <= 6'd0;
      phase_lanes  <= 4'd0;
    end else if (address_take) begin
      phase_valid  <= hsel && htrans[1];
      phase_write  <= hwrite;
      phase_lanes  <= lanes;
      phase_select[SEL_ID]     <= haddr[11:2] == 10'h000;
      phase_select[SEL_CTRL]   <= haddr[11:2] == 10'h001;
      phase_select[SEL_STATUS] <= haddr[11:2] == 10'h002;
      phase_select[SEL_LAMBDA] <= haddr[11:2] == 10'h004;
      phase_select[SEL_DIST]   <= haddr[11:2] == 10'h005;
      phase_select[SEL_ENABLE] <= haddr[11:2] == 10'h006;
    end
  end

  // Data phase
  logic        write_phase;
  logic        read_phase;
  logic        commit_write;
  logic        commit_stall;
  logic        commit_take;
  logic [1:0]  handshake;
  logic [23:0] write_mask;
  logic        unused_inputs;

  assign write_phase  = phase_valid && phase_write;
  assign read_phase   = phase_valid && !phase_write;
  // Any CTRL write waits while a handshake is open, whatever its data, so that
  // hreadyout never depends on hwdata and has no path from an input port.
  assign commit_write = write_phase && phase_select[SEL_CTRL] && phase_lanes[0];
  assign commit_stall = commit_write && (handshake != IDLE);
  assign commit_take  = commit_write && hwdata[0] && (handshake == IDLE);
  assign write_mask   = {{8{phase_lanes[2]}}, {8{phase_lanes[1]}}, {8{phase_lanes[0]}}};

  // No register has bits 31:24, and SEQ and NONSEQ are handled alike
  assign unused_inputs = ^{htrans[0], hwdata[31:24], phase_lanes[3]};

  assign hreadyout = !commit_stall;
  assign hresp     = 1'b0;

  // Shadow registers
  logic [15:0] shadow_lambda;
  logic [23:0] shadow_dist;
  logic [8:0]  shadow_enable;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      shadow_lambda <= LAMBDA_RESET;
      shadow_dist   <= DIST_RESET;
      shadow_enable <= ENABLE_RESET;
    end else if (write_phase) begin
      if (phase_select[SEL_LAMBDA])
        shadow_lambda <= (shadow_lambda & ~write_mask[15:0]) | (hwdata[15:0] & write_mask[15:0]);
      if (phase_select[SEL_DIST])
        shadow_dist <= (shadow_dist & ~write_mask[23:0]) | (hwdata[23:0] & write_mask[23:0]);
      if (phase_select[SEL_ENABLE])
        shadow_enable <= (shadow_enable & ~write_mask[8:0]) | (hwdata[8:0] & write_mask[8:0]);
    end
  end

  // Read data
  logic        commit_busy;
  logic [31:0] read_value;

  assign commit_busy = handshake != IDLE;

  always_comb begin
    read_value = 32'd0;
    if (phase_select[SEL_ID])
      read_value = ID_VALUE;
    if (phase_select[SEL_STATUS])
      read_value[0] = commit_busy;
    if (phase_select[SEL_LAMBDA])
      read_value[15:0] = shadow_lambda;
    if (phase_select[SEL_DIST])
      read_value[23:0] = shadow_dist;
    if (phase_select[SEL_ENABLE])
      read_value[8:0] = shadow_enable;
  end

  assign hrdata = read_phase ? read_value : 32'd0;

  // Held set, kept through hresetn while a handshake may still be open
  logic [15:0] held_lambda;
  logic [23:0] held_dist;
  logic [8:0]  held_enable;

  always_ff @(posedge hclk) begin
    if (commit_take && hresetn) begin
      held_lambda <= shadow_lambda;
      held_dist   <= shadow_dist;
      held_enable <= shadow_enable;
    end
  end

  // Commit handshake, hclk side
  //
  // A request is raised only while the acknowledge reads low, so an
  // acknowledge left high by a request that hresetn dropped, or by a stopped
  // clk, is never taken as the answer to a new commit. Such a commit waits in
  // WAITING, with COMMIT_BUSY set, until the core lowers its acknowledge. The
  // synchronizer restarts with hresetn, so its output counts only from the
  // third cycle after release.
  logic       request;
  logic       ack_sync;
  logic [1:0] settle_count;
  logic       ack_low;

  assign ack_low = (settle_count == 2'd3) && !ack_sync;

  always_ff @(posedge hclk) begin
    if (!hresetn)
      settle_count <= 2'd0;
    else if (settle_count != 2'd3)
      settle_count <= settle_count + 2'd1;
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      handshake <= IDLE;
      request   <= 1'b0;
    end else begin
      case (handshake)
        IDLE: begin
          if (commit_take && !ack_low) begin
            handshake <= WAITING;
          end else if (commit_take) begin
            handshake <= REQUEST;
            request   <= 1'b1;
          end
        end
        WAITING: begin
          if (ack_low) begin
            handshake <= REQUEST;
            request   <= 1'b1;
          end
        end
        REQUEST: begin
          if (ack_sync) begin
            handshake <= CLOSING;
            request   <= 1'b0;
          end
        end
        default: begin
          if (!ack_sync)
            handshake <= IDLE;
        end
      endcase
    end
  end

  // The acknowledge flop clears only at a clk edge, so the core reset, which
  // is asserted without a clock, masks it on its way to the synchronizer.
  logic acknowledge;
  logic acknowledge_out;

  assign acknowledge_out = acknowledge && !reset;

  imd_sync u_ack_sync (
    .clk     (hclk),
    .reset   (!hresetn),
    .async_in(acknowledge_out),
    .sync_out(ack_sync)
  );

  // Commit handshake, clk side
  logic request_sync;
  logic take_commit;

  imd_sync u_request_sync (
    .clk     (clk),
    .reset   (reset),
    .async_in(request),
    .sync_out(request_sync)
  );

  assign take_commit = request_sync && !acknowledge;

  always_ff @(posedge clk) begin
    if (reset)
      acknowledge <= 1'b0;
    else if (take_commit)
      acknowledge <= 1'b1;
    else if (!request_sync)
      acknowledge <= 1'b0;
  end

  // Pending set, taken from the held set only while the synchronized request
  // is high and before the acknowledge, so the held set is stable here
  logic [15:0] pending_lambda;
  logic [8:0]  pending_enable;
  logic [7:0]  pending_fwd;
  logic [7:0]  pending_bwd;
  logic [7:0]  pending_fwd2;

  function automatic logic [7:0] distance(input logic [7:0] value);
    return (value == 8'd0) ? 8'd1 : value;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_lambda <= 16'd0;
      pending_enable <= 9'd0;
      pending_fwd    <= 8'd0;
      pending_bwd    <= 8'd0;
      pending_fwd2   <= 8'd0;
    end else if (take_commit) begin
      pending_lambda <= held_lambda;
      pending_enable <= held_enable;
      pending_fwd    <= distance(held_dist[7:0]);
      pending_bwd    <= distance(held_dist[15:8]);
      pending_fwd2   <= distance(held_dist[23:16]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      param_pending <= 1'b0;
    else if (take_commit)
      param_pending <= 1'b1;
    else if (cu_start && cu_picture)
      param_pending <= 1'b0;
  end

  // Per-tag sets
  always_ff @(posedge clk) begin
    if (reset) begin
      param_lambda    <= '0;
      param_enable    <= '0;
      param_dist_fwd  <= '0;
      param_dist_bwd  <= '0;
      param_dist_fwd2 <= '0;
    end else if (cu_start) begin
      if (cu_picture) begin
        param_lambda[cu_tag]    <= pending_lambda;
        param_enable[cu_tag]    <= pending_enable;
        param_dist_fwd[cu_tag]  <= pending_fwd;
        param_dist_bwd[cu_tag]  <= pending_bwd;
        param_dist_fwd2[cu_tag] <= pending_fwd2;
      end else begin
        param_lambda[cu_tag]    <= param_lambda[!cu_tag];
        param_enable[cu_tag]    <= param_enable[!cu_tag];
        param_dist_fwd[cu_tag]  <= param_dist_fwd[!cu_tag];
        param_dist_bwd[cu_tag]  <= param_dist_bwd[!cu_tag];
        param_dist_fwd2[cu_tag] <= param_dist_fwd2[!cu_tag];
      end
    end
  end

endmodule
