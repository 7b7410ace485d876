# Top flow settings

# floorplan
set aspect_ratio 1.5
set column_channel 12.0
set row_channel 8.0
set south_margin 40.0
set north_margin 30.0
set core_margin 1.08
set apb_width 5.0
set sram_gap 9.0
set macro_x_grid 0.192
set macro_y_grid 0.048
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_R
set macro_row_halo 1.08

# pins
set edge_layer_vertical M5
set edge_layer_horizontal M4

# power grid
set supply_pin_layer M9
set bump_spacing_array 25.0
set bump_spacing_sram 17.5
set bump_pad 16.0
set supply_voltage 0.7
set tile_power 0.020
set sram_power 0.003
set ir_drop_limit 2.7

# placement
set place_density 0.6
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* SDFL*}
set slvt_cells */*_ASAP7_75t_SL
# Delay cells, which only hold repair may use. One stands in for a chain of
# two to four small buffers.
set hold_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}
set lane_delay_cell HB4xp67_ASAP7_75t_R
set south_margin_cells {u_link.* u_link/* u_trunk_south.* u_trunk_south/*}
set north_margin_cells {u_sum.* u_sum/* u_trunk_north.* u_trunk_north/*}
set repeater_master BUFx12f_ASAP7_75t_L
set estimate_layers {M4 M7}
set slew_margin 40

# spare cells
# The kit has no two-input multiplexer, so AO22x1 and a spare inverter on
# its select stand in for one. Each cluster shares one tie-low cell.
# Clusters keep off every macro by the row halo and the 12 rows in which
# placement stacks the broadcast repeaters and trunk registers along the
# tile array (4.32 um in all).
set spare_clusters 20
set spare_cells {inv INVx2_ASAP7_75t_L 2 buf BUFx2_ASAP7_75t_L 2 nand2 NAND2x1_ASAP7_75t_L 2 nor2 NOR2x1_ASAP7_75t_L 2 aoi22 AOI22x1_ASAP7_75t_L 1 oai22 OAI22x1_ASAP7_75t_L 1 ao22 AO22x1_ASAP7_75t_L 1 flop SDFHx1_ASAP7_75t_L 1}
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_cluster_rows 2
set spare_clearance [expr {$macro_row_halo + 12 * 0.27}]

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7

# scan
set scan_enable_port scan_en
set scan_chains {clk {64 65 66} pclk {67}}
set scan_gate_penalty 20
# Chain ends within this distance of their ports, in um, since the ports are
# timed at 1 GHz in mission mode
set scan_end_distance 50
# A chain that ends on a synchronizer's first stage fails the crossing
# check, so these flops are held back and placed inside a chain
set scan_held_pattern *first_stage*
