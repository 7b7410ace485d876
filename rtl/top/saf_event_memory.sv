// Event memory

module saf_event_memory
  import saf_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic [SRAMS-1:0]          sram_enable,
  input  logic                      sram_write,
  input  logic [SRAM_ADDR_BITS-1:0] sram_address,
  input  logic                      row_capture,
  input  logic                      merge_load,
  input  logic [3:0]                word_index,
  input  logic                      word_half,
  input  logic [31:0]               merge_data,
  input  logic [3:0]                merge_strobes,
  output logic [ROW_BITS-1:0]       row_data,
  output logic [31:0]               read_word
);

  logic [ROW_BITS-1:0]       read_data;
  logic [SRAM_DATA_BITS-1:0] write_data;
  logic [SRAM_DATA_BITS-1:0] selected_word;
  logic [SRAM_DATA_BITS-1:0] merged_word;
  logic                      row_clk;

  // Memories
  for (genvar k = 0; k < SRAMS; k++) begin : g_sram
    saf_sram u_sram (
      .clk        (clk),
      .enable     (sram_enable[k]),
      .write      (sram_write),
      .address    (sram_address),
      .write_data (write_data),
      .read_data  (read_data[k*SRAM_DATA_BITS +: SRAM_DATA_BITS])
    );
  end

  // Register the row read
  // Capture all fifteen words on every read. An APB access enables one
  // memory, and the stale words beside it are never used.
  saf_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_capture),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= read_data;
  end

  // Select the addressed word
  always_comb begin
    selected_word = '0;
    for (int k = 0; k < SRAMS; k++) begin
      if (word_index == 4'(k)) begin
        selected_word = row_data[k*SRAM_DATA_BITS +: SRAM_DATA_BITS];
      end
    end
  end

  assign read_word = word_half ? selected_word[63:32] : selected_word[31:0];

  // Merge the write under its strobes
  always_comb begin
    merged_word = selected_word;
    for (int b = 0; b < 4; b++) begin
      if (merge_strobes[b]) begin
        merged_word[{word_half, 5'(8 * b)} +: 8] = merge_data[8*b +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (merge_load) begin
      write_data <= merged_word;
    end
  end

endmodule
