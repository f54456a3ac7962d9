# Functional mode at 115.2 MHz

# Core clock
create_clock -name clk -period 8.68 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ADC clock
create_clock -name adc_clk -period 325.5 [get_ports adc_clk]
set_clock_uncertainty -setup 0.26 [get_clocks adc_clk]
set_clock_uncertainty -hold 0.05 [get_clocks adc_clk]

# SPI clock
create_clock -name spi_sck -period 50.0 [get_ports spi_sck]
set_clock_uncertainty -setup 0.26 [get_clocks spi_sck]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sck]

# SPI frame clock
# The frame flop is clocked by spi_cs_n falling, through the frame clock mux. That edge comes half an SCK
# period ahead of the first SCK rise, so the frame reset release is timed as recovery against SCK.
create_clock -name spi_frame -period 50.0 -waveform {25.0 50.0} [get_pins u_core.u_clocks.u_mux_frame_clock.u_cell/X]
set_clock_uncertainty -setup 0.26 [get_clocks spi_frame]
set_clock_uncertainty -hold 0.05 [get_clocks spi_frame]

# Test logic off
set_case_analysis 0 [get_ports test_mode]

# Scan enable low
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] touladi_common.sdc]

# Straps
# The straps only give the reset values of two control bits and never move while the chip runs.
# The bound keeps their wires short, and hold has no meaning for a pin that does not move.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {strap_mains60 strap_fsk}]

# Straps, no hold
set_false_path -hold -from [get_ports {strap_mains60 strap_fsk}]

# ADC bus
# Port delays count from the clock's edge at the pad, as the board sees it.
set adc_inputs [get_ports {adc_data[*] adc_frame}]
set_input_delay -clock adc_clk -max 130.0 $adc_inputs
set_input_delay -clock adc_clk -min 0.0 $adc_inputs

# SPI
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -max 20.0 $spi_inputs
set_input_delay -clock spi_sck -min 0.0 $spi_inputs

# MISO is launched by the falling edge and the host samples it on the next rising edge, so the
# output delay counts back from the rising edge and the path has half a period.
set_output_delay -clock spi_sck -max 10.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# ADC FIFO crossing
# The FIFO pointers cross in Gray code through two-flop synchronisers, and a word is read only
# after its pointer has crossed. One core period bounds the skew between pointer bits.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks clk]

# Read pointer back to the ADC side
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks adc_clk]

# No hold across the FIFO, ADC to core
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks clk]

# No hold across the FIFO, core to ADC
set_false_path -hold -from [get_clocks clk] -to [get_clocks adc_clk]

# SPI handshake crossing
# Address, flag and data are held until their request toggle has passed a two-flop synchroniser,
# and read data holds until the acknowledge toggle has passed back, so one core period is enough.
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk]

# Read data and acknowledge back to the SPI side
set_max_delay 8.68 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sck]

# No hold across the handshake, SPI to core
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]

# No hold across the handshake, core to SPI
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]

# Scan inputs
# Outside the test modes the scan inputs only reach SCD pins, which scan_en turns away, and they have
# no budget in this mode. The bound keeps those paths finite. It is 25 ns because group 2's inputs
# pass 33 delay cells of about 0.63 ns at the slow corner before their bypass mux.
set_max_delay 25.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]

# Scan inputs, no hold
set_false_path -hold -from [get_ports {scan_in[*]}]

# Scan outputs
# Outside the test modes the scan outputs show the tail flops, which nothing outside samples.
set_max_delay 20.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]

# Scan outputs, no hold
set_false_path -hold -to [get_ports {scan_out[*]}]
