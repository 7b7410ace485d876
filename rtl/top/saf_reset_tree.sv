// Core reset distribution

module saf_reset_tree
  import saf_pkg::*;
(
  input  logic             clk,
  input  logic             reset_in_n,
  output logic             reset_stage_n,
  output logic [TILES-1:0] tile_reset_n,
  output logic             south_reset_n,
  output logic             north_reset_n,
  output logic             east_reset_n
);

  // First stage, also forces valid_q
  always_ff @(posedge clk) begin
    reset_stage_n <= reset_in_n;
  end

  // Copy per tile and per margin
  // Keep these copies apart in synthesis, because each one drives a far
  // corner of the array.
  always_ff @(posedge clk) begin
    tile_reset_n <= {TILES{reset_stage_n}};
    south_reset_n <= reset_stage_n;
    north_reset_n <= reset_stage_n;
    east_reset_n <= reset_stage_n;
  end

endmodule
