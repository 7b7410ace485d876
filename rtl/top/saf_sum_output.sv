// Sum output stage

module saf_sum_output
  import saf_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          advance,
  input  logic                          scan_en,
  input  logic                          frame_start,
  input  logic [TILES*SUM_BITS-1:0]     tile_sum_data,
  input  logic                          first_sum_frame,
  input  logic [SUMS_PER_FRAME-1:0]     first_sum_valid,
  output logic [SUM_LANES*SUM_BITS-1:0] sum_data,
  output logic                          sum_frame,
  output logic                          sum_valid
);

  logic [SUMS_PER_FRAME-1:0]     phase;
  logic [SUM_LANES*SUM_BITS-1:0] selected;
  logic                          selected_valid;
  logic                          gated_clk;

  // Step the tile phase, one-hot
  // Restart it after each slot 0, so that phase 0 falls in the first cycle
  // in which the tiles hold a new sum.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= SUMS_PER_FRAME'(1);
    end else if (advance) begin
      if (frame_start) begin
        phase <= SUMS_PER_FRAME'(1);
      end else begin
        phase <= {phase[SUMS_PER_FRAME-2:0], phase[SUMS_PER_FRAME-1]};
      end
    end
  end

  // Select tile 4k+p on lane k
  for (genvar k = 0; k < SUM_LANES; k++) begin : g_lane
    logic [SUM_BITS-1:0] term [SUMS_PER_FRAME];

    for (genvar p = 0; p < SUMS_PER_FRAME; p++) begin : g_phase
      assign term[p] = {SUM_BITS{phase[p]}} & tile_sum_data[(SUMS_PER_FRAME*k+p)*SUM_BITS +: SUM_BITS];
    end

    assign selected[k*SUM_BITS +: SUM_BITS] = term[0] | term[1] | term[2] | term[3];
  end

  // Take validity from lane 0
  assign selected_valid = |(phase & first_sum_valid);

  saf_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    sum_data <= selected;
  end

  // Flag only cycles after an advancing edge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
      sum_frame <= 1'b0;
    end else begin
      sum_valid <= advance && selected_valid;
      sum_frame <= advance && phase[0] && first_sum_valid[0] && first_sum_frame;
    end
  end

endmodule
