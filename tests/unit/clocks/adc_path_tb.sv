// Unit bench for adc_capture, async_fifo and sample_router on unrelated clocks
`timescale 1ns/1ps

module adc_path_tb;

  localparam real CLK_NS = 8.68;
  localparam real ADC_NS = 325.52;
  localparam int WORDS = 1800;
  localparam int RESET_AT = 900;

  logic        clk = 1'b0;
  logic        adc_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        dsp_reset = 1'b0;
  logic [15:0] adc_data = '0;
  logic        adc_frame = 1'b0;

  logic [2:0]  clk_group;
  logic        adc_clock;
  logic        core_rst_n;
  logic        adc_rst_n;
  logic        dsp_rst_n;
  logic        fifo_write;
  logic [17:0] fifo_write_word;
  logic        framing_error_toggle;
  logic        fifo_pop;
  logic        fifo_empty;
  logic [17:0] fifo_word;
  logic [2:0]  sample_valid;
  logic [15:0] sample;
  logic        sample_last;

  clock_reset u_clocks (
    .clk                (clk),
    .adc_clk            (adc_clk),
    .spi_sck            (1'b0),
    .spi_cs_n           (1'b1),
    .rst_n              (rst_n),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .dsp_reset          (dsp_reset),
    .scan_in            (6'b0),
    .clk_group          (clk_group),
    .adc_clock          (adc_clock),
    .spi_clock          (),
    .spi_clock_inverted (),
    .core_rst_n         (core_rst_n),
    .adc_rst_n          (adc_rst_n),
    .dsp_rst_n          (dsp_rst_n),
    .spi_frame_rst_n    (),
    .scan_in_timed      ()
  );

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

  always #(CLK_NS / 2) clk = ~clk;

  // The ADC clock stops two edges after the last word, before the held bus is
  // written as another word.
  bit adc_running = 1'b1;

  initial begin
    #3.1;
    while (adc_running) begin
      #(ADC_NS / 2) adc_clk = ~adc_clk;
    end
  end

  // Reference of the capture: words written and framing errors
  typedef struct {
    logic [1:0]  tag;
    logic [15:0] data;
    int          index;
  } word_t;

  word_t expected [$];
  int    errors = 0;
  int    expected_framing_errors = 0;
  int    words_driven = 0;
  int    release_index = -1;
  bit    resync = 1'b1;

  logic [1:0] model_tag = 2'd0;
  bit         model_aligned = 1'b0;

  function automatic void model_word(input logic frame, input logic [15:0] data, input int index);
    word_t w;
    if (frame) begin
      if (model_aligned && model_tag != 2'd2) expected_framing_errors++;
      model_tag = 2'd0;
      model_aligned = 1'b1;
    end else if (model_aligned) begin
      if (model_tag == 2'd2) begin
        expected_framing_errors++;
        model_aligned = 1'b0;
        return;
      end
      model_tag = model_tag + 2'd1;
    end else begin
      return;
    end
    w.tag = model_tag;
    w.data = data;
    w.index = index;
    expected.push_back(w);
  endfunction

  // ADC bus driver, data changes on the falling edge
  initial begin
    logic frame;
    @(posedge adc_rst_n);
    repeat (3) @(negedge adc_clk);
    for (int n = 0; n < WORDS; n++) begin
      @(negedge adc_clk);
      frame = (n % 3 == 1);
      // Break the triple order twice: an early frame bit and a missing one
      if (n == 301) frame = 1'b0;
      if (n == 600) frame = 1'b1;
      adc_data = 16'($urandom);
      adc_frame = frame;
      model_word(frame, adc_data, n);
      words_driven = n + 1;
    end
    repeat (3) @(posedge adc_clk);
    adc_running = 1'b0;
  end

  // Signal path reset in the middle of the stream
  initial begin
    wait (words_driven == RESET_AT);
    @(posedge clk);
    dsp_reset <= 1'b1;
    #2000;
    @(posedge clk);
    dsp_reset <= 1'b0;
    @(posedge dsp_rst_n);
    release_index = words_driven;
    resync = 1'b1;
  end

  // Router output checker
  int received = 0;
  int skipped = 0;
  int triples = 0;
  int count = 0;
  int sets = 0;

  always @(posedge clk_group[0]) begin
    if (sample_valid !== 3'b000) begin
      word_t head;
      logic [1:0] tag;
      tag = (sample_valid == 3'b001) ? 2'd0 : (sample_valid == 3'b010) ? 2'd1 : 2'd2;
      if (!(sample_valid inside {3'b001, 3'b010, 3'b100})) begin
        errors++;
        $display("FAIL at %0t: sample_valid %b not one-hot", $time, sample_valid);
      end
      if (dsp_rst_n !== 1'b1) begin
        errors++;
        $display("FAIL at %0t: output while the signal path is in reset", $time);
      end
      if (resync) begin
        if (tag != 2'd0) begin
          errors++;
          $display("FAIL at %0t: restart on axis %0d, not X", $time, tag);
        end
        while (expected.size() > 0 && !(expected[0].tag == 2'd0 && expected[0].data == sample)) begin
          void'(expected.pop_front());
          skipped++;
        end
        if (release_index >= 0 && expected.size() > 0) begin
          if (expected[0].index < release_index - 3 || expected[0].index > release_index + 4) begin
            errors++;
            $display("FAIL at %0t: restart at word %0d, released at word %0d", $time, expected[0].index, release_index);
          end else begin
            $display("restart at word %0d, released at word %0d", expected[0].index, release_index);
          end
        end
        count = 0;
        resync = 1'b0;
      end
      if (expected.size() == 0) begin
        errors++;
        $display("FAIL at %0t: unexpected word", $time);
      end else begin
        head = expected.pop_front();
        if (head.tag != tag || head.data != sample) begin
          errors++;
          $display("FAIL at %0t: got axis %0d data %h, expected axis %0d data %h (word %0d)",
                   $time, tag, sample, head.tag, head.data, head.index);
        end
      end
      if (sample_last !== (count == 39)) begin
        errors++;
        $display("FAIL at %0t: sample_last %b with count %0d", $time, sample_last, count);
      end
      if (tag == 2'd2) begin
        if (count == 39) sets++;
        count = (count == 39) ? 0 : count + 1;
      end
      received++;
    end
  end

  // Count framing error toggles
  int framing_errors = 0;

  always @(framing_error_toggle) begin
    if (adc_rst_n === 1'b1) framing_errors++;
  end

  initial begin
    #100;
    rst_n = 1'b1;
    wait (words_driven == WORDS);
    #2000;
    if (framing_errors != expected_framing_errors) begin
      errors++;
      $display("FAIL: %0d framing errors, expected %0d", framing_errors, expected_framing_errors);
    end
    if (expected.size() != 0) begin
      errors++;
      $display("FAIL: %0d words never arrived", expected.size());
    end
    $display("words %0d, received %0d, skipped %0d, sets %0d, framing errors %0d",
             words_driven, received, skipped, sets, framing_errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
