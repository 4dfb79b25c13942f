`timescale 1ns/1ps
// Commit handshake after power-up, resets in either order and a stopped core clock
module imd_commit_tb;
  import imd_tb_pkg::*;

  localparam real    DRIVE_DELAY = 0.05;
  localparam real    SAMPLE_LEAD = 0.01;
  localparam int     STALL_LIMIT = 40;
  localparam int     BUSY_BOUND = 16;
  localparam int     BUSY_POLLS = 24;
  localparam int     ACK_LIMIT = 200;
  localparam longint PICTURE_LIMIT = 8000;
  localparam int     PRINT_LIMIT = 8;

  // Picture stimulus
  localparam logic [63:0]  RECORD_FLAGS = 64'h0003;
  localparam logic [31:0]  FORWARD_VECTOR = 32'hFFF9_FFFC;
  localparam logic [127:0] FILL_BEAT = {16{8'h80}};
  localparam logic [63:0]  SOURCE_BEAT = {8{8'h80}};

  // Test set, with symmetric steps and 2Nx2N alone and no rate
  localparam logic [31:0] TEST_LAMBDA = 32'h0000_0000;
  localparam logic [31:0] TEST_DIST = 32'h0001_0302;
  localparam logic [31:0] TEST_ENABLE = 32'h0000_0008;

  localparam logic [2:0] MODE_BACKWARD = 3'd1;
  localparam logic [2:0] MODE_SYMMETRIC = 3'd3;

  // Run options
  int  handshake_first = 0;
  int  handshake_last = 3;
  int  acknowledge_first = 0;
  int  acknowledge_last = 1;
  real clk_period = 0.909;
  real hclk_period = 2.5;
  real hclk_offset = 0.37;

  // Clocks and resets
  logic   clk = 1'b0;
  logic   clk_sample = 1'b0;
  logic   hclk = 1'b0;
  logic   hclk_sample = 1'b0;
  logic   rst_n;
  logic   hresetn = 1'b0;
  bit     clk_running = 1'b0;
  bit     clk_parked = 1'b1;
  longint cycle = 0;
  longint hcycle = 0;

  // AHB
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = TRANS_IDLE;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = SIZE_WORD;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  // Streams
  logic         wfill_valid;
  logic [127:0] wfill_data;
  logic         wfill_ready;
  logic         src_valid;
  logic [63:0]  src_data;
  logic         src_ready;
  logic         mvin_valid;
  logic [63:0]  mvin_data;
  logic         mvin_ready;
  logic         dec_valid;
  logic [95:0]  dec_data;
  logic         dec_ready = 1'b1;

  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  assign hready = hreadyout;

  mataura_imd dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .wfill_valid (wfill_valid),
    .wfill_data  (wfill_data),
    .wfill_ready (wfill_ready),
    .src_valid   (src_valid),
    .src_data    (src_data),
    .src_ready   (src_ready),
    .mvin_valid  (mvin_valid),
    .mvin_data   (mvin_data),
    .mvin_ready  (mvin_ready),
    .dec_valid   (dec_valid),
    .dec_data    (dec_data),
    .dec_ready   (dec_ready),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  imd_tb_stream #(.NAME("mvin"), .WIDTH(64), .DEPTH(8)) u_mvin (
    .clk        (clk),
    .clk_sample (clk_sample),
    .rst_n      (rst_n),
    .ready      (mvin_ready),
    .valid      (mvin_valid),
    .data       (mvin_data)
  );

  imd_tb_stream #(.NAME("src"), .WIDTH(64), .DEPTH(32)) u_src (
    .clk        (clk),
    .clk_sample (clk_sample),
    .rst_n      (rst_n),
    .ready      (src_ready),
    .valid      (src_valid),
    .data       (src_data)
  );

  imd_tb_stream #(.NAME("wfill"), .WIDTH(128), .DEPTH(1024)) u_wfill (
    .clk        (clk),
    .clk_sample (clk_sample),
    .rst_n      (rst_n),
    .ready      (wfill_ready),
    .valid      (wfill_valid),
    .data       (wfill_data)
  );

  // Run record
  string run_name = "power-up";
  int    run_failures = 0;
  string run_first_failure = "";
  int    runs = 0;
  int    failures = 0;
  string summary [$];

  function automatic void failure(input string message);
    failures++;
    run_failures++;
    if (run_failures == 1)
      run_first_failure = message;
    if (run_failures <= PRINT_LIMIT)
      $display("BENCH FAIL %s at %0.3f ns: %s", run_name, $realtime, message);
  endfunction

  task automatic start_run(input string name);
    run_name = name;
    run_failures = 0;
    run_first_failure = "";
    runs++;
    $display("run %s", name);
  endtask

  task automatic end_run();
    if (run_failures == 0)
      $display("run %s passed", run_name);
    else
      summary.push_back($sformatf("BENCH FAIL %s: %0d failed checks, first: %s", run_name, run_failures,
                                  run_first_failure));
  endtask

  // Clocks. clk runs only while clk_running is set, and parks low.
  initial
    forever begin
      real low;
      clk_parked = 1'b1;
      wait (clk_running);
      clk_parked = 1'b0;
      low = $floor(clk_period * 500.0) / 1000.0;
      #(low - SAMPLE_LEAD) clk_sample = 1'b1;
      #(SAMPLE_LEAD) clk = 1'b1;
      #(clk_period - low - SAMPLE_LEAD) clk_sample = 1'b0;
      #(SAMPLE_LEAD) clk = 1'b0;
    end

  initial begin
    #(hclk_offset);
    forever begin
      #(hclk_period / 2.0 - SAMPLE_LEAD) hclk_sample = 1'b1;
      #(SAMPLE_LEAD) hclk = 1'b1;
      #(hclk_period / 2.0 - SAMPLE_LEAD) hclk_sample = 1'b0;
      #(SAMPLE_LEAD) hclk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge hclk)
    hcycle <= hcycle + 1;

  task automatic stop_clk();
    clk_running = 1'b0;
    wait (clk_parked);
  endtask

  // Steps happen just after an hclk edge, as the AHB master drives
  task automatic next_hclk();
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  // Slave outputs once hresetn has been sampled low
  bit bus_reset_seen = 1'b0;
  bit unknown_reported = 1'b0;

  always @(posedge hclk_sample) begin
    if (bus_reset_seen && $isunknown({hreadyout, hresp}) && !unknown_reported) begin
      failure($sformatf("unknown AHB output: hreadyout %b hresp %b", hreadyout, hresp));
      unknown_reported = 1'b1;
    end
    if (bus_reset_seen && hresp === 1'b1)
      failure("hresp is ERROR");
    if (hresetn === 1'b0)
      bus_reset_seen = 1'b1;
  end

  // Decision beats
  logic [95:0] decisions [$];

  always @(posedge clk_sample)
    if (dec_valid === 1'b1 && dec_ready === 1'b1)
      decisions.push_back(dec_data);

  // AHB master
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } access_t;

  // Read data and the hclk count at the end of each data phase of the last bus call
  logic [31:0] results [$];
  longint      result_cycles [$];

  function automatic access_t write_access(input logic [11:0] address, input logic [31:0] data);
    access_t access;
    access.write = 1'b1;
    access.address = address;
    access.data = data;
    return access;
  endfunction

  function automatic access_t read_access(input logic [11:0] address);
    access_t access;
    access.write = 1'b0;
    access.address = address;
    access.data = '0;
    return access;
  endfunction

  function automatic string register_name(input logic [11:0] address);
    case (address)
      REG_ID:     return "ID";
      REG_CTRL:   return "CTRL";
      REG_STATUS: return "STATUS";
      REG_LAMBDA: return "LAMBDA";
      REG_DIST:   return "DIST";
      REG_ENABLE: return "ENABLE";
      default:    return $sformatf("%h", address);
    endcase
  endfunction

  function automatic void drive_address(input bit active, input access_t access);
    hsel = active;
    htrans = active ? TRANS_NONSEQ : TRANS_IDLE;
    haddr = active ? access.address : 12'h0;
    hwrite = active && access.write;
    hsize = SIZE_WORD;
  endfunction

  function automatic void bus_idle();
    access_t none;
    none = read_access(12'h0);
    drive_address(1'b0, none);
    hwdata = '0;
  endfunction

  // Transfers back to back, the first address phase in the current cycle.
  // None may see a wait state. A transfer held past STALL_LIMIT is left on
  // the bus with its write data, so it completes when the slave lets it,
  // and the transfers after it are dropped.
  task automatic bus(input access_t accesses[$]);
    int      next;
    int      waits;
    bit      data_active;
    bit      ready;
    logic [31:0] read_data;
    access_t data_access;
    results.delete();
    result_cycles.delete();
    next = 0;
    waits = 0;
    data_active = 1'b0;
    drive_address(accesses.size() > 0, accesses[0]);
    while (next < accesses.size() || data_active) begin
      @(posedge hclk_sample);
      ready = hreadyout === 1'b1;
      read_data = hrdata;
      next_hclk();
      if (!ready) begin
        waits++;
        if (waits > STALL_LIMIT) begin
          if (data_active)
            failure($sformatf("%s %s held with hreadyout low for more than %0d hclk cycles, given up",
                              data_access.write ? "write to" : "read of", register_name(data_access.address),
                              STALL_LIMIT));
          else
            failure($sformatf("address phase of %s held by an earlier transfer for more than %0d hclk cycles",
                              register_name(accesses[next].address), STALL_LIMIT));
          drive_address(1'b0, data_access);
          return;
        end
        continue;
      end
      if (data_active) begin
        if (waits > 0)
          failure($sformatf("%s %s took %0d wait states", data_access.write ? "write to" : "read of",
                            register_name(data_access.address), waits));
        if (!data_access.write && $isunknown(read_data))
          failure($sformatf("read of %s returned %h", register_name(data_access.address), read_data));
        results.push_back(data_access.write ? data_access.data : read_data);
        result_cycles.push_back(hcycle);
      end else if (waits > 0)
        failure($sformatf("address phase of %s held %0d hclk cycles by an earlier transfer",
                          register_name(accesses[next].address), waits));
      waits = 0;
      data_active = next < accesses.size();
      if (data_active) begin
        data_access = accesses[next];
        next++;
      end
      hwdata = data_active && data_access.write ? data_access.data : 32'h0;
      drive_address(next < accesses.size(), accesses[next]);
    end
  endtask

  task automatic expect_status(input logic [31:0] expected, input string when);
    access_t accesses[$];
    accesses.push_back(read_access(REG_STATUS));
    bus(accesses);
    check_result(0, expected, $sformatf("STATUS %s", when));
  endtask

  function automatic void check_result(input int index, input logic [31:0] expected, input string what);
    if (results.size() <= index)
      failure($sformatf("%s: the read did not complete", what));
    else if (results[index] !== expected)
      failure($sformatf("%s reads %h, expected %h", what, results[index], expected));
  endfunction

  task automatic write_set(input logic [31:0] lambda, input logic [31:0] distances, input logic [31:0] enable);
    access_t accesses[$];
    accesses.push_back(write_access(REG_LAMBDA, lambda));
    accesses.push_back(write_access(REG_DIST, distances));
    accesses.push_back(write_access(REG_ENABLE, enable));
    accesses.push_back(write_access(REG_CTRL, 32'h1));
    bus(accesses);
  endtask

  // STATUS reads back to back from now on. COMMIT_BUSY must clear within
  // BUSY_BOUND hclk cycles of the cycle given, and stay clear.
  task automatic expect_busy_clears(input longint from_cycle, input string event_name);
    access_t accesses[$];
    int      cleared;
    repeat (BUSY_POLLS)
      accesses.push_back(read_access(REG_STATUS));
    bus(accesses);
    cleared = -1;
    foreach (results[index]) begin
      if (results[index] !== 32'h0 && results[index] !== 32'h1)
        failure($sformatf("STATUS reads %h", results[index]));
      else if (results[index] === 32'h0 && cleared < 0)
        cleared = index;
      else if (results[index] === 32'h1 && cleared >= 0)
        failure($sformatf("COMMIT_BUSY set again %0d hclk cycles after %s", result_cycles[index] - from_cycle,
                          event_name));
    end
    if (cleared < 0)
      failure($sformatf("COMMIT_BUSY still set %0d hclk cycles after %s",
                        results.size() > 0 ? result_cycles[results.size() - 1] - from_cycle : 0, event_name));
    else if (result_cycles[cleared] - from_cycle > BUSY_BOUND)
      failure($sformatf("COMMIT_BUSY cleared %0d hclk cycles after %s, later than %0d",
                        result_cycles[cleared] - from_cycle, event_name, BUSY_BOUND));
    else
      $display("COMMIT_BUSY cleared %0d hclk cycles after %s", result_cycles[cleared] - from_cycle, event_name);
  endtask

  // Picture: one CU, its whole window and source flat at 0x80
  typedef struct {
    logic [2:0]  partition;
    logic [2:0]  mode;
    logic [31:0] forward;
    logic [15:0] cost;
  } beat_t;

  function automatic int se(input int difference);
    int k;
    int length;
    k = difference > 0 ? 2 * difference - 1 : -2 * difference;
    length = 1;
    while ((k + 1) >> length != 0)
      length++;
    return 2 * (length - 1) + 1;
  endfunction

  function automatic int rate(input logic [31:0] lambda, input int bits);
    return (int'(lambda[15:0]) * bits + 8) >> 4;
  endfunction

  // Every candidate of the picture has a zero SATD, so the rate decides.
  // With the test set the rate is zero too, and the first symmetric step,
  // at the motion estimator's forward vector, wins the tie.
  function automatic beat_t test_set_beat();
    beat_t beat;
    beat.partition = 3'd0;
    beat.mode = MODE_SYMMETRIC;
    beat.forward = FORWARD_VECTOR;
    beat.cost = 16'(rate(TEST_LAMBDA, 2 + se($signed(FORWARD_VECTOR[15:0])) + se($signed(FORWARD_VECTOR[31:16]))));
    return beat;
  endfunction

  // With the reset values the backward vector, equal to its zero predictor,
  // codes the fewest bits. Skip and direct have no neighbour or co-located
  // vector to use.
  function automatic beat_t reset_set_beat();
    beat_t beat;
    beat.partition = 3'd0;
    beat.mode = MODE_BACKWARD;
    beat.forward = 32'h0;
    beat.cost = 16'(rate(LAMBDA_RESET, 2 + se(0) + se(0)));
    return beat;
  endfunction

  initial begin
    u_mvin.beats[0] = RECORD_FLAGS;
    u_mvin.beats[1] = {32'h0, FORWARD_VECTOR};
    for (int beat = 2; beat < 8; beat++)
      u_mvin.beats[beat] = '0;
    for (int beat = 0; beat < 32; beat++)
      u_src.beats[beat] = SOURCE_BEAT;
    for (int beat = 0; beat < 1024; beat++)
      u_wfill.beats[beat] = FILL_BEAT;
    u_mvin.count = 8;
    u_src.count = 32;
    u_wfill.count = 1024;
  end

  // Streams are changed only while clk is parked or low
  task automatic offer_picture();
    if (!clk_parked)
      @(negedge clk);
    decisions.delete();
    u_mvin.limit = u_mvin.count;
    u_src.limit = u_src.count;
    u_wfill.limit = u_wfill.count;
  endtask

  task automatic withdraw_picture();
    if (!clk_parked)
      @(negedge clk);
    u_mvin.limit = 0;
    u_src.limit = 0;
    u_wfill.limit = 0;
  endtask

  task automatic expect_picture(input beat_t expected, input string set_name);
    longint start;
    logic [95:0] beat;
    start = cycle;
    while (decisions.size() < 2 && cycle - start < PICTURE_LIMIT)
      @(posedge clk);
    if (decisions.size() < 2) begin
      failure($sformatf("no decision within %0d clk cycles (%0d beats, streams at mvin %0d src %0d wfill %0d)",
                        PICTURE_LIMIT, decisions.size(), u_mvin.next, u_src.next, u_wfill.next));
      return;
    end
    beat = decisions[0];
    if (beat[2:0] !== expected.partition || beat[8:6] !== expected.mode || beat[47:16] !== expected.forward
        || beat[95:80] !== expected.cost)
      failure($sformatf("decision with the %s: partition %0d mode %0d forward %h cost %0d, expected %0d %0d %h %0d",
                        set_name, beat[2:0], beat[8:6], beat[47:16], beat[95:80], expected.partition,
                        expected.mode, expected.forward, expected.cost));
    if (decisions[1][4] !== 1'b1)
      failure($sformatf("second beat of a 2Nx2N decision is not empty: %h", decisions[1]));
    $display("decision %h after %0d clk cycles", beat, cycle - start);
  endtask

  // Deposit the power-up values, then assert both resets with the core
  // clock parked. The deposit comes first so that a flop with an
  // asynchronous reset still clears.
  logic [1:0] deposit_handshake;
  logic       deposit_acknowledge;

  task automatic deposit(input int handshake_value, input int acknowledge_value);
    deposit_handshake = 2'(handshake_value);
    deposit_acknowledge = 1'(acknowledge_value);
    force dut.u_regs.handshake = deposit_handshake;
    release dut.u_regs.handshake;
    force dut.u_regs.acknowledge = deposit_acknowledge;
    release dut.u_regs.acknowledge;
  endtask

  task automatic power_up(input int handshake_value, input int acknowledge_value);
    stop_clk();
    next_hclk();
    withdraw_picture();
    bus_idle();
    deposit(handshake_value, acknowledge_value);
    rst_n = 1'b0;
    hresetn = 1'b0;
    unknown_reported = 1'b0;
    repeat (4)
      next_hclk();
  endtask

  function automatic string combination(input int handshake_value, input int acknowledge_value);
    return $sformatf("handshake %0d acknowledge %0d", handshake_value, acknowledge_value);
  endfunction

  // The bus comes out of reset and commits before clk has had an edge
  task automatic commit_before_clock(input int handshake_value, input int acknowledge_value, input bit at_power_up);
    int     index;
    int     settle;
    int     hold;
    longint released;
    index = 2 * handshake_value + acknowledge_value;
    settle = 8 + 32 * index / 7;
    hold = 4 + 8 * index / 7;
    start_run($sformatf("%s, commit before clk starts (STATUS read %0d hclk cycles after hresetn, %s)",
                        combination(handshake_value, acknowledge_value), settle,
                        $sformatf("rst_n held %0d with clk running", hold)));
    if (at_power_up)
      repeat (4)
        next_hclk();
    else
      power_up(handshake_value, acknowledge_value);

    hresetn = 1'b1;
    repeat (settle - 1)
      next_hclk();
    expect_status(32'h0, "after hresetn, clk stopped");

    write_set(TEST_LAMBDA, TEST_DIST, TEST_ENABLE);
    expect_status(32'h1, "after the commit, clk stopped");

    offer_picture();
    clk_running = 1'b1;
    repeat (hold - 2)
      next_hclk();
    expect_status(32'h1, "with clk running and rst_n low");

    rst_n = 1'b1;
    released = hcycle;
    expect_busy_clears(released, "rst_n rose");
    expect_picture(test_set_beat(), "committed set");
    end_run();
  endtask

  // Both clocks run, the resets end in either order, and the first transfer
  // is a CTRL write whose address phase is in cycle 0, 1 or 2 of hresetn
  // high. Its data phase is then in one of the first three cycles that the
  // slave runs.
  task automatic write_after_reset(input int handshake_value, input int acknowledge_value, input bit core_first,
                         input logic [31:0] ctrl, input int offset);
    access_t accesses[$];
    longint  released;
    start_run($sformatf("%s, CTRL write after reset (%s first, CTRL %0d, address phase in cycle %0d of hresetn high)",
                        combination(handshake_value, acknowledge_value), core_first ? "rst_n" : "hresetn", ctrl,
                        offset));
    power_up(handshake_value, acknowledge_value);
    clk_running = 1'b1;
    repeat (6)
      next_hclk();
    if (ctrl[0])
      offer_picture();
    next_hclk();

    if (core_first) begin
      rst_n = 1'b1;
      repeat (4)
        next_hclk();
    end
    hresetn = 1'b1;
    repeat (offset)
      next_hclk();
    accesses.push_back(write_access(REG_CTRL, ctrl));
    accesses.push_back(read_access(REG_ID));
    accesses.push_back(read_access(REG_STATUS));
    bus(accesses);
    if (results.size() > 1 && results[1][23:0] !== ID_NAME)
      failure($sformatf("ID reads %h", results[1]));
    check_result(2, {31'h0, ctrl[0]}, "STATUS after the CTRL write");
    released = results.size() > 0 ? result_cycles[0] : hcycle;

    if (!core_first) begin
      repeat (2)
        next_hclk();
      rst_n = 1'b1;
      released = hcycle;
    end
    if (ctrl[0]) begin
      expect_busy_clears(released, core_first ? "the commit" : "rst_n rose");
      expect_picture(reset_set_beat(), "reset values committed");
    end else
      expect_status(32'h0, "with no commit made");
    end_run();
  endtask

  // The core has acknowledged when clk stops and rst_n falls, so the
  // acknowledge stays high through a bus reset and a new commit
  task automatic stale_acknowledge(input int handshake_value, input int acknowledge_value);
    int hold;
    longint start;
    longint released;
    hold = 4 + 8 * (2 * handshake_value + acknowledge_value) / 7;
    start_run($sformatf("%s, stale acknowledge (rst_n held %0d hclk cycles with clk running)",
                        combination(handshake_value, acknowledge_value), hold));
    power_up(handshake_value, acknowledge_value);
    clk_running = 1'b1;
    repeat (6)
      next_hclk();
    rst_n = 1'b1;
    repeat (4)
      next_hclk();
    hresetn = 1'b1;
    repeat (8)
      next_hclk();

    // first commit with the reset values
    write_set(LAMBDA_RESET, DIST_RESET, ENABLE_RESET);
    start = cycle;
    @(posedge clk);
    #(SAMPLE_LEAD);
    while (dut.u_regs.acknowledge !== 1'b1 && cycle - start < ACK_LIMIT) begin
      @(posedge clk);
      #(SAMPLE_LEAD);
    end
    if (dut.u_regs.acknowledge !== 1'b1) begin
      failure($sformatf("the core did not acknowledge the first commit within %0d clk cycles", ACK_LIMIT));
      end_run();
      return;
    end
    stop_clk();
    rst_n = 1'b0;
    $display("clk stopped and rst_n asserted with the acknowledge at %b", dut.u_regs.acknowledge);

    // bus reset, then the test set
    next_hclk();
    hresetn = 1'b0;
    repeat (3)
      next_hclk();
    hresetn = 1'b1;
    write_set(TEST_LAMBDA, TEST_DIST, TEST_ENABLE);
    expect_status(32'h1, "after the second commit, clk stopped");

    offer_picture();
    clk_running = 1'b1;
    repeat (hold - 2)
      next_hclk();
    expect_status(32'h1, "with clk running and rst_n low");

    rst_n = 1'b1;
    released = hcycle;
    expect_busy_clears(released, "rst_n rose");
    expect_picture(test_set_beat(), "second committed set");
    end_run();
  endtask

  task automatic run_combination(input int handshake_value, input int acknowledge_value, input bit at_power_up);
    commit_before_clock(handshake_value, acknowledge_value, at_power_up);
    for (int order = 1; order >= 0; order--)
      for (int ctrl = 0; ctrl < 2; ctrl++)
        for (int offset = 0; offset < 3; offset++)
          write_after_reset(handshake_value, acknowledge_value, order[0], ctrl, offset);
    stale_acknowledge(handshake_value, acknowledge_value);
  endtask

  initial begin
    int value;
    if ($value$plusargs("handshake=%d", value)) begin
      handshake_first = value;
      handshake_last = value;
    end
    if ($value$plusargs("acknowledge=%d", value)) begin
      acknowledge_first = value;
      acknowledge_last = value;
    end
    void'($value$plusargs("period_ns=%f", clk_period));

    // The first combination's values go in at time 0, and rst_n falls from
    // X once every process waits on its edges.
    deposit(handshake_first, acknowledge_first);
    #(SAMPLE_LEAD);
    rst_n = 1'b0;
    $display("commit bench: handshake %0d to %0d, acknowledge %0d to %0d, clk %0.3f ns, hclk %0.3f ns",
             handshake_first, handshake_last, acknowledge_first, acknowledge_last, clk_period, hclk_period);

    for (int handshake_value = handshake_first; handshake_value <= handshake_last; handshake_value++)
      for (int acknowledge_value = acknowledge_first; acknowledge_value <= acknowledge_last; acknowledge_value++)
        run_combination(handshake_value, acknowledge_value,
                        handshake_value == handshake_first && acknowledge_value == acknowledge_first);

    $display("%0d runs, %0d failed, %0d failed checks", runs, summary.size(), failures);
    if (failures == 0)
      $display("BENCH PASS");
    else if (summary.size() == 0)
      $display("BENCH FAIL: %0d failed checks outside the runs", failures);
    foreach (summary[index])
      $display("%s", summary[index]);
    $finish;
  end

endmodule
