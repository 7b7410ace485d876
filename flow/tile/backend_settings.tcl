# Tile settings after placement

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# The tile's skew budget is 40 ps on derated arrivals, and the timer reads
# about twice the tree builder's own skew once routed
set clock_max_skew 15

# Flat timing across both levels reads hold 4 to 6 ps worse than the tile alone
set hold_margin 6
set setup_margin 0
set hold_buffer_percent 40

# scan re-order after the tree
# the extra distance, in um, that a shift hop may run to stay below one clock gate
set scan_gate_penalty 200

# routing
set global_route_adjustment 0.2

# finishing
set filler_cells {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
