// Behavioural model of the fakeregfile_64x64 two-port macro
module fakeregfile_64x64 (
  input             rclk,
  input             wclk,
  input      [5:0]  raddr_in,
  input      [5:0]  waddr_in,
  input             ren_in,
  input             wen_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  output reg [63:0] rdata_out
);

  reg [63:0] memory [0:63];

  // Read port
  // A read of the word written at the same edge returns the old data.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

  // Write port, wmask_in bits select the bits written
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
