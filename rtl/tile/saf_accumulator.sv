// Adder tree and sum register

module saf_accumulator
  import saf_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           advance,
  input  logic                           test_enable,
  input  logic [SELECTS*SAMPLE_BITS-1:0] egress_data,
  input  logic [SLOT_BITS-1:0]           adder_slot,
  input  logic                           egress_loaded,
  output logic [SUM_BITS-1:0]            sum_data,
  output logic                           sum_frame,
  output logic                           sum_valid
);

  localparam int ADDER_BITS = SAMPLE_BITS + 2;

  logic                         adder_clock;
  logic                         partial_clock;
  logic                         sum_clock;
  logic                         sum_load;
  logic signed [ADDER_BITS-1:0] select_total;
  logic signed [ADDER_BITS-1:0] adder_data;
  logic signed [SUM_BITS-1:0]   partial_data;
  logic                         read_loaded;
  logic                         output_loaded;
  logic                         adder_loaded;

  // Add the selects
  always_comb begin
    select_total = '0;
    for (int s = 0; s < SELECTS; s++) begin
      select_total = select_total + ADDER_BITS'($signed(egress_data[s*SAMPLE_BITS +: SAMPLE_BITS]));
    end
  end

  // Register the select total
  saf_clock_gate u_adder_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (adder_clock)
  );

  always_ff @(posedge adder_clock) begin
    adder_data <= select_total;
  end

  // Accumulate slots 0 to 2 of each sum
  saf_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    if (adder_slot[1:0] == 2'd0) begin
      partial_data <= SUM_BITS'(adder_data);
    end else begin
      partial_data <= partial_data + SUM_BITS'(adder_data);
    end
  end

  // Load the sum with slot 3 and hold it for four cycles
  assign sum_load = advance && (adder_slot[1:0] == 2'd3);

  saf_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_load),
    .test_enable (test_enable),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum_data <= partial_data + SUM_BITS'(adder_data);
  end

  // Carry the loaded flag beside the data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_loaded <= 1'b0;
      output_loaded <= 1'b0;
      adder_loaded <= 1'b0;
      sum_valid <= 1'b0;
      sum_frame <= 1'b0;
    end else if (advance) begin
      read_loaded <= egress_loaded;
      output_loaded <= read_loaded;
      adder_loaded <= output_loaded;
      if (adder_slot[1:0] == 2'd3) begin
        sum_valid <= adder_loaded;
        sum_frame <= (adder_slot == 4'd3);
      end
    end
  end

endmodule
