// APB access target, core side

module saf_apb_target (
  input  logic        clk,
  input  logic        port_reset_n,
  input  logic        core_reset_n,
  input  logic        request,
  input  logic        request_write,
  input  logic [15:2] request_address,
  input  logic [31:0] request_write_data,
  input  logic [3:0]  request_strobes,
  output logic        acknowledge,
  output logic        busy,
  output logic        response_error,
  output logic [31:0] response_read_data,
  output logic        access_request,
  output logic        access_write,
  output logic [15:2] access_address,
  output logic [31:0] access_write_data,
  output logic [3:0]  access_strobes,
  input  logic        access_start,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_read_data
);

  typedef enum logic [1:0] {
    TARGET_IDLE,
    TARGET_PRESENT,
    TARGET_SERVE,
    TARGET_ANSWER
  } target_state_t;

  target_state_t state;
  target_state_t next_state;
  logic          request_synced;
  logic          discard;
  logic          capture;
  logic          answer;
  logic          answer_error;

  // Synchronize the request
  saf_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  // Step the handshake
  always_comb begin
    next_state = state;
    answer = 1'b0;
    answer_error = 1'b0;
    case (state)
      TARGET_IDLE: begin
        if (request_synced && port_reset_n) begin
          next_state = TARGET_PRESENT;
        end
      end
      TARGET_PRESENT: begin
        if (!port_reset_n) begin
          next_state = TARGET_IDLE;
        end else if (!core_reset_n) begin
          answer = 1'b1;
          answer_error = 1'b1;
        end else if (access_start) begin
          next_state = TARGET_SERVE;
        end
      end
      TARGET_SERVE: begin
        if (access_done) begin
          answer = 1'b1;
          answer_error = access_error;
        end else if (!core_reset_n) begin
          answer = 1'b1;
          answer_error = 1'b1;
        end
        if (answer && (discard || !port_reset_n)) begin
          answer = 1'b0;
          next_state = TARGET_IDLE;
        end
      end
      default: begin
        if (!request_synced || !port_reset_n) begin
          next_state = TARGET_IDLE;
        end
      end
    endcase
    if (answer) begin
      next_state = TARGET_ANSWER;
    end
  end

  // Let an access that has reached the core finish through presetn and drop
  // its answer, because its effect on the memory cannot be withdrawn.
  always_ff @(posedge clk) begin
    if (!port_reset_n && (state != TARGET_SERVE || !core_reset_n)) begin
      state <= TARGET_IDLE;
      acknowledge <= 1'b0;
      busy <= 1'b0;
      discard <= 1'b0;
    end else begin
      state <= next_state;
      acknowledge <= next_state == TARGET_ANSWER;
      busy <= next_state != TARGET_IDLE;
      if (next_state != TARGET_SERVE) begin
        discard <= 1'b0;
      end else if (!port_reset_n) begin
        discard <= 1'b1;
      end
    end
  end

  assign access_request = state == TARGET_PRESENT && port_reset_n && core_reset_n;

  // Capture the held command, a qualified crossing from pclk
  assign capture = state == TARGET_IDLE && next_state == TARGET_PRESENT;

  always_ff @(posedge clk) begin
    if (capture) begin
      access_write <= request_write;
      access_address <= request_address;
      access_write_data <= request_write_data;
      access_strobes <= request_strobes;
    end
  end

  // Hold the answer while acknowledge is high
  always_ff @(posedge clk) begin
    if (answer) begin
      response_error <= answer_error;
      response_read_data <= access_read_data;
    end
  end

endmodule
