# Top constraints, scan capture

# Clocks
set clk_period 10000
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# Hold scan_en low: the capture pulse clocks the functional paths at the 100 MHz test clock
set_case_analysis 0 [get_ports scan_en]

# Hold test_mode high: the reset synchronizers are bypassed during test
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] saf_top.sdc]
source [file join [file dirname [info script]] saf_top_scan.sdc]
