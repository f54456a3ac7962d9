`timescale 1ns/1ps

// Scan shift through the six chains of the netlist, at 40 MHz
module scan_shift_tb;

  localparam real PERIOD_NS = 25.0;
  localparam real HIGH_NS = 12.5;
  localparam real INPUT_NS = 10.0;
  localparam real STROBE_NS = 20.0;
  localparam int CHAINS = 6;
  localparam int MAX_CYCLES = 4096;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b0;
  logic [5:0]  scan_in = 6'b000000;
  wire  [5:0]  scan_out;
  wire         spi_miso;
  wire         stat_carrier_lock;
  wire         stat_timing_lock;
  wire         stat_data_ready;
  wire         irq;

  touladi dut (
    .adc_data(16'h0000),
    .adc_frame(1'b0),
    .adc_clk(1'b0),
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
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int lengths[CHAINS];
  int longest = 0;
  int pattern_bits = 64;
  int seed = 1;
  int errors = 0;
  realtime last_edge = 0.0;
  logic sent[CHAINS][MAX_CYCLES];
  logic seen[CHAINS][MAX_CYCLES];

  task automatic wait_until(realtime at);
    if (at > $realtime) begin
      #(at - $realtime);
    end
  endtask

  task automatic rising_edge();
    clk = 1'b1;
    last_edge = $realtime;
    #(HIGH_NS);
    clk = 1'b0;
  endtask

  // The tester holds clk low for one extra period around every change of scan_en
  task automatic switch_scan_enable(logic value, real after_edge_ns);
    wait_until(last_edge + after_edge_ns);
    scan_en = value;
    wait_until(last_edge + 2.0 * PERIOD_NS);
  endtask

  task automatic shift_pass(int pass, real entry_ns, real exit_ns);
    int cycles;
    cycles = longest + pattern_bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int k = 0; k < cycles + 1; k++) begin
        sent[chain][k] = $urandom_range(1, 0);
      end
    end

    wait_until(last_edge + INPUT_NS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = sent[chain][0];
    end
    switch_scan_enable(1'b1, entry_ns);

    for (int k = 0; k < cycles; k++) begin
      fork
        rising_edge();
      join_none
      #(INPUT_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = sent[chain][k + 1];
      end
      #(STROBE_NS - INPUT_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][k] = scan_out[chain];
      end
      #(PERIOD_NS - STROBE_NS);
    end

    // After edge m the output of a chain of L flops carries the bit taken at edge m - L + 1
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int compared;
      int mismatches;
      int unknown;
      int delay;
      length = lengths[chain];
      compared = 0;
      mismatches = 0;
      unknown = 0;
      for (int m = length - 1; m < cycles; m++) begin
        compared++;
        if ($isunknown(seen[chain][m])) begin
          unknown++;
        end else if (seen[chain][m] !== sent[chain][m - length + 1]) begin
          mismatches++;
        end
      end
      delay = -1;
      for (int trial = (length > 8 ? length - 8 : 1); trial <= length + 8; trial++) begin
        int matched;
        matched = 0;
        for (int m = trial - 1; m < cycles; m++) begin
          if (seen[chain][m] === sent[chain][m - trial + 1]) begin
            matched++;
          end
        end
        if (matched == cycles - trial + 1) begin
          delay = trial;
        end
      end
      $display("CHAIN %0d pass %0d entry %0.1f ns exit %0.1f ns length %0d delay %0d compared %0d mismatches %0d unknown %0d",
               chain, pass, entry_ns, exit_ns, length, delay, compared, mismatches, unknown);
      if (mismatches != 0 || unknown != 0 || compared < pattern_bits) begin
        errors++;
      end
    end

    switch_scan_enable(1'b0, exit_ns);
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])) begin
        $display("SCAN FAIL no +length%0d given", chain);
        $finish;
      end
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end
    void'($value$plusargs("bits=%d", pattern_bits));
    void'($value$plusargs("seed=%d", seed));
    if (longest + pattern_bits + 1 > MAX_CYCLES) begin
      $display("SCAN FAIL chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end
    void'($urandom(seed));

    // One capture edge from the all-unknown start
    #(PERIOD_NS);
    rising_edge();

    // Enter at the early end of the window and leave at the late end, then the reverse
    shift_pass(0, 35.0, 40.0);
    rising_edge();
    shift_pass(1, 40.0, 35.0);

    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d chain passes with errors", errors);
    end
    $finish;
  end

endmodule
