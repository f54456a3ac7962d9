// Unit bench for nco_mixer: sets from a file, outputs to a file
`timescale 1ns/1ps
module mixer_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [23:0] carrier_step = 24'd0;
  logic [23:0] carrier_adjust = 24'd0;
  logic [2:0]  comb_valid = 3'd0;
  logic [15:0] comb_x = 16'd0;
  logic [15:0] comb_y = 16'd0;
  logic [15:0] comb_z = 16'd0;
  logic        mix_valid;
  logic [15:0] mix_xi;
  logic [15:0] mix_xq;
  logic [15:0] mix_yi;
  logic [15:0] mix_yq;
  logic [15:0] mix_zi;
  logic [15:0] mix_zq;

  logic [111:0] sets [0:4095];
  integer       count;
  integer       out_file;
  integer       received;
  integer       index;
  string        input_name;
  string        output_name;

  always #4.34 clk = ~clk;

  nco_mixer dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .carrier_step(carrier_step),
    .carrier_adjust(carrier_adjust),
    .comb_valid(comb_valid),
    .comb_x(comb_x),
    .comb_y(comb_y),
    .comb_z(comb_z),
    .mix_valid(mix_valid),
    .mix_xi(mix_xi),
    .mix_xq(mix_xq),
    .mix_yi(mix_yi),
    .mix_yq(mix_yq),
    .mix_zi(mix_zi),
    .mix_zq(mix_zq)
  );

  always @(posedge clk) begin
    if (mix_valid) begin
      $fwrite(out_file, "%04x %04x %04x %04x %04x %04x\n", mix_xi, mix_xq, mix_yi, mix_yq, mix_zi, mix_zq);
      received = received + 1;
    end
  end

  initial begin
    if (!$value$plusargs("input=%s", input_name)) input_name = "build/comb/mixer_in.hex";
    if (!$value$plusargs("output=%s", output_name)) output_name = "build/comb/mixer_out.txt";
    if (!$value$plusargs("count=%d", count)) count = 100;
    $readmemh(input_name, sets);
    out_file = $fopen(output_name, "w");
    received = 0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    for (index = 0; index < count; index = index + 1) begin
      @(posedge clk);
      carrier_step <= sets[index][111:88];
      carrier_adjust <= sets[index][87:64];
      comb_x <= sets[index][47:32];
      comb_y <= sets[index][31:16];
      comb_z <= sets[index][15:0];
      if (sets[index][48]) begin
        comb_valid <= 3'b001;
        @(posedge clk);
        comb_valid <= 3'b000;
        @(posedge clk);
        comb_valid <= 3'b100;
        @(posedge clk);
        comb_valid <= 3'b010;
      end else begin
        comb_valid <= 3'b111;
      end
      @(posedge clk);
      comb_valid <= 3'b000;
      repeat (25) @(posedge clk);
    end
    $fclose(out_file);
    $display("MIXER sets sent %0d received %0d", count, received);
    $finish;
  end

endmodule
