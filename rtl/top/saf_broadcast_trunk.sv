// Broadcast trunk register

module saf_broadcast_trunk
  import saf_pkg::*;
#(
  localparam int TRUNK_BITS = BCAST_BITS / 2
) (
  input  logic                  clk,
  input  logic                  advance,
  input  logic                  scan_en,
  input  logic [TRUNK_BITS-1:0] trunk_in,
  output logic [TRUNK_BITS-1:0] trunk_out
);

  logic gated_clk;

  saf_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    trunk_out <= trunk_in;
  end

endmodule
