// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN = 64;

  logic clk = 0;
  logic hclk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  mataura_imd dut (
    .clk, .hclk,
    .rst_n(1'b1), .hresetn(1'b1),
    .scan_en(1'b1), .scan_in, .scan_out,
    .wfill_valid(1'b0), .wfill_data('0), .wfill_ready(),
    .src_valid(1'b0), .src_data('0), .src_ready(),
    .mvin_valid(1'b0), .mvin_data('0), .mvin_ready(),
    .dec_ready(1'b0), .dec_valid(), .dec_data(),
    .hsel(1'b0), .hready(1'b1), .htrans('0), .hwrite(1'b0), .hsize('0), .haddr('0), .hwdata('0),
    .hreadyout(), .hresp(), .hrdata()
  );

  // Shift clock on both clock ports
  always #5 begin
    clk = ~clk;
    hclk = ~hclk;
  end

  // 0011 repeating, with a walking one at a different place in each chain
  function automatic logic pattern_bit(int chain, int shift);
    if (shift >= 32 && shift < 32 + PATTERN / 2) return shift == 32 + 2 * chain;
    return shift[1];
  endfunction

  int length [CHAINS];
  string domain [CHAINS];
  int errors [CHAINS];
  string first_error [CHAINS];

  // Chain lengths from the stitch report
  task automatic read_chains();
    string path, line, clock;
    int file, chain, flops, found;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    found = 0;
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d %s %d", chain, clock, flops) == 3 && chain >= 0 && chain < CHAINS) begin
        length[chain] = flops;
        domain[chain] = clock;
        found++;
      end
    end
    $fclose(file);
    if (found != CHAINS) $fatal(1, "%s lists %0d chains, not %0d", path, found, CHAINS);
  endtask

  initial begin
    int longest, shifts, failed;
    read_chains();
    longest = 0;
    foreach (length[chain]) if (length[chain] > longest) longest = length[chain];
    shifts = longest + PATTERN;

    // Shift and compare
    // Every stage stores the inverse of SI on QN, so a chain of odd length
    // returns the pattern inverted. A chain is compared once it holds no X.
    for (int shift = 0; shift < shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern_bit(chain, shift);
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        logic expected;
        sent = shift - length[chain] + 1;
        if (sent < 0) continue;
        expected = pattern_bit(chain, sent) ^ length[chain][0];
        if (scan_out[chain] !== expected) begin
          if (errors[chain] == 0)
            first_error[chain] = $sformatf("shift %0d: %b, expected %b", shift, scan_out[chain], expected);
          errors[chain]++;
        end
      end
    end

    // Verdict
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("chain %2d  %s  %5d flops  pass", chain, domain[chain], length[chain]);
      end else begin
        $display("chain %2d  %s  %5d flops  FAIL  %0d bits wrong, first at %s", chain, domain[chain], length[chain],
                 errors[chain], first_error[chain]);
        failed++;
      end
    end
    if (failed != 0) $fatal(1, "SCAN FAIL  %0d of %0d chains", failed, CHAINS);
    $display("SCAN PASS  %0d chains, %0d shifts", CHAINS, shifts);
    $finish;
  end

endmodule
