// Tile slot counters and bank pointers

module saf_tile_control
  import saf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 advance,
  input  logic                 lane_frame,
  input  logic                 swap,
  output logic [SLOT_BITS-1:0] ingress_write_slot,
  output logic                 ingress_write_bank,
  output logic [SLOT_BITS-1:0] ingress_read_row,
  output logic                 ingress_data_bank,
  output logic                 ingress_settings_bank,
  output logic [SLOT_BITS-1:0] middle_read_row,
  output logic                 middle_settings_bank,
  output logic [SLOT_BITS-1:0] egress_write_slot,
  output logic                 egress_write_bank,
  output logic [SLOT_BITS-1:0] egress_read_row,
  output logic                 egress_data_bank,
  output logic                 egress_settings_bank,
  output logic                 shadow_bank,
  output logic [SLOT_BITS-1:0] adder_slot
);

  logic [SLOT_BITS-1:0] ingress_next_slot;
  logic                 ingress_swap_pending;
  logic                 middle_swap_pending;
  logic                 egress_write_swap_pending;
  logic                 egress_swap_pending;
  logic                 egress_arm;
  logic                 ingress_flip;
  logic                 middle_flip;
  logic                 egress_flip;

  // Restart the ingress count on a frame start
  assign ingress_write_slot = lane_frame ? '0 : ingress_next_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_next_slot <= '0;
    end else if (advance) begin
      ingress_next_slot <= ingress_write_slot + 1'b1;
    end
  end

  // Follow the ingress count in every later stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_read_row <= '0;
      middle_read_row <= '0;
      egress_write_slot <= '0;
      egress_read_row <= '0;
      adder_slot <= '0;
    end else if (advance) begin
      ingress_read_row <= ingress_write_slot + 4'd2;
      middle_read_row <= ingress_read_row - 1'b1;
      egress_write_slot <= middle_read_row - 1'b1;
      egress_read_row <= egress_write_slot + 4'd2;
      adder_slot <= egress_read_row - 4'd2;
    end
  end

  // Flip interchanger write banks after slot 15
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_write_bank <= 1'b0;
      egress_write_bank <= 1'b0;
    end else if (advance) begin
      if (ingress_write_slot == 4'd15) begin
        ingress_write_bank <= !ingress_write_bank;
      end
      if (egress_write_slot == 4'd15) begin
        egress_write_bank <= !egress_write_bank;
      end
    end
  end

  // Read the bank that the previous sixteen slots filled
  assign ingress_data_bank = ingress_write_bank ^ (ingress_read_row != '0);
  assign egress_data_bank = egress_write_bank ^ (egress_read_row != '0);

  // Flip each settings pointer one cycle before its row 0 is read
  assign ingress_flip = ingress_swap_pending && (ingress_read_row == 4'd15);
  assign middle_flip = middle_swap_pending && (middle_read_row == 4'd15);
  assign egress_arm = egress_write_swap_pending && (egress_write_slot == '0);
  assign egress_flip = egress_swap_pending && (egress_read_row == 4'd15);

  // Ingress stage of the swap marker
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_swap_pending <= 1'b0;
      ingress_settings_bank <= 1'b0;
    end else if (advance) begin
      if (lane_frame && swap) begin
        ingress_swap_pending <= 1'b1;
      end else if (ingress_flip) begin
        ingress_swap_pending <= 1'b0;
      end
      if (ingress_flip) begin
        ingress_settings_bank <= !ingress_settings_bank;
      end
    end
  end

  // Middle stage of the swap marker
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      middle_swap_pending <= 1'b0;
      middle_settings_bank <= 1'b0;
    end else if (advance) begin
      if (ingress_flip) begin
        middle_swap_pending <= 1'b1;
      end else if (middle_flip) begin
        middle_swap_pending <= 1'b0;
      end
      if (middle_flip) begin
        middle_settings_bank <= !middle_settings_bank;
      end
    end
  end

  // Egress stage of the swap marker
  // The egress row count passes row 15 once before the frame's first egress
  // write, so the marker waits for egress write slot 0 before it arms the flip.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_write_swap_pending <= 1'b0;
      egress_swap_pending <= 1'b0;
      egress_settings_bank <= 1'b0;
    end else if (advance) begin
      if (middle_flip) begin
        egress_write_swap_pending <= 1'b1;
      end else if (egress_arm) begin
        egress_write_swap_pending <= 1'b0;
      end
      if (egress_arm) begin
        egress_swap_pending <= 1'b1;
      end else if (egress_flip) begin
        egress_swap_pending <= 1'b0;
      end
      if (egress_flip) begin
        egress_settings_bank <= !egress_settings_bank;
      end
    end
  end

  // Write settings into the bank the egress stage does not use
  assign shadow_bank = !egress_settings_bank;

endmodule
