// Reset synchronizer with a test-mode bypass.
module lpm_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // The pin is sampled like data because no library scan flop has an
  // asynchronous reset. Assertion therefore takes two clock edges.
  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
  end

  assign rst_n = stage2 | test_mode;

endmodule
