// Closed-loop testbench for costas_loop, gardner_timing and symbol_decider
`timescale 1ns/1ps
module loops_tb;

  localparam int SET_CYCLES = 80;
  localparam real SAMPLE_RATE = 25600.0;
  localparam real PI = 3.14159265358979;
  localparam int MAX_SYMBOLS = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #4.34 clk = ~clk;

  // Run settings
  int    fsk_mode;
  int    symbols;
  real   amplitude;
  real   offset_hz;
  real   baud;
  real   timing_offset;
  real   noise;
  int    seed;

  logic        combined_valid;
  logic signed [15:0] combined_i;
  logic signed [15:0] combined_q;
  logic signed [23:0] carrier_adjust;
  logic        carrier_lock;
  logic [15:0] carrier_offset;
  logic        symbol_valid;
  logic signed [15:0] symbol_i;
  logic signed [15:0] symbol_q;
  logic        timing_lock;
  logic        word_valid;
  logic [15:0] word;
  logic        fsk;

  localparam logic [15:0] LOOP_GAINS = 16'h7332;
  localparam logic [15:0] LOCK_CFG = 16'h2028;

  costas_loop u_costas (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .fsk            (fsk),
    .loop_gains     (LOOP_GAINS),
    .lock_cfg       (LOCK_CFG),
    .combined_valid (combined_valid),
    .combined_i     (combined_i),
    .combined_q     (combined_q),
    .carrier_adjust (carrier_adjust),
    .carrier_lock   (carrier_lock),
    .carrier_offset (carrier_offset)
  );

  gardner_timing u_gardner (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .fsk            (fsk),
    .symbol_step    (16'h1400),
    .loop_gains     (LOOP_GAINS),
    .lock_cfg       (LOCK_CFG),
    .combined_valid (combined_valid),
    .combined_i     (combined_i),
    .combined_q     (combined_q),
    .symbol_valid   (symbol_valid),
    .symbol_i       (symbol_i),
    .symbol_q       (symbol_q),
    .timing_lock    (timing_lock)
  );

  symbol_decider u_decider (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .fsk            (fsk),
    .combined_valid (combined_valid),
    .combined_i     (combined_i),
    .combined_q     (combined_q),
    .symbol_valid   (symbol_valid),
    .symbol_i       (symbol_i),
    .symbol_q       (symbol_q),
    .carrier_lock   (carrier_lock),
    .timing_lock    (timing_lock),
    .word_valid     (word_valid),
    .word           (word)
  );

  // Image low-pass of the mixer output
  int taps [16] = '{-32, -206, -409, -178, 1003, 3182, 5674, 7351, 7351, 5674, 3182, 1003, -178, -409, -206, -32};

  bit  sent [MAX_SYMBOLS + 8];
  bit  decided [MAX_SYMBOLS * 2];
  int  decided_count;
  int  carrier_settled;
  int  timing_settled;
  int  sample_index;

  function automatic real gaussian();
    real total;
    total = 0.0;
    for (int k = 0; k < 12; k++) begin
      total += real'($urandom_range(0, 65535)) / 65536.0;
    end
    return total - 6.0;
  endfunction

  function automatic logic signed [15:0] quantise(input real value);
    if (value > 32767.0) begin
      return 16'sh7fff;
    end
    if (value < -32768.0) begin
      return -16'sh8000;
    end
    return 16'($rtoi(value < 0.0 ? value - 0.5 : value + 0.5));
  endfunction

  // Words
  always @(posedge clk) begin
    if (word_valid) begin
      decided[decided_count] <= word[15];
      decided_count <= decided_count + 1;
    end
    if (combined_valid && !carrier_lock) begin
      carrier_settled <= sample_index + 1;
    end
    if (symbol_valid && !timing_lock) begin
      timing_settled <= decided_count + 1;
    end
  end

  initial begin
    real history_i [16];
    real history_q [16];
    real delay_i [4];
    real delay_q [4];
    real level;
    real carrier_phase;
    real tone_phase;
    real correction;
    real x_i;
    real x_q;
    real z_i;
    real z_q;
    real y_i;
    real y_q;
    real position;
    longint nco;
    int  samples;
    int  k;
    int  errors;
    int  best_errors;
    int  best_shift;
    int  compared;
    int  first;

    if (!$value$plusargs("fsk=%d", fsk_mode)) fsk_mode = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("amplitude=%f", amplitude)) amplitude = 8000.0;
    if (!$value$plusargs("offset=%f", offset_hz)) offset_hz = 30.0;
    if (!$value$plusargs("timing=%f", timing_offset)) timing_offset = 0.37;
    symbols = 300;
    baud = 2000.2;
    noise = 0.07;
    void'($urandom(seed));

    fsk = (fsk_mode != 0);
    combined_valid = 1'b0;
    combined_i = '0;
    combined_q = '0;
    decided_count = 0;
    carrier_settled = 0;
    timing_settled = 0;
    sample_index = 0;
    for (int n = 0; n < 16; n++) begin
      history_i[n] = 0.0;
      history_q[n] = 0.0;
    end
    for (int n = 0; n < 4; n++) begin
      delay_i[n] = 0.0;
      delay_q[n] = 0.0;
    end

    // Differential data
    level = 1.0;
    for (int n = 0; n < MAX_SYMBOLS + 8; n++) begin
      sent[n] = 1'($urandom_range(0, 1));
    end

    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    repeat (10) @(posedge clk);

    samples = $rtoi(real'(symbols) * SAMPLE_RATE / baud);
    nco = 0;
    tone_phase = 0.0;
    k = 0;
    for (int n = 0; n < samples; n++) begin
      position = real'(n) * baud / SAMPLE_RATE + timing_offset;
      while (real'(k) + 1.0 <= position) begin
        k++;
        if (sent[k]) level = -level;
      end

      // Transmitted baseband with carrier offset
      carrier_phase = 2.0 * PI * offset_hz * real'(n) / SAMPLE_RATE + 0.7;
      if (fsk_mode != 0) begin
        tone_phase += 2.0 * PI * (sent[k] ? baud / 2.0 : -baud / 2.0) / SAMPLE_RATE;
        x_i = amplitude * $cos(carrier_phase + tone_phase);
        x_q = amplitude * $sin(carrier_phase + tone_phase);
      end else begin
        x_i = amplitude * level * $cos(carrier_phase);
        x_q = amplitude * level * $sin(carrier_phase);
      end
      x_i += amplitude * noise * gaussian();
      x_q += amplitude * noise * gaussian();

      // Mixer correction from the loop
      nco = (nco + longint'(carrier_adjust)) & 64'hffffff;
      correction = 2.0 * PI * real'(nco) / 16777216.0;
      z_i = x_i * $cos(correction) + x_q * $sin(correction);
      z_q = x_q * $cos(correction) - x_i * $sin(correction);

      // Pipeline delay and low-pass
      for (int j = 3; j > 0; j--) begin
        delay_i[j] = delay_i[j-1];
        delay_q[j] = delay_q[j-1];
      end
      delay_i[0] = z_i;
      delay_q[0] = z_q;
      for (int j = 15; j > 0; j--) begin
        history_i[j] = history_i[j-1];
        history_q[j] = history_q[j-1];
      end
      history_i[0] = delay_i[3];
      history_q[0] = delay_q[3];
      y_i = 0.0;
      y_q = 0.0;
      for (int j = 0; j < 16; j++) begin
        y_i += real'(taps[j]) * history_i[j] / 32768.0;
        y_q += real'(taps[j]) * history_q[j] / 32768.0;
      end

      @(negedge clk);
      combined_valid = 1'b1;
      combined_i = quantise(y_i);
      combined_q = quantise(y_q);
      sample_index = n;
      @(negedge clk);
      combined_valid = 1'b0;
      repeat (SET_CYCLES - 2) @(negedge clk);
    end
    repeat (SET_CYCLES) @(posedge clk);

    // Compare after settling
    first = 60;
    best_errors = 1000000;
    best_shift = 0;
    compared = 0;
    for (int shift = -3; shift <= 3; shift++) begin
      errors = 0;
      compared = 0;
      for (int j = first; j < decided_count - 2; j++) begin
        if (j + shift >= 0 && j + shift < MAX_SYMBOLS + 8) begin
          compared++;
          if (decided[j] != sent[j + shift]) errors++;
        end
      end
      if (errors < best_errors) begin
        best_errors = errors;
        best_shift = shift;
      end
    end

    $display("mode %s words %0d carrier lock after %0d samples (%0.1f ms) timing lock after %0d symbols offset register %0d",
             fsk_mode != 0 ? "fsk" : "bpsk", decided_count, carrier_settled, real'(carrier_settled) / 25.6,
             timing_settled, $signed(carrier_offset));
    $display("compared %0d bits from symbol %0d, errors %0d (alignment %0d)", compared, first, best_errors, best_shift);
    if (best_errors == 0 && carrier_lock && timing_lock && decided_count > 250) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #100ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
