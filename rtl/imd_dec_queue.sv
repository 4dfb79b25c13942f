// Decision queue: two CUs of two beats each, with the room count for the sequencer.
// A CU holds its entry from cu_start until its second beat is taken, so a CU is started only when its
// decision is sure to find space, and dec_ready may stall for any length.
module imd_dec_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        cu_start,
  output logic        queue_room,

  input  logic        write,
  input  logic [95:0] write_first,
  input  logic [95:0] write_second,

  output logic        dec_valid,
  output logic [95:0] dec_data,
  input  logic        dec_ready
);

  logic [95:0] beat [4];
  logic [95:0] head;
  logic        write_pair;
  logic [1:0]  read_beat;
  logic [2:0]  stored;
  logic        take;
  logic        load;
  logic        head_clk;
  logic        cu_done;
  logic [1:0]  used;

  assign take = dec_valid && dec_ready;
  assign load = stored != 3'd0 && (!dec_valid || take);

  // Beat storage, one pair of entries a CU
  // Pair p holds the first beat in entry 2p and the second in entry 2p+1, so no write needs a select.
  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic pair_clk;
    logic [95:0] first;
    logic [95:0] second;

    imd_icg u_gate (
      .clk         (clk),
      .enable      ((write && write_pair == p) | reset),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      first <= write_first;
      second <= write_second;
    end

    assign beat[2*p] = first;
    assign beat[2*p + 1] = second;
  end

  // Output register
  // The beat on the port comes straight from a register, and dec_ready only steers the next load.
  imd_icg u_head_gate (
    .clk         (clk),
    .enable      (load | reset),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= beat[read_beat];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pair <= 1'b0;
      read_beat <= '0;
      stored <= '0;
      dec_valid <= 1'b0;
    end else begin
      if (write) begin
        write_pair <= !write_pair;
      end
      if (load) begin
        read_beat <= read_beat + 2'd1;
      end
      stored <= stored - 3'(load) + (write ? 3'd2 : 3'd0);
      dec_valid <= load || (dec_valid && !take);
    end
  end

  assign dec_data = head & {96{dec_valid}};

  // Room: CUs started and not yet sent
  assign cu_done = take && head[3];

  always_ff @(posedge clk) begin
    if (reset) begin
      used <= '0;
    end else begin
      used <= used + 2'(cu_start) - 2'(cu_done);
    end
  end

  assign queue_room = !used[1];

  // Checks
  property p_start_with_room;
    @(posedge clk) disable iff (reset)
      cu_start |-> queue_room;
  endproperty
  a_start_with_room : assert property (p_start_with_room);

  property p_write_fits;
    @(posedge clk) disable iff (reset)
      write |-> stored - 3'(load) <= 3'd2;
  endproperty
  a_write_fits : assert property (p_write_fits);

  property p_used_bound;
    @(posedge clk) disable iff (reset)
      used <= 2'd2 && 3'(used) * 3'd2 >= stored + 3'(dec_valid);
  endproperty
  a_used_bound : assert property (p_used_bound);

endmodule
