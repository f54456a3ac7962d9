# Layout settings by stage

# Kit
set site CoreSite
set io_site sg13g2_ioSite
set io_corner_site pad_corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set scan_flop sg13g2_sdfrbpq_1
# The SPI frame flop is clocked by spi_cs_n and always loads 1. In a chain its
# neighbours would tie its clock to the core clock in functional timing, so it
# stays a plain flop.
set scan_excluded {u_core.u_clocks.frame_open*}
set signal_layers Metal1-Metal5

# Floorplan
set target_utilization 0.52
set utilization_growth 0.08
set macro_halo 10.0
set comb_channel 150.0
set pad_ring_depth 360.0
set pad_limited_die 2400.0
# Outline fixed at RTL freeze: 544 rows of core and a 2,780 um die, which 52% of the free area
# gave the frozen netlist
set fixed_core_rows 544
set fixed_die_side 2780.0
set io_offset 140.0
set pad_depth 180.0
set bond_pad bondpad_70x70
set bond_pad_size 70.0
set track_pitch_x 0.48
set track_pitch_y 0.42
set rail_width 0.44

# Pads by side, listed west to east on the north and south sides and south to north on the east and west sides
set pads_west {
    adc_clk adc_frame adc_data_0 adc_data_1 vss_w1 vdd_w1 adc_data_2 adc_data_3 adc_data_4 adc_data_5
    adc_data_6 adc_data_7 adc_data_8 adc_data_9 adc_data_10 adc_data_11 vss_w0 vdd_w0
    adc_data_12 adc_data_13 adc_data_14 adc_data_15
}
set pads_south {
    spi_sck spi_cs_n spi_mosi spi_miso vdd_s0 vss_s0 iovdd_s0 iovss_s0 strap_mains60 strap_fsk
    stat_carrier_lock iovdd_s1 iovss_s1 vdd_s1 vss_s1 stat_timing_lock stat_data_ready irq rst_n
}
set pads_north {
    vdd_n0 vss_n0 scan_in_5 scan_in_4 scan_in_3 scan_in_2 scan_in_1 scan_in_0 scan_en test_mode clk
    iovdd_n0 iovss_n0
}
set pads_east {
    scan_out_0 scan_out_1 scan_out_2 vdd_e0 vss_e0 scan_out_3 scan_out_4 scan_out_5 iovdd_e0 iovss_e0
}
# Only these may face the empty quarter
set notch_pads {iovdd_n0 iovss_n0 iovdd_e0 iovss_e0}

# Power grid
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set metal5_strap_width 1.84
set metal5_strap_pitch 37.8
set metal5_strap_offset 5.0
set ring_width 8.0
set ring_spacing 5.0
set ring_offset 2.0

# Placement
set place_density 0.60
set place_seed 42

# Scan
set scan_chains 6
set chains_per_group 2
set chain_balance 0.05

# Clock tree
set clock_cluster_size 8
set clock_max_skew 0.15
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_cell sg13g2_buf_16
set setup_margin 1.5
set area_per_period 20
set hold_margin 0.08
set sram_hold_margin 0.1
set hold_uncertainty 0.05
set hold_setup_margin 0.3

# Routing
set metal2_adjustment 0.65
set metal3_adjustment 0.5
set upper_adjustment 0.15
set antenna_margin 30
set route_iterations 64
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO on the routed database
# The sign-off's extraction read setup within 0.05 ns and hold within 0.02 ns of the router's on r5.
set eco_setup_margin 0.15
set eco_hold_margin 0.06
set eco_capacitance_share 0.12
# Loads are held 45% under their limits, since at 35% a 1.56 mm scan tail net of the ECO 4
# layout (n4) read 312 fF against 300 in the sign-off
set eco_load_margin 45
