// Unit bench for clock_reset
`timescale 1ns/1ps

module clock_reset_tb;

  // With the +delayed plusarg each delay cell takes CELL_NS (see delay_cell_model.v)
  localparam real CELL_NS = 0.25;

  logic       clk = 1'b0;
  logic       adc_clk = 1'b0;
  logic       spi_sck = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       rst_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic       dsp_reset = 1'b0;
  logic [5:0] scan_in = '0;
  logic [2:0] clk_group;
  logic       adc_clock;
  logic       spi_clock;
  logic       spi_clock_inverted;
  logic       core_rst_n;
  logic       adc_rst_n;
  logic       dsp_rst_n;
  logic       spi_frame_rst_n;
  logic [5:0] scan_in_timed;

  int errors = 0;
  bit delayed_cells;

  clock_reset dut (.*);

  task automatic check(input logic condition, input string what);
    if (condition !== 1'b1) begin
      errors++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // Clock toggling for a number of periods
  task automatic run_clk(input int periods, input real period_ns);
    repeat (periods) begin
      #(period_ns / 2) clk = 1'b1;
      #(period_ns / 2) clk = 1'b0;
    end
  endtask

  task automatic run_adc(input int periods);
    repeat (periods) begin
      #162.76 adc_clk = 1'b1;
      #162.76 adc_clk = 1'b0;
    end
  endtask

  // Rising edge times of the three groups for one clk edge
  realtime rise_time [3];

  for (genvar g = 0; g < 3; g++) begin : watch
    always @(posedge clk_group[g]) rise_time[g] = $realtime;
  end

  // Scan input arrival times
  realtime scan_time [6];

  for (genvar s = 0; s < 6; s++) begin : watch_scan
    always @(scan_in_timed[s]) scan_time[s] = $realtime;
  end

  initial begin
    delayed_cells = $test$plusargs("delayed");

    // Functional clock muxing
    #10;
    check(clk_group === 3'b000, "func: groups low with clk low");
    clk = 1'b1;
    #(CELL_NS * 40);
    check(clk_group === 3'b111, "func: groups follow clk");
    check(rise_time[1] == rise_time[0] && rise_time[2] == rise_time[0], "func: groups rise together");
    clk = 1'b0;
    #(CELL_NS * 40);
    adc_clk = 1'b1;
    spi_sck = 1'b1;
    #1;
    check(adc_clock === 1'b1, "func: adc_clock follows adc_clk");
    check(spi_clock === 1'b1 && spi_clock_inverted === 1'b0, "func: spi clocks follow spi_sck");
    adc_clk = 1'b0;
    spi_sck = 1'b0;
    #1;
    check(adc_clock === 1'b0 && spi_clock === 1'b0 && spi_clock_inverted === 1'b1, "func: clocks low");
    scan_in = 6'b101010;
    #(CELL_NS * 40);
    check(scan_in_timed === 6'b101010, "func: scan inputs bypassed");
    check(scan_time[4] == scan_time[0], "func: no scan delay");

    // Functional resets
    rst_n = 1'b0;
    #1;
    check(core_rst_n === 1'b0 && adc_rst_n === 1'b0 && dsp_rst_n === 1'b0, "func: resets asserted at once");
    check(spi_frame_rst_n === 1'b0, "func: frame reset with spi_cs_n high");
    run_clk(5, 8.68);
    run_adc(5);
    rst_n = 1'b1;
    #1;
    check(core_rst_n === 1'b0 && adc_rst_n === 1'b0, "func: resets held until clock edges");
    run_clk(1, 8.68);
    check(core_rst_n === 1'b0, "func: core reset after one edge");
    run_clk(1, 8.68);
    check(core_rst_n === 1'b1, "func: core reset released on second edge");
    check(dsp_rst_n === 1'b0, "func: dsp reset one cycle behind");
    run_clk(1, 8.68);
    check(dsp_rst_n === 1'b1, "func: dsp reset released");
    check(adc_rst_n === 1'b0, "func: adc reset waits for adc_clk");
    run_adc(2);
    check(adc_rst_n === 1'b1, "func: adc reset released on second adc edge");

    // Register bit reset of the signal path
    dsp_reset = 1'b1;
    #1;
    check(dsp_rst_n === 1'b1, "func: dsp reset waits for clk");
    run_clk(1, 8.68);
    check(dsp_rst_n === 1'b0 && core_rst_n === 1'b1, "func: dsp reset from register bit");
    dsp_reset = 1'b0;
    run_clk(1, 8.68);
    check(dsp_rst_n === 1'b1, "func: dsp reset released with register bit");

    // SPI frame reset in normal frames
    check(spi_frame_rst_n === 1'b0, "spi: reset while spi_cs_n high");
    spi_cs_n = 1'b0;
    #1;
    check(spi_frame_rst_n === 1'b1, "spi: released by spi_cs_n falling");
    spi_cs_n = 1'b1;
    #1;
    check(spi_frame_rst_n === 1'b0, "spi: asserted by spi_cs_n rising");
    spi_cs_n = 1'b0;
    #1;
    check(spi_frame_rst_n === 1'b1, "spi: second frame released");

    // rst_n in the middle of a frame
    rst_n = 1'b0;
    #1;
    check(spi_frame_rst_n === 1'b0, "spi: rst_n asserts the frame reset");
    #1300;
    rst_n = 1'b1;
    #50;
    check(spi_frame_rst_n === 1'b0, "spi: cut frame stays in reset after rst_n");
    spi_cs_n = 1'b1;
    #60;
    check(spi_frame_rst_n === 1'b0, "spi: reset while spi_cs_n high after cut frame");
    spi_cs_n = 1'b0;
    #1;
    check(spi_frame_rst_n === 1'b1, "spi: next frame released");

    // rst_n while spi_cs_n is high
    spi_cs_n = 1'b1;
    #60;
    rst_n = 1'b0;
    #1300;
    rst_n = 1'b1;
    #250;
    check(spi_frame_rst_n === 1'b0, "spi: idle after rst_n");
    spi_cs_n = 1'b0;
    #1;
    check(spi_frame_rst_n === 1'b1, "spi: first frame after rst_n released");
    spi_cs_n = 1'b1;
    run_clk(3, 8.68);
    run_adc(3);

    // Shift mode: stagger on, test clocks on the groups
    test_mode = 1'b1;
    scan_en = 1'b1;
    #40;
    check(core_rst_n === rst_n && adc_rst_n === rst_n && dsp_rst_n === rst_n && spi_frame_rst_n === rst_n,
          "shift: resets follow rst_n");
    rst_n = 1'b0;
    #1;
    check(core_rst_n === 1'b0 && adc_rst_n === 1'b0 && dsp_rst_n === 1'b0 && spi_frame_rst_n === 1'b0,
          "shift: resets follow rst_n low");
    rst_n = 1'b1;
    #1;
    check(core_rst_n === 1'b1 && adc_rst_n === 1'b1 && dsp_rst_n === 1'b1 && spi_frame_rst_n === 1'b1,
          "shift: resets follow rst_n high");
    clk = 1'b1;
    #(CELL_NS * 40);
    check(clk_group === 3'b111, "shift: groups high");
    check(adc_clock === 1'b1 && spi_clock === 1'b1 && spi_clock_inverted === 1'b1,
          "shift: test clocks rise with clk");
    if (delayed_cells) begin
      check(rise_time[1] - rise_time[0] > 16 * CELL_NS - 0.01 && rise_time[1] - rise_time[0] < 16 * CELL_NS + 0.01,
            "shift: group 1 one line after group 0");
      check(rise_time[2] - rise_time[1] > 16 * CELL_NS - 0.01 && rise_time[2] - rise_time[1] < 16 * CELL_NS + 0.01,
            "shift: group 2 one line after group 1");
      $display("shift: group edges at %0.3f, %0.3f, %0.3f ns", rise_time[0], rise_time[1], rise_time[2]);
    end
    clk = 1'b0;
    #(CELL_NS * 40);
    check(clk_group === 3'b000 && spi_clock_inverted === 1'b0, "shift: groups low, MISO clock not inverted");
    scan_in = 6'b010101;
    #(CELL_NS * 40);
    check(scan_in_timed === 6'b010101, "shift: scan inputs arrive");
    if (delayed_cells) begin
      check(scan_time[2] - scan_time[0] > 16 * CELL_NS - 0.01 && scan_time[2] - scan_time[0] < 16 * CELL_NS + 0.01,
            "shift: scan input 2 one line late");
      check(scan_time[3] == scan_time[2], "shift: scan inputs 2 and 3 together");
      check(scan_time[4] - scan_time[0] > 32 * CELL_NS - 0.01 && scan_time[4] - scan_time[0] < 32 * CELL_NS + 0.01,
            "shift: scan input 4 two lines late");
      check(scan_time[5] == scan_time[4] && scan_time[1] == scan_time[0], "shift: scan inputs in pairs");
    end

    // Capture mode: test clocks, no stagger
    #40;
    scan_en = 1'b0;
    #40;
    clk = 1'b1;
    #(CELL_NS * 40);
    check(clk_group === 3'b111 && adc_clock === 1'b1 && spi_clock === 1'b1, "capture: clocks high");
    check(rise_time[1] == rise_time[0] && rise_time[2] == rise_time[0], "capture: groups rise together");
    clk = 1'b0;
    scan_in = 6'b111100;
    #1;
    check(scan_in_timed === 6'b111100, "capture: scan inputs bypassed");
    check(core_rst_n === rst_n && spi_frame_rst_n === rst_n, "capture: resets follow rst_n");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
