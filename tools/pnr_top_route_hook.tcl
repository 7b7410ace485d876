# Place-and-route hook, top routing stages

# Leave out the cures of nets that neighbours throw, which sign-off's timing
# does not count. With them, slew repair on global routes buffered every net
# into or over the tiles, 28,000 buffers.
set_signoff_parts -noise_cures 0

# Keep the broadcast risers on M6 and M7, over and beside the tile columns.
# Left free, the global router sent those of the outer pin slices down the
# channels between the columns on the lower layers, and they overflowed the
# channel corners where they turned towards their pins.
set_net_routing -layers M6-M7 [get_nets bcast_riser_*]
