// Unit bench for mrc_combiner: sets from a file, outputs to a file
`timescale 1ns/1ps
module mrc_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        lowpass_valid = 1'b0;
  logic [15:0] lowpass [6];
  logic        combined_valid;
  logic [15:0] combined_i;
  logic [15:0] combined_q;
  logic        clearing;

  logic [95:0] sets [0:16383];
  integer      count;
  integer      out_file;
  integer      received;
  integer      clear_cycles;
  integer      index;
  string       input_name;
  string       output_name;

  always #4.34 clk = ~clk;

  mrc_combiner dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .lowpass_valid(lowpass_valid),
    .lowpass_xi(lowpass[0]),
    .lowpass_xq(lowpass[1]),
    .lowpass_yi(lowpass[2]),
    .lowpass_yq(lowpass[3]),
    .lowpass_zi(lowpass[4]),
    .lowpass_zq(lowpass[5]),
    .combined_valid(combined_valid),
    .combined_i(combined_i),
    .combined_q(combined_q),
    .clearing(clearing)
  );

  always @(posedge clk) begin
    if (combined_valid) begin
      $fwrite(out_file, "%04x %04x\n", combined_i, combined_q);
      received = received + 1;
    end
    if (clearing) begin
      clear_cycles = clear_cycles + 1;
    end
  end

  initial begin
    if (!$value$plusargs("input=%s", input_name)) input_name = "build/comb/mrc_in.hex";
    if (!$value$plusargs("output=%s", output_name)) output_name = "build/comb/mrc_out.txt";
    if (!$value$plusargs("count=%d", count)) count = 100;
    $readmemh(input_name, sets);
    out_file = $fopen(output_name, "w");
    received = 0;
    clear_cycles = 0;
    for (index = 0; index < 6; index = index + 1) lowpass[index] = 16'd0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (300) @(posedge clk);
    if (clear_cycles != 256) $display("MRC FAIL clearing lasted %0d cycles", clear_cycles);
    for (index = 0; index < count; index = index + 1) begin
      @(posedge clk);
      lowpass_valid <= 1'b1;
      lowpass[0] <= sets[index][95:80];
      lowpass[1] <= sets[index][79:64];
      lowpass[2] <= sets[index][63:48];
      lowpass[3] <= sets[index][47:32];
      lowpass[4] <= sets[index][31:16];
      lowpass[5] <= sets[index][15:0];
      @(posedge clk);
      lowpass_valid <= 1'b0;
      repeat (80) @(posedge clk);
    end
    $fclose(out_file);
    $display("MRC sets sent %0d received %0d clearing %0d", count, received, clear_cycles);
    $finish;
  end

endmodule
