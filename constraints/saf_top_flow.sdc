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
