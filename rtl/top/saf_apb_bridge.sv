// APB4 bridge, pclk side

module saf_apb_bridge (
  input  logic        pclk,
  input  logic        port_reset_n,
  input  logic        core_reset_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:2] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        request,
  output logic        request_write,
  output logic [15:2] request_address,
  output logic [31:0] request_write_data,
  output logic [3:0]  request_strobes,
  input  logic        acknowledge,
  input  logic        busy,
  input  logic        response_error,
  input  logic [31:0] response_read_data
);

  logic acknowledge_synced;
  logic busy_synced;
  logic issue;
  logic refuse;
  logic complete;
  logic ready_q;

  // Synchronize the answer
  saf_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  saf_sync u_busy_sync (
    .clk (pclk),
    .d   (busy),
    .q   (busy_synced)
  );

  // Raise a request only while the core side is idle
  assign issue = psel && penable && !request && !ready_q && !acknowledge_synced && !busy_synced && core_reset_n;
  assign complete = request && acknowledge_synced;

  // Refuse a new transfer while the core is in reset. One already waiting
  // gets its answer from the core side, which rst_n does not reset, so a
  // write that has reached the memory is never reported as failed.
  assign refuse = psel && penable && !request && !ready_q && !core_reset_n;

  always_ff @(posedge pclk) begin
    if (!port_reset_n) begin
      request <= 1'b0;
      ready_q <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      ready_q <= complete || refuse;
      if (issue) begin
        request <= 1'b1;
      end else if (refuse) begin
        request <= 1'b0;
        pslverr <= 1'b1;
      end else if (complete) begin
        request <= 1'b0;
        pslverr <= response_error;
      end
    end
  end

  // Hold pready low from the cycle the synchronized reset arrives
  assign pready = ready_q && port_reset_n;

  // Hold the command for the core side
  always_ff @(posedge pclk) begin
    if (issue) begin
      request_write <= pwrite;
      request_address <= paddr;
      request_write_data <= pwdata;
      request_strobes <= pstrb;
    end
  end

  // Take the answer, a qualified crossing from clk
  always_ff @(posedge pclk) begin
    if (complete) begin
      prdata <= response_read_data;
    end
  end

endmodule
