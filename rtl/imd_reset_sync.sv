// Core reset synchronizer
//
// Assertion reaches the core at once, and release comes two clk edges after
// rst_n rises. These two flops are the only ones with an asynchronous reset,
// and they stay outside the scan chains.
module imd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic core_rst_n
);

  logic stage1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1     <= 1'b0;
      core_rst_n <= 1'b0;
    end else begin
      stage1     <= 1'b1;
      core_rst_n <= stage1;
    end
  end

endmodule
