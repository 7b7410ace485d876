// Ingress interchangers

module saf_ingress
  import saf_pkg::*;
(
  input  logic                            clk,
  input  logic                            advance,
  input  logic                            test_enable,
  input  logic [TILE_LANE_BITS-1:0]       lane_data,
  input  logic [SLOT_BITS-1:0]            write_slot,
  input  logic                            write_bank,
  input  logic [TILE_LANES*SLOT_BITS-1:0] read_address_next,
  input  logic                            read_bank_next,
  output logic [TILE_LANE_BITS-1:0]       bcast_out
);

  logic                      address_clock;
  logic                      output_clock;
  logic [TILE_LANE_BITS-1:0] word [2][SLOTS];
  logic [SLOT_BITS-1:0]      read_address [TILE_LANES];
  logic                      read_bank;

  // Gate each word by bank and slot, across the four lanes
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar w = 0; w < SLOTS; w++) begin : g_word
      logic                      word_write;
      logic                      word_clock;
      logic [TILE_LANE_BITS-1:0] word_data;

      assign word_write = advance && (write_bank == 1'(b)) && (write_slot == SLOT_BITS'(w));

      saf_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_write),
        .test_enable (test_enable),
        .gated_clk   (word_clock)
      );

      always_ff @(posedge word_clock) begin
        word_data <= lane_data;
      end

      assign word[b][w] = word_data;
    end
  end

  // Gate the pipeline registers with advance
  saf_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (address_clock)
  );

  saf_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (output_clock)
  );

  // Register the read addresses a cycle before the read
  always_ff @(posedge address_clock) begin
    read_bank <= read_bank_next;
  end

  for (genvar i = 0; i < TILE_LANES; i++) begin : g_lane
    always_ff @(posedge address_clock) begin
      read_address[i] <= read_address_next[i*SLOT_BITS +: SLOT_BITS];
    end

    always_ff @(posedge output_clock) begin
      bcast_out[i*SAMPLE_BITS +: SAMPLE_BITS] <= word[read_bank][read_address[i]][i*SAMPLE_BITS +: SAMPLE_BITS];
    end
  end

endmodule
