// Reset synchronizer

module saf_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic synchronized_n;
  logic test_mode_n;

  // Synchronize both edges
  saf_sync u_sync (
    .clk (clk),
    .d   (reset_in_n),
    .q   (synchronized_n)
  );

  // Bypass in test mode
  // The bypass is built from kit cells because synthesis maps a plain select
  // with a consensus term, which lets the raw reset reach the logic in
  // mission mode past the synchronizer.
  INVx1_ASAP7_75t_L u_test_mode_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (reset_in_n),
    .B1 (test_mode_n),
    .B2 (synchronized_n),
    .Y  (reset_out_n)
  );

endmodule
