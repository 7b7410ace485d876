# Top exceptions after the clock tree

# Bound the setup paths from scan_en by the 10 ns shift clock, on which the
# tester switches it. The flow times scan_en on the 1 ns clk and counts its
# input delay from the built tree, so the paths into the pclk registers,
# whose crossing bound counts without latency, would have about 250 ps to
# cross the die, and repair spent 10,000 buffers on them. Sign-off times
# scan_en on the 10 ns clock in shift mode. Its hold checks stay, for the
# shift paths.
set_max_delay 10000 -from [get_ports scan_en]
