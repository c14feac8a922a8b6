// Two-flop reset synchronizer; assertion and release both follow the clock.
module sync_reset (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,   // bypass: the pin drives the reset directly
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
  end

  assign rst_n = test_mode ? rst_pin_n : stage2;

endmodule
