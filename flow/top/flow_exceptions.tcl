# Top exceptions after the clock tree

# Drop the setup checks from scan_en during layout. The flow times scan_en on
# the 1 ns clk and counts its input delay from the built tree, so the paths
# into the pclk registers, whose crossing bound counts without latency, have
# about 250 ps to cross the die, and repair spent 10,000 buffers on them.
# Sign-off holds scan_en in mission and capture mode and times it on the
# 10 ns clock in shift mode. Its hold checks stay, for the shift paths.
set_false_path -setup -from [get_ports scan_en]
