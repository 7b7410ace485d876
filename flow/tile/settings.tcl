# Tile flow settings

# floorplan
set core_utilization 0.56
set aspect_ratio 1.5
set core_margin 0.54
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_R

# pins
set long_edge_layer M5
set short_edge_layer M4
set long_edge_inset 1.2

# power grid
set supply_pin_layer M6

# placement
set place_density 0.65
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# Delay cells, which only hold repair may use. One stands in for a chain of
# two to four small buffers.
set hold_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}
# One delay cell behind the buffer of each of these input ports, by pattern
set port_delay_cells {lane_data* HB2xp67_ASAP7_75t_R cfg_* HB1xp67_ASAP7_75t_R}

# spare cells
# The kit has no two-input multiplexer, so AO22x1 and a spare inverter on
# its select stand in for one. Each cluster shares one tie-low cell.
set spare_clusters 10
set spare_cells {inv INVx2_ASAP7_75t_L 2 buf BUFx2_ASAP7_75t_L 2 nand2 NAND2x1_ASAP7_75t_L 2 nor2 NOR2x1_ASAP7_75t_L 2 aoi22 AOI22x1_ASAP7_75t_L 1 oai22 OAI22x1_ASAP7_75t_L 1 ao22 AO22x1_ASAP7_75t_L 1 flop SDFHx1_ASAP7_75t_L 1}
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_cluster_rows 2
set spare_clearance 0.0

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6

# scan
set scan_chain_count 4
