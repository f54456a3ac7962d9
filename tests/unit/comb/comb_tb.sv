// Unit bench for comb_canceller: one CIC and one channel sample per set from a file
`timescale 1ns/1ps
module comb_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        channel_valid = 1'b0;
  logic [15:0] channel = 16'd0;
  logic        cic_valid = 1'b0;
  logic [15:0] cic_sample = 16'd0;
  logic        mains60;
  logic        comb_bypass = 1'b0;
  logic [15:0] comb_cfg;
  logic        comb_valid;
  logic [15:0] comb;
  logic [15:0] mains_step;
  logic        clearing;

  logic [31:0] samples [0:262143];
  integer      count;
  integer      spacing;
  integer      lag;
  integer      out_file;
  integer      sent;
  integer      received;
  integer      clear_cycles;
  string       input_name;
  string       output_name;

  always #4.34 clk = ~clk;

  comb_canceller dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .mains60(mains60),
    .comb_bypass(comb_bypass),
    .comb_cfg(comb_cfg),
    .channel_valid(channel_valid),
    .channel(channel),
    .cic_valid(cic_valid),
    .cic_sample(cic_sample),
    .comb_valid(comb_valid),
    .comb(comb),
    .mains_step(mains_step),
    .clearing(clearing)
  );

  always @(posedge clk) begin
    if (comb_valid) begin
      $fwrite(out_file, "%0d %0d\n", $signed(comb), mains_step);
      received = received + 1;
    end
    if (clearing) begin
      clear_cycles = clear_cycles + 1;
    end
  end

  initial begin
    if (!$value$plusargs("input=%s", input_name)) input_name = "build/comb/comb_in.hex";
    if (!$value$plusargs("output=%s", output_name)) output_name = "build/comb/comb_out.txt";
    if (!$value$plusargs("count=%d", count)) count = 1000;
    if (!$value$plusargs("mains60=%d", mains60)) mains60 = 1'b0;
    if (!$value$plusargs("cfg=%h", comb_cfg)) comb_cfg = 16'h00B3;
    if (!$value$plusargs("spacing=%d", spacing)) spacing = 60;
    if (!$value$plusargs("lag=%d", lag)) lag = 10;
    $readmemh(input_name, samples);
    out_file = $fopen(output_name, "w");
    sent = 0;
    received = 0;
    clear_cycles = 0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (600) @(posedge clk);
    if (clear_cycles != 512) $display("COMB FAIL clearing lasted %0d cycles", clear_cycles);
    for (sent = 0; sent < count; sent = sent + 1) begin
      @(posedge clk);
      cic_valid <= 1'b1;
      cic_sample <= samples[sent][31:16];
      @(posedge clk);
      cic_valid <= 1'b0;
      repeat (lag) @(posedge clk);
      channel_valid <= 1'b1;
      channel <= samples[sent][15:0];
      @(posedge clk);
      channel_valid <= 1'b0;
      repeat (spacing - lag - 3) @(posedge clk);
    end
    repeat (50) @(posedge clk);
    $fclose(out_file);
    $display("COMB sets sent %0d received %0d clearing %0d", count, received, clear_cycles);
    $finish;
  end

endmodule
