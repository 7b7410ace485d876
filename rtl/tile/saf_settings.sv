// Tile settings banks

module saf_settings
  import saf_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_enable,
  // With three selects the fields of select 3 have no load
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SETTINGS_BITS-1:0]          cfg_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [SLOT_BITS-1:0]              cfg_slot,
  input  logic                              cfg_write,
  input  logic                              shadow_bank,
  input  logic                              ingress_bank,
  input  logic [SLOT_BITS-1:0]              ingress_row,
  input  logic                              middle_bank,
  input  logic [SLOT_BITS-1:0]              middle_row,
  input  logic                              egress_bank,
  input  logic [SLOT_BITS-1:0]              egress_row,
  output logic [TILE_LANES*SLOT_BITS-1:0]   ingress_address,
  output logic [SELECTS*CODE_BITS-1:0]      select_code,
  output logic [SELECTS*SLOT_BITS-1:0]      egress_address,
  output logic [SELECTS-1:0]                member,
  output logic                              egress_bank_loaded
);

  localparam int INGRESS_FIELD_BITS = TILE_LANES * SLOT_BITS;
  localparam int CODE_FIELD_BITS = SELECTS * CODE_BITS;
  localparam int EGRESS_FIELD_BITS = SELECTS * SLOT_BITS;

  logic [INGRESS_FIELD_BITS-1:0] ingress_field [2][SLOTS];
  logic [CODE_FIELD_BITS-1:0]    code_field [2][SLOTS];
  logic [EGRESS_FIELD_BITS-1:0]  egress_field [2][SLOTS];
  logic [SELECTS-1:0]            member_field [2][SLOTS];
  logic [1:0]                    bank_loaded;

  // Gate each shadow row by its own write
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar r = 0; r < SLOTS; r++) begin : g_row
      logic                          row_write;
      logic                          row_clock;
      logic [INGRESS_FIELD_BITS-1:0] ingress_setting;
      logic [CODE_FIELD_BITS-1:0]    code_setting;
      logic [EGRESS_FIELD_BITS-1:0]  egress_setting;
      logic [SELECTS-1:0]            member_setting;

      assign row_write = cfg_write && (shadow_bank == 1'(b)) && (cfg_slot == SLOT_BITS'(r));

      saf_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (row_write),
        .test_enable (test_enable),
        .gated_clk   (row_clock)
      );

      always_ff @(posedge row_clock) begin
        ingress_setting <= cfg_data[INGRESS_ADDR_LSB +: INGRESS_FIELD_BITS];
        code_setting <= cfg_data[SELECT_CODE_LSB +: CODE_FIELD_BITS];
        egress_setting <= cfg_data[EGRESS_ADDR_LSB +: EGRESS_FIELD_BITS];
        member_setting <= cfg_data[MEMBER_LSB +: SELECTS];
      end

      assign ingress_field[b][r] = ingress_setting;
      assign code_field[b][r] = code_setting;
      assign egress_field[b][r] = egress_setting;
      assign member_field[b][r] = member_setting;
    end
  end

  // Mark a bank loaded by its row 15
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_loaded <= '0;
    end else if (cfg_write) begin
      bank_loaded[shadow_bank] <= (cfg_slot == 4'd15);
    end
  end

  // Read ports of the three stages
  assign ingress_address = ingress_field[ingress_bank][ingress_row];
  assign select_code = code_field[middle_bank][middle_row];
  assign egress_address = egress_field[egress_bank][egress_row];
  assign member = member_field[egress_bank][egress_row];
  assign egress_bank_loaded = bank_loaded[egress_bank];

endmodule
