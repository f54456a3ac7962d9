# touladi: the specification's limits for the one level (pad ring, core and ten SRAMs, flat)
kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the planned 31,000 standard cells
cells = 62000

[limits]
# 24 mV (2% of 1.2 V) per rail at 1.25 times the workload's power; static drop scales with current
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"

[decks]
density = true

# Core clock: 115.2 MHz in function, 40 MHz from the same pad in scan shift and capture
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

# Forwarded ADC clock, 3.072 MHz
[[timing.clock]]
name = "adc_clk"
modes = ["func"]
period_ns = 325.5
uncertainty_ns = [0.05, 0.26]

# SPI clock, 20 MHz
[[timing.clock]]
name = "spi_sck"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = ["adc_data*", "adc_frame"]
modes = ["func"]
input_ns = [0.0, 130.0]

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 20.0]

# Launched on the falling edge of spi_sck
[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift", "capture"]
output_ns = [0.0, 8.75]

# Board load on every output
[[timing.port]]
name = "*"
load_ff = 10000

# One three-axis output set every 4,500 core cycles
[[goal]]
figure = "bench_engine_cycles"
max = 4500

# Outline fixed at RTL freeze: the die that 52% utilization of the free area gives the
# frozen netlist, 2,780 um square
[[goal]]
figure = "die_area_um2"
max = 7728400
