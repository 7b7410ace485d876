// Reset synchronizer

module saf_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic synchronized_n;

  // Synchronize both edges
  saf_sync u_sync (
    .clk (clk),
    .d   (reset_in_n),
    .q   (synchronized_n)
  );

  // Bypass in test mode
  assign reset_out_n = test_mode ? reset_in_n : synchronized_n;

endmodule
