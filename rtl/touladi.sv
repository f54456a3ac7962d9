// Pad ring and core
module touladi (
  input  logic [15:0] adc_data,
  input  logic        adc_frame,
  input  logic        adc_clk,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        strap_mains60,
  input  logic        strap_fsk,
  output logic        stat_carrier_lock,
  output logic        stat_timing_lock,
  output logic        stat_data_ready,
  output logic        irq,
  input  logic        rst_n,
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  // Core side of the signal pads
  logic [15:0] adc_data_core;
  logic        adc_frame_core;
  logic        adc_clk_core;
  logic        spi_sck_core;
  logic        spi_cs_n_core;
  logic        spi_mosi_core;
  logic        spi_miso_core;
  logic        strap_mains60_core;
  logic        strap_fsk_core;
  logic        stat_carrier_lock_core;
  logic        stat_timing_lock_core;
  logic        stat_data_ready_core;
  logic        irq_core;
  logic        rst_n_core;
  logic        clk_core;
  logic        test_mode_core;
  logic        scan_en_core;
  logic [5:0]  scan_in_core;
  logic [5:0]  scan_out_core;

  // West side
  (* keep *)
  sg13g2_IOPadIn u_pad_adc_data_0 (
    .pad (adc_data[0]),
    .p2c (adc_data_core[0])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_adc_data_1 (
    .pad (adc_data[1]),
    .p2c (adc_data_core[1])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_adc_data_2 (
    .pad (adc_data[2]),
    .p2c (adc_data_core[2])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_adc_data_3 (
    .pad (adc_data[3]),
    .p2c (adc_data_core[3])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_adc_data_4 (
    .pad (adc_data[4]),
    .p2c (adc_data_core[4])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_adc_data_5 (
    .pad (adc_data[5]),
    .p2c (adc_data_core[5])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_adc_data_6 (
    .pad (adc_data[6]),
    .p2c (adc_data_core[6])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_adc_data_7 (
    .pad (adc_data[7]),
    .p2c (adc_data_core[7])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_adc_data_8 (
    .pad (adc_data[8]),
    .p2c (adc_data_core[8])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_adc_data_9 (
    .pad (adc_data[9]),
    .p2c (adc_data_core[9])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_adc_data_10 (
    .pad (adc_data[10]),
    .p2c (adc_data_core[10])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_adc_data_11 (
    .pad (adc_data[11]),
    .p2c (adc_data_core[11])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_adc_data_12 (
    .pad (adc_data[12]),
    .p2c (adc_data_core[12])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_adc_data_13 (
    .pad (adc_data[13]),
    .p2c (adc_data_core[13])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_adc_data_14 (
    .pad (adc_data[14]),
    .p2c (adc_data_core[14])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_adc_data_15 (
    .pad (adc_data[15]),
    .p2c (adc_data_core[15])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_adc_frame (
    .pad (adc_frame),
    .p2c (adc_frame_core)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_adc_clk (
    .pad (adc_clk),
    .p2c (adc_clk_core)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_w0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_w1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_w0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_w1 ();

  // South side
  (* keep *)
  sg13g2_IOPadIn u_pad_spi_sck (
    .pad (spi_sck),
    .p2c (spi_sck_core)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_core)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_core)
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (spi_miso_core)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_strap_mains60 (
    .pad (strap_mains60),
    .p2c (strap_mains60_core)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_strap_fsk (
    .pad (strap_fsk),
    .p2c (strap_fsk_core)
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_stat_carrier_lock (
    .pad (stat_carrier_lock),
    .c2p (stat_carrier_lock_core)
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_stat_timing_lock (
    .pad (stat_timing_lock),
    .c2p (stat_timing_lock_core)
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_stat_data_ready (
    .pad (stat_data_ready),
    .c2p (stat_data_ready_core)
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_irq (
    .pad (irq),
    .c2p (irq_core)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_core)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_s0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_s1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_s0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_s1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_s1 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_s0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_s1 ();

  // North side
  (* keep *)
  sg13g2_IOPadIn u_pad_clk (
    .pad (clk),
    .p2c (clk_core)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_core)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_core)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in_0 (
    .pad (scan_in[0]),
    .p2c (scan_in_core[0])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in_1 (
    .pad (scan_in[1]),
    .p2c (scan_in_core[1])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in_2 (
    .pad (scan_in[2]),
    .p2c (scan_in_core[2])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in_3 (
    .pad (scan_in[3]),
    .p2c (scan_in_core[3])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in_4 (
    .pad (scan_in[4]),
    .p2c (scan_in_core[4])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in_5 (
    .pad (scan_in[5]),
    .p2c (scan_in_core[5])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_n0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_n0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_n0 ();

  // East side
  (* keep *)
  sg13g2_IOPadOut16mA u_pad_scan_out_0 (
    .pad (scan_out[0]),
    .c2p (scan_out_core[0])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_scan_out_1 (
    .pad (scan_out[1]),
    .c2p (scan_out_core[1])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_scan_out_2 (
    .pad (scan_out[2]),
    .c2p (scan_out_core[2])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_scan_out_3 (
    .pad (scan_out[3]),
    .c2p (scan_out_core[3])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_scan_out_4 (
    .pad (scan_out[4]),
    .c2p (scan_out_core[4])
  );

  (* keep *)
  sg13g2_IOPadOut16mA u_pad_scan_out_5 (
    .pad (scan_out[5]),
    .c2p (scan_out_core[5])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_e0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_e0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_e0 ();

  // Core
  touladi_core u_core (
    .adc_data          (adc_data_core),
    .adc_frame         (adc_frame_core),
    .adc_clk           (adc_clk_core),
    .spi_sck           (spi_sck_core),
    .spi_cs_n          (spi_cs_n_core),
    .spi_mosi          (spi_mosi_core),
    .spi_miso          (spi_miso_core),
    .strap_mains60     (strap_mains60_core),
    .strap_fsk         (strap_fsk_core),
    .stat_carrier_lock (stat_carrier_lock_core),
    .stat_timing_lock  (stat_timing_lock_core),
    .stat_data_ready   (stat_data_ready_core),
    .irq               (irq_core),
    .rst_n             (rst_n_core),
    .clk               (clk_core),
    .test_mode         (test_mode_core),
    .scan_en           (scan_en_core),
    .scan_in           (scan_in_core),
    .scan_out          (scan_out_core)
  );

endmodule
