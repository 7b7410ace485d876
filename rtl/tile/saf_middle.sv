// Middle-stage selects

module saf_middle
  import saf_pkg::*;
(
  input  logic                           clk,
  input  logic                           advance,
  input  logic                           test_enable,
  input  logic [SELECTS*CODE_BITS-1:0]   select_code_next,
  input  logic [BCAST_BITS-1:0]          bcast_in,
  output logic [SELECTS*SAMPLE_BITS-1:0] middle_data
);

  logic                   code_clock;
  logic                   middle_clock;
  logic [CODE_BITS-1:0]   select_code [SELECTS];
  logic [SAMPLE_BITS-1:0] bcast_lane [LANES];

  // Split the broadcast into lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign bcast_lane[l] = bcast_in[l*SAMPLE_BITS +: SAMPLE_BITS];
  end

  // Gate the pipeline registers with advance
  saf_clock_gate u_code_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (code_clock)
  );

  saf_clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (middle_clock)
  );

  // Load the codes one cycle ahead so the select alone feeds the middle register
  for (genvar s = 0; s < SELECTS; s++) begin : g_select
    always_ff @(posedge code_clock) begin
      select_code[s] <= select_code_next[s*CODE_BITS +: CODE_BITS];
    end

    always_ff @(posedge middle_clock) begin
      middle_data[s*SAMPLE_BITS +: SAMPLE_BITS] <= bcast_lane[select_code[s]];
    end
  end

endmodule
