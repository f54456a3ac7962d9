# Board and margins shared by every mode

# Board
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Static and asynchronous pins
# rst_n is asynchronous and only reaches synchronisers and the reset bypass of the test modes.
# One core period keeps the release at every synchroniser within a cycle of the others.
set_max_delay 8.68 -ignore_clock_latency -from [get_ports rst_n]

# Reset pin, no hold
set_false_path -hold -from [get_ports rst_n]

# The host samples the status pins and irq as levels, with no clock of ours, so only their delay is bounded.
set_max_delay 20.0 -ignore_clock_latency -to [get_ports {stat_carrier_lock stat_timing_lock stat_data_ready irq}]

# Status pins, no hold
set_false_path -hold -to [get_ports {stat_carrier_lock stat_timing_lock stat_data_ready irq}]
