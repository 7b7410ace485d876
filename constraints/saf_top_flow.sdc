# Top constraints for placement and repair

# Clocks
set clk_period 1000
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# Hold test_mode low, so that repair does not drive the reset bypass to every
# register at the mission clock. Leave scan_en free, so that repair also
# fixes hold on the shift paths.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] saf_top.sdc]
source [file join [file dirname [info script]] saf_top_scan.sdc]

# Keep 50 ps of every slew limit in hand. The sign-off's extraction read
# the slew at the end of long top nets up to 13% above the flow's: three
# hold buffers on bcast_out nets at 341 to 363 ps against their 320 ps
# (run release-3.0-record).
set_max_transition 270 [current_design]
