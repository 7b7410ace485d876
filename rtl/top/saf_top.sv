// Dinghy-SAF top

module saf_top
  import saf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [BCAST_BITS-1:0]         lane_data,
  input  logic                          lane_frame,
  input  logic                          lane_valid,
  input  logic                          trig,
  output logic [SUM_LANES*SUM_BITS-1:0] sum_data,
  output logic                          sum_frame,
  output logic                          sum_valid,
  input  logic                          pclk,
  input  logic                          presetn,
  input  logic                          psel,
  input  logic                          penable,
  input  logic                          pwrite,
  // Address bits 1 and 0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                   paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                   pwdata,
  output logic [31:0]                   prdata,
  input  logic [3:0]                    pstrb,
  // pprot is accepted and ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                    pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          pready,
  output logic                          pslverr,
  input  logic                          scan_en,
  input  logic                          test_mode,
  // The top's own chains are stitched in the layout, so their inputs have no load here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_CHAINS-1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_CHAINS-1:0]    scan_out
);

  localparam int TRUNK_BITS = BCAST_BITS / 2;
  localparam int OWN_CHAIN_LSB = TILES * TILE_SCAN_CHAINS;

  // resets
  logic                         core_reset_n;
  logic                         port_reset_n;
  logic                         port_reset_clk_n;
  logic                         core_reset_pclk_n;
  logic                         reset_stage_n;
  logic [TILES-1:0]             tile_reset_n;
  logic                         south_reset_n;
  logic                         north_reset_n;
  logic                         east_reset_n;

  // link
  logic [BCAST_BITS-1:0]        lane_q;
  logic [TILES-1:0]             tile_advance;
  logic                         valid_q;
  logic [TILES-1:0]             tile_frame;
  logic [TILES-1:0]             tile_swap;
  logic                         frame_start;
  logic                         swap_start;
  logic                         swap_armed;
  logic                         swap_accept;
  logic                         locked;
  logic                         frame_error;

  // tiles
  logic [BCAST_BITS-1:0]        bcast_out;
  logic [BCAST_BITS-1:0]        bcast_q;
  logic [TILES*SUM_BITS-1:0]    tile_sum_data;
  // Lane 0's tiles give the frame and valid flags of every lane
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILES-1:0]             tile_sum_frame;
  logic [TILES-1:0]             tile_sum_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SETTINGS_BITS-1:0]     cfg_data;
  logic [SLOT_BITS-1:0]         cfg_slot;
  logic [TILES-1:0]             cfg_write;

  // event memory
  logic [SRAMS-1:0]             sram_enable;
  logic                         sram_write;
  logic [SRAM_ADDR_BITS-1:0]    sram_address;
  logic                         row_capture;
  logic                         merge_load;
  logic [ROW_BITS-1:0]          row_data;
  logic [31:0]                  read_word;

  // APB crossing
  logic                         request;
  logic                         request_write;
  logic [15:2]                  request_address;
  logic [31:0]                  request_write_data;
  logic [3:0]                   request_strobes;
  logic                         acknowledge;
  logic                         busy;
  logic                         response_error;
  logic [31:0]                  response_read_data;
  logic                         access_request;
  logic                         access_write;
  logic [15:2]                  access_address;
  logic [31:0]                  access_write_data;
  logic [3:0]                   access_strobes;
  logic                         access_start;
  logic                         access_done;
  logic                         access_error;
  logic [31:0]                  access_read_data;

  // Synchronize the resets
  saf_reset_sync u_core_reset (
    .clk         (clk),
    .test_mode   (test_mode),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_n)
  );

  saf_reset_sync u_port_reset (
    .clk         (pclk),
    .test_mode   (test_mode),
    .reset_in_n  (presetn),
    .reset_out_n (port_reset_n)
  );

  saf_reset_sync u_port_reset_clk (
    .clk         (clk),
    .test_mode   (test_mode),
    .reset_in_n  (presetn),
    .reset_out_n (port_reset_clk_n)
  );

  saf_reset_sync u_core_reset_pclk (
    .clk         (pclk),
    .test_mode   (test_mode),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_pclk_n)
  );

  saf_reset_tree u_reset_tree (
    .clk           (clk),
    .reset_in_n    (core_reset_n),
    .reset_stage_n (reset_stage_n),
    .tile_reset_n  (tile_reset_n),
    .south_reset_n (south_reset_n),
    .north_reset_n (north_reset_n),
    .east_reset_n  (east_reset_n)
  );

  // Link input stage
  saf_link_input u_link (
    .clk           (clk),
    .reset_n       (south_reset_n),
    .reset_stage_n (reset_stage_n),
    .lane_data     (lane_data),
    .lane_frame    (lane_frame),
    .lane_valid    (lane_valid),
    .swap_accept   (swap_accept),
    .lane_q        (lane_q),
    .tile_advance  (tile_advance),
    .valid_q       (valid_q),
    .tile_frame    (tile_frame),
    .tile_swap     (tile_swap),
    .frame_start   (frame_start),
    .swap_start    (swap_start),
    .swap_armed    (swap_armed),
    .locked        (locked),
    .frame_error   (frame_error)
  );

  // Tiles
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    saf_tile u_tile (
      .clk        (clk),
      .rst_n      (tile_reset_n[t]),
      .advance    (tile_advance[t]),
      .lane_data  (lane_q[t*TILE_LANE_BITS +: TILE_LANE_BITS]),
      .lane_frame (tile_frame[t]),
      .swap       (tile_swap[t]),
      .bcast_out  (bcast_out[t*TILE_LANE_BITS +: TILE_LANE_BITS]),
      .bcast_in   (bcast_q),
      .cfg_data   (cfg_data),
      .cfg_slot   (cfg_slot),
      .cfg_write  (cfg_write[t]),
      .sum_data   (tile_sum_data[t*SUM_BITS +: SUM_BITS]),
      .sum_frame  (tile_sum_frame[t]),
      .sum_valid  (tile_sum_valid[t]),
      .scan_en    (scan_en),
      .scan_in    (scan_in[t*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
      .scan_out   (scan_out[t*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
    );
  end

  // Tie off the top's own chains
  assign scan_out[TOP_SCAN_CHAINS-1:OWN_CHAIN_LSB] = '0;

  // Broadcast trunks, lanes 0 to 31 south and 32 to 63 north
  saf_broadcast_trunk u_trunk_south (
    .clk       (clk),
    .advance   (valid_q),
    .scan_en   (scan_en),
    .trunk_in  (bcast_out[TRUNK_BITS-1:0]),
    .trunk_out (bcast_q[TRUNK_BITS-1:0])
  );

  saf_broadcast_trunk u_trunk_north (
    .clk       (clk),
    .advance   (valid_q),
    .scan_en   (scan_en),
    .trunk_in  (bcast_out[BCAST_BITS-1:TRUNK_BITS]),
    .trunk_out (bcast_q[BCAST_BITS-1:TRUNK_BITS])
  );

  // Sum output stage
  saf_sum_output u_sum (
    .clk             (clk),
    .reset_n         (north_reset_n),
    .advance         (valid_q),
    .scan_en         (scan_en),
    .frame_start     (frame_start),
    .tile_sum_data   (tile_sum_data),
    .first_sum_frame (tile_sum_frame[0]),
    .first_sum_valid (tile_sum_valid[SUMS_PER_FRAME-1:0]),
    .sum_data        (sum_data),
    .sum_frame       (sum_frame),
    .sum_valid       (sum_valid)
  );

  // Event sequencer
  saf_sequencer u_sequencer (
    .clk               (clk),
    .reset_n           (east_reset_n),
    .advance           (valid_q),
    .trig              (trig),
    .swap_accept       (swap_accept),
    .swap_armed        (swap_armed),
    .swap_start        (swap_start),
    .locked            (locked),
    .frame_error       (frame_error),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data[7:0]),
    .access_byte_strobe (access_strobes[0]),
    .access_start      (access_start),
    .access_done       (access_done),
    .access_error      (access_error),
    .access_read_data  (access_read_data),
    .sram_enable       (sram_enable),
    .sram_write        (sram_write),
    .sram_address      (sram_address),
    .row_capture       (row_capture),
    .merge_load        (merge_load),
    .row_data          (row_data),
    .read_word         (read_word),
    .cfg_data          (cfg_data),
    .cfg_slot          (cfg_slot),
    .cfg_write         (cfg_write)
  );

  // Event memory
  saf_event_memory u_memory (
    .clk           (clk),
    .scan_en       (scan_en),
    .sram_enable   (sram_enable),
    .sram_write    (sram_write),
    .sram_address  (sram_address),
    .row_capture   (row_capture),
    .merge_load    (merge_load),
    .word_index    (access_address[6:3]),
    .word_half     (access_address[2]),
    .merge_data    (access_write_data),
    .merge_strobes (access_strobes),
    .row_data      (row_data),
    .read_word     (read_word)
  );

  // APB port
  saf_apb_bridge u_bridge (
    .pclk               (pclk),
    .port_reset_n       (port_reset_n),
    .core_reset_n       (core_reset_pclk_n),
    .psel               (psel),
    .penable            (penable),
    .pwrite             (pwrite),
    .paddr              (paddr[15:2]),
    .pwdata             (pwdata),
    .pstrb              (pstrb),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .request_strobes    (request_strobes),
    .acknowledge        (acknowledge),
    .busy               (busy),
    .response_error     (response_error),
    .response_read_data (response_read_data)
  );

  saf_apb_target u_target (
    .clk                (clk),
    .port_reset_n       (port_reset_clk_n),
    .core_reset_n       (east_reset_n),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .request_strobes    (request_strobes),
    .acknowledge        (acknowledge),
    .busy               (busy),
    .response_error     (response_error),
    .response_read_data (response_read_data),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_strobes     (access_strobes),
    .access_start       (access_start),
    .access_done        (access_done),
    .access_error       (access_error),
    .access_read_data   (access_read_data)
  );

  // Invariants
  // They are held off by the reset pin, not by a synchronized copy, because
  // a copy can start deasserted in a run from a random state before the
  // reset has acted.
  frame_has_valid: assert property (@(posedge clk) disable iff (!rst_n) !sum_frame || sum_valid);
  settings_outside_swap: assert property (@(posedge clk) disable iff (!rst_n) cfg_write == '0 || !u_sequencer.swapping);
  one_settings_write: assert property (@(posedge clk) disable iff (!rst_n) (cfg_write & (cfg_write - 1'b1)) == '0);
  port_exclusive: assert property (@(posedge clk) disable iff (!rst_n) !u_sequencer.memory_start || (u_sequencer.port_state == u_sequencer.PORT_IDLE && !u_sequencer.loading));
  ready_when_idle: assert property (@(posedge clk) disable iff (!rst_n) !u_sequencer.ready || (!u_sequencer.loading && !u_sequencer.swapping && !u_sequencer.pending));

endmodule
