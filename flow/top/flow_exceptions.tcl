# Top exceptions after the clock tree

# Drop the setup check from scan_en into the pclk registers during layout.
# The flow times scan_en on the 1 ns clk and counts its input delay from the
# built tree, while the crossing bound into pclk counts without latency, which
# leaves it about 250 ps to cross the die. Repair then spent 10,000 buffers on
# it. Sign-off holds scan_en in mission mode and times it at 10 ns in shift.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks pclk]
