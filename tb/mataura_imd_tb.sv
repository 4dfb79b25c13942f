`timescale 1ns/1ps
// Top-level testbench of mataura_imd, driven by the reference model's cases
module mataura_imd_tb #(
  parameter int LANES = 8
);
  import imd_tb_pkg::*;

  localparam int MAX_CU = 512;
  localparam int MAX_FILL = 65536;
  localparam int MAX_PICTURES = 64;
  localparam longint PROGRESS_LIMIT = 20000;
  localparam longint WATCH_LIMIT = 4000;
  localparam int ACK_POLL_LIMIT = 400;
  localparam longint CYCLES_PER_CU_LIMIT = 563;
  localparam int RELEASE_HOLD_SHORTEST = 440;
  localparam int RELEASE_HOLD_STEPS = 48;

  // Run options
  string       test = "workload";
  string       case_name = "";
  int unsigned seed = 1;
  int          revision = 0;
  real         clk_period = 0.909;
  real         hclk_period = 2.5;
  real         hclk_offset = 0.37;

  // Clocks and resets. Each sample clock rises 10 ps before its clock, and
  // the bench judges the design's outputs on it.
  localparam real SAMPLE_LEAD = 0.01;
  logic   clk = 1'b0;
  logic   clk_sample = 1'b0;
  logic   hclk = 1'b0;
  logic   hclk_sample = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;
  bit     running = 1'b0;
  longint cycle_limit = 0;

  // AHB
  logic        hresetn;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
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
  logic         dec_ready;

  // Scan, held off
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // The design is built at its own LANES unless the run defines
  // BENCH_SETS_LANES, so the sign-off's build overrides no parameter.
`ifdef BENCH_SETS_LANES
  localparam int DESIGN_LANES = LANES;

  mataura_imd #(
    .LANES (LANES)
  ) dut (
`else
  localparam int DESIGN_LANES = 8;

  mataura_imd dut (
`endif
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

  imd_tb_stream #(.NAME("mvin"), .WIDTH(64), .DEPTH(8 * MAX_CU)) u_mvin (
    .clk        (clk),
    .clk_sample (clk_sample),
    .rst_n      (rst_n),
    .ready      (mvin_ready),
    .valid      (mvin_valid),
    .data       (mvin_data)
  );

  imd_tb_stream #(.NAME("src"), .WIDTH(64), .DEPTH(32 * MAX_CU)) u_src (
    .clk        (clk),
    .clk_sample (clk_sample),
    .rst_n      (rst_n),
    .ready      (src_ready),
    .valid      (src_valid),
    .data       (src_data)
  );

  imd_tb_stream #(.NAME("wfill"), .WIDTH(128), .DEPTH(MAX_FILL)) u_wfill (
    .clk        (clk),
    .clk_sample (clk_sample),
    .rst_n      (rst_n),
    .ready      (wfill_ready),
    .valid      (wfill_valid),
    .data       (wfill_data)
  );

  imd_tb_monitor #(.MAX_CU(MAX_CU)) u_monitor (
    .clk         (clk),
    .clk_sample  (clk_sample),
    .rst_n       (rst_n),
    .cycle       (cycle),
    .wfill_valid (wfill_valid),
    .wfill_ready (wfill_ready),
    .src_valid   (src_valid),
    .src_ready   (src_ready),
    .mvin_valid  (mvin_valid),
    .mvin_ready  (mvin_ready),
    .mvin_data   (mvin_data),
    .dec_valid   (dec_valid),
    .dec_data    (dec_data),
    .dec_ready   (dec_ready)
  );

  imd_tb_ahb u_ahb (
    .hclk        (hclk),
    .hclk_sample (hclk_sample),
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
    .hresp       (hresp)
  );

  always @(posedge clk)
    cycle <= cycle + 1;

  // Case tables
  logic [31:0] meta [16];
  logic [31:0] pics [4 * MAX_PICTURES];
  logic [31:0] cu_words [MAX_CU];
  int cu_count = 0;
  int picture_count = 0;
  int fill_start [MAX_CU + 1];
  bit cu_stripe [MAX_CU];
  bit cu_picture [MAX_CU];
  int picture_of [MAX_CU];
  int picture_first [MAX_PICTURES + 1];

  // Commit schedule
  int     next_commit = 0;
  int     epoch_first_cu = 0;
  int     epoch_first_picture = 0;
  bit     service_enabled = 1'b0;
  bit     service_idle = 1'b1;
  bit     background_reads = 1'b0;
  bit     manual_commits = 1'b0;
  bit     junk_after_commit = 1'b0;
  int     delayed_picture = -1;
  longint delayed_cycles = 0;
  longint delay_start = -1;
  bit     commit_uncertain = 1'b0;
  int     uncertain_picture = 0;
  longint watch_start = -1;
  int     recommits = 0;
  int     store_lead_at_switch = 0;

  imd_tb_registers registers = new();
  imd_tb_random random = new(1);

  // Options and clocks
  function automatic void read_options();
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    case (test)
      "workload", "stalls": case_name = "workload";
      "release":            case_name = "release";
      "regs", "smoke":      case_name = "smoke";
      "edges":              case_name = "edges";
      default:              case_name = "pictures";
    endcase
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("revision=%d", revision));
    random = new(seed);
    u_mvin.seed(seed * 3 + 1);
    u_src.seed(seed * 5 + 2);
    u_wfill.seed(seed * 7 + 3);
    u_monitor.seed(seed * 11 + 4);
    if (test == "mixed")
      hclk_offset = 0.05 + 0.001 * random.below(2400);
  endfunction

  task automatic run_clocks();
    real low;
    low = $floor(clk_period * 500.0) / 1000.0;
    fork
      forever begin
        #(low - SAMPLE_LEAD) clk_sample = 1'b1;
        #(SAMPLE_LEAD) clk = 1'b1;
        #(clk_period - low - SAMPLE_LEAD) clk_sample = 1'b0;
        #(SAMPLE_LEAD) clk = 1'b0;
      end
      begin
        #(hclk_offset);
        forever begin
          #(hclk_period / 2.0 - SAMPLE_LEAD) hclk_sample = 1'b1;
          #(SAMPLE_LEAD) hclk = 1'b1;
          #(hclk_period / 2.0 - SAMPLE_LEAD) hclk_sample = 1'b0;
          #(SAMPLE_LEAD) hclk = 1'b0;
        end
      end
    join_none
  endtask

  // Case files
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string folder;
    int    fill_total;
    folder = {"tests/cases/", case_name, "/"};
    if (!file_exists({folder, "meta.hex"})) begin
      fail($sformatf("case %s not found (%smeta.hex)", case_name, folder));
      end_run();
    end
    $readmemh({folder, "meta.hex"}, meta);
    cu_count = meta[0];
    picture_count = meta[1];
    if (cu_count < 1 || cu_count > MAX_CU || picture_count < 1 || picture_count > MAX_PICTURES
        || meta[2] != 8 * cu_count || meta[3] != 32 * cu_count || meta[5] != 2 * cu_count || meta[4] > MAX_FILL) begin
      fail($sformatf("case %s: counts in meta.hex do not fit (%0d CUs, %0d pictures)", case_name, cu_count,
                     picture_count));
      end_run();
    end
    if (LANES != DESIGN_LANES)
      fail($sformatf("LANES = %0d reaches the design only with BENCH_SETS_LANES defined", LANES));
    if (meta[6] != LANES)
      fail($sformatf("case %s assumes LANES = %0d, the bench runs LANES = %0d", case_name, meta[6], LANES));

    // The ID register's revision comes from the run, else from the case.
    // Word 8 of meta.hex is 0 for a case that every revision decides alike.
    if (revision == 0)
      revision = meta[8] != 0 ? meta[8] : 1;
    if (revision < 1 || revision > 2)
      fail($sformatf("revision %0d is neither 1 (base) nor 2 (dual hypothesis)", revision));
    if (meta[8] != 0 && meta[8] != revision)
      fail($sformatf("case %s holds the decisions of revision %0d, the run expects revision %0d", case_name,
                     meta[8], revision));
    registers.set_revision(8'(revision));

    $readmemh({folder, "pics.hex"}, pics, 0, 4 * picture_count - 1);
    u_mvin.load({folder, "mvin.hex"}, 8 * cu_count);
    u_src.load({folder, "src.hex"}, 32 * cu_count);
    u_wfill.load({folder, "wfill.hex"}, meta[4]);
    u_monitor.load({folder, "dec.hex"}, 2 * cu_count);

    // fill sets follow each record's stripe flags
    fill_total = 0;
    for (int cu = 0; cu < cu_count; cu++) begin
      cu_picture[cu] = u_mvin.beats[8 * cu][0];
      cu_stripe[cu] = u_mvin.beats[8 * cu][0] || u_mvin.beats[8 * cu][1] || cu == 0;
      fill_start[cu] = fill_total;
      fill_total += cu_stripe[cu] ? 1024 : 128;
    end
    fill_start[cu_count] = fill_total;
    if (fill_total != meta[4])
      fail($sformatf("case %s: %0d fill beats in meta.hex, the records ask for %0d", case_name, meta[4], fill_total));

    for (int picture = 0; picture < picture_count; picture++) begin
      picture_first[picture] = pics[4 * picture];
      if (picture_first[picture] >= cu_count || !cu_picture[picture_first[picture]]
          || (picture > 0 && picture_first[picture] <= picture_first[picture - 1]))
        fail($sformatf("case %s: picture %0d starts at CU %0d, which is not flagged", case_name, picture,
                       picture_first[picture]));
    end
    picture_first[picture_count] = cu_count;
    for (int picture = 0; picture < picture_count; picture++)
      for (int cu = picture_first[picture]; cu < picture_first[picture + 1]; cu++)
        picture_of[cu] = picture;

    if (file_exists({folder, "cu.hex"})) begin
      $readmemh({folder, "cu.hex"}, cu_words, 0, cu_count - 1);
      for (int cu = 0; cu < cu_count; cu++)
        if (cu_words[cu][15:0] != fill_start[cu][15:0] || cu_words[cu][16] != cu_stripe[cu]
            || cu_words[cu][17] != cu_picture[cu])
          fail($sformatf("case %s: cu.hex disagrees with the records at CU %0d", case_name, cu));
    end
    $display("case %s: %0d CUs, %0d pictures, %0d fill beats", case_name, cu_count, picture_count, fill_total);
  endtask

  // Stream control, changed only between clk edges
  task automatic release_streams();
    @(negedge clk);
    u_mvin.limit = u_mvin.count;
    u_src.limit = u_src.count;
    u_wfill.limit = u_wfill.count;
  endtask

  task automatic set_gaps(input int percent, input int longest);
    @(negedge clk);
    u_mvin.gap_percent = percent;
    u_mvin.gap_longest = longest;
    u_src.gap_percent = percent;
    u_src.gap_longest = longest;
    u_wfill.gap_percent = percent;
    u_wfill.gap_longest = longest;
  endtask

  task automatic check_registers(input bit commit_busy);
    ahb_transfer_t ops[$];
    ops.push_back(registers.read(REG_ID));
    ops.push_back(registers.read(REG_CTRL));
    ops.push_back(registers.read_expect(REG_STATUS, {31'h0, commit_busy}));
    ops.push_back(registers.read(REG_LAMBDA));
    ops.push_back(registers.read(REG_DIST));
    ops.push_back(registers.read(REG_ENABLE));
    u_ahb.run(ops);
  endtask

  // Commits. The ID read spaces the STATUS read one cycle from the commit,
  // so COMMIT_BUSY is seen whether read data comes from the address or the
  // data phase, and the acknowledge is still some cycles away.
  task automatic commit_picture(input int picture, input bit wait_ack);
    ahb_transfer_t ops[$];
    logic [31:0] lambda;
    logic [31:0] distances;
    logic [31:0] enable;
    lambda = pics[4 * picture + 1];
    distances = pics[4 * picture + 2];
    enable = pics[4 * picture + 3];
    ops.push_back(registers.write(REG_LAMBDA, lambda));
    ops.push_back(registers.write(REG_DIST, distances));
    ops.push_back(registers.write(REG_ENABLE, enable));
    ops.push_back(registers.write(REG_CTRL, 32'h1));
    if (junk_after_commit) begin
      ops.push_back(registers.write(REG_LAMBDA, ~lambda));
      ops.push_back(registers.read_expect(REG_STATUS, 32'h1));
      ops.push_back(registers.write(REG_DIST, ~distances));
      ops.push_back(registers.write(REG_ENABLE, ~enable));
    end else begin
      ops.push_back(registers.read(REG_ID));
      ops.push_back(registers.read_expect(REG_STATUS, 32'h1));
    end
    store_lead_at_switch = (u_monitor.mvin_next / 8) - (u_monitor.dec_next / 2);
    u_ahb.run(ops);
    if (wait_ack)
      wait_commit_acknowledged();
  endtask

  task automatic wait_commit_acknowledged();
    logic [31:0] status;
    for (int poll = 0; poll < ACK_POLL_LIMIT; poll++) begin
      u_ahb.read(REG_STATUS, status);
      if (status[31:1] != 0)
        fail($sformatf("STATUS reads %h, bits above COMMIT_BUSY must be zero", status));
      if (status[0] === 1'b0)
        return;
    end
    fail($sformatf("COMMIT_BUSY still set after %0d reads", ACK_POLL_LIMIT));
  endtask

  // Picture j is committed once the first decision of picture j - 1 in
  // this epoch is out, so its CU has taken the pending set.
  function automatic bit commit_due(input int picture);
    int anchor;
    if (picture >= picture_count)
      return 1'b0;
    if (picture == epoch_first_picture)
      return 1'b1;
    anchor = picture_first[picture - 1] > epoch_first_cu ? picture_first[picture - 1] : epoch_first_cu;
    return u_monitor.dec_next > 2 * anchor;
  endfunction

  // A commit cut by a bus reset is either taken or dropped. It was dropped
  // if its picture makes no decision long after the last one before it.
  task automatic watch_uncertain_commit();
    int first_beat;
    first_beat = 2 * picture_first[uncertain_picture];
    if (u_monitor.dec_next > first_beat) begin
      $display("commit of picture %0d survived the bus reset", uncertain_picture);
      commit_uncertain = 1'b0;
    end else if (u_monitor.dec_next == first_beat) begin
      if (watch_start < 0)
        watch_start = cycle;
      else if (cycle - watch_start > WATCH_LIMIT) begin
        $display("commit of picture %0d was dropped by the bus reset, committing again", uncertain_picture);
        commit_uncertain = 1'b0;
        recommits++;
        commit_picture(uncertain_picture, 1'b1);
      end
    end
  endtask

  task automatic service_commits();
    if (commit_uncertain) begin
      watch_uncertain_commit();
      return;
    end
    if (manual_commits || !commit_due(next_commit))
      return;
    if (next_commit == delayed_picture) begin
      if (u_monitor.dec_next < 2 * picture_first[next_commit])
        return;
      if (delay_start < 0)
        delay_start = cycle;
      if (cycle - delay_start < delayed_cycles)
        return;
      if (u_monitor.dec_next != 2 * picture_first[next_commit])
        fail($sformatf("picture %0d made a decision before its parameter set was committed", next_commit));
    end
    commit_picture(next_commit, 1'b1);
    next_commit++;
  endtask

  function automatic bit all_decided();
    return u_monitor.dec_next >= 2 * cu_count;
  endfunction

  // The commit service owns the bus while it runs, so a test pauses it
  // before transfers of its own.
  initial
    forever begin
      service_idle = 1'b1;
      wait (service_enabled);
      service_idle = 1'b0;
      service_commits();
      if (background_reads)
        background_read();
      u_ahb.idle(1);
    end

  task automatic pause_service();
    service_enabled = 1'b0;
    wait (service_idle);
  endtask

  task automatic resume_service();
    service_enabled = 1'b1;
  endtask

  task automatic wait_decisions(input int beats);
    wait (u_monitor.dec_next >= beats);
  endtask

  // Register reads in the gaps between commits, and junk shadow writes
  // after half of the commits
  task automatic background_read();
    logic [11:0] address;
    logic [31:0] status;
    junk_after_commit = random.chance(50);
    if (!random.chance(10))
      return;
    case (random.below(6))
      0: address = REG_ID;
      1: address = REG_LAMBDA;
      2: address = REG_DIST;
      3: address = REG_ENABLE;
      4: address = 12'h030;
      default: address = REG_STATUS;
    endcase
    if (address == REG_STATUS) begin
      u_ahb.read(REG_STATUS, status);
      if (status[31:1] != 0)
        fail($sformatf("STATUS reads %h", status));
    end else
      u_ahb.read_check(address, registers.value(address));
  endtask

  // Bring both domains out of reset, then let the commit service start
  task automatic power_on(input bit commit_first);
    ahb_transfer_t first[$];
    first.push_back(registers.read(REG_ID));
    fork
      begin
        repeat (12)
          @(posedge clk);
        #(0.4);
        rst_n = 1'b1;
      end
      u_ahb.reset_bus(4, first);
    join
    check_registers(1'b0);
    if (commit_first)
      resume_service();
  endtask

  // Core reset in mid-traffic. The partners restart from a stripe-start CU
  // with a whole-window fill set, and the engine takes that CU as a picture
  // start. rst_n falls at the given time after a clk edge. A glitch rises
  // again within the same cycle; otherwise the commit is made while the
  // core is in reset.
  task automatic core_reset(input int restart, input bit glitch, input real fall, input real rise);
    int picture;
    picture = picture_of[restart];
    if (!cu_stripe[restart])
      fail($sformatf("core reset restart at CU %0d, which is not a stripe start", restart));
    pause_service();
    wait_commit_acknowledged();
    @(negedge clk);
    u_mvin.restart_beat = 8 * restart;
    u_src.restart_beat = 32 * restart;
    u_wfill.restart_beat = fill_start[restart];
    u_monitor.restart_cu = restart;
    u_monitor.restart_forces_picture = !cu_picture[restart];
    u_monitor.expect_take_after_reset = 1'b1;
    epoch_first_cu = restart;
    epoch_first_picture = picture;
    commit_uncertain = 1'b0;
    $display("core reset at CU %0d beat %0d, restart at CU %0d of picture %0d", u_monitor.dec_next / 2,
             u_monitor.dec_next % 2, restart, picture);
    @(posedge clk);
    #(fall);
    rst_n = 1'b0;
    if (glitch) begin
      #(rise - fall);
      rst_n = 1'b1;
      next_commit = picture;
    end else begin
      commit_picture(picture, 1'b0);
      u_ahb.idle(8);
      u_ahb.read_check(REG_STATUS, 32'h1);
      repeat (8)
        @(posedge clk);
      #(rise);
      rst_n = 1'b1;
      wait_commit_acknowledged();
      next_commit = picture + 1;
    end
    resume_service();
  endtask

  // Tests
  task automatic test_workload();
    longint span;
    longint intervals;
    longint cycles_per_cu;
    u_monitor.expect_inputs_ahead = 1'b1;
    power_on(1'b1);
    release_streams();
    wait_decisions(2 * cu_count);
    if (cu_count < 3) begin
      fail("the workload case needs at least three CUs for the figure");
      return;
    end
    for (int cu = 1; cu < cu_count; cu++)
      if (u_monitor.first_beat_cycle[cu] < 0)
        fail($sformatf("no first beat time for CU %0d", cu));
    span = u_monitor.first_beat_cycle[cu_count - 1] - u_monitor.first_beat_cycle[1];
    intervals = longint'(cu_count) - 2;
    cycles_per_cu = (span + intervals - 1) / intervals;
    $display("FIGURE cycles_per_cu %0d", cycles_per_cu);
    if (cycles_per_cu > CYCLES_PER_CU_LIMIT)
      fail($sformatf("%0d cycles a CU, the limit is %0d", cycles_per_cu, CYCLES_PER_CU_LIMIT));
  endtask

  // Hold one input stream a few beats into its next CU for a while
  task automatic starve(input string name, input int beats_in, input int cycles);
    int cu;
    int hold_at;
    @(negedge clk);
    case (name)
      "wfill": begin
        cu = epoch_first_cu;
        while (cu < cu_count && fill_start[cu] <= u_wfill.next)
          cu++;
        hold_at = fill_start[cu] + beats_in;
        u_wfill.limit = hold_at;
      end
      "src": begin
        cu = u_src.next / 32 + 1;
        hold_at = 32 * cu + beats_in;
        u_src.limit = hold_at;
      end
      default: begin
        cu = u_mvin.next / 8 + 1;
        hold_at = 8 * cu + beats_in;
        u_mvin.limit = hold_at;
      end
    endcase
    if (cu >= cu_count - 1) begin
      fail($sformatf("no CU left to starve %s at", name));
      release_streams();
      return;
    end
    while ((name == "wfill" && u_wfill.next < hold_at) || (name == "src" && u_src.next < hold_at)
           || (name == "mvin" && u_mvin.next < hold_at))
      @(posedge clk);
    $display("%s starved at CU %0d beat %0d for %0d cycles, CU %0d deciding", name, cu, beats_in, cycles,
             u_monitor.dec_next / 2);
    repeat (cycles)
      @(posedge clk);
    release_streams();
  endtask

  task automatic test_stalls();
    int third;
    third = cu_count / 3 + random.below(4);
    power_on(1'b1);
    set_gaps(25, 6);
    u_monitor.stall_percent = 30;
    release_streams();

    wait_decisions(2 * third + 1);
    @(negedge clk);
    u_monitor.hold_ready_low = 1'b1;
    $display("dec_ready held low for 2000 cycles at CU %0d", u_monitor.dec_next / 2);
    repeat (2000)
      @(posedge clk);
    @(negedge clk);
    u_monitor.hold_ready_low = 1'b0;

    starve("wfill", 40, 3000);
    starve("src", 10, 1500);
    starve("wfill", 100, 1000);
    starve("src", 31, 1000);
    wait_decisions(2 * cu_count);
  endtask

  // Each CU's first decision beat is held back longer than the one two CUs
  // before, by one cycle. The queue entry that it frees lets the CU after
  // next start, so over the case that start meets every cycle near the end
  // of the CU in between, where the back end holds the most descriptors.
  task automatic test_release();
    for (int cu = 0; cu < cu_count; cu++)
      u_monitor.first_beat_hold[cu] = RELEASE_HOLD_SHORTEST + (cu / 2) % RELEASE_HOLD_STEPS;
    power_on(1'b1);
    release_streams();
    wait_decisions(2 * cu_count);
  endtask

  task automatic test_pictures();
    junk_after_commit = 1'b1;
    delayed_picture = picture_count > 2 ? picture_count - 2 : -1;
    delayed_cycles = 1500;
    u_monitor.expect_inputs_ahead = 1'b1;
    power_on(1'b1);
    release_streams();
    wait_decisions(2 * cu_count);
    $display("vector store lead: %0d records at most, %0d at the last commit", u_monitor.max_record_lead,
             store_lead_at_switch);
    if (u_monitor.max_record_lead < 16)
      fail($sformatf("the vector store never held 16 records (lead %0d)", u_monitor.max_record_lead));
  endtask

  // Restart CUs: a stripe start that is not a picture start, the start of
  // the picture in progress, then a later picture. The first and last
  // resets fall 200 ps before a clk edge, the second is a glitch.
  task automatic test_core_reset();
    int stripe_only;
    int target;
    stripe_only = -1;
    for (int cu = 1; cu < cu_count && stripe_only < 0; cu++)
      if (cu_stripe[cu] && !cu_picture[cu] && cu >= 3)
        stripe_only = cu;
    power_on(1'b1);
    release_streams();

    if (stripe_only > 0) begin
      wait_decisions(2 * (stripe_only - 2) + 1);
      core_reset(stripe_only, 1'b0, clk_period - 0.2, 0.4);
    end

    target = (picture_count > 1) ? picture_first[1] + 3 : cu_count / 2;
    if (target >= cu_count)
      target = cu_count - 1;
    wait_decisions(2 * target + 1);
    core_reset(picture_first[picture_of[u_monitor.dec_next / 2]], 1'b1, 0.3, 0.6);

    if (picture_count > 3) begin
      wait_decisions(2 * (picture_first[2] + 2) + 1);
      core_reset(picture_first[3], 1'b0, clk_period - 0.2, 0.4);
    end
    wait_decisions(2 * cu_count);
  endtask

  task automatic test_ahb_reset();
    ahb_transfer_t ops[$];
    ahb_transfer_t after[$];
    power_on(1'b1);
    wait (next_commit > 0);
    manual_commits = 1'b1;
    release_streams();

    for (int picture = 1; picture < picture_count; picture++) begin
      while (!commit_due(picture) || commit_uncertain)
        @(posedge hclk);
      pause_service();
      after.delete();
      case (picture % 4)
        1, 2: begin
          // bus reset in the commit's data phase, or just after it
          ops.delete();
          ops.push_back(registers.write(REG_LAMBDA, pics[4 * picture + 1]));
          ops.push_back(registers.write(REG_DIST, pics[4 * picture + 2]));
          ops.push_back(registers.write(REG_ENABLE, pics[4 * picture + 3]));
          u_ahb.run(ops);
          registers.reset();
          after.push_back(registers.write(REG_LAMBDA, 32'h0000_1234));
          after.push_back(registers.read(REG_LAMBDA));
          after.push_back(registers.read(REG_DIST));
          after.push_back(registers.read(REG_ENABLE));
          after.push_back(registers.read_expect(REG_STATUS, 32'h0));
          after.push_back(registers.read(REG_ID));
          $display("bus reset at the commit of picture %0d", picture);
          u_ahb.commit_with_reset(picture % 4 == 1 ? 1 : 3, 3, after);
          commit_uncertain = 1'b1;
          uncertain_picture = picture;
          watch_start = -1;
          next_commit = picture + 1;
        end
        3: begin
          // bus reset mid-picture with no commit in flight, then commit as usual
          resume_service();
          wait_decisions(2 * (picture_first[picture - 1] + 2) + 1);
          pause_service();
          $display("bus reset mid-picture at CU %0d", u_monitor.dec_next / 2);
          registers.reset();
          after.push_back(registers.read(REG_ID));
          u_ahb.reset_bus(3, after);
          check_registers(1'b0);
          commit_picture(picture, 1'b1);
          next_commit = picture + 1;
        end
        default: begin
          // bus reset while the core holds the committed set as pending
          commit_picture(picture, 1'b1);
          next_commit = picture + 1;
          $display("bus reset with picture %0d's set pending in the core", picture);
          registers.reset();
          after.push_back(registers.write(REG_ENABLE, 32'h0000_0000));
          after.push_back(registers.read(REG_ENABLE));
          u_ahb.reset_bus(2, after);
          check_registers(1'b0);
        end
      endcase
      resume_service();
    end
    wait_decisions(2 * cu_count);
  endtask

  task automatic test_registers();
    ahb_transfer_t ops[$];
    logic [11:0] rw [3];
    logic [11:0] unmapped [10];
    rw = '{REG_LAMBDA, REG_DIST, REG_ENABLE};
    unmapped = '{12'h00C, 12'h01C, 12'h020, 12'h040, 12'h100, 12'h404, 12'h410, 12'h814, 12'hC18, 12'hFFC};
    power_on(1'b0);

    // reset values and unmapped reads
    foreach (unmapped[index])
      ops.push_back(registers.read(unmapped[index]));
    u_ahb.run(ops);

    // full words, reserved bits read zero
    ops.delete();
    foreach (rw[index])
      ops.push_back(registers.write(rw[index], 32'hFFFF_FFFF));
    u_ahb.run(ops);
    check_registers(1'b0);
    ops.delete();
    foreach (rw[index])
      ops.push_back(registers.write(rw[index], 32'h0));
    u_ahb.run(ops);
    check_registers(1'b0);

    // bytes and halfwords, with noise on the other lanes
    foreach (rw[index]) begin
      for (int lane = 0; lane < 4; lane++) begin
        ops.delete();
        ops.push_back(registers.write(12'(rw[index] + lane), (32'h5A + 32'h11 * lane) << (8 * lane)
                               | (32'hC3C3_C3C3 & ~(32'hFF << (8 * lane))), SIZE_BYTE));
        u_ahb.run(ops);
        check_registers(1'b0);
      end
      for (int half = 0; half < 2; half++) begin
        ops.delete();
        ops.push_back(registers.write(12'(rw[index] + 2 * half), (32'hA596 - 32'h1111 * half) << (16 * half)
                               | (32'h3C3C_3C3C & ~(32'hFFFF << (16 * half))), SIZE_HALF));
        u_ahb.run(ops);
        check_registers(1'b0);
      end
    end
    ops.delete();
    for (int lane = 0; lane < 4; lane++) begin
      ops.push_back(registers.read(12'(REG_ID + lane), SIZE_BYTE));
      ops.push_back(registers.read(12'(REG_DIST + lane), SIZE_BYTE));
      ops.push_back(registers.read(12'(REG_ENABLE + lane), SIZE_BYTE));
    end
    ops.push_back(registers.read(REG_LAMBDA + 2, SIZE_HALF));
    ops.push_back(registers.read(REG_DIST + 2, SIZE_HALF));
    ops.push_back(registers.read(REG_ID, SIZE_HALF));
    u_ahb.run(ops);

    // read-only and unmapped writes change nothing
    ops.delete();
    ops.push_back(registers.write(REG_ID, 32'hFFFF_FFFF));
    ops.push_back(registers.write(REG_STATUS, 32'hFFFF_FFFE));
    foreach (unmapped[index])
      ops.push_back(registers.write(unmapped[index], 32'hFFFF_FFFF));
    u_ahb.run(ops);
    check_registers(1'b0);
    ops.delete();
    foreach (unmapped[index])
      ops.push_back(registers.read(unmapped[index]));
    u_ahb.run(ops);

    // transfers that are not for this slave
    ops.delete();
    ops.push_back(registers.transfer(1'b1, REG_LAMBDA, 32'h0000_7777));
    ops[0].select = 1'b0;
    ops.push_back(registers.transfer(1'b1, REG_DIST, 32'h0077_7777));
    ops[1].trans = TRANS_IDLE;
    ops.push_back(registers.read(REG_LAMBDA));
    ops.push_back(registers.read(REG_DIST));
    u_ahb.run(ops);

    // another slave's wait states hold this slave's address phase
    ops.delete();
    ops.push_back(registers.transfer(1'b0, 12'h020, '0));
    ops[0].select = 1'b0;
    ops[0].foreign_wait = 3;
    ops.push_back(registers.write(REG_LAMBDA, 32'h0000_1357));
    ops.push_back(registers.read(REG_LAMBDA));
    ops.push_back(registers.transfer(1'b1, REG_LAMBDA, 32'h0000_2468));
    ops[3].select = 1'b0;
    ops[3].foreign_wait = 2;
    ops.push_back(registers.read(REG_LAMBDA));
    u_ahb.run(ops);

    // a read right behind a write to the same register
    ops.delete();
    ops.push_back(registers.write(REG_DIST, 32'h00AB_CDEF));
    ops.push_back(registers.read(REG_DIST));
    ops.push_back(registers.write(REG_ENABLE, 32'h0000_0155));
    ops.push_back(registers.read(REG_ENABLE));
    ops.push_back(registers.write(REG_LAMBDA, 32'h0000_FEDC));
    ops.push_back(registers.read(REG_LAMBDA));
    ops.push_back(registers.read(REG_ID));
    u_ahb.run(ops);

    // CTRL reads zero, and writing zero commits nothing
    ops.delete();
    ops.push_back(registers.write(REG_CTRL, 32'hFFFF_FFFE));
    ops.push_back(registers.read(REG_CTRL));
    ops.push_back(registers.read_expect(REG_STATUS, 32'h0));
    u_ahb.run(ops);

    // Two commits with the core in reset: the first stays busy, a zero
    // write to CTRL stalls until the first is acknowledged after the reset
    // and commits nothing, and the second then commits at once. The CUs
    // must use the second set.
    @(negedge clk);
    #(0.1);
    rst_n = 1'b0;
    ops.delete();
    ops.push_back(registers.write(REG_LAMBDA, 32'h0000_0BAD));
    ops.push_back(registers.write(REG_DIST, 32'h0005_0307));
    ops.push_back(registers.write(REG_ENABLE, 32'h0000_0005));
    ops.push_back(registers.write(REG_CTRL, 32'h1));
    ops.push_back(registers.read(REG_ID));
    ops.push_back(registers.read_expect(REG_STATUS, 32'h1));
    u_ahb.run(ops);
    u_ahb.idle(20);
    ops.delete();
    ops.push_back(registers.read_expect(REG_STATUS, 32'h1));
    ops.push_back(registers.write(REG_LAMBDA, pics[1]));
    ops.push_back(registers.write(REG_DIST, pics[2]));
    ops.push_back(registers.write(REG_ENABLE, pics[3]));
    ops.push_back(registers.read(REG_LAMBDA));
    ops.push_back(registers.read(REG_DIST));
    ops.push_back(registers.read(REG_ENABLE));
    u_ahb.run(ops);
    fork
      begin
        #(100.0);
        @(posedge clk);
        #(0.4);
        rst_n = 1'b1;
      end
    join_none
    u_ahb.write(REG_CTRL, 32'h0);
    $display("CTRL write waited %0d hclk cycles", u_ahb.last_wait_states);
    if (u_ahb.last_wait_states < 20)
      fail($sformatf("CTRL write while COMMIT_BUSY was stalled only %0d cycles", u_ahb.last_wait_states));
    u_ahb.read_check(REG_STATUS, 32'h0);
    u_ahb.write(REG_CTRL, 32'h1);
    if (u_ahb.last_wait_states != 0)
      fail($sformatf("commit with no handshake open waited %0d cycles", u_ahb.last_wait_states));
    u_ahb.read_check(REG_STATUS, 32'h1);
    wait_commit_acknowledged();
    check_registers(1'b0);
    next_commit = 1;
    resume_service();

    release_streams();
    wait_decisions(2 * cu_count);
  endtask

  task automatic test_edges();
    power_on(1'b1);
    u_monitor.stall_percent = 10;
    release_streams();
    wait_decisions(2 * cu_count);
  endtask

  // A time inside a clk cycle, clear of both edges and of the sampling point
  function automatic real time_in_cycle();
    return 0.06 + (clk_period - 0.12) * random.below(1000) / 1000.0;
  endfunction

  // Random gaps, stalls and register reads, with up to two core resets at
  // random times and a bus reset while no commit is in flight
  task automatic test_mixed();
    int   resets;
    int   at;
    int   restart;
    real  fall;
    real  rise;
    ahb_transfer_t first[$];
    power_on(1'b1);
    set_gaps(5 + random.below(36), 1 + random.below(12));
    u_monitor.stall_percent = random.below(51);
    background_reads = 1'b1;
    release_streams();

    resets = random.below(3);
    for (int index = 0; index < resets; index++) begin
      at = u_monitor.dec_next / 2 + 2 + random.below(cu_count / 4);
      if (at < cu_count - 8) begin
        wait_decisions(2 * at + random.below(2));
        restart = at - 4 + random.below(12);
        while (restart > epoch_first_cu && !cu_stripe[restart])
          restart--;
        if (restart <= epoch_first_cu)
          restart = picture_first[picture_of[u_monitor.dec_next / 2]];
        fall = time_in_cycle();
        rise = time_in_cycle();
        if (rise < fall) begin
          rise = fall;
          fall = 0.06;
        end
        core_reset(restart, random.chance(30), fall, rise);
      end
    end

    if (random.chance(50)) begin
      wait_decisions(u_monitor.dec_next + 2 + 2 * random.below(8));
      pause_service();
      wait_commit_acknowledged();
      $display("bus reset at CU %0d", u_monitor.dec_next / 2);
      registers.reset();
      first.push_back(registers.read(REG_LAMBDA));
      u_ahb.reset_bus(1 + random.below(4), first);
      check_registers(1'b0);
      resume_service();
    end
    wait_decisions(2 * cu_count);
  endtask

  task automatic test_smoke();
    power_on(1'b1);
    release_streams();
    wait_decisions(2 * cu_count);
  endtask

  // End of run
  task automatic end_run();
    $display("%0d decision beats checked, %0d mismatches, next CU %0d, streams at mvin %0d/%0d src %0d/%0d wfill %0d/%0d",
             u_monitor.checked, u_monitor.mismatches, u_monitor.dec_next / 2, u_mvin.next, u_mvin.count,
             u_src.next, u_src.count, u_wfill.next, u_wfill.count);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else
      $fatal(1, "BENCH FAIL: %0d failed checks in test %s", errors, test);
  endtask

  task automatic finish_run(input int minimum);
    repeat (400)
      @(posedge clk);
    if (u_mvin.next != u_mvin.count || u_src.next != u_src.count || u_wfill.next != u_wfill.count)
      fail("input beats left over after the last decision");
    if (u_monitor.checked < minimum)
      fail($sformatf("only %0d decision beats checked, at least %0d expected", u_monitor.checked, minimum));
    if (recommits > 0)
      $display("%0d commits made again after a bus reset", recommits);
    end_run();
  endtask

  always @(posedge clk) begin
    if (running && cycle - u_monitor.last_progress > PROGRESS_LIMIT) begin
      fail($sformatf("watchdog: no decision beat for %0d cycles, next CU %0d beat %0d", PROGRESS_LIMIT,
                     u_monitor.dec_next / 2, u_monitor.dec_next % 2));
      end_run();
    end
    if (running && cycle > cycle_limit) begin
      fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
      end_run();
    end
    if (errors > FAIL_PRINT_LIMIT)
      end_run();
  end

  initial begin
    read_options();
    run_clocks();
    load_case();
    cycle_limit = 4000 * cu_count + 100000;
    running = 1'b1;
    $display("test %s, case %s, seed %0d, clk %0.3f ns, LANES %0d, revision %0d", test, case_name, seed, clk_period,
             LANES, revision);
    case (test)
      "workload":   test_workload();
      "stalls":     test_stalls();
      "pictures":   test_pictures();
      "release":    test_release();
      "core_reset": test_core_reset();
      "ahb_reset":  test_ahb_reset();
      "regs":       test_registers();
      "edges":      test_edges();
      "mixed":      test_mixed();
      "smoke":      test_smoke();
      default: begin
        fail($sformatf("unknown test %s", test));
        end_run();
      end
    endcase
    finish_run(2 * (cu_count - epoch_first_cu) > 6 ? 2 * (cu_count - epoch_first_cu) : 6);
  end

endmodule
