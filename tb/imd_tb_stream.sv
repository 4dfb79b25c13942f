`timescale 1ns/1ps
// Valid/ready sender for one input stream of a case
module imd_tb_stream #(
  parameter string NAME  = "stream",
  parameter int    WIDTH = 64,
  parameter int    DEPTH = 4096
) (
  input  logic             clk,
  input  logic             clk_sample,
  input  logic             rst_n,
  input  logic             ready,
  output logic             valid,
  output logic [WIDTH-1:0] data
);
  import imd_tb_pkg::*;

  logic [WIDTH-1:0] beats [DEPTH];

  // Control, set by the test between clock edges
  int count = 0;
  int limit = 0;
  int gap_percent = 0;
  int gap_longest = 1;
  int restart_beat = 0;

  int next = 0;
  int gap_left = 0;
  logic             offer_valid = 1'b0;
  logic [WIDTH-1:0] offer_data = '0;
  imd_tb_random random = new(1);

  initial begin
    valid = 1'b0;
    data = '0;
  end

  task automatic load(input string path, input int expected_count);
    if (expected_count > DEPTH) begin
      fail($sformatf("%s: %0d beats do not fit the bench's %0d", NAME, expected_count, DEPTH));
      expected_count = DEPTH;
    end
    for (int index = 0; index < DEPTH; index++)
      beats[index] = '0;
    $readmemh(path, beats, 0, expected_count - 1);
    count = expected_count;
  endtask

  function automatic logic [WIDTH-1:0] filler();
    logic [WIDTH-1:0] word;
    for (int index = 0; index < WIDTH; index += 32)
      word[index +: 32] = random.next();
    return word;
  endfunction

  // Choose the next beat unless held back. Data while valid is low is
  // noise, so a receiver that takes data without valid is caught.
  function automatic void choose_offer();
    if (gap_left == 0 && next < limit && next < count) begin
      offer_valid = 1'b1;
      offer_data = beats[next];
    end else begin
      offer_valid = 1'b0;
      offer_data = filler();
    end
  endfunction

  function automatic void seed(input int unsigned value);
    random = new(value);
  endfunction

  // Handshakes are judged just before the clk edge, and the new beat is
  // driven at the edge.
  always @(posedge clk_sample) begin
    bit holding;
    holding = (valid === 1'b1);
    if (valid === 1'b1 && ready === 1'b1) begin
      next++;
      holding = 1'b0;
    end
    if (!holding) begin
      if (gap_left > 0)
        gap_left--;
      else if (gap_percent > 0 && random.chance(gap_percent))
        gap_left = 1 + random.below(gap_longest);
      choose_offer();
    end
  end

  always @(posedge clk) begin
    valid <= offer_valid;
    data <= offer_data;
  end

  // Core reset: the partner restarts from the chosen beat, and offers it at once
  always @(negedge rst_n) begin
    next = restart_beat;
    gap_left = 0;
    choose_offer();
    valid <= offer_valid;
    data <= offer_data;
  end

endmodule
