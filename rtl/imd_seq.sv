// CU sequencer.
//
// u_seq takes the window fill stream and the record headers, starts CUs and
// runs the slot schedule that both directions share. Rows 7 to 22 of a slot's
// footprint are read at fixed cycles of the slot, and rows 0 to 6 of the next
// slot in the free cycles before it. Fill beats take the cycles in which their
// direction reads nothing. The next slot starts only when its preload is done,
// so a late descriptor or fill set shows as a gap and never as a wrong row.
module imd_seq #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         reset,

  input  logic         wfill_valid,
  input  logic [127:0] wfill_data,
  output logic         wfill_ready,

  input  logic         rec_hdr_valid,
  input  logic         rec_hdr_stripe,
  input  logic         rec_hdr_picture,
  input  logic         rec_done,

  input  logic         src_avail,
  input  logic         param_pending,
  input  logic         queue_room,

  output logic         cu_start,
  output logic         cu_tag,
  output logic         cu_picture,
  output logic         cu_stripe,

  output logic         cand_req,
  output logic [3:0]   cand_slot,
  input  logic         cand_rsp,
  input  logic         cand_use_fwd,
  input  logic         cand_use_bwd,
  input  logic [31:0]  cand_mv_fwd,
  input  logic [31:0]  cand_mv_bwd,

  output logic         pred_valid,
  output logic         pred_last,
  output logic         pred_use_fwd,
  output logic         pred_use_bwd,

  output logic [3:0]   bank_select_fwd,
  output logic [3:0]   bank_write_fwd,
  output logic [31:0]  bank_address_fwd,
  output logic         read_valid_fwd,
  output logic         read_main_fwd,
  output logic         read_first_fwd,
  output logic [4:0]   read_rotate_fwd,
  output logic [3:0]   bank_select_bwd,
  output logic [3:0]   bank_write_bwd,
  output logic [31:0]  bank_address_bwd,
  output logic         read_valid_bwd,
  output logic         read_main_bwd,
  output logic         read_first_bwd,
  output logic [4:0]   read_rotate_bwd,
  output logic [127:0] fill_data,

  output logic         filter_valid_fwd,
  output logic         filter_valid_bwd,
  output logic         filter_half_fwd,
  output logic         filter_half_bwd,
  output logic [1:0]   filter_phase_x_fwd,
  output logic [1:0]   filter_phase_y_fwd,
  output logic [1:0]   filter_phase_x_bwd,
  output logic [1:0]   filter_phase_y_bwd,

  output logic         output_valid_fwd,
  output logic         output_valid_bwd,
  output logic [3:0]   output_offset
);

  localparam int SLOT_CYCLES = (256 + LANES - 1) / LANES;
  localparam int SLOTS       = 2 * LANES;
  localparam int PRED_DELAY  = (LANES == 8) ? 8 : 9;

  // Slot schedule tables, indexed by the slot cycle
  // Half-row h of a slot is due in the vertical filter at slot cycle b + 3, b
  // being the first beat that holds one of its pixels, and window row 7 + r is
  // read at the slot cycle of half-row 2r. With eight lanes that gives rows 7
  // to 22 in the even cycles and beat b in cycle b + 7.
  function automatic int half_start(input int half);
    int excess;
    excess = 8 * half - LANES + 1;
    if (excess <= 0)
      return 0;
    return (excess + LANES - 1) / LANES;
  endfunction

  function automatic logic [63:0] half_table(input int parity);
    logic [63:0] bits;
    bits = '0;
    for (int half = 0; half < 32; half++)
      if (parity > 1 || half % 2 == parity)
        bits[half_start(half)] = 1'b1;
    return bits;
  endfunction

  function automatic logic [255:0] offset_table();
    logic [255:0] bits;
    bits = '0;
    for (int beat = 0; beat < SLOT_CYCLES; beat++) begin
      int newest;
      newest = (LANES * beat + LANES - 1) / 8;
      if (newest > 31)
        newest = 31;
      bits[4 * beat +: 4] = 4'(LANES * beat + 8 - 8 * newest);
    end
    return bits;
  endfunction

  localparam logic [63:0]  MAIN_AT     = half_table(0);
  localparam logic [63:0]  HALF_AT     = half_table(2);
  localparam logic [63:0]  SECOND_HALF = half_table(1);
  localparam logic [255:0] BEAT_OFFSET = offset_table();

  // Footprint origin in the window ring
  function automatic logic [5:0] footprint_row(input logic [5:0] integer_y);
    return 6'd21 + integer_y;
  endfunction

  function automatic logic [6:0] footprint_column(input logic [6:0] integer_x, input logic [2:0] ring);
    return 7'd61 + integer_x + {ring, 4'd0};
  endfunction

  // ---------------------------------------------------------------------------
  // Record headers

  logic [15:0] header_stripe;
  logic [15:0] header_picture;
  logic [4:0]  header_write_pointer;
  logic [4:0]  header_fill_pointer;
  logic [4:0]  header_cu_pointer;
  logic [4:0]  records_ready;

  logic        start_now;
  logic        set_done;
  logic        set_done_written;

  always_ff @(posedge clk) begin
    if (reset) begin
      header_stripe        <= '0;
      header_picture       <= '0;
      header_write_pointer <= '0;
      records_ready        <= '0;
    end else begin
      if (rec_hdr_valid) begin
        header_stripe[header_write_pointer[3:0]]  <= rec_hdr_stripe;
        header_picture[header_write_pointer[3:0]] <= rec_hdr_picture;
        header_write_pointer                      <= header_write_pointer + 5'd1;
      end
      records_ready <= records_ready + 5'(rec_done) - 5'(start_now);
    end
  end

  // ---------------------------------------------------------------------------
  // Fill acceptance
  // The set of CU k is taken once its header is in and the last read of CU k-2
  // is done, or of every earlier CU for a whole-window set. fill_lead counts
  // sets taken in full against CUs whose last read is done, so the next set
  // may start at a lead of 1, or of 0 for a whole-window set.

  logic [9:0] accept_beat;
  logic       first_set;
  logic [2:0] last_set_ring;
  logic [1:0] fill_lead;
  logic       last_read_now;

  logic       set_stripe;
  logic [2:0] set_ring;
  logic       set_allowed;
  logic       beat_direction;
  logic [2:0] beat_strip;
  logic       beat_last;
  logic       push;

  assign set_stripe     = header_stripe[header_fill_pointer[3:0]] || first_set;
  assign set_ring       = set_stripe ? 3'd0 : last_set_ring + 3'd1;
  assign set_allowed    = (header_write_pointer != header_fill_pointer)
                          && (set_stripe ? fill_lead == 2'd0 : fill_lead <= 2'd1);
  assign beat_direction = set_stripe ? accept_beat[9] : accept_beat[6];
  assign beat_strip     = set_stripe ? accept_beat[8:6] : 3'd7 + set_ring;
  assign beat_last      = set_stripe ? accept_beat == 10'd1023 : accept_beat == 10'd127;
  assign push           = wfill_valid && wfill_ready;
  assign set_done       = push && beat_last;

  // Two-entry buffer in front of the banks
  logic [1:0][127:0] buffer_data;
  logic [1:0]        buffer_direction;
  logic [1:0][2:0]   buffer_strip;
  logic [1:0][5:0]   buffer_row;
  logic [1:0]        buffer_last;
  logic              buffer_write_pointer;
  logic              buffer_read_pointer;
  logic [1:0]        buffer_count;
  logic [1:0]        buffer_count_next;
  logic              pop;

  assign buffer_count_next = buffer_count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (push)
      buffer_data[buffer_write_pointer] <= wfill_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_direction <= '0;
      buffer_strip     <= '0;
      buffer_row       <= '0;
      buffer_last      <= '0;
    end else if (push) begin
      buffer_direction[buffer_write_pointer] <= beat_direction;
      buffer_strip[buffer_write_pointer]     <= beat_strip;
      buffer_row[buffer_write_pointer]       <= accept_beat[5:0];
      buffer_last[buffer_write_pointer]      <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      accept_beat          <= '0;
      first_set            <= 1'b1;
      last_set_ring        <= '0;
      fill_lead            <= '0;
      header_fill_pointer  <= '0;
      buffer_write_pointer <= 1'b0;
      buffer_read_pointer  <= 1'b0;
      buffer_count         <= '0;
      wfill_ready          <= 1'b0;
    end else begin
      if (push) begin
        buffer_write_pointer <= !buffer_write_pointer;
        if (beat_last) begin
          accept_beat         <= '0;
          first_set           <= 1'b0;
          last_set_ring       <= set_ring;
          header_fill_pointer <= header_fill_pointer + 5'd1;
        end else begin
          accept_beat <= accept_beat + 10'd1;
        end
      end
      if (pop)
        buffer_read_pointer <= !buffer_read_pointer;
      buffer_count <= buffer_count_next;
      fill_lead    <= fill_lead + 2'(set_done) - 2'(last_read_now);

      // A finished set drops ready for a cycle, so the next set's permission is
      // taken from settled state.
      wfill_ready <= buffer_count_next != 2'd2 && set_allowed && !set_done;
    end
  end

  // ---------------------------------------------------------------------------
  // Candidate requests and CU start
  // A slot's descriptor is asked for from cycle 8 of the slot before it, so the
  // back end never holds more than two. Slot 0 waits for the CU's start.

  logic [3:0] request_slot;
  logic       request_started;
  logic       take;
  logic       raise;
  logic [5:0] slot_time;
  logic       next_valid;

  logic [1:0] sets_ready;
  logic       first_cu;
  logic       start_tag;
  logic [2:0] ring_index;
  logic       cu_is_picture;
  logic       cu_is_stripe;

  assign cu_is_picture = header_picture[header_cu_pointer[3:0]] || first_cu;
  assign cu_is_stripe  = header_stripe[header_cu_pointer[3:0]] || first_cu;
  assign start_now     = !request_started && records_ready != 5'd0 && sets_ready != 2'd0
                         && src_avail && queue_room && (param_pending || !cu_is_picture);

  assign take  = cand_req && cand_rsp;
  assign raise = !cand_req && request_started && !next_valid && slot_time >= 6'd8;

  always_ff @(posedge clk) begin
    if (reset) begin
      header_cu_pointer <= '0;
      sets_ready        <= '0;
      first_cu          <= 1'b1;
      start_tag         <= 1'b0;
      ring_index        <= '0;
      request_slot      <= '0;
      request_started   <= 1'b0;
      cand_req          <= 1'b0;
      cu_start          <= 1'b0;
      cu_tag            <= 1'b0;
      cu_picture        <= 1'b0;
      cu_stripe         <= 1'b0;
    end else begin
      sets_ready <= sets_ready + 2'(set_done_written) - 2'(start_now);
      cu_start   <= start_now;
      if (start_now) begin
        header_cu_pointer <= header_cu_pointer + 5'd1;
        first_cu          <= 1'b0;
        start_tag         <= !start_tag;
        ring_index        <= cu_is_stripe ? 3'd0 : ring_index + 3'd1;
        request_started   <= 1'b1;
        cu_tag            <= start_tag;
        cu_picture        <= cu_is_picture;
        cu_stripe         <= cu_is_stripe;
      end
      if (raise)
        cand_req <= 1'b1;
      if (take) begin
        cand_req     <= 1'b0;
        request_slot <= (request_slot == 4'(SLOTS - 1)) ? 4'd0 : request_slot + 4'd1;
        if (request_slot == 4'(SLOTS - 1))
          request_started <= 1'b0;
      end
    end
  end

  assign cand_slot = request_slot;

  // ---------------------------------------------------------------------------
  // Slot descriptors, index 0 forward and 1 backward

  logic [1:0]      next_use;
  logic [1:0][5:0] next_row;
  logic [1:0][6:0] next_column;
  logic [1:0][1:0] next_phase_x;
  logic [1:0][1:0] next_phase_y;
  logic            next_last;

  logic [1:0]      current_use;
  logic [1:0][5:0] current_row;
  logic [1:0][6:0] current_column;
  logic [1:0][1:0] current_phase_x;
  logic [1:0][1:0] current_phase_y;
  logic            current_last;

  logic [3:0]      main_count;
  logic [2:0]      preload_count;
  logic            in_slot;
  logic            main_now;
  logic            half_now;
  logic            preload_now;
  logic            preload_done;
  logic            switch_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_use        <= '0;
      next_row        <= '0;
      next_column     <= '0;
      next_phase_x    <= '0;
      next_phase_y    <= '0;
      next_last       <= 1'b0;
      current_row     <= '0;
      current_column  <= '0;
      current_phase_x <= '0;
      current_phase_y <= '0;
    end else if (take) begin
      next_use        <= {cand_use_bwd, cand_use_fwd};
      next_row[0]     <= footprint_row(cand_mv_fwd[23:18]);
      next_row[1]     <= footprint_row(cand_mv_bwd[23:18]);
      next_column[0]  <= footprint_column(cand_mv_fwd[8:2], ring_index);
      next_column[1]  <= footprint_column(cand_mv_bwd[8:2], ring_index);
      next_phase_x[0] <= cand_mv_fwd[1:0];
      next_phase_x[1] <= cand_mv_bwd[1:0];
      next_phase_y[0] <= cand_mv_fwd[17:16];
      next_phase_y[1] <= cand_mv_bwd[17:16];
      next_last       <= request_slot == 4'(SLOTS - 1);
    end else if (switch_slot) begin
      current_row     <= next_row;
      current_column  <= next_column;
      current_phase_x <= next_phase_x;
      current_phase_y <= next_phase_y;
    end
  end

  // Schedule
  // slot_time is the slot cycle of the bank commands formed in this cycle. The
  // next slot's seven preload rows take cycles without a main read, and the
  // next slot starts once they are out and this slot's cycles are over.
  assign in_slot      = slot_time < 6'(SLOT_CYCLES);
  assign main_now     = in_slot && MAIN_AT[slot_time];
  assign half_now     = in_slot && HALF_AT[slot_time];
  assign preload_now  = next_valid && preload_count != 3'd7 && !main_now;
  assign preload_done = next_valid && (preload_count == 3'd7 || (preload_count == 3'd6 && preload_now));
  assign switch_slot  = preload_done && slot_time >= 6'(SLOT_CYCLES - 1);
  assign last_read_now = main_now && main_count == 4'd15 && current_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_time     <= 6'd63;
      main_count    <= '0;
      preload_count <= '0;
      next_valid    <= 1'b0;
      current_use   <= '0;
      current_last  <= 1'b0;
    end else begin
      if (switch_slot) begin
        slot_time     <= '0;
        main_count    <= '0;
        preload_count <= '0;
        next_valid    <= 1'b0;
        current_use   <= next_use;
        current_last  <= next_last;
      end else begin
        if (slot_time != 6'd63)
          slot_time <= slot_time + 6'd1;
        if (main_now)
          main_count <= main_count + 4'd1;
        if (preload_now)
          preload_count <= preload_count + 3'd1;
        if (take)
          next_valid <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank commands

  logic [1:0]      read_valid_next;
  logic [1:0][5:0] read_row_next;
  logic [1:0][6:0] read_column_next;

  always_comb begin
    for (int direction = 0; direction < 2; direction++) begin
      read_valid_next[direction]  = main_now ? current_use[direction] : preload_now && next_use[direction];
      read_row_next[direction]    = main_now ? current_row[direction] + 6'd7 + 6'(main_count)
                                             : next_row[direction] + 6'(preload_count);
      read_column_next[direction] = main_now ? current_column[direction] : next_column[direction];
    end
  end

  // Per-bank commands: bank b holds the groups g with g mod 4 = b, at word row*4 + g/4
  logic            head_direction;
  logic [2:0]      head_strip;
  logic [5:0]      head_row;

  assign head_direction   = buffer_direction[buffer_read_pointer];
  assign head_strip       = buffer_strip[buffer_read_pointer];
  assign head_row         = buffer_row[buffer_read_pointer];
  assign pop              = buffer_count != 2'd0 && !read_valid_next[head_direction];
  assign set_done_written = pop && buffer_last[buffer_read_pointer];

  logic [1:0][3:0]      bank_select_next;
  logic [1:0][3:0]      bank_write_next;
  logic [1:0][3:0][7:0] bank_address_next;

  always_comb begin
    for (int direction = 0; direction < 2; direction++) begin
      for (int bank = 0; bank < 4; bank++) begin
        logic [1:0] quarter;
        logic       fill_hit;

        quarter  = read_column_next[direction][6:5] + 2'(2'(bank) < read_column_next[direction][4:3]);
        fill_hit = pop && head_direction == 1'(direction) && head_strip[0] == 1'(bank >> 1);

        bank_select_next[direction][bank]  = read_valid_next[direction] || fill_hit;
        bank_write_next[direction][bank]   = fill_hit;
        bank_address_next[direction][bank] = read_valid_next[direction] ? {read_row_next[direction], quarter}
                                                                        : {head_row, head_strip[2:1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_select_fwd  <= '0;
      bank_select_bwd  <= '0;
      bank_write_fwd   <= '0;
      bank_write_bwd   <= '0;
      bank_address_fwd <= '0;
      bank_address_bwd <= '0;
      read_valid_fwd   <= 1'b0;
      read_valid_bwd   <= 1'b0;
      read_main_fwd    <= 1'b0;
      read_main_bwd    <= 1'b0;
      read_first_fwd   <= 1'b0;
      read_first_bwd   <= 1'b0;
      read_rotate_fwd  <= '0;
      read_rotate_bwd  <= '0;
    end else begin
      bank_select_fwd  <= bank_select_next[0];
      bank_select_bwd  <= bank_select_next[1];
      bank_write_fwd   <= bank_write_next[0];
      bank_write_bwd   <= bank_write_next[1];
      bank_address_fwd <= bank_address_next[0];
      bank_address_bwd <= bank_address_next[1];
      read_valid_fwd   <= read_valid_next[0];
      read_valid_bwd   <= read_valid_next[1];
      read_main_fwd    <= main_now;
      read_main_bwd    <= main_now;
      read_first_fwd   <= main_now && main_count == 4'd0;
      read_first_bwd   <= main_now && main_count == 4'd0;
      read_rotate_fwd  <= read_column_next[0][4:0];
      read_rotate_bwd  <= read_column_next[1][4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (pop)
      fill_data <= buffer_data[buffer_read_pointer];
  end

  // ---------------------------------------------------------------------------
  // Filter commands, on the ports three cycles after the half-row's slot cycle

  logic [3:0][11:0] filter_pipe;

  always_ff @(posedge clk) begin
    if (reset) begin
      filter_pipe <= '0;
    end else begin
      filter_pipe[0] <= {half_now && current_use[1], half_now && current_use[0],
                         SECOND_HALF[slot_time] && current_use[1], SECOND_HALF[slot_time] && current_use[0],
                         current_phase_y[1], current_phase_x[1], current_phase_y[0], current_phase_x[0]};
      for (int stage = 1; stage < 4; stage++)
        filter_pipe[stage] <= filter_pipe[stage - 1];
    end
  end

  // The interpolators register the half and the phases, so these leave a cycle early
  assign {filter_valid_bwd, filter_valid_fwd} = filter_pipe[3][11:10];
  assign {filter_half_bwd, filter_half_fwd, filter_phase_y_bwd, filter_phase_x_bwd, filter_phase_y_fwd, filter_phase_x_fwd}
    = filter_pipe[2][9:0];

  // ---------------------------------------------------------------------------
  // Prediction beats, one for every cycle of the slot

  logic [PRED_DELAY-1:0][7:0] beat_pipe;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_pipe <= '0;
    end else begin
      beat_pipe[0] <= {in_slot, slot_time == 6'(SLOT_CYCLES - 1), current_use[1], current_use[0],
                       BEAT_OFFSET[4 * slot_time +: 4]};
      for (int stage = 1; stage < PRED_DELAY; stage++)
        beat_pipe[stage] <= beat_pipe[stage - 1];
    end
  end

  assign {pred_valid, pred_last, pred_use_bwd, pred_use_fwd} = beat_pipe[PRED_DELAY - 1][7:4];
  assign output_valid_fwd = beat_pipe[7][7] && beat_pipe[7][4];
  assign output_valid_bwd = beat_pipe[7][7] && beat_pipe[7][5];
  assign output_offset    = beat_pipe[7][3:0];

  // Rules the schedule relies on
  function automatic logic inside_window(input logic [13:0] integer_x, input logic [13:0] integer_y);
    return $signed(integer_x) >= -14'sd45 && $signed(integer_x) <= 14'sd44
           && $signed(integer_y) >= -14'sd21 && $signed(integer_y) <= 14'sd20;
  endfunction

  assert property (@(posedge clk) disable iff (reset) cand_rsp |-> cand_req);
  assert property (@(posedge clk) disable iff (reset) take && cand_use_fwd |-> inside_window(cand_mv_fwd[15:2], cand_mv_fwd[31:18]));
  assert property (@(posedge clk) disable iff (reset) take && cand_use_bwd |-> inside_window(cand_mv_bwd[15:2], cand_mv_bwd[31:18]));
  assert property (@(posedge clk) disable iff (reset) rec_hdr_valid |-> header_write_pointer - header_cu_pointer != 5'd16);
  assert property (@(posedge clk) disable iff (reset) rec_done |-> records_ready != 5'd16);
  assert property (@(posedge clk) disable iff (reset) set_done |-> fill_lead != 2'd3);
  assert property (@(posedge clk) disable iff (reset) set_done_written |-> sets_ready != 2'd3);

endmodule
