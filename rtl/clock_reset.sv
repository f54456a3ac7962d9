// Group clocks, stagger delays, test clock muxes and reset nets.
// Groups 1 and 2 take clk through one or two 16-cell delay lines in shift and
// clk directly otherwise, and the scan inputs of those groups follow the same
// delays. Each domain reset is synchronized on its own clock in functional mode
// and is rst_n straight from the pad in the test modes.
module clock_reset (
  input  logic       clk,
  input  logic       adc_clk,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       dsp_reset,
  input  logic [5:0] scan_in,
  output logic [2:0] clk_group,
  output logic       adc_clock,
  output logic       spi_clock,
  output logic       spi_clock_inverted,
  output logic       core_rst_n,
  output logic       adc_rst_n,
  output logic       dsp_rst_n,
  output logic       spi_frame_rst_n,
  output logic [5:0] scan_in_timed
);

  // The second line has one cell more, because group 2's tree is shorter than group 1's and
  // the routed gap from group 1 to group 2 at the fast corner kept only 0.04 ns over 3 ns
  localparam int STAGES = 16;
  localparam int SECOND_STAGES = 17;

  logic stagger;

  assign stagger = test_mode & scan_en;

  // Group clocks
  logic clock_delayed_once;
  logic clock_delayed_twice;

  (* keep *)
  clock_delay #(.STAGES(STAGES)) u_delay_group1 (
    .clock   (clk),
    .delayed (clock_delayed_once)
  );

  (* keep *)
  clock_delay #(.STAGES(SECOND_STAGES)) u_delay_group2 (
    .clock   (clock_delayed_once),
    .delayed (clock_delayed_twice)
  );

  assign clk_group[0] = clk;

  (* keep *)
  clock_mux u_mux_group1 (
    .clock0 (clk),
    .clock1 (clock_delayed_once),
    .select (stagger),
    .clock  (clk_group[1])
  );

  (* keep *)
  clock_mux u_mux_group2 (
    .clock0 (clk),
    .clock1 (clock_delayed_twice),
    .select (stagger),
    .clock  (clk_group[2])
  );

  // Scan input delays
  logic [5:2] scan_delayed_once;
  logic [5:4] scan_delayed_twice;

  assign scan_in_timed[1:0] = scan_in[1:0];

  for (genvar i = 2; i < 6; i++) begin : scan_once
    (* keep *)
    clock_delay #(.STAGES(STAGES)) u_delay (
      .clock   (scan_in[i]),
      .delayed (scan_delayed_once[i])
    );
  end

  for (genvar i = 4; i < 6; i++) begin : scan_twice
    (* keep *)
    clock_delay #(.STAGES(SECOND_STAGES)) u_delay (
      .clock   (scan_delayed_once[i]),
      .delayed (scan_delayed_twice[i])
    );
  end

  for (genvar i = 2; i < 4; i++) begin : scan_group1
    (* keep *)
    clock_mux u_mux (
      .clock0 (scan_in[i]),
      .clock1 (scan_delayed_once[i]),
      .select (stagger),
      .clock  (scan_in_timed[i])
    );
  end

  for (genvar i = 4; i < 6; i++) begin : scan_group2
    (* keep *)
    clock_mux u_mux (
      .clock0 (scan_in[i]),
      .clock1 (scan_delayed_twice[i]),
      .select (stagger),
      .clock  (scan_in_timed[i])
    );
  end

  // ADC and SPI clocks
  logic spi_sck_inverted;

  assign spi_sck_inverted = ~spi_sck;

  (* keep *)
  clock_mux u_mux_adc (
    .clock0 (adc_clk),
    .clock1 (clk_group[0]),
    .select (test_mode),
    .clock  (adc_clock)
  );

  (* keep *)
  clock_mux u_mux_spi (
    .clock0 (spi_sck),
    .clock1 (clk_group[2]),
    .select (test_mode),
    .clock  (spi_clock)
  );

  // The inversion stays ahead of the mux so that the MISO register fires on the
  // rising edge of group 2 in the test modes.
  (* keep *)
  clock_mux u_mux_spi_inverted (
    .clock0 (spi_sck_inverted),
    .clock1 (clk_group[2]),
    .select (test_mode),
    .clock  (spi_clock_inverted)
  );

  // Reset synchronizers
  logic core_rst_n_synced;
  logic adc_rst_n_synced;

  sync_2ff u_sync_core (
    .clock  (clk_group[0]),
    .rst_n  (rst_n),
    .data   (1'b1),
    .synced (core_rst_n_synced)
  );

  sync_2ff u_sync_adc (
    .clock  (adc_clock),
    .rst_n  (rst_n),
    .data   (1'b1),
    .synced (adc_rst_n_synced)
  );

  // Signal path reset
  logic dsp_rst_n_flop;

  always_ff @(posedge clk_group[0] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dsp_rst_n_flop <= 1'b0;
    end else begin
      dsp_rst_n_flop <= ~dsp_reset;
    end
  end

  // SPI frame reset
  // The frame flop loads 1 on spi_cs_n falling and is cleared by rst_n only while
  // spi_cs_n is low, so a frame cut by rst_n stays in reset until the next one.
  logic spi_cs_inverted;
  logic frame_clock;
  logic frame_flop_rst_n_functional;
  logic frame_flop_rst_n;
  logic frame_open;
  logic spi_frame_rst_n_functional;

  assign spi_cs_inverted = ~spi_cs_n;
  assign frame_flop_rst_n_functional = rst_n | spi_cs_n;

  (* keep *)
  clock_mux u_mux_frame_clock (
    .clock0 (spi_cs_inverted),
    .clock1 (clk_group[2]),
    .select (test_mode),
    .clock  (frame_clock)
  );

  (* keep *)
  clock_mux u_bypass_frame_flop (
    .clock0 (frame_flop_rst_n_functional),
    .clock1 (rst_n),
    .select (test_mode),
    .clock  (frame_flop_rst_n)
  );

  always_ff @(posedge frame_clock or negedge frame_flop_rst_n) begin
    if (!frame_flop_rst_n) begin
      frame_open <= 1'b0;
    end else begin
      frame_open <= 1'b1;
    end
  end

  assign spi_frame_rst_n_functional = frame_open & spi_cs_inverted;

  // Test mode reset bypass
  (* keep *)
  clock_mux u_bypass_core (
    .clock0 (core_rst_n_synced),
    .clock1 (rst_n),
    .select (test_mode),
    .clock  (core_rst_n)
  );

  (* keep *)
  clock_mux u_bypass_adc (
    .clock0 (adc_rst_n_synced),
    .clock1 (rst_n),
    .select (test_mode),
    .clock  (adc_rst_n)
  );

  (* keep *)
  clock_mux u_bypass_dsp (
    .clock0 (dsp_rst_n_flop),
    .clock1 (rst_n),
    .select (test_mode),
    .clock  (dsp_rst_n)
  );

  (* keep *)
  clock_mux u_bypass_frame (
    .clock0 (spi_frame_rst_n_functional),
    .clock1 (rst_n),
    .select (test_mode),
    .clock  (spi_frame_rst_n)
  );

endmodule
