// Dinghy-SAF sizes and settings layout

package saf_pkg;

  // network size
  localparam int LANES = 64;
  localparam int TILES = 16;
  localparam int TILE_LANES = 4;
  localparam int SAMPLE_BITS = 10;
  localparam int SLOTS = 16;
  localparam int SLOT_BITS = 4;
  localparam int CODE_BITS = 6;
  localparam int BCAST_BITS = LANES * SAMPLE_BITS;
  localparam int TILE_LANE_BITS = TILE_LANES * SAMPLE_BITS;

  // Sizing parameter: middle-stage selects per tile, 3 or 4.
  localparam int SELECTS = 4;

  // sums
  localparam int SUM_BITS = 14;
  localparam int SUM_LANES = 4;
  localparam int SUMS_PER_FRAME = 4;

  // settings word of one tile and slot, laid out for four selects
  localparam int SETTINGS_BITS = 60;
  localparam int INGRESS_ADDR_LSB = 0;
  localparam int SELECT_CODE_LSB = 16;
  localparam int EGRESS_ADDR_LSB = 40;
  localparam int MEMBER_LSB = 56;

  // event memory
  localparam int EVENTS = 16;
  localparam int EVENT_BITS = 4;
  localparam int ROW_BITS = TILES * SETTINGS_BITS;
  localparam int SRAMS = 15;
  localparam int SRAM_ADDR_BITS = 8;
  localparam int SRAM_DATA_BITS = 64;
  localparam int ROW_WORDS = ROW_BITS / 32;

  // scan chains
  localparam int TILE_SCAN_CHAINS = 4;
  localparam int TOP_OWN_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = TILES * TILE_SCAN_CHAINS + TOP_OWN_SCAN_CHAINS;

endpackage
