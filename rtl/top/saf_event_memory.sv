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
  logic [SRAMS-1:0]          sram_clk;

  // Memories
  // Each macro is clocked only in the cycles in which it is enabled,
  // because its clock pin draws its full charge on every edge.
  for (genvar k = 0; k < SRAMS; k++) begin : g_sram
    saf_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (sram_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (sram_clk[k])
    );

    saf_sram u_sram (
      .clk        (sram_clk[k]),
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
  // Each byte is taken at a fixed position. A part-select at a variable base
  // reads back as a shift by a negative offset, which Verilator gets wrong in
  // the netlist that the mutant check builds.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      if (merge_strobes[b % 4] && word_half == 1'(b / 4)) begin
        merged_word[8*b +: 8] = merge_data[8*(b%4) +: 8];
      end else begin
        merged_word[8*b +: 8] = selected_word[8*b +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (merge_load) begin
      write_data <= merged_word;
    end
  end

  // Check the memory clocks
  // Outside shift, macro k sees exactly one clock edge in a cycle whose
  // enable is high and none in any other cycle.
`ifndef SYNTHESIS
  logic [SRAMS-1:0] enable_at_edge;
  logic             scan_at_edge;
  int unsigned      sram_edges [SRAMS];

  always @(posedge clk) begin
    enable_at_edge <= sram_enable;
    scan_at_edge <= scan_en;
  end

  for (genvar k = 0; k < SRAMS; k++) begin : g_clock_check
    initial sram_edges[k] = 0;

    always @(posedge sram_clk[k]) begin
      sram_edges[k] = sram_edges[k] + 1;
    end

    always @(negedge clk) begin
      sram_clock_when_enabled: assert (scan_at_edge !== 1'b0 || $isunknown(enable_at_edge[k]) || sram_edges[k] == 32'(enable_at_edge[k]))
        else $error("memory %0d: %0d clock edges in a cycle with enable %b", k, sram_edges[k], enable_at_edge[k]);
      sram_edges[k] = 0;
    end
  end
`endif

endmodule
