# Pins of the tester, shared by scan shift and capture at 40 MHz

source [file join [file dirname [info script]] touladi_common.sdc]

# Scan ports
set_input_delay -clock clk -max 10.0 [get_ports {scan_in[*]}]
set_input_delay -clock clk -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock clk -max 8.75 [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]

# Functional pins under test
# The tester sets the ADC, SPI and strap pins while the clock is stopped ahead of a capture, and
# strobes MISO after it. Only their wires are bounded, and hold has no meaning for them.
set tester_inputs [get_ports {adc_data[*] adc_frame spi_mosi spi_cs_n strap_mains60 strap_fsk}]
set_max_delay 20.0 -ignore_clock_latency -from $tester_inputs

# Tester inputs, no hold
set_false_path -hold -from $tester_inputs

# MISO under test, same reason
set_max_delay 20.0 -ignore_clock_latency -to [get_ports spi_miso]

# MISO under test, no hold
set_false_path -hold -to [get_ports spi_miso]
