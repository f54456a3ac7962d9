`timescale 1ns/1ps

// Control outputs after a reset from an all-unknown start, in operation
module reset_x_tb;

  localparam real CLK_HALF_NS = 4.34;
  localparam real ADC_HALF_NS = 162.75;
  localparam real RESET_NS = 1300.0;
  localparam real WATCH_NS = 3000.0;
  localparam int OUTPUTS = 11;

  logic clk = 1'b0;
  logic adc_clk = 1'b0;
  logic rst_n = 1'b0;
  wire  spi_miso;
  wire  stat_carrier_lock;
  wire  stat_timing_lock;
  wire  stat_data_ready;
  wire  irq;
  wire  [5:0] scan_out;

  touladi dut (
    .adc_data(16'h0000),
    .adc_frame(1'b0),
    .adc_clk(adc_clk),
    .spi_sck(1'b0),
    .spi_cs_n(1'b1),
    .spi_mosi(1'b0),
    .spi_miso(spi_miso),
    .strap_mains60(1'b0),
    .strap_fsk(1'b0),
    .stat_carrier_lock(stat_carrier_lock),
    .stat_timing_lock(stat_timing_lock),
    .stat_data_ready(stat_data_ready),
    .irq(irq),
    .rst_n(rst_n),
    .clk(clk),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(6'b000000),
    .scan_out(scan_out)
  );

  always #(CLK_HALF_NS) clk = ~clk;
  always #(ADC_HALF_NS) adc_clk = ~adc_clk;

  wire [OUTPUTS-1:0] watched = {scan_out, irq, stat_data_ready, stat_timing_lock, stat_carrier_lock, spi_miso};
  string names[OUTPUTS] = '{"spi_miso", "stat_carrier_lock", "stat_timing_lock", "stat_data_ready", "irq",
                            "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]",
                            "scan_out[5]"};
  int unknown_samples[OUTPUTS];
  realtime last_unknown[OUTPUTS];

  // Outputs are sampled on every clk falling edge from the end of the reset pulse on
  initial begin
    int failed;
    #(RESET_NS);
    rst_n = 1'b1;
    while ($realtime < RESET_NS + WATCH_NS) begin
      @(negedge clk);
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(watched[index])) begin
          unknown_samples[index]++;
          last_unknown[index] = $realtime;
        end
      end
    end
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("OUTPUT %s value %b unknown_samples %0d last_unknown_ns %0.1f", names[index], watched[index],
               unknown_samples[index], unknown_samples[index] ? last_unknown[index] : 0.0);
      if (unknown_samples[index] != 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL %0d outputs unknown after reset", failed);
    end
    $finish;
  end

endmodule
