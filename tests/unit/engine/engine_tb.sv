// Filter engine with its histories against vectors from the reference computation
`timescale 1ns / 1ps
module engine_tb
  import touladi_pkg::*;
;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        fsk = 1'b0;
  logic [2:0]  cic_valid = '0;
  logic [15:0] cic_x = '0;
  logic [15:0] cic_y = '0;
  logic [15:0] cic_z = '0;
  logic        mix_valid = 1'b0;
  logic [5:0][15:0] mix = '0;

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
  logic        channel_valid;
  logic [15:0] channel_x;
  logic [15:0] channel_y;
  logic [15:0] channel_z;
  logic        lowpass_valid;
  logic [15:0] lowpass_xi;
  logic [15:0] lowpass_xq;
  logic [15:0] lowpass_yi;
  logic [15:0] lowpass_yq;
  logic [15:0] lowpass_zi;
  logic [15:0] lowpass_zq;
  logic [15:0] engine_span;

  // Per set: {fsk, x, y, z, xi, xq, yi, yq, zi, zq}, and the nine expected outputs
  logic [159:0] stimulus [0:1023];
  logic [143:0] expected [0:1023];
  int           set_count;
  int           errors = 0;
  int           cycle = 0;
  int           start_cycle = -1;
  int           longest_span = 0;

  always #4.34 clk = ~clk;

  initial begin
    #20ms;
    $display("watchdog");
    $display("FAIL");
    $finish;
  end

  always @(posedge clk) cycle++;

  filter_history u_history_x (.clk(clk), .rst_n(rst_n), .scan_en(1'b0), .sample_valid(cic_valid[0]), .sample(cic_x),
                              .tap_read(history_read[0]), .tap_group(history_group), .tap_data(history_x));
  filter_history u_history_y (.clk(clk), .rst_n(rst_n), .scan_en(1'b0), .sample_valid(cic_valid[1]), .sample(cic_y),
                              .tap_read(history_read[1]), .tap_group(history_group), .tap_data(history_y));
  filter_history u_history_z (.clk(clk), .rst_n(rst_n), .scan_en(1'b0), .sample_valid(cic_valid[2]), .sample(cic_z),
                              .tap_read(history_read[2]), .tap_group(history_group), .tap_data(history_z));

  lowpass_history u_lowpass_x (.clk(clk), .rst_n(rst_n), .scan_en(1'b0), .mix_valid(mix_valid), .mix_i(mix[0]), .mix_q(mix[1]),
                               .tap_read(lowpass_read[0]), .tap_stream(lowpass_stream[0]), .tap_group(lowpass_group), .tap_data(lowpass_x));
  lowpass_history u_lowpass_y (.clk(clk), .rst_n(rst_n), .scan_en(1'b0), .mix_valid(mix_valid), .mix_i(mix[2]), .mix_q(mix[3]),
                               .tap_read(lowpass_read[1]), .tap_stream(lowpass_stream[0]), .tap_group(lowpass_group), .tap_data(lowpass_y));
  lowpass_history u_lowpass_z (.clk(clk), .rst_n(rst_n), .scan_en(1'b0), .mix_valid(mix_valid), .mix_i(mix[4]), .mix_q(mix[5]),
                               .tap_read(lowpass_read[2]), .tap_stream(lowpass_stream[0]), .tap_group(lowpass_group), .tap_data(lowpass_z));

  filter_engine dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .fsk(fsk), .cic_valid(cic_valid), .mix_valid(mix_valid),
    .history_read(history_read), .history_group(history_group),
    .history_x(history_x), .history_y(history_y), .history_z(history_z),
    .lowpass_read(lowpass_read), .lowpass_stream(lowpass_stream), .lowpass_group(lowpass_group), .lowpass_x(lowpass_x), .lowpass_y(lowpass_y), .lowpass_z(lowpass_z),
    .channel_valid(channel_valid), .channel_x(channel_x), .channel_y(channel_y), .channel_z(channel_z),
    .lowpass_valid(lowpass_valid), .lowpass_xi(lowpass_xi), .lowpass_xq(lowpass_xq), .lowpass_yi(lowpass_yi),
    .lowpass_yq(lowpass_yq), .lowpass_zi(lowpass_zi), .lowpass_zq(lowpass_zq), .engine_span(engine_span)
  );

  // Span as seen from outside: first history read to lowpass_valid, both counted
  always @(posedge clk) begin
    if (history_read != 3'd0 && start_cycle < 0) start_cycle = cycle;
    if (lowpass_valid) begin
      if (cycle - start_cycle + 1 > longest_span) longest_span = cycle - start_cycle + 1;
      start_cycle = -1;
    end
  end

  task automatic compare(input string name, input int set, input logic [15:0] got, input logic [15:0] want);
    if (got !== want) begin
      errors++;
      if (errors < 20) $display("set %0d %s: got %0d expected %0d", set, name, $signed(got), $signed(want));
    end
  endtask

  initial begin
    $readmemh("build/engine/engine_stimulus.hex", stimulus);
    $readmemh("build/engine/engine_expected.hex", expected);
    if (!$value$plusargs("sets=%d", set_count)) set_count = 0;
    repeat (5) @(posedge clk);
    #1;
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    #1;

    for (int n = 0; n < set_count; n++) begin
      logic [159:0] word;
      word = stimulus[n];
      fsk <= word[144];

      // CIC strobes about 37 cycles apart
      for (int axis = 0; axis < 3; axis++) begin
        cic_valid <= 3'(1 << axis);
        if (axis == 0) cic_x <= word[143:128];
        if (axis == 1) cic_y <= word[127:112];
        if (axis == 2) cic_z <= word[111:96];
        @(posedge clk);
        #1;
        cic_valid <= '0;
        repeat (36) @(posedge clk);
        #1;
      end

      while (!channel_valid) @(posedge clk);

      #1;
      compare("channel_x", n, channel_x, expected[n][143:128]);
      compare("channel_y", n, channel_y, expected[n][127:112]);
      compare("channel_z", n, channel_z, expected[n][111:96]);

      // Mixer strobe after the comb and mixer latency
      repeat (20) @(posedge clk);
      #1;
      mix_valid <= 1'b1;
      for (int q = 0; q < 6; q++) mix[q] <= word[16 * (5 - q) +: 16];
      @(posedge clk);
      #1;
      mix_valid <= 1'b0;
      while (!lowpass_valid) @(posedge clk);
      #1;
      compare("lowpass_xi", n, lowpass_xi, expected[n][95:80]);
      compare("lowpass_xq", n, lowpass_xq, expected[n][79:64]);
      compare("lowpass_yi", n, lowpass_yi, expected[n][63:48]);
      compare("lowpass_yq", n, lowpass_yq, expected[n][47:32]);
      compare("lowpass_zi", n, lowpass_zi, expected[n][31:16]);
      compare("lowpass_zq", n, lowpass_zq, expected[n][15:0]);
      repeat ($urandom_range(2, 40)) @(posedge clk);
      #1;
    end

    repeat (4) @(posedge clk);

    #1;
    if (engine_span != 16'(longest_span)) begin
      errors++;
      $display("engine_span %0d, measured from outside %0d", engine_span, longest_span);
    end
    $display("ENGINE slices %0d, sets %0d, engine_span %0d, errors %0d", ENGINE_SLICES, set_count, engine_span, errors);
    if (errors == 0) $display("ENGINE PASS");
    else $display("ENGINE FAIL");
    $finish;
  end

endmodule
