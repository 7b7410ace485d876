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

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6

# scan
set scan_chain_count 4
