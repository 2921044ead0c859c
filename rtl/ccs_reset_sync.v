// Reset synchronizer
module ccs_reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire reset,
  output wire reset_n
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Take the raw reset in test so scan shift controls every flop
  // Written as an AND-OR rather than a select: a select maps with a consensus term through which the raw reset
  // still reaches the core in functional mode.
  assign reset_n = stage2 | (test_mode & rst_n);
  assign reset = ~reset_n;

endmodule
