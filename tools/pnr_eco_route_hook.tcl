# Place-and-route hook, metal-only ECO routing

# Leave out the cures of nets that neighbours throw, as the released top did
set_signoff_parts -noise_cures 0

# The finished top holds no layer rule, so the detailed router routes the
# change's nets and leaves the released wires as they are
