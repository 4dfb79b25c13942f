`timescale 1ns/1ps
// Core-side checker: stream order, reset behaviour and every decision beat
module imd_tb_monitor #(
  parameter int MAX_CU = 512
) (
  input  logic        clk,
  input  logic        clk_sample,
  input  logic        rst_n,
  input  longint      cycle,
  input  logic        wfill_valid,
  input  logic        wfill_ready,
  input  logic        src_valid,
  input  logic        src_ready,
  input  logic        mvin_valid,
  input  logic        mvin_ready,
  input  logic [63:0] mvin_data,
  input  logic        dec_valid,
  input  logic [95:0] dec_data,
  output logic        dec_ready
);
  import imd_tb_pkg::*;

  localparam int MAX_BEATS = 2 * MAX_CU;
  localparam int STRIPE_FILL = 1024;
  localparam int STRIP_FILL = 128;

  logic [95:0] expected [MAX_BEATS];
  int end_beat = 0;

  // Control, set by the test between clock edges
  int  restart_cu = 0;
  bit  restart_forces_picture = 1'b0;
  bit  expect_take_after_reset = 1'b0;
  bit  expect_inputs_ahead = 1'b0;
  int  stall_percent = 0;
  bit  hold_ready_low = 1'b0;
  int  first_beat_hold [MAX_CU] = '{default: 0};

  // Positions, as absolute indices into the case
  int  epoch_first_cu = 0;
  bit  epoch_forces_picture = 1'b0;
  bit  first_record = 1'b1;
  int  mvin_next = 0;
  int  src_next = 0;
  int  fill_cu = 0;
  int  fill_beat = 0;
  int  dec_next = 0;

  bit     header_seen [MAX_CU];
  bit     stripe_form [MAX_CU];
  longint record_done [MAX_CU];
  longint source_done [MAX_CU];
  longint fill_done [MAX_CU];
  longint first_beat_cycle [MAX_CU];

  int     checked = 0;
  int     mismatches = 0;
  int     max_record_lead = 0;
  longint last_progress = 0;

  // Core reset window
  int edges_since_release = 0;
  bit reset_acted = 1'b0;
  bit dec_pending = 1'b0;
  logic [95:0] dec_pending_data = '0;

  logic ready_next = 1'b0;
  longint offered_since = -1;
  bit     first_held = 1'b0;
  imd_tb_random random = new(7);

  initial
    dec_ready = 1'b0;

  task automatic load(input string path, input int beats);
    for (int index = 0; index < MAX_BEATS; index++)
      expected[index] = '0;
    $readmemh(path, expected, 0, beats - 1);
    end_beat = beats;
  endtask

  function automatic void seed(input int unsigned value);
    random = new(value);
  endfunction

  function automatic void start_epoch();
    epoch_first_cu = restart_cu;
    epoch_forces_picture = restart_forces_picture;
    first_record = 1'b1;
    mvin_next = 8 * restart_cu;
    src_next = 32 * restart_cu;
    fill_cu = restart_cu;
    fill_beat = 0;
    dec_next = 2 * restart_cu;
    for (int cu = restart_cu; cu < MAX_CU; cu++) begin
      header_seen[cu] = 1'b0;
      stripe_form[cu] = 1'b0;
      record_done[cu] = -1;
      source_done[cu] = -1;
      fill_done[cu] = -1;
      first_beat_cycle[cu] = -1;
    end
    dec_pending = 1'b0;
  endfunction

  initial
    start_epoch();

  function automatic string vector_text(input logic [31:0] vector);
    return $sformatf("(%0d,%0d)", $signed(vector[15:0]), $signed(vector[31:16]));
  endfunction

  function automatic string beat_text(input logic [95:0] beat);
    return $sformatf("part %0d pu %0d empty %0d pic %0d mode %0d use %0d%0d fwd %s bwd %s cost %0d [%h]",
                     beat[2:0], beat[3], beat[4], beat[5], beat[8:6], beat[9], beat[10],
                     vector_text(beat[47:16]), vector_text(beat[79:48]), beat[95:80], beat);
  endfunction

  // Stream beats, in absolute case order
  function automatic void take_fill();
    int size;
    if (fill_cu >= MAX_CU) begin
      fail($sformatf("fill beat beyond CU %0d", MAX_CU));
      return;
    end
    if (!header_seen[fill_cu])
      fail($sformatf("fill beat %0d of CU %0d taken before beat 0 of its vector record", fill_beat, fill_cu));
    size = stripe_form[fill_cu] ? STRIPE_FILL : STRIP_FILL;
    fill_beat++;
    if (fill_beat == size) begin
      fill_done[fill_cu] = cycle;
      fill_cu++;
      fill_beat = 0;
    end
  endfunction

  function automatic void take_record();
    int cu;
    cu = mvin_next / 8;
    if (cu >= MAX_CU) begin
      fail($sformatf("vector beat beyond CU %0d", MAX_CU));
      return;
    end
    if (mvin_next % 8 == 0) begin
      header_seen[cu] = 1'b1;
      stripe_form[cu] = first_record || mvin_data[0] || mvin_data[1];
      first_record = 1'b0;
    end
    if (mvin_next % 8 == 7)
      record_done[cu] = cycle;
    mvin_next++;
  endfunction

  function automatic void take_source();
    src_next++;
    if (src_next % 32 == 0 && src_next / 32 <= MAX_CU)
      source_done[src_next / 32 - 1] = cycle;
  endfunction

  function automatic void take_decision();
    int cu;
    int unit;
    logic [95:0] wanted;
    cu = dec_next / 2;
    unit = dec_next % 2;
    last_progress = cycle;
    if (dec_next >= end_beat) begin
      fail($sformatf("decision beat after the last one expected (CU %0d beat %0d): %s",
                     cu, unit, beat_text(dec_data)));
      dec_next++;
      return;
    end
    wanted = expected[dec_next];
    if (cu == epoch_first_cu && epoch_forces_picture)
      wanted[5] = 1'b1;
    if (dec_data !== wanted) begin
      mismatches++;
      fail($sformatf("decision mismatch at CU %0d beat %0d\n    expected %s\n    got      %s",
                     cu, unit, beat_text(wanted), beat_text(dec_data)));
    end
    if (unit == 0) begin
      if (record_done[cu] < 0 || source_done[cu] < 0 || fill_done[cu] < 0)
        fail($sformatf("decision of CU %0d before its inputs were in (record %0d, source %0d, fill %0d)",
                       cu, record_done[cu] >= 0, source_done[cu] >= 0, fill_done[cu] >= 0));
      first_beat_cycle[cu] = cycle;
      if (expect_inputs_ahead)
        check_inputs_ahead(cu);
    end
    checked++;
    dec_next++;
  endfunction

  // With the input streams never held, CU k + 1's source is in by the time
  // CU k decides, and the vector store has taken records up to k + 16.
  function automatic void check_inputs_ahead(input int cu);
    int cus;
    int records;
    cus = end_beat / 2;
    records = cu + 16 < cus ? cu + 16 : cus;
    if (cu + 1 < cus && source_done[cu + 1] < 0)
      fail($sformatf("source of CU %0d not taken by the first decision of CU %0d", cu + 1, cu));
    if (mvin_next / 8 < records)
      fail($sformatf("only %0d vector records taken by the first decision of CU %0d", mvin_next / 8, cu));
  endfunction

  // How far the inputs may run ahead of the decisions sent: 16 stored
  // records, two source halves, fill after the last read of CU k-2, and at
  // most two CUs between start and the last beat sent.
  function automatic void check_buffering();
    int done;
    int lead;
    done = dec_next / 2;
    if (mvin_next > 8 * (done + 18))
      fail($sformatf("vector record %0d taken with only %0d CUs decided", (mvin_next - 1) / 8, done));
    if (src_next > 32 * (done + 4))
      fail($sformatf("source of CU %0d taken with only %0d CUs decided", (src_next - 1) / 32, done));
    if (fill_cu > done + 4 || (fill_cu == done + 4 && fill_beat > 0))
      fail($sformatf("fill of CU %0d taken with only %0d CUs decided", fill_cu, done));
    lead = (mvin_next / 8) - done;
    if (lead > max_record_lead)
      max_record_lead = lead;
  endfunction

  function automatic bit any_handshake_output();
    return wfill_ready !== 1'b0 || src_ready !== 1'b0 || mvin_ready !== 1'b0 || dec_valid !== 1'b0;
  endfunction

  // Outputs are judged just before each clk edge
  always @(posedge clk_sample) begin
    bit in_reset;
    bit third_edge;
    in_reset = !rst_n || edges_since_release < 2;
    third_edge = rst_n && edges_since_release == 2;
    if (rst_n && edges_since_release < 3)
      edges_since_release++;

    if (reset_acted) begin
      if ($isunknown({wfill_ready, src_ready, mvin_ready, dec_valid}))
        fail($sformatf("unknown control output: wfill_ready %b src_ready %b mvin_ready %b dec_valid %b",
                       wfill_ready, src_ready, mvin_ready, dec_valid));
      if (dec_valid !== 1'b1 && dec_data !== '0)
        fail($sformatf("dec_data %h while dec_valid is low (core in reset: %0d)", dec_data, in_reset));
    end

    if (in_reset) begin
      if (reset_acted && any_handshake_output())
        fail($sformatf("ready or valid high while the core is in reset: wfill %b src %b mvin %b dec_valid %b",
                       wfill_ready, src_ready, mvin_ready, dec_valid));
      dec_pending = 1'b0;
    end else begin
      if (third_edge && expect_take_after_reset) begin
        if (mvin_valid && !mvin_ready)
          fail("vector beat offered at the third clk edge after reset was not taken");
        if (src_valid && !src_ready)
          fail("source beat offered at the third clk edge after reset was not taken");
        $display("vector and source beats offered through the core reset: taken at the third edge %0d %0d",
                 mvin_valid && mvin_ready, src_valid && src_ready);
        expect_take_after_reset = 1'b0;
      end

      if (dec_pending && (dec_valid !== 1'b1 || dec_data !== dec_pending_data))
        fail($sformatf("decision beat withdrawn or changed while dec_ready was low (CU %0d beat %0d)",
                       dec_next / 2, dec_next % 2));

      if (wfill_valid && wfill_ready)
        take_fill();
      if (mvin_valid && mvin_ready)
        take_record();
      if (src_valid && src_ready)
        take_source();
      if (dec_valid && dec_ready)
        take_decision();

      dec_pending = dec_valid && !dec_ready;
      dec_pending_data = dec_data;
      check_buffering();
    end

    if (!rst_n)
      reset_acted = 1'b1;

    // A CU's first beat can be held back for a set number of cycles from
    // when it is offered, so ready stays low while it is awaited.
    if (dec_valid !== 1'b1 || (dec_valid && dec_ready) || in_reset || dec_next % 2 != 0)
      offered_since = -1;
    else if (offered_since < 0)
      offered_since = cycle;
    first_held = dec_next % 2 == 0 && dec_next / 2 < MAX_CU && first_beat_hold[dec_next / 2] > 0
                 && (offered_since < 0 || cycle - offered_since < first_beat_hold[dec_next / 2]);

    if (hold_ready_low || first_held)
      ready_next = 1'b0;
    else if (stall_percent > 0)
      ready_next = !random.chance(stall_percent);
    else
      ready_next = 1'b1;
  end

  always @(posedge clk)
    dec_ready <= ready_next;

  // Between edges: outputs stay low through reset and its two-edge tail
  always @(negedge clk) begin
    if (reset_acted && (!rst_n || edges_since_release < 2) && any_handshake_output())
      fail("ready or valid high between clk edges while the core is in reset");
  end

  // rst_n falls: the handshake outputs must follow at once
  always @(negedge rst_n) begin
    edges_since_release = 0;
    start_epoch();
    if (reset_acted) begin
      #0.001;
      if (any_handshake_output())
        fail("ready or valid still high 1 ps after rst_n fell");
    end
  end

endmodule
