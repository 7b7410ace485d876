// Routing fabric tile

module saf_tile
  import saf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        advance,
  input  logic [TILE_LANE_BITS-1:0]   lane_data,
  input  logic                        lane_frame,
  input  logic                        swap,
  output logic [TILE_LANE_BITS-1:0]   bcast_out,
  input  logic [BCAST_BITS-1:0]       bcast_in,
  input  logic [SETTINGS_BITS-1:0]    cfg_data,
  input  logic [SLOT_BITS-1:0]        cfg_slot,
  input  logic                        cfg_write,
  output logic [SUM_BITS-1:0]         sum_data,
  output logic                        sum_frame,
  output logic                        sum_valid,
  input  logic                        scan_en,
  // The chains are stitched in the layout, so scan_in has no load here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  logic [SLOT_BITS-1:0]             ingress_write_slot;
  logic                             ingress_write_bank;
  logic [SLOT_BITS-1:0]             ingress_read_row;
  logic                             ingress_data_bank;
  logic                             ingress_settings_bank;
  logic [SLOT_BITS-1:0]             middle_read_row;
  logic                             middle_settings_bank;
  logic [SLOT_BITS-1:0]             egress_write_slot;
  logic                             egress_write_bank;
  logic [SLOT_BITS-1:0]             egress_read_row;
  logic                             egress_data_bank;
  logic                             egress_settings_bank;
  logic                             shadow_bank;
  logic [SLOT_BITS-1:0]             adder_slot;
  logic [TILE_LANES*SLOT_BITS-1:0]  ingress_address;
  logic [SELECTS*CODE_BITS-1:0]     select_code;
  logic [SELECTS*SLOT_BITS-1:0]     egress_address;
  logic [SELECTS-1:0]               member;
  logic                             egress_bank_loaded;
  logic [SELECTS*SAMPLE_BITS-1:0]   middle_data;
  logic [SELECTS*SAMPLE_BITS-1:0]   egress_data;

  saf_tile_control u_control (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .advance               (advance),
    .lane_frame            (lane_frame),
    .swap                  (swap),
    .ingress_write_slot    (ingress_write_slot),
    .ingress_write_bank    (ingress_write_bank),
    .ingress_read_row      (ingress_read_row),
    .ingress_data_bank     (ingress_data_bank),
    .ingress_settings_bank (ingress_settings_bank),
    .middle_read_row       (middle_read_row),
    .middle_settings_bank  (middle_settings_bank),
    .egress_write_slot     (egress_write_slot),
    .egress_write_bank     (egress_write_bank),
    .egress_read_row       (egress_read_row),
    .egress_data_bank      (egress_data_bank),
    .egress_settings_bank  (egress_settings_bank),
    .shadow_bank           (shadow_bank),
    .adder_slot            (adder_slot)
  );

  saf_settings u_settings (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (scan_en),
    .cfg_data           (cfg_data),
    .cfg_slot           (cfg_slot),
    .cfg_write          (cfg_write),
    .shadow_bank        (shadow_bank),
    .ingress_bank       (ingress_settings_bank),
    .ingress_row        (ingress_read_row),
    .middle_bank        (middle_settings_bank),
    .middle_row         (middle_read_row),
    .egress_bank        (egress_settings_bank),
    .egress_row         (egress_read_row),
    .ingress_address    (ingress_address),
    .select_code        (select_code),
    .egress_address     (egress_address),
    .member             (member),
    .egress_bank_loaded (egress_bank_loaded)
  );

  saf_ingress u_ingress (
    .clk               (clk),
    .advance           (advance),
    .test_enable       (scan_en),
    .lane_data         (lane_data),
    .write_slot        (ingress_write_slot),
    .write_bank        (ingress_write_bank),
    .read_address_next (ingress_address),
    .read_bank_next    (ingress_data_bank),
    .bcast_out         (bcast_out)
  );

  saf_middle u_middle (
    .clk              (clk),
    .advance          (advance),
    .test_enable      (scan_en),
    .select_code_next (select_code),
    .bcast_in         (bcast_in),
    .middle_data      (middle_data)
  );

  saf_egress u_egress (
    .clk               (clk),
    .advance           (advance),
    .test_enable       (scan_en),
    .middle_data       (middle_data),
    .write_slot        (egress_write_slot),
    .write_bank        (egress_write_bank),
    .read_address_next (egress_address),
    .member_next       (member),
    .read_bank_next    (egress_data_bank),
    .egress_data       (egress_data)
  );

  saf_accumulator u_accumulator (
    .clk           (clk),
    .rst_n         (rst_n),
    .advance       (advance),
    .test_enable   (scan_en),
    .egress_data   (egress_data),
    .adder_slot    (adder_slot),
    .egress_loaded (egress_bank_loaded),
    .sum_data      (sum_data),
    .sum_frame     (sum_frame),
    .sum_valid     (sum_valid)
  );

  // Tie off the chains until stitching
  assign scan_out = '0;

endmodule
