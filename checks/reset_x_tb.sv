// Reset from unknown testbench

`timescale 1ns/1ps

module reset_x_tb;

  localparam int TILES = 16;
  localparam int SCAN_CHAINS = 68;
  localparam int CORE_RESET_CLK_CYCLES = 64;
  localparam int CORE_RESET_PCLK_CYCLES = 4;
  localparam int PORT_RESET_CLK_CYCLES = 16;
  localparam int PORT_RESET_PCLK_CYCLES = 4;
  localparam int IDLE_CYCLES_AFTER = 16;
  localparam int CLK_CYCLES_AFTER = 256;
  localparam int STALL_EVERY = 7;
  localparam int SLOTS = 16;
  localparam int REPORT_LIMIT = 20;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [639:0] lane_data = 'x;
  logic         lane_frame = 1'b0;
  logic         lane_valid = 1'b0;
  logic [55:0]  sum_data;
  logic         sum_frame;
  logic         sum_valid;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [TILES-1:0] tile_sum_frame;
  logic [TILES-1:0] tile_sum_valid;

  // Keep the APB port quiet and scan off
  // Data inputs stay unknown, so that any unknown they carry into control
  // logic shows at the outputs.
  saf_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .lane_data  (lane_data),
    .lane_frame (lane_frame),
    .lane_valid (lane_valid),
    .trig       (1'b0),
    .sum_data   (sum_data),
    .sum_frame  (sum_frame),
    .sum_valid  (sum_valid),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .paddr      (16'hxxxx),
    .pwdata     (32'hxxxxxxxx),
    .prdata     (prdata),
    .pstrb      (4'hx),
    .pprot      (3'hx),
    .pready     (pready),
    .pslverr    (pslverr),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ({SCAN_CHAINS{1'b0}}),
    .scan_out   (scan_out)
  );

  // Tile outputs as the top sees them
  `include "tile_probes.svh"

  // Clocks, pclk out of phase with clk
  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  int clk_edges = 0;
  int pclk_edges = 0;

  always @(posedge clk) clk_edges++;
  always @(posedge pclk) pclk_edges++;

  // Release each reset after its minimum length
  int core_release_edge = -1;

  initial begin
    wait (clk_edges >= PORT_RESET_CLK_CYCLES && pclk_edges >= PORT_RESET_PCLK_CYCLES);
    #0.25 presetn = 1'b1;
    $display("reset_x: presetn released after %0d clk and %0d pclk edges", clk_edges, pclk_edges);
  end

  initial begin
    wait (clk_edges >= CORE_RESET_CLK_CYCLES && pclk_edges >= CORE_RESET_PCLK_CYCLES);
    #0.25 rst_n = 1'b1;
    core_release_edge = clk_edges;
    $display("reset_x: rst_n released after %0d clk and %0d pclk edges", clk_edges, pclk_edges);
  end

  // Start traffic with stalls after an idle spell
  // A stalled cycle masks most control outputs, so the link must advance
  // before an unknown state can reach them.
  initial begin
    int valid_cycles;
    valid_cycles = 0;
    wait (core_release_edge >= 0);
    wait (clk_edges >= core_release_edge + IDLE_CYCLES_AFTER);
    $display("reset_x: traffic starts at clk edge %0d", clk_edges);
    forever begin
      @(posedge clk);
      #0.1;
      lane_valid = (clk_edges % STALL_EVERY) != 0;
      lane_frame = lane_valid && (valid_cycles % SLOTS == 0);
      if (lane_valid) begin
        valid_cycles++;
      end
    end
  end

  // Count unknown control outputs
  int unknowns = 0;
  int clk_checks = 0;
  int pclk_checks = 0;

  task automatic report(string name, logic value, string clock_name, int edge_count);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        $display("reset_x: UNKNOWN %s = %b at %0.1f ns, %s edge %0d", name, value, $realtime, clock_name, edge_count);
      end
    end
  endtask

  // Check the clk outputs mid-cycle once rst_n is released
  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      clk_checks++;
      report("sum_valid", sum_valid, "clk", clk_edges);
      report("sum_frame", sum_frame, "clk", clk_edges);
      for (int t = 0; t < TILES; t++) begin
        report($sformatf("tile %0d sum_valid", t), tile_sum_valid[t], "clk", clk_edges);
        report($sformatf("tile %0d sum_frame", t), tile_sum_frame[t], "clk", clk_edges);
      end
    end
  end

  // Check the pclk outputs mid-cycle once presetn is released
  always @(negedge pclk) begin
    if (presetn === 1'b1) begin
      pclk_checks++;
      report("pready", pready, "pclk", pclk_edges);
      report("pslverr", pslverr, "pclk", pclk_edges);
    end
  end

  // Run on after the release and give the verdict
  initial begin
    wait (core_release_edge >= 0);
    wait (clk_edges >= core_release_edge + CLK_CYCLES_AFTER);
    @(negedge clk);
    $display("reset_x: %0d clk and %0d pclk checks after release, %0d unknown", clk_checks, pclk_checks, unknowns);
    if (clk_checks == 0 || pclk_checks == 0) begin
      $display("reset_x: FAIL, no output was checked");
      $error("reset_x: nothing checked");
    end else if (unknowns > 0) begin
      $display("reset_x: FAIL, %0d unknown control outputs after reset", unknowns);
      $error("reset_x: unknown control outputs");
    end else begin
      $display("reset_x: PASS");
    end
    $finish;
  end

endmodule
