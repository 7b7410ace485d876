// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int REPORT_LIMIT = 5;

  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  always #(PERIOD_NS / 2) shift_clock = ~shift_clock;

  // Give each chain its own known pattern
  // The bits are hashed from the chain and the bit index, so that no short
  // period can hide a chain that is a few flops too long or too short.
  function automatic logic pattern(int chain, int index);
    int unsigned value;
    value = index * 32'h9E3779B1 ^ (chain + 1) * 32'h85EBCA77;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    value = value ^ (value >> 12);
    return value[7];
  endfunction

  int longest = 0;
  int mismatches [CHAINS];
  int compared [CHAINS];
  int failed = 0;

  initial begin
    for (int n = 0; n < CHAINS; n++) begin
      mismatches[n] = 0;
      compared[n] = 0;
      if (TRACED[n] && LENGTH[n] > longest) begin
        longest = LENGTH[n];
      end
    end
    $display("scan_shift: %0d chains, longest %0d flops, %0d bits each", CHAINS, longest, PATTERN_BITS);

    // Compare before each rising edge, then drive the next bit
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      if (cycle > 0) begin
        @(negedge shift_clock);
      end
      for (int n = 0; n < CHAINS; n++) begin
        if (TRACED[n] && cycle >= LENGTH[n] && cycle < LENGTH[n] + PATTERN_BITS) begin
          compared[n]++;
          if (scan_out[n] !== (pattern(n, cycle - LENGTH[n]) ^ INVERT[n])) begin
            mismatches[n]++;
            if (mismatches[n] <= REPORT_LIMIT) begin
              $display("scan_shift: chain %0d bit %0d: scan_out %b, expected %b", n, cycle - LENGTH[n],
                scan_out[n], pattern(n, cycle - LENGTH[n]) ^ INVERT[n]);
            end
          end
        end
        scan_in[n] = pattern(n, cycle);
      end
      if (cycle > 0 && cycle % 256 == 0) begin
        $display("scan_shift: %0d cycles shifted", cycle);
      end
    end

    // Give each chain's verdict
    for (int n = 0; n < CHAINS; n++) begin
      if (TRACED[n]) begin
        if (mismatches[n] > 0 || compared[n] != PATTERN_BITS) begin
          failed++;
        end
        $display("scan_shift: chain %0d %0d of %0d bits wrong, %s", n, mismatches[n], compared[n],
          mismatches[n] == 0 && compared[n] == PATTERN_BITS ? "pass" : "FAIL");
      end
    end
    if (failed > 0) begin
      $display("scan_shift: FAIL, %0d chains shift wrongly", failed);
      $error("scan_shift: chains shift wrongly");
    end else begin
      $display("scan_shift: PASS");
    end
    $finish;
  end

endmodule
