# Top constraints, scan shift

# Clocks
set clk_period 10000
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# Leave scan_en free, so that its switches between shift and capture are timed
# at the test clock along with the shift paths

# Hold test_mode high: the reset synchronizers are bypassed during test
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] saf_top.sdc]
source [file join [file dirname [info script]] saf_top_scan.sdc]
