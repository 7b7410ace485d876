// Link input stage

module saf_link_input
  import saf_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  reset_stage_n,
  input  logic [BCAST_BITS-1:0] lane_data,
  input  logic                  lane_frame,
  input  logic                  lane_valid,
  input  logic                  swap_accept,
  output logic [BCAST_BITS-1:0] lane_q,
  output logic [TILES-1:0]      tile_advance,
  output logic                  valid_q,
  output logic [TILES-1:0]      tile_frame,
  output logic [TILES-1:0]      tile_swap,
  output logic                  frame_start,
  output logic                  swap_start,
  output logic                  swap_armed,
  output logic                  locked,
  output logic                  frame_error
);

  logic [SLOT_BITS-1:0] slot_count;
  logic                 slot_zero;
  logic                 frame_mismatch;

  // Classify the cycle at the pins
  assign slot_zero = lane_valid && (locked ? slot_count == '0 : lane_frame);
  assign frame_mismatch = lane_valid && locked && (lane_frame != (slot_count == '0));

  // Capture lanes
  always_ff @(posedge clk) begin
    lane_q <= lane_data;
  end

  // Register valid, forced high during reset
  // The copies share one input and must stay apart in synthesis, so that
  // each tile's gates are driven from nearby.
  always_ff @(posedge clk) begin
    tile_advance <= {TILES{lane_valid || !reset_stage_n}};
    valid_q <= lane_valid || !reset_stage_n;
  end

  // Lock and count slots
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      locked <= 1'b0;
      slot_count <= '0;
    end else if (slot_zero) begin
      locked <= 1'b1;
      slot_count <= SLOT_BITS'(1);
    end else if (lane_valid && locked) begin
      slot_count <= slot_count + 1'b1;
    end
  end

  // Report frame errors
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_error <= 1'b0;
    end else begin
      frame_error <= frame_mismatch;
    end
  end

  // Arm a swap for the next slot 0
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      swap_armed <= 1'b0;
    end else if (swap_accept) begin
      swap_armed <= 1'b1;
    end else if (slot_zero) begin
      swap_armed <= 1'b0;
    end
  end

  // Mark slot 0 and the swap for every tile
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_frame <= '0;
      tile_swap <= '0;
      frame_start <= 1'b0;
      swap_start <= 1'b0;
    end else begin
      tile_frame <= {TILES{slot_zero}};
      tile_swap <= {TILES{slot_zero && swap_armed}};
      frame_start <= slot_zero;
      swap_start <= slot_zero && swap_armed;
    end
  end

endmodule
