# Scan capture at 40 MHz, group edges aligned

# Core clock
create_clock -name clk -period 25.0 [get_ports clk]
set_clock_uncertainty -setup 0.75 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test logic on
set_case_analysis 1 [get_ports test_mode]

# Scan enable low
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] touladi_test.sdc]
