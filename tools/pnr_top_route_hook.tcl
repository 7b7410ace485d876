# Place-and-route hook, top routing stages

# Leave out the cures of nets that neighbours throw, which sign-off's timing
# does not count. With them, slew repair on global routes buffered every net
# into or over the tiles, 28,000 buffers.
set_signoff_parts -noise_cures 0
