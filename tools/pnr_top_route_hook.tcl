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

# Drop the risers' layer rule before a finished database is written. The
# rule is saved in the database, and there it made every later detailed
# route, a metal-only ECO's too, rework 25 to 42 riser and channel nets that
# the change did not touch, because about a fifth of the risers leave M6 and
# M7 at their pins.
proc release_route_rules {} {
  set_net_routing -reset [get_nets bcast_riser_*]
}
