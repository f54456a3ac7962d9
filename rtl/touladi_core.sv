// Core logic of touladi: clocks and resets, data path, host side.
// Units are wired per output set in the order ADC capture, CIC, channel
// filter, comb canceller, mixer, image low-pass, MRC, Costas and Gardner loops,
// decision and symbol buffer. Each unit runs on the clock of its scan group.
module touladi_core
  import touladi_pkg::*;
(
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

  // Clocks and resets
  logic [2:0]  clk_group;
  logic        adc_clock;
  logic        spi_clock;
  logic        spi_clock_inverted;
  logic        core_rst_n;
  logic        adc_rst_n;
  logic        dsp_rst_n;
  logic        spi_frame_rst_n;
  logic [5:0]  scan_in_timed;

  // Configuration
  logic        dsp_reset;
  logic        fsk;
  logic        mains60;
  logic        comb_bypass;
  logic [23:0] carrier_step;
  logic [15:0] symbol_step;
  logic [15:0] loop_gains;
  logic [15:0] comb_cfg;
  logic [15:0] lock_cfg;

  // ADC path
  logic        fifo_write;
  logic [17:0] fifo_write_word;
  logic        framing_error_toggle;
  logic        fifo_empty;
  logic [17:0] fifo_word;
  logic        fifo_pop;
  logic [2:0]  sample_valid;
  logic [15:0] sample;
  logic        sample_last;

  // Per-set data path
  logic [2:0]  cic_valid;
  logic [15:0] cic_x;
  logic [15:0] cic_y;
  logic [15:0] cic_z;
  logic        channel_valid;
  logic [15:0] channel_x;
  logic [15:0] channel_y;
  logic [15:0] channel_z;
  logic [2:0]  comb_valid;
  logic [15:0] comb_x;
  logic [15:0] comb_y;
  logic [15:0] comb_z;
  logic [15:0] mains_step_x;
  logic [15:0] mains_step_y;
  logic [15:0] mains_step_z;
  logic [2:0]  comb_clearing;
  logic        mix_valid;
  logic [15:0] mix_xi;
  logic [15:0] mix_xq;
  logic [15:0] mix_yi;
  logic [15:0] mix_yq;
  logic [15:0] mix_zi;
  logic [15:0] mix_zq;
  logic        lowpass_valid;
  logic [15:0] lowpass_xi;
  logic [15:0] lowpass_xq;
  logic [15:0] lowpass_yi;
  logic [15:0] lowpass_yq;
  logic [15:0] lowpass_zi;
  logic [15:0] lowpass_zq;
  logic [15:0] engine_span;
  logic [2:0]  history_read;
  logic [4:0]  history_group;
  logic [ENGINE_SLICES-1:0][15:0] history_x;
  logic [ENGINE_SLICES-1:0][15:0] history_y;
  logic [ENGINE_SLICES-1:0][15:0] history_z;
  logic [2:0]  lowpass_read;
  logic [2:0]  lowpass_stream;
  logic [2:0]  lowpass_group;
  logic [ENGINE_SLICES-1:0][15:0] lowpass_x;
  logic [ENGINE_SLICES-1:0][15:0] lowpass_y;
  logic [ENGINE_SLICES-1:0][15:0] lowpass_z;
  logic        combined_valid;
  logic [15:0] combined_i;
  logic [15:0] combined_q;
  logic        mrc_clearing;
  logic [23:0] carrier_adjust;
  logic        carrier_lock;
  logic [15:0] carrier_offset;
  logic        symbol_valid;
  logic [15:0] symbol_i;
  logic [15:0] symbol_q;
  logic        timing_lock;
  logic        word_valid;
  logic [15:0] word;
  logic        clearing;

  // Host side
  logic        pop;
  logic [15:0] pop_data;
  logic [9:0]  count;
  logic        overflow;
  logic        request;
  logic [6:0]  request_address;
  logic        request_read;
  logic [15:0] request_data;
  logic [15:0] read_data;
  logic        acknowledge;

  // Clocks, resets and scan-in timing
  clock_reset u_clocks (
    .clk                (clk),
    .adc_clk            (adc_clk),
    .spi_sck            (spi_sck),
    .spi_cs_n           (spi_cs_n),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .dsp_reset          (dsp_reset),
    .scan_in            (scan_in),
    .clk_group          (clk_group),
    .adc_clock          (adc_clock),
    .spi_clock          (spi_clock),
    .spi_clock_inverted (spi_clock_inverted),
    .core_rst_n         (core_rst_n),
    .adc_rst_n          (adc_rst_n),
    .dsp_rst_n          (dsp_rst_n),
    .spi_frame_rst_n    (spi_frame_rst_n),
    .scan_in_timed      (scan_in_timed)
  );

  // The chains are stitched in the layout, which drives these outputs.
  assign scan_out = 6'b0;

  // ADC capture and crossing
  adc_capture u_adc (
    .clk                  (adc_clock),
    .rst_n                (adc_rst_n),
    .adc_data             (adc_data),
    .adc_frame            (adc_frame),
    .fifo_write           (fifo_write),
    .fifo_write_word      (fifo_write_word),
    .framing_error_toggle (framing_error_toggle)
  );

  async_fifo u_fifo (
    .write_clock     (adc_clock),
    .write_rst_n     (adc_rst_n),
    .fifo_write      (fifo_write),
    .fifo_write_word (fifo_write_word),
    .clk             (clk_group[0]),
    .rst_n           (core_rst_n),
    .fifo_pop        (fifo_pop),
    .fifo_empty      (fifo_empty),
    .fifo_word       (fifo_word)
  );

  sample_router u_router (
    .clk          (clk_group[0]),
    .rst_n        (dsp_rst_n),
    .fifo_empty   (fifo_empty),
    .fifo_word    (fifo_word),
    .fifo_pop     (fifo_pop),
    .sample_valid (sample_valid),
    .sample       (sample),
    .sample_last  (sample_last)
  );

  // Decimation
  cic_decimator u_cic_x (
    .clk          (clk_group[0]),
    .rst_n        (dsp_rst_n),
    .scan_en      (scan_en),
    .sample_valid (sample_valid[0]),
    .sample       (sample),
    .sample_last  (sample_last),
    .cic_valid    (cic_valid[0]),
    .cic_sample   (cic_x)
  );

  cic_decimator u_cic_y (
    .clk          (clk_group[1]),
    .rst_n        (dsp_rst_n),
    .scan_en      (scan_en),
    .sample_valid (sample_valid[1]),
    .sample       (sample),
    .sample_last  (sample_last),
    .cic_valid    (cic_valid[1]),
    .cic_sample   (cic_y)
  );

  cic_decimator u_cic_z (
    .clk          (clk_group[2]),
    .rst_n        (dsp_rst_n),
    .scan_en      (scan_en),
    .sample_valid (sample_valid[2]),
    .sample       (sample),
    .sample_last  (sample_last),
    .cic_valid    (cic_valid[2]),
    .cic_sample   (cic_z)
  );

  // Sample histories and filter engine
  filter_history u_history_x (
    .clk          (clk_group[0]),
    .rst_n        (dsp_rst_n),
    .scan_en      (scan_en),
    .sample_valid (cic_valid[0]),
    .sample       (cic_x),
    .tap_read     (history_read[0]),
    .tap_group    (history_group),
    .tap_data     (history_x)
  );

  filter_history u_history_y (
    .clk          (clk_group[1]),
    .rst_n        (dsp_rst_n),
    .scan_en      (scan_en),
    .sample_valid (cic_valid[1]),
    .sample       (cic_y),
    .tap_read     (history_read[1]),
    .tap_group    (history_group),
    .tap_data     (history_y)
  );

  filter_history u_history_z (
    .clk          (clk_group[2]),
    .rst_n        (dsp_rst_n),
    .scan_en      (scan_en),
    .sample_valid (cic_valid[2]),
    .sample       (cic_z),
    .tap_read     (history_read[2]),
    .tap_group    (history_group),
    .tap_data     (history_z)
  );

  lowpass_history u_lowpass_x (
    .clk        (clk_group[0]),
    .rst_n      (dsp_rst_n),
    .scan_en    (scan_en),
    .mix_valid  (mix_valid),
    .mix_i      (mix_xi),
    .mix_q      (mix_xq),
    .tap_read   (lowpass_read[0]),
    .tap_stream (lowpass_stream[0]),
    .tap_group  (lowpass_group),
    .tap_data   (lowpass_x)
  );

  lowpass_history u_lowpass_y (
    .clk        (clk_group[1]),
    .rst_n      (dsp_rst_n),
    .scan_en    (scan_en),
    .mix_valid  (mix_valid),
    .mix_i      (mix_yi),
    .mix_q      (mix_yq),
    .tap_read   (lowpass_read[1]),
    .tap_stream (lowpass_stream[0]),
    .tap_group  (lowpass_group),
    .tap_data   (lowpass_y)
  );

  lowpass_history u_lowpass_z (
    .clk        (clk_group[2]),
    .rst_n      (dsp_rst_n),
    .scan_en    (scan_en),
    .mix_valid  (mix_valid),
    .mix_i      (mix_zi),
    .mix_q      (mix_zq),
    .tap_read   (lowpass_read[2]),
    .tap_stream (lowpass_stream[0]),
    .tap_group  (lowpass_group),
    .tap_data   (lowpass_z)
  );

  filter_engine u_engine (
    .clk            (clk_group[0]),
    .rst_n          (dsp_rst_n),
    .scan_en        (scan_en),
    .fsk            (fsk),
    .cic_valid      (cic_valid),
    .mix_valid      (mix_valid),
    .history_read   (history_read),
    .history_group  (history_group),
    .history_x      (history_x),
    .history_y      (history_y),
    .history_z      (history_z),
    .lowpass_read   (lowpass_read),
    .lowpass_stream (lowpass_stream),
    .lowpass_group  (lowpass_group),
    .lowpass_x      (lowpass_x),
    .lowpass_y      (lowpass_y),
    .lowpass_z      (lowpass_z),
    .channel_valid  (channel_valid),
    .channel_x      (channel_x),
    .channel_y      (channel_y),
    .channel_z      (channel_z),
    .lowpass_valid  (lowpass_valid),
    .lowpass_xi     (lowpass_xi),
    .lowpass_xq     (lowpass_xq),
    .lowpass_yi     (lowpass_yi),
    .lowpass_yq     (lowpass_yq),
    .lowpass_zi     (lowpass_zi),
    .lowpass_zq     (lowpass_zq),
    .engine_span    (engine_span)
  );

  // Comb cancellers
  comb_canceller u_comb_x (
    .clk           (clk_group[0]),
    .rst_n         (dsp_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .mains60       (mains60),
    .comb_bypass   (comb_bypass),
    .comb_cfg      (comb_cfg),
    .channel_valid (channel_valid),
    .channel       (channel_x),
    .cic_valid     (cic_valid[0]),
    .cic_sample    (cic_x),
    .comb_valid    (comb_valid[0]),
    .comb          (comb_x),
    .mains_step    (mains_step_x),
    .clearing      (comb_clearing[0])
  );

  comb_canceller u_comb_y (
    .clk           (clk_group[1]),
    .rst_n         (dsp_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .mains60       (mains60),
    .comb_bypass   (comb_bypass),
    .comb_cfg      (comb_cfg),
    .channel_valid (channel_valid),
    .channel       (channel_y),
    .cic_valid     (cic_valid[1]),
    .cic_sample    (cic_y),
    .comb_valid    (comb_valid[1]),
    .comb          (comb_y),
    .mains_step    (mains_step_y),
    .clearing      (comb_clearing[1])
  );

  comb_canceller u_comb_z (
    .clk           (clk_group[2]),
    .rst_n         (dsp_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .mains60       (mains60),
    .comb_bypass   (comb_bypass),
    .comb_cfg      (comb_cfg),
    .channel_valid (channel_valid),
    .channel       (channel_z),
    .cic_valid     (cic_valid[2]),
    .cic_sample    (cic_z),
    .comb_valid    (comb_valid[2]),
    .comb          (comb_z),
    .mains_step    (mains_step_z),
    .clearing      (comb_clearing[2])
  );

  // Carrier mixing
  nco_mixer u_mixer (
    .clk            (clk_group[0]),
    .rst_n          (dsp_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .carrier_step   (carrier_step),
    .carrier_adjust (carrier_adjust),
    .comb_valid     (comb_valid),
    .comb_x         (comb_x),
    .comb_y         (comb_y),
    .comb_z         (comb_z),
    .mix_valid      (mix_valid),
    .mix_xi         (mix_xi),
    .mix_xq         (mix_xq),
    .mix_yi         (mix_yi),
    .mix_yq         (mix_yq),
    .mix_zi         (mix_zi),
    .mix_zq         (mix_zq)
  );

  // Maximal-ratio combining
  mrc_combiner u_mrc (
    .clk            (clk_group[1]),
    .rst_n          (dsp_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .lowpass_valid  (lowpass_valid),
    .lowpass_xi     (lowpass_xi),
    .lowpass_xq     (lowpass_xq),
    .lowpass_yi     (lowpass_yi),
    .lowpass_yq     (lowpass_yq),
    .lowpass_zi     (lowpass_zi),
    .lowpass_zq     (lowpass_zq),
    .combined_valid (combined_valid),
    .combined_i     (combined_i),
    .combined_q     (combined_q),
    .clearing       (mrc_clearing)
  );

  // Carrier and symbol recovery
  costas_loop u_costas (
    .clk            (clk_group[1]),
    .rst_n          (dsp_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .fsk            (fsk),
    .loop_gains     (loop_gains),
    .lock_cfg       (lock_cfg),
    .combined_valid (combined_valid),
    .combined_i     (combined_i),
    .combined_q     (combined_q),
    .carrier_adjust (carrier_adjust),
    .carrier_lock   (carrier_lock),
    .carrier_offset (carrier_offset)
  );

  gardner_timing u_gardner (
    .clk            (clk_group[2]),
    .rst_n          (dsp_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .fsk            (fsk),
    .symbol_step    (symbol_step),
    .loop_gains     (loop_gains),
    .lock_cfg       (lock_cfg),
    .combined_valid (combined_valid),
    .combined_i     (combined_i),
    .combined_q     (combined_q),
    .symbol_valid   (symbol_valid),
    .symbol_i       (symbol_i),
    .symbol_q       (symbol_q),
    .timing_lock    (timing_lock)
  );

  symbol_decider u_decider (
    .clk            (clk_group[2]),
    .rst_n          (dsp_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .fsk            (fsk),
    .combined_valid (combined_valid),
    .combined_i     (combined_i),
    .combined_q     (combined_q),
    .symbol_valid   (symbol_valid),
    .symbol_i       (symbol_i),
    .symbol_q       (symbol_q),
    .carrier_lock   (carrier_lock),
    .timing_lock    (timing_lock),
    .word_valid     (word_valid),
    .word           (word)
  );

  // Host side
  symbol_buffer u_symbols (
    .clk        (clk_group[2]),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .word_valid (word_valid),
    .word       (word),
    .pop        (pop),
    .pop_data   (pop_data),
    .count      (count),
    .overflow   (overflow)
  );

  spi_slave u_spi (
    .spi_clock          (spi_clock),
    .spi_clock_inverted (spi_clock_inverted),
    .spi_frame_rst_n    (spi_frame_rst_n),
    .rst_n              (rst_n),
    .spi_mosi           (spi_mosi),
    .spi_miso           (spi_miso),
    .request            (request),
    .request_address    (request_address),
    .request_read       (request_read),
    .request_data       (request_data),
    .read_data          (read_data),
    .acknowledge        (acknowledge)
  );

  assign clearing = |comb_clearing | mrc_clearing;

  reg_file u_regs (
    .clk               (clk_group[2]),
    .rst_n             (core_rst_n),
    .request           (request),
    .request_address   (request_address),
    .request_read      (request_read),
    .request_data      (request_data),
    .read_data         (read_data),
    .acknowledge       (acknowledge),
    .strap_fsk         (strap_fsk),
    .strap_mains60     (strap_mains60),
    .pop               (pop),
    .pop_data          (pop_data),
    .count             (count),
    .overflow          (overflow),
    .cic_valid         (cic_valid),
    .cic_x             (cic_x),
    .cic_y             (cic_y),
    .cic_z             (cic_z),
    .channel_valid     (channel_valid),
    .channel_x         (channel_x),
    .channel_y         (channel_y),
    .channel_z         (channel_z),
    .comb_valid        (comb_valid),
    .comb_x            (comb_x),
    .comb_y            (comb_y),
    .comb_z            (comb_z),
    .combined_valid    (combined_valid),
    .combined_i        (combined_i),
    .combined_q        (combined_q),
    .mains_step        (mains_step_x),
    .clearing          (clearing),
    .engine_span       (engine_span),
    .carrier_lock      (carrier_lock),
    .timing_lock       (timing_lock),
    .carrier_offset    (carrier_offset),
    .framing_toggle    (framing_error_toggle),
    .dsp_reset         (dsp_reset),
    .fsk               (fsk),
    .mains60           (mains60),
    .comb_bypass       (comb_bypass),
    .carrier_step      (carrier_step),
    .symbol_step       (symbol_step),
    .loop_gains        (loop_gains),
    .comb_cfg          (comb_cfg),
    .lock_cfg          (lock_cfg),
    .stat_carrier_lock (stat_carrier_lock),
    .stat_timing_lock  (stat_timing_lock),
    .stat_data_ready   (stat_data_ready),
    .irq               (irq)
  );

endmodule
