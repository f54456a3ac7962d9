# Scan shift at 40 MHz, group edges staggered

# Core clock
create_clock -name clk -period 25.0 [get_ports clk]
set_clock_uncertainty -setup 0.75 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test logic on
set_case_analysis 1 [get_ports test_mode]

# Scan enable high
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] touladi_test.sdc]

# Functional capture pins
# With scan_en high every flop loads SCD, so its D pin is not captured. Timed against a later group's
# edge it would show hold misses of up to 18 ns that cannot occur. The scan shift simulation proves
# that every flop takes its scan input.
set scan_flops [get_cells -hierarchical -filter "ref_name == sg13g2_sdfrbpq_1"]
set_false_path -to [get_pins -of_objects $scan_flops -filter "name == D"]

# The clock gates pass the clock while SCE is high, whatever their enable says, so GATE is not captured.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set_false_path -to [get_pins -of_objects $clock_gates -filter "name == GATE"]
