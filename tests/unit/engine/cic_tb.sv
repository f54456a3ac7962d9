// CIC decimator against vectors from the reference computation
`timescale 1ns / 1ps
module cic_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        sample_valid = 1'b0;
  logic [15:0] sample = '0;
  logic        sample_last = 1'b0;
  logic        cic_valid;
  logic [15:0] cic_sample;

  // {gap[15:0], last, sample[15:0]} per input, expected output per set
  logic [32:0] stimulus [0:65535];
  logic [15:0] expected [0:4095];
  int          input_count;
  int          output_count;
  int          checked = 0;
  int          errors = 0;

  always #4.34 clk = ~clk;

  initial begin
    #20ms;
    $display("watchdog");
    $display("FAIL");
    $finish;
  end

  cic_decimator dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .sample_valid(sample_valid),
    .sample(sample),
    .sample_last(sample_last),
    .cic_valid(cic_valid),
    .cic_sample(cic_sample)
  );

  always @(posedge clk) begin
    if (cic_valid) begin
      if (cic_sample !== expected[checked]) begin
        errors++;
        if (errors < 10) $display("CIC set %0d: got %0d expected %0d", checked, $signed(cic_sample), $signed(expected[checked]));
      end
      checked++;
    end
  end

  initial begin
    $readmemh("build/engine/cic_stimulus.hex", stimulus);
    $readmemh("build/engine/cic_expected.hex", expected);
    if (!$value$plusargs("inputs=%d", input_count)) input_count = 0;
    if (!$value$plusargs("outputs=%d", output_count)) output_count = 0;
    repeat (5) @(posedge clk);
    #1;
    rst_n <= 1'b1;
    for (int n = 0; n < input_count; n++) begin
      repeat (int'(stimulus[n][32:17])) @(posedge clk);
      #1;
      sample_valid <= 1'b1;
      sample <= stimulus[n][15:0];
      sample_last <= stimulus[n][16];
      @(posedge clk);
      #1;
      sample_valid <= 1'b0;
      sample <= $urandom;
      sample_last <= $urandom;
    end
    repeat (40) @(posedge clk);
    #1;
    if (checked != output_count) errors++;
    $display("CIC outputs checked %0d of %0d, errors %0d", checked, output_count, errors);
    if (errors == 0) $display("CIC PASS");
    else $display("CIC FAIL");
    $finish;
  end

endmodule
