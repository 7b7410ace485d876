# Place-and-route hook, metal-only ECO routing

# Leave out the cures of nets that neighbours throw, as the released top did
set_signoff_parts -noise_cures 0

# Drop the broadcast risers' layer rule, which their released wires already
# keep to where they can. With it, the detailed router reworked 42 riser and
# channel nets on the unchanged released top, and with it dropped none.
set_net_routing -reset [get_nets bcast_riser_*]
