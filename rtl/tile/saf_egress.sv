// Egress interchangers

module saf_egress
  import saf_pkg::*;
(
  input  logic                           clk,
  input  logic                           advance,
  input  logic                           test_enable,
  input  logic [SELECTS*SAMPLE_BITS-1:0] middle_data,
  input  logic [SLOT_BITS-1:0]           write_slot,
  input  logic                           write_bank,
  input  logic [SELECTS*SLOT_BITS-1:0]   read_address_next,
  input  logic [SELECTS-1:0]             member_next,
  input  logic                           read_bank_next,
  output logic [SELECTS*SAMPLE_BITS-1:0] egress_data
);

  localparam int WORD_BITS = SELECTS * SAMPLE_BITS;

  logic                 address_clock;
  logic                 output_clock;
  logic [WORD_BITS-1:0] word [2][SLOTS];
  logic [SLOT_BITS-1:0] read_address [SELECTS];
  logic [SELECTS-1:0]   member;
  logic                 read_bank;

  // Gate each word by bank and slot, across every select
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar w = 0; w < SLOTS; w++) begin : g_word
      logic                 word_write;
      logic                 word_clock;
      logic [WORD_BITS-1:0] word_data;

      assign word_write = advance && (write_bank == 1'(b)) && (write_slot == SLOT_BITS'(w));

      saf_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_write),
        .test_enable (test_enable),
        .gated_clk   (word_clock)
      );

      always_ff @(posedge word_clock) begin
        word_data <= middle_data;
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

  // Register addresses and member bits a cycle before the read
  always_ff @(posedge address_clock) begin
    read_bank <= read_bank_next;
    member <= member_next;
  end

  for (genvar s = 0; s < SELECTS; s++) begin : g_select
    always_ff @(posedge address_clock) begin
      read_address[s] <= read_address_next[s*SLOT_BITS +: SLOT_BITS];
    end

    // Force a non-member to zero
    always_ff @(posedge output_clock) begin
      if (member[s]) begin
        egress_data[s*SAMPLE_BITS +: SAMPLE_BITS] <= word[read_bank][read_address[s]][s*SAMPLE_BITS +: SAMPLE_BITS];
      end else begin
        egress_data[s*SAMPLE_BITS +: SAMPLE_BITS] <= '0;
      end
    end
  end

endmodule
