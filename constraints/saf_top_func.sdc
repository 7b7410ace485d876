# Top constraints, mission mode

# Clocks
set clk_period 1000
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

# Hold the test inputs low, as the chip does in mission mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] saf_top.sdc]
source [file join [file dirname [info script]] saf_top_scan.sdc]
