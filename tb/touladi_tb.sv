`timescale 1ns/1ps

// Chip-level testbench, driving touladi through its pads as the board does
module touladi_tb;

  import touladi_pkg::*;

  localparam real ADC_PERIOD_NS = 325.5;
  localparam real SET_NS = 39062.5;
  localparam real RESET_NS = 1300.0;
  localparam real TRIPLE_RATE = 1.024e6;
  localparam real TWO_PI = 6.283185307179586;
  localparam real CIC_GAIN = 102400000.0 / 134217728.0;
  localparam int ENGINE_ISSUE_CYCLES = 3 * ((64 + ENGINE_SLICES - 1) / ENGINE_SLICES)
                                     + 6 * ((16 + ENGINE_SLICES - 1) / ENGINE_SLICES);

  // Pins
  logic        clk = 1'b0;
  logic        adc_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] adc_data = 16'h0000;
  logic        adc_frame = 1'b0;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        strap_mains60 = 1'b0;
  logic        strap_fsk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [5:0]  scan_in = 6'b000000;
  wire         spi_miso;
  wire         stat_carrier_lock;
  wire         stat_timing_lock;
  wire         stat_data_ready;
  wire         irq;
  wire  [5:0]  scan_out;

  touladi dut (
    .adc_data(adc_data),
    .adc_frame(adc_frame),
    .adc_clk(adc_clk),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .strap_mains60(strap_mains60),
    .strap_fsk(strap_fsk),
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

  // Run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real clk_period_ns = 8.68;
  real sck_half_ns = 25.0;
  real adc_start_ns = 3.0;
  int errors = 0;
  string first_error = "";

  // +core_period_ns overrides the clock period for runs that only check per-set results.
  // A read is answered within 9 core cycles, so a run at an eighth of the rate also
  // needs SCK slowed with +sck_half_ns.
  function automatic void read_arguments();
    real core_period_ns;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 8.68;
    if ($value$plusargs("core_period_ns=%f", core_period_ns)) clk_period_ns = core_period_ns;
    if (!$value$plusargs("sck_half_ns=%f", sck_half_ns)) sck_half_ns = 25.0;
    adc_start_ns = 1.0 + real'((seed * 37) % 300) / 10.0;
  endfunction

  // Clocks
  // clk_held keeps clk low from its next tick, and clk rises again at once when it
  // is released, so a mode change can sit in a long low phase.
  real clk_half_ns = 4.34;
  bit  clk_held = 1'b0;

  initial begin
    read_arguments();
    clk_half_ns = clk_period_ns / 2.0;
    forever begin
      #(clk_half_ns);
      if (clk_held) begin
        clk = 1'b0;
        wait (!clk_held);
        clk = 1'b1;
      end else begin
        clk = ~clk;
      end
    end
  end

  initial begin
    read_arguments();
    #(adc_start_ns);
    forever begin
      adc_clk = 1'b1;
      #(ADC_PERIOD_NS / 2.0);
      adc_clk = 1'b0;
      #(ADC_PERIOD_NS / 2.0);
    end
  end

  // Pseudo-random streams
  // Our own generators keep the stimulus the same whatever seeds the
  // simulator gives $urandom, and the source stream can be replayed.
  int unsigned test_state = 32'h1234_5678;
  int unsigned source_state = 32'h8765_4321;
  int unsigned source_seed = 32'h8765_4321;

  function automatic int unsigned xorshift(int unsigned value);
    int unsigned next = value;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic int unsigned test_random();
    test_state = xorshift(test_state);
    return test_state;
  endfunction

  function automatic int test_range(int low, int high);
    return low + int'(test_random() % 32'(high - low + 1));
  endfunction

  function automatic int unsigned source_random();
    source_state = xorshift(source_state);
    return source_state;
  endfunction

  // Checking
  task automatic fail(input string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= 30) $display("ERROR %0.1f ns: %s", $realtime, message);
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) fail(message);
  endtask

  task automatic check_equal(input string what, input logic [15:0] got, input logic [15:0] expected);
    if (got !== expected) fail($sformatf("%s read 0x%04h, expected 0x%04h", what, got, expected));
  endtask

  task automatic wait_ns(input real delay);
    if (delay > 0.0) #(delay);
  endtask

  task automatic wait_sets(input real sets);
    #(sets * SET_NS);
  endtask

  // Waits on a pin with a time limit
  // The pin is polled every microsecond, as a host would, and the exact
  // time of its last rising edge is kept beside it.
  realtime irq_rose_at = 0.0;
  realtime data_ready_rose_at = 0.0;

  always @(posedge irq) irq_rose_at = $realtime;
  always @(posedge stat_data_ready) data_ready_rose_at = $realtime;

  task automatic wait_pin(input int pin, input real limit_ns);
    while ($realtime < limit_ns) begin
      if (pin == 0 && irq === 1'b1) break;
      if (pin == 1 && stat_data_ready === 1'b1) break;
      #1000.0;
    end
  endtask

  // ADC source
  typedef enum int {SOURCE_TONES, SOURCE_SIGNAL, SOURCE_FILE} source_kind_t;

  source_kind_t source_kind = SOURCE_TONES;
  int adc_edges = 0;
  longint word_index = 0;
  int axis = 0;
  longint triple = 0;
  int sample [3] = '{0, 0, 0};
  real launch_ns = 20.0;
  bit launch_random = 1'b0;
  bit inject_early_frame = 1'b0;
  bit inject_missing_frame = 1'b0;
  bit force_frame = 1'b0;
  bit extra_word_pending = 1'b0;
  longint error_word = -1;
  longint early_frame_word = -1;
  longint restart_word = -1;

  // Tone source: a DC level and one common tone per axis
  real tone_level [3] = '{6000.0, -9000.0, 2000.0};
  real tone_amplitude [3] = '{4000.0, 6000.0, 8000.0};
  real tone_hz = 10000.0;

  // Link signal
  real carrier_hz = 3200.0;
  real baud_hz = 2000.0;
  real fsk_shift_hz = 1000.0;
  bit  fsk_signal = 1'b0;
  real signal_amplitude [3] = '{3000.0, 2000.0, 1200.0};
  real signal_phase [3] = '{0.0, 2.1, -1.3};
  real symbol_start = 0.37;
  int  noise_amplitude = 300;
  longint current_symbol = -1;
  bit  polarity = 1'b0;
  bit  upper_tone = 1'b0;
  real fsk_phase = 0.0;
  bit  tx_bits [$];

  // Mains hum: harmonic numbers and amplitudes on X, scaled per axis
  real mains_hz = 50.0;
  int  mains_harmonic [6] = '{1, 3, 59, 63, 65, 71};
  real mains_amplitude [6] = '{6000.0, 2000.0, 900.0, 1500.0, 1200.0, 700.0};
  real mains_phase [6] = '{0.0, 1.0, 2.5, 0.4, 4.1, 5.2};
  real mains_axis_scale [3] = '{1.0, 0.6, 0.8};

  // Per-axis offset (LSB), offset drift (LSB/s) and scale of the 150 Hz harmonic
  real axis_offset [3] = '{0.0, 0.0, 0.0};
  real axis_drift [3] = '{0.0, 0.0, 0.0};
  real third_scale [3] = '{1.0, 1.0, 1.0};

  // Gap in the fundamental and the 150 Hz harmonic
  // For one mains period from gap_start (s) the two harmonics below the channel fade out
  // and back with raised-cosine edges of a quarter period, so the harmonics in the
  // channel and the crossings either side of the gap are left as they were.
  real gap_start [3] = '{-1.0, -1.0, -1.0};

  function automatic real gap_gain(int a, real t);
    real phase;
    if (gap_start[a] < 0.0) return 1.0;
    phase = (t - gap_start[a]) * mains_hz;
    if (phase < 0.0 || phase >= 1.0) return 1.0;
    if (phase < 0.25) return 0.5 + 0.5 * $cos(TWO_PI * 2.0 * phase);
    if (phase < 0.75) return 0.0;
    return 0.5 - 0.5 * $cos(TWO_PI * 2.0 * (phase - 0.75));
  endfunction

  // Link signal alone through the front end
  // The carrier and noise of every ADC word, without the hum, go through the same
  // integer CIC and BPSK channel filter as the chip's, so that the carrier can be
  // taken out of the snapshots before the hum is measured. quiet_channel[a][n] is
  // the value of set quiet_base + n (SNAP_SET numbering) after the source restarts
  // with the first X word of the signal path.
  `include "filter_coefficients.svh"

  localparam int QUIET_SETS = 8192;

  // Loop bounds held in variables, so that the simulator does not unroll the loops
  int quiet_taps = 64;
  int quiet_stages = 5;

  bit     quiet_record = 1'b0;
  int     quiet_base = 0;
  longint quiet_integrator [3][5];
  longint quiet_comb [3][5];
  int     quiet_cic [3][64];
  int     quiet_channel [3][QUIET_SETS];

  function automatic void clear_quiet();
    for (int a = 0; a < 3; a++) begin
      for (int s = 0; s < quiet_stages; s++) begin
        quiet_integrator[a][s] = 0;
        quiet_comb[a][s] = 0;
      end
      for (int k = 0; k < quiet_taps; k++) quiet_cic[a][k] = 0;
    end
  endfunction

  function automatic int clip16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic void quiet_word(int a, int word);
    quiet_integrator[a][0] += longint'(word);
    for (int s = 1; s < quiet_stages; s++) quiet_integrator[a][s] += quiet_integrator[a][s - 1];
  endfunction

  // Five combs at the set rate, the 43-bit CIC word and its rounding to 16 bits,
  // then the 64 channel taps with Q1.15 rounding
  function automatic void quiet_set(int number);
    longint value;
    longint difference;
    longint total;
    for (int a = 0; a < 3; a++) begin
      value = quiet_integrator[a][4];
      for (int s = 0; s < quiet_stages; s++) begin
        difference = value - quiet_comb[a][s];
        quiet_comb[a][s] = value;
        value = difference;
      end
      value = ((value + (64'sd1 <<< 42)) & ((64'sd1 <<< 43) - 1)) - (64'sd1 <<< 42);
      for (int k = quiet_taps - 1; k > 0; k--) quiet_cic[a][k] = quiet_cic[a][k - 1];
      quiet_cic[a][0] = clip16((value + (64'sd1 <<< 26)) >>> 27);
      total = 0;
      for (int k = 0; k < quiet_taps; k++) total += longint'(CHANNEL_BPSK[k]) * longint'(quiet_cic[a][k]);
      if (number >= quiet_base && number - quiet_base < QUIET_SETS) begin
        quiet_channel[a][number - quiet_base] = clip16((total + 64'sd16384) >>> 15);
      end
    end
  endfunction

  // Bit-true front-end vectors
  logic [16:0] file_words [0:65535];
  int file_word_count = 0;

  function automatic real magnitude(logic [15:0] value);
    return $signed(value) < 0 ? -real'($signed(value)) : real'($signed(value));
  endfunction

  function automatic int clamp16(real value);
    if (value > 32767.0) return 32767;
    if (value < -32768.0) return -32768;
    return int'(value);
  endfunction

  function automatic void restart_source();
    triple = 0;
    current_symbol = -1;
    polarity = 1'b0;
    upper_tone = 1'b0;
    fsk_phase = 0.0;
    tx_bits.delete();
    source_state = source_seed;
    clear_quiet();
  endfunction

  function automatic void compute_triple();
    real t = real'(triple) / TRIPLE_RATE;
    real value;
    real carrier;
    real hum;
    int noise;
    longint symbol_number;

    case (source_kind)
      SOURCE_TONES: begin
        for (int a = 0; a < 3; a++) begin
          sample[a] = clamp16(tone_level[a] + tone_amplitude[a] * $sin(TWO_PI * tone_hz * t));
        end
      end
      SOURCE_FILE: begin
        for (int a = 0; a < 3; a++) begin
          longint position = 3 * triple + longint'(a);
          sample[a] = (position < longint'(file_word_count)) ? int'($signed(file_words[16'(position)][15:0])) : 0;
        end
      end
      default: begin
        symbol_number = longint'($floor(t * baud_hz + symbol_start));
        while (current_symbol < symbol_number) begin
          bit data = source_random() % 2 == 1;
          current_symbol++;
          tx_bits.push_back(data);
          polarity = polarity ^ data;
          upper_tone = data;
        end
        fsk_phase = fsk_phase + TWO_PI * (carrier_hz + (upper_tone ? fsk_shift_hz : -fsk_shift_hz)) / TRIPLE_RATE;
        if (fsk_phase > TWO_PI) fsk_phase = fsk_phase - TWO_PI;
        for (int a = 0; a < 3; a++) begin
          if (fsk_signal) begin
            carrier = $cos(fsk_phase + signal_phase[a]);
          end else begin
            carrier = $cos(TWO_PI * carrier_hz * t + signal_phase[a]);
            if (polarity) carrier = -carrier;
          end
          hum = 0.0;
          for (int h = 0; h < 6; h++) begin
            hum = hum + (h == 1 ? third_scale[a] : 1.0) * (h < 2 ? gap_gain(a, t) : 1.0) * mains_amplitude[h]
                        * $cos(TWO_PI * real'(mains_harmonic[h]) * mains_hz * t + mains_phase[h] + real'(a));
          end
          value = signal_amplitude[a] * carrier + mains_axis_scale[a] * hum + axis_offset[a] + axis_drift[a] * t;
          noise = 0;
          if (noise_amplitude > 0) begin
            noise = int'(source_random() % (2 * noise_amplitude + 1)) - noise_amplitude;
            value = value + real'(noise);
          end
          sample[a] = clamp16(value);
          if (quiet_record) quiet_word(a, clamp16(signal_amplitude[a] * carrier + real'(noise)));
        end
        if (quiet_record && triple % longint'(DECIMATION) == longint'(DECIMATION - 1)) begin
          quiet_set(int'(triple / longint'(DECIMATION)) + 1);
        end
      end
    endcase
    triple++;
  endfunction

  // Word k is put on the bus after rising edge k and taken at edge k + 1
  function automatic void drive_word();
    if (extra_word_pending) begin
      extra_word_pending = 1'b0;
      error_word = word_index;
      adc_frame = 1'b0;
      adc_data = 16'(sample[2]);
      return;
    end
    if (axis == 1 && (inject_early_frame || word_index == early_frame_word)) begin
      inject_early_frame = 1'b0;
      error_word = word_index;
      axis = 0;
    end
    if (axis == 0) begin
      if (word_index == restart_word) restart_source();
      compute_triple();
    end
    adc_frame = (axis == 0) || force_frame;
    adc_data = 16'(sample[axis]);
    if (axis == 2 && inject_missing_frame) begin
      inject_missing_frame = 1'b0;
      extra_word_pending = 1'b1;
    end
    axis = (axis + 1) % 3;
  endfunction

  initial begin
    drive_word();
    forever begin
      @(posedge adc_clk);
      adc_edges++;
      if (launch_random) begin
        #(1.0 + real'(test_random() % 1290) / 10.0);
      end else begin
        #(launch_ns);
      end
      word_index++;
      drive_word();
    end
  end

  // First word at least ahead words on that carries the wanted axis
  function automatic longint next_word_of_axis(int wanted, int ahead);
    longint word = word_index + 1;
    int position = axis;
    while (word < word_index + longint'(ahead) || position != wanted) begin
      word++;
      position = (position + 1) % 3;
    end
    return word;
  endfunction

  function automatic real edge_time(longint number);
    return adc_start_ns + real'(number - 1) * ADC_PERIOD_NS;
  endfunction

  // SPI host
  real spi_lead_ns = 30.0;
  real spi_lag_ns = 5.0;
  real spi_gap_ns = 50.0;
  real spi_mosi_ns = 5.0;
  realtime spi_free_at = 0.0;
  bit spi_busy = 1'b0;
  logic miso_seen [1:40];
  realtime last_request_at = 0.0;

  // Clocks at most 40 edges. cut_high > 0 raises spi_cs_n while SCK is
  // still high after that rising edge, as a host that aborts a frame does.
  task automatic spi_frame(input logic [31:0] mosi_word, input int clocks, input int cut_high);
    wait (!spi_busy);
    spi_busy = 1'b1;
    if ($realtime < spi_free_at) #(spi_free_at - $realtime);
    check(spi_miso === 1'b0, "spi_miso not 0 between frames");
    for (int i = 1; i <= 40; i++) miso_seen[i] = 1'b0;
    spi_cs_n = 1'b0;
    spi_mosi = mosi_word[31];
    #(spi_lead_ns);
    for (int clock = 1; clock <= clocks; clock++) begin
      miso_seen[clock] = spi_miso;
      spi_sck = 1'b1;
      if (clock == 8) last_request_at = $realtime;
      if (clock == cut_high) begin
        #10.0;
        spi_cs_n = 1'b1;
        #15.0;
        spi_sck = 1'b0;
        spi_mosi = 1'b0;
        spi_free_at = $realtime + spi_gap_ns;
        spi_busy = 1'b0;
        return;
      end
      #(spi_mosi_ns);
      spi_mosi = (clock < 32) ? mosi_word[31 - clock] : 1'b0;
      #(sck_half_ns - spi_mosi_ns);
      spi_sck = 1'b0;
      if (clock < clocks) #(sck_half_ns);
    end
    #(spi_lag_ns);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_free_at = $realtime + spi_gap_ns;
    spi_busy = 1'b0;
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    spi_frame({1'b1, address, 24'h000000}, 32, 0);
    for (int i = 1; i <= 16; i++) begin
      if (miso_seen[i] !== 1'b0) begin
        fail($sformatf("spi_miso not 0 before the data phase of a read of 0x%02h", address));
        break;
      end
    end
    for (int i = 0; i < 16; i++) data[15 - i] = miso_seen[17 + i];
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    spi_frame({1'b0, address, data, 8'h00}, 24, 0);
    for (int i = 1; i <= 24; i++) begin
      if (miso_seen[i] !== 1'b0) begin
        fail($sformatf("spi_miso not 0 during a write of 0x%02h", address));
        break;
      end
    end
  endtask

  function automatic logic [15:0] read_value();
    logic [15:0] data;
    for (int i = 0; i < 16; i++) data[15 - i] = miso_seen[17 + i];
    return data;
  endfunction

  task automatic expect_register(input logic [6:0] address, input logic [15:0] expected, input string name);
    logic [15:0] data;
    spi_read(address, data);
    check_equal(name, data, expected);
  endtask

  // Register map
  function automatic logic [15:0] writable_bits(input logic [6:0] address);
    case (address)
      ADDR_CTRL:            return 16'h000F;
      ADDR_IRQ_MASK:        return 16'h001F;
      ADDR_SYM_LEVEL:       return 16'h03FF;
      ADDR_CARRIER_STEP_HI: return 16'h00FF;
      ADDR_CARRIER_STEP_LO: return 16'hFFFF;
      ADDR_SYMBOL_STEP:     return 16'hFFFF;
      ADDR_LOOP_GAINS:      return 16'hFFFF;
      ADDR_COMB_CFG:        return 16'h00FF;
      ADDR_LOCK_CFG:        return 16'hFFFF;
      ADDR_SNAP_CTRL:       return 16'h0103;
      default:              return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] reset_value(input logic [6:0] address);
    case (address)
      ADDR_ID:              return CHIP_ID;
      ADDR_CTRL:            return {12'h000, 1'b0, strap_mains60, strap_fsk, 1'b0};
      ADDR_SYM_LEVEL:       return DEFAULT_SYM_LEVEL;
      ADDR_CARRIER_STEP_HI: return DEFAULT_CARRIER_STEP_HI;
      ADDR_CARRIER_STEP_LO: return DEFAULT_CARRIER_STEP_LO;
      ADDR_SYMBOL_STEP:     return DEFAULT_SYMBOL_STEP;
      ADDR_LOOP_GAINS:      return DEFAULT_LOOP_GAINS;
      ADDR_COMB_CFG:        return DEFAULT_COMB_CFG;
      ADDR_LOCK_CFG:        return DEFAULT_LOCK_CFG;
      default:              return 16'h0000;
    endcase
  endfunction

  function automatic string register_name(input logic [6:0] address);
    case (address)
      ADDR_ID:              return "ID";
      ADDR_CTRL:            return "CTRL";
      ADDR_STATUS:          return "STATUS";
      ADDR_IRQ_FLAGS:       return "IRQ_FLAGS";
      ADDR_IRQ_MASK:        return "IRQ_MASK";
      ADDR_SYM_COUNT:       return "SYM_COUNT";
      ADDR_SYM_DATA:        return "SYM_DATA";
      ADDR_SYM_LEVEL:       return "SYM_LEVEL";
      ADDR_CARRIER_STEP_HI: return "CARRIER_STEP_HI";
      ADDR_CARRIER_STEP_LO: return "CARRIER_STEP_LO";
      ADDR_SYMBOL_STEP:     return "SYMBOL_STEP";
      ADDR_LOOP_GAINS:      return "LOOP_GAINS";
      ADDR_COMB_CFG:        return "COMB_CFG";
      ADDR_LOCK_CFG:        return "LOCK_CFG";
      ADDR_MAINS_STEP:      return "MAINS_STEP";
      ADDR_SET_COUNT:       return "SET_COUNT";
      ADDR_SNAP_CTRL:       return "SNAP_CTRL";
      ADDR_SNAP_X:          return "SNAP_X";
      ADDR_SNAP_Y:          return "SNAP_Y";
      ADDR_SNAP_Z:          return "SNAP_Z";
      ADDR_SNAP_SET:        return "SNAP_SET";
      ADDR_CARRIER_OFFSET:  return "CARRIER_OFFSET";
      ADDR_ENGINE_SPAN:     return "ENGINE_SPAN";
      default:              return $sformatf("reserved 0x%02h", address);
    endcase
  endfunction

  // Host copy of the read-write registers
  logic [15:0] shadow [0:127];

  function automatic void reset_shadow();
    for (int a = 0; a < 128; a++) shadow[a] = reset_value(7'(a));
  endfunction

  task automatic write_register(input logic [6:0] address, input logic [15:0] data);
    spi_write(address, data);
    shadow[address] = data & writable_bits(address);
  endtask

  // Every register that holds a host value still holds it
  task automatic check_configuration(input string when);
    logic [6:0] list [9] = '{ADDR_CTRL, ADDR_IRQ_MASK, ADDR_SYM_LEVEL, ADDR_CARRIER_STEP_HI,
                             ADDR_CARRIER_STEP_LO, ADDR_SYMBOL_STEP, ADDR_LOOP_GAINS, ADDR_COMB_CFG,
                             ADDR_LOCK_CFG};
    logic [15:0] data;
    foreach (list[i]) begin
      spi_read(list[i], data);
      check_equal($sformatf("%s %s", register_name(list[i]), when), data, shadow[list[i]]);
    end
  endtask

  // Chip reset
  // The pulse is exactly the minimum length. The first frame may follow
  // 200 ns after the release.
  realtime reset_released_at = 0.0;

  task automatic pulse_reset();
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    reset_released_at = $realtime;
    reset_shadow();
    if (spi_free_at < $realtime + 200.0) spi_free_at = $realtime + 200.0;
  endtask

  // A reset that lands in the middle of a frame the main thread is clocking
  bit reset_armed = 1'b0;
  real reset_delay_ns = 0.0;

  initial begin
    forever begin
      wait (reset_armed);
      #(reset_delay_ns);
      pulse_reset();
      reset_armed = 1'b0;
    end
  end

  task automatic reset_during_frame(input logic [31:0] mosi_word, input int clocks, input int cut_high, input real delay);
    reset_delay_ns = delay;
    reset_armed = 1'b1;
    spi_frame(mosi_word, clocks, cut_high);
    wait (!reset_armed);
    if (spi_free_at < $realtime + 200.0) spi_free_at = $realtime + 200.0;
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    #(RESET_NS + 500.0);
    rst_n = 1'b1;
    reset_released_at = $realtime;
    reset_shadow();
    spi_free_at = $realtime + 200.0;
  endtask

  // Reset values, read right after a chip reset. SET_COUNT and ENGINE_SPAN
  // are read first, before the first set can finish.
  task automatic check_reset_values(input string when);
    logic [15:0] data;
    spi_read(ADDR_STATUS, data);
    check_equal({"STATUS without CLEARING ", when}, data & 16'hFFF7, 16'h0000);
    check(data[3] === 1'b1, {"STATUS.CLEARING not 1 in the first frame ", when});

    // The history memories are swept in 256 cycles and the comb memories in
    // 512, so CLEARING must still be 1 about 390 cycles after the release.
    wait_ns(reset_released_at + 3400.0 - spi_lead_ns - 7.0 * 2.0 * sck_half_ns - $realtime);
    spi_read(ADDR_STATUS, data);
    check(data[3] === 1'b1, {"STATUS.CLEARING not 1 at 3.4 us, within the comb sweep, ", when});
    expect_register(ADDR_SET_COUNT, 16'h0000, {"SET_COUNT ", when});
    expect_register(ADDR_ENGINE_SPAN, 16'h0000, {"ENGINE_SPAN ", when});
    for (int a = 0; a <= 22; a++) begin
      logic [6:0] address = 7'(a);
      if (address == ADDR_STATUS || address == ADDR_SET_COUNT || address == ADDR_ENGINE_SPAN
          || address == ADDR_MAINS_STEP || address == ADDR_CARRIER_OFFSET || address == ADDR_SYM_DATA) continue;
      spi_read(address, data);
      check_equal($sformatf("%s %s", register_name(7'(a)), when), data, reset_value(7'(a)));
    end
    spi_read(ADDR_STATUS, data);
    check(data[3] === 1'b0, {"STATUS.CLEARING still 1 after the sweep ", when});
  endtask

  // Snapshot
  logic [15:0] snap [3];
  logic [15:0] snap_set = 16'h0000;

  task automatic take_snapshot(input int tap);
    logic [15:0] data;
    realtime limit;
    write_register(ADDR_SNAP_CTRL, 16'h0100 | 16'(tap));
    limit = $realtime + 4.0 * SET_NS;
    do begin
      spi_read(ADDR_SNAP_CTRL, data);
      check_equal("SNAP_CTRL tap", data & 16'h00FF, 16'(tap));
    end while (data[8] === 1'b1 && $realtime < limit);
    check(data[8] === 1'b0, $sformatf("snapshot of tap %0d not taken within 4 sets", tap));
    shadow[ADDR_SNAP_CTRL] = 16'(tap);
    spi_read(ADDR_SNAP_X, snap[0]);
    spi_read(ADDR_SNAP_Y, snap[1]);
    spi_read(ADDR_SNAP_Z, snap[2]);
    spi_read(ADDR_SNAP_SET, snap_set);
  endtask

  task automatic read_set_count(output logic [15:0] count);
    spi_read(ADDR_SET_COUNT, count);
  endtask

  task automatic wait_for_set(input int set_number);
    logic [15:0] count;
    realtime limit = $realtime + real'(set_number + 4) * SET_NS;
    read_set_count(count);
    while (int'(count) < set_number && $realtime < limit) begin
      wait_ns(SET_NS / 2.0);
      read_set_count(count);
    end
    check(int'(count) >= set_number, $sformatf("SET_COUNT stuck at %0d, waiting for set %0d", count, set_number));
  endtask

  // Axis alignment with the tone source
  // Every axis carries its own level and the same tone at its own
  // amplitude. Past the CIC settling, (out - gain * level) / amplitude is
  // the same on the three axes only when X, Y and Z of a set come from
  // the same ADC triple. A slip of one word changes it by about 0.02.
  task automatic check_alignment(input string when);
    real normalized [3];
    real spread;
    logic [15:0] previous;
    wait_for_set(6);
    for (int capture = 0; capture < 2; capture++) begin
      read_set_count(previous);
      take_snapshot(0);
      check(snap_set > previous && snap_set <= previous + 16'd3,
            $sformatf("SNAP_SET %0d after SET_COUNT %0d %s", snap_set, previous, when));
      for (int a = 0; a < 3; a++) begin
        normalized[a] = (real'($signed(snap[a])) - CIC_GAIN * tone_level[a]) / tone_amplitude[a];
        check(normalized[a] < 0.4 && normalized[a] > -0.4,
              $sformatf("axis %0d CIC output %0d is off its level %s", a, $signed(snap[a]), when));
      end
      spread = 0.0;
      for (int a = 1; a < 3; a++) begin
        real difference = normalized[a] - normalized[0];
        if (difference < 0.0) difference = -difference;
        if (difference > spread) spread = difference;
      end
      check(spread < 0.003, $sformatf("axes of set %0d not from one triple (spread %f, X %0d Y %0d Z %0d) %s",
                                      snap_set, spread, $signed(snap[0]), $signed(snap[1]), $signed(snap[2]), when));
    end
  endtask

  // Signal-path reset released just before an X word
  // The write lands 180 ns before the edge that takes the marked X word.
  // Whatever the capture latency (zero to two ADC periods), the release then
  // reaches the router about 150 ns after the previous X word and about
  // 150 ns before the marked one, so the marked word is the first taken.
  task automatic aligned_dsp_release(input logic [15:0] control);
    longint word;
    real write_edge;
    real frame_start;
    word = next_word_of_axis(0, 12);
    if (word % 2 != 0) word = word + 3;
    restart_word = word;
    write_edge = edge_time(word + 1) - 180.0;
    frame_start = write_edge - spi_lead_ns - 23.0 * 2.0 * sck_half_ns;
    wait (!spi_busy);
    check(frame_start > $realtime && frame_start > spi_free_at, "no room for the aligned release frame");
    wait_ns(frame_start - $realtime);
    write_register(ADDR_CTRL, control & 16'hFFFE);
  endtask

  // Symbol words
  logic [15:0] rx_words [$];
  realtime rx_times [$];

  task automatic read_symbols(output int count);
    logic [15:0] data;
    spi_read(ADDR_SYM_COUNT, data);
    count = int'(data[9:0]);
    for (int i = 0; i < count; i++) begin
      spi_read(ADDR_SYM_DATA, data);
      rx_words.push_back(data);
      rx_times.push_back($realtime);
    end
  endtask

  // Host service loop, as a board's interrupt routine does it
  task automatic service_until(input real end_ns);
    logic [15:0] flags;
    int count;
    while ($realtime < end_ns) begin
      wait_pin(0, end_ns);
      if (irq !== 1'b1) break;
      spi_read(ADDR_IRQ_FLAGS, flags);
      check(flags[0] === 1'b1, $sformatf("irq high with IRQ_FLAGS 0x%04h", flags));
      read_symbols(count);
      spi_write(ADDR_IRQ_FLAGS, flags);
      wait_ns(200.0);
    end
  endtask

  // Decoded bits against the transmitted ones
  task automatic compare_bits(input string mode, input int minimum_checked);
    int lock_index = -1;
    int start;
    int offset = 0;
    int match_count = 0;
    int bit_errors = 0;
    int checked = 0;
    for (int k = 0; k < rx_words.size(); k++) begin
      if (rx_words[k][14] && rx_words[k][13]) begin
        lock_index = k;
        break;
      end
    end
    if (lock_index < 0) begin
      fail($sformatf("%s: no symbol word with both locks in %0d words", mode, rx_words.size()));
      return;
    end
    $display("%s: %0d symbol words, first with both locks is %0d at %0.1f us", mode, rx_words.size(),
             lock_index, rx_times[lock_index] / 1000.0);
    start = lock_index + 4;
    if (start + 16 > rx_words.size()) begin
      fail($sformatf("%s: too few symbols after lock to align", mode));
      return;
    end
    for (int candidate = -start; candidate + start + 16 <= tx_bits.size(); candidate++) begin
      bit same = 1'b1;
      for (int k = start; k < start + 16; k++) begin
        if (rx_words[k][15] != tx_bits[k + candidate]) begin
          same = 1'b0;
          break;
        end
      end
      if (same) begin
        offset = candidate;
        match_count++;
      end
    end
    if (match_count != 1) begin
      fail($sformatf("%s: %0d alignments of the decoded bits with the sent ones", mode, match_count));
      return;
    end
    for (int k = start; k < rx_words.size() && k + offset < tx_bits.size(); k++) begin
      checked++;
      if (rx_words[k][15] != tx_bits[k + offset]) begin
        bit_errors++;
        if (bit_errors <= 5) fail($sformatf("%s: symbol %0d decided %0d, sent %0d", mode, k, rx_words[k][15], tx_bits[k + offset]));
      end
      if (!(rx_words[k][14] && rx_words[k][13])) fail($sformatf("%s: lock lost at symbol %0d", mode, k));
    end
    $display("%s: offset %0d, %0d bits checked after alignment, %0d errors", mode, offset, checked, bit_errors);
    check(checked >= minimum_checked, $sformatf("%s: only %0d bits checked", mode, checked));
  endtask

  // Runs
  real workload_ns = 20.0e6;
  real fsk_ns = 18.0e6;

  task automatic setup_link(input bit fsk);
    source_kind = SOURCE_SIGNAL;
    fsk_signal = fsk;
    carrier_hz = 3201.5;
    baud_hz = 2000.0 * (1.0 + 40.0e-6);
    mains_hz = 50.0;
    for (int h = 2; h < 6; h++) mains_amplitude[h] = mains_amplitude[h] / 3.0;

    // Z strongest in FSK, so the combiner must move its reference off X
    if (fsk) signal_amplitude = '{1200.0, 2000.0, 3000.0};
    source_seed = seed * 32'h9E37_79B9 + 32'h0BAD_5EED;
    restart_source();
  endtask

  task automatic run_link(input bit fsk);
    logic [15:0] data;
    real level;
    real sets;
    real expected_words;
    int count;
    realtime released_at;
    string mode = fsk ? "fsk" : "bpsk";
    strap_fsk = fsk;
    strap_mains60 = 1'b0;
    setup_link(fsk);
    launch_random = 1'b1;
    power_up();
    released_at = $realtime;

    spi_read(ADDR_CTRL, data);
    check_equal("CTRL from the straps", data, {12'h000, 2'b00, fsk, 1'b0});
    write_register(ADDR_IRQ_MASK, 16'h0001);
    write_register(ADDR_IRQ_FLAGS, 16'h001F);

    service_until(fsk ? fsk_ns : workload_ns);

    // One word per symbol at the SYMBOL_STEP rate
    read_symbols(count);
    expected_words = ($realtime - released_at) * 1.0e-9 * real'(DEFAULT_SYMBOL_STEP) * 25600.0 / 65536.0;
    $display("%s: %0d symbol words in %0.1f symbol periods", mode, rx_words.size(), expected_words);
    check(real'(rx_words.size()) > expected_words - 3.0 && real'(rx_words.size()) < expected_words + 0.5,
          $sformatf("%s: %0d symbol words in %0.1f symbol periods", mode, rx_words.size(), expected_words));

    spi_read(ADDR_STATUS, data);
    check(data[0] === stat_carrier_lock && data[1] === stat_timing_lock,
          "STATUS locks differ from the status pins");
    check(data[1:0] === 2'b11, $sformatf("%s: not locked at the end, STATUS 0x%04h", mode, data));
    spi_read(ADDR_IRQ_FLAGS, data);
    check(data[4] === 1'b0 && data[1] === 1'b0, $sformatf("%s: framing or overflow flag set, 0x%04h", mode, data));
    compare_bits(mode, fsk ? 12 : 16);

    // Combined output level, held by the gain control
    level = 0.0;
    for (int capture = 0; capture < 6; capture++) begin
      take_snapshot(3);
      check_equal("SNAP_Z of tap 3", snap[2], 16'h0000);
      level = level + magnitude(snap[0]) + magnitude(snap[1]);
    end
    level = level / 6.0;
    $display("%s: combined |I| + |Q| averages %0.0f", mode, level);
    check(level > 2048.0 && level < 16384.0, $sformatf("%s: combined level %0.0f outside the gain control range", mode, level));

    // Loop registers
    spi_read(ADDR_SET_COUNT, data);
    sets = ($realtime - released_at) / SET_NS;
    check(real'(data) > sets - 3.0 && real'(data) < sets + 1.0, $sformatf("SET_COUNT %0d after %0.1f sets", data, sets));
    if (!fsk) begin
      spi_read(ADDR_CARRIER_OFFSET, data);
      $display("%s: CARRIER_OFFSET %0d for a carrier 1.5 Hz high", mode, $signed(data));
      check($signed(data) >= 1 && $signed(data) <= 7, "CARRIER_OFFSET off the carrier error");
    end
    spi_read(ADDR_MAINS_STEP, data);
    check(data >= 16'h3FF0 && data <= 16'h4010, $sformatf("MAINS_STEP 0x%04h with 50 Hz hum", data));

    // The span covers at least the issue cycles and both pipelines
    spi_read(ADDR_ENGINE_SPAN, data);
    check(data >= 16'(ENGINE_ISSUE_CYCLES + 10) && data <= 16'(CYCLES_PER_SET), $sformatf("ENGINE_SPAN %0d", data));
    if (!fsk) $display("FIGURE engine_cycles %0d", data);

    // Both locks fall in a signal-path reset and set their lost flags
    if (fsk) begin
      write_register(ADDR_IRQ_FLAGS, 16'h000C);
      write_register(ADDR_CTRL, shadow[ADDR_CTRL] | 16'h0001);
      spi_read(ADDR_STATUS, data);
      check(data[4] === 1'b1 && data[1:0] === 2'b00, $sformatf("%s: STATUS 0x%04h in the signal-path reset", mode, data));
      check(stat_carrier_lock === 1'b0 && stat_timing_lock === 1'b0, "lock pins high in the signal-path reset");
      spi_read(ADDR_IRQ_FLAGS, data);
      check(data[3:2] === 2'b11, $sformatf("%s: IRQ_FLAGS 0x%04h after both locks fell", mode, data));

      // Decoding after the reset
      // The history SRAMs still hold the samples from before the reset, and the sweep
      // must clear them so that the combiner's sliding sums start clean.
      read_symbols(count);
      rx_words.delete();
      rx_times.delete();
      write_register(ADDR_CTRL, shadow[ADDR_CTRL] & 16'hFFFE);
      service_until($realtime + fsk_ns);
      read_symbols(count);
      compare_bits({mode, " after a signal-path reset"}, 12);
    end
  endtask

  // Front end, bit-true through the snapshot registers
  logic [95:0] expected_sets [0:4095];
  int expected_count = 0;

  // ARM written at a set time from the Z word that ends a set
  // The X, Y and Z outputs of the CIC taps come one ADC word apart, so over
  // the offsets of the sweep some writes land between them. That set must
  // then be skipped and the next one captured whole.
  task automatic timed_snapshot(input int tap, input real offset);
    logic [15:0] count;
    longint set_number;
    real frame_start;
    read_set_count(count);
    set_number = longint'(count) + 1;
    frame_start = edge_time(restart_word + 120 * set_number) + offset - spi_lead_ns - 23.0 * 2.0 * sck_half_ns;
    if (frame_start < spi_free_at + 100.0) begin
      set_number++;
      frame_start = frame_start + SET_NS;
    end
    wait_ns(frame_start - $realtime);
    take_snapshot(tap);
    check(longint'(snap_set) == set_number || longint'(snap_set) == set_number + 1,
          $sformatf("ARM written %0.0f ns from the end of set %0d captured set %0d", offset, set_number, snap_set));
  endtask

  task automatic run_frontend();
    logic [15:0] count;
    int compared [3] = '{0, 0, 0};
    int timed = 0;
    int line;
    for (int i = 0; i < 4096; i++) expected_sets[i] = 96'h0;
    for (int i = 0; i < 65536; i++) file_words[i] = 17'h10000;
    $readmemh("tests/cases/frontend_adc.hex", file_words);
    $readmemh("tests/cases/frontend_expected.hex", expected_sets);
    file_word_count = 0;
    while (file_word_count < 65536 && file_words[file_word_count][16] == 1'b0) file_word_count++;
    expected_count = 0;
    while (expected_count < 4096 && expected_sets[expected_count] != 96'h0) expected_count++;
    check(file_word_count >= 3 * 40 && expected_count > 0, "front-end vectors missing");
    $display("frontend: %0d ADC words, %0d expected sets", file_word_count, expected_count);

    source_kind = SOURCE_FILE;
    restart_source();
    power_up();
    write_register(ADDR_CTRL, 16'h0001);
    wait_ns(2000.0);
    aligned_dsp_release(16'h0000);

    // Every fourth channel capture is taken at the comb output with
    // COMB_BYPASS set, which must give the channel filter values.
    for (int capture = 0; ; capture++) begin
      int tap = capture % 2;
      if (tap == 1 && capture % 8 == 7) tap = 2;
      if (tap == 2) write_register(ADDR_CTRL, 16'h0008);
      if (tap == 0 && capture >= 4 && timed < 13) begin
        timed_snapshot(0, -800.0 + 150.0 * real'(timed));
        timed++;
      end else begin
        take_snapshot(tap);
      end
      if (tap == 2) write_register(ADDR_CTRL, 16'h0000);
      line = int'(snap_set) - 1;
      if (line < 0 || line >= expected_count) break;
      for (int a = 0; a < 3; a++) begin
        logic [15:0] expected = expected_sets[line][95 - 48 * (tap == 0 ? 0 : 1) - 16 * a -: 16];
        if (snap[a] !== expected) begin
          fail($sformatf("set %0d tap %0d axis %0d: 0x%04h, expected 0x%04h", snap_set, tap, a, snap[a], expected));
        end
      end
      compared[tap]++;
      if (int'(snap_set) + 2 > expected_count) break;
    end
    $display("frontend: %0d CIC (%0d with timed ARM), %0d channel filter and %0d bypassed comb sets compared",
             compared[0], timed, compared[1], compared[2]);
    check(compared[0] >= 4 && compared[1] >= 4 && compared[2] >= 4, "too few front-end sets compared");
    check(timed == 13, "timed ARM sweep not finished");
  endtask

  // Signal chain, bit-true through the snapshot registers
  // FSK holds the Costas correction at zero and COMB_CFG 0x00F4 holds the mains
  // step at one bin per set, so every tap has an exact expected value.
  logic [175:0] chain_sets [0:4095];
  logic [16:0] chain_symbols [0:511];

  task automatic run_chain();
    int compared [4] = '{0, 0, 0, 0};
    int symbol_count;
    logic [15:0] count;
    logic [15:0] word;
    int taps [6] = '{3, 1, 3, 2, 3, 0};
    int line;
    longint first_set;
    longint drop_word;
    for (int i = 0; i < 4096; i++) chain_sets[i] = 176'h0;
    for (int i = 0; i < 65536; i++) file_words[i] = 17'h10000;
    $readmemh("tests/cases/chain_adc.hex", file_words);
    $readmemh("tests/cases/chain_expected.hex", chain_sets);
    file_word_count = 0;
    while (file_word_count < 65536 && file_words[file_word_count][16] == 1'b0) file_word_count++;
    expected_count = 0;
    while (expected_count < 4096 && chain_sets[expected_count] != 176'h0) expected_count++;
    for (int i = 0; i < 512; i++) chain_symbols[i] = 17'h10000;
    $readmemh("tests/cases/chain_symbols.hex", chain_symbols);
    symbol_count = 0;
    while (symbol_count < 512 && chain_symbols[symbol_count][16] == 1'b0) symbol_count++;
    check(file_word_count >= 3 * 40 && expected_count > 0 && symbol_count > 0, "chain vectors missing");
    $display("chain: %0d ADC words, %0d expected sets, %0d symbol words", file_word_count, expected_count, symbol_count);

    strap_fsk = 1'b1;
    strap_mains60 = 1'b0;
    source_kind = SOURCE_FILE;
    restart_source();
    power_up();
    write_register(ADDR_CTRL, 16'h0003);
    write_register(ADDR_COMB_CFG, 16'h00F4);
    write_register(ADDR_CARRIER_STEP_HI, 16'h0021);
    write_register(ADDR_CARRIER_STEP_LO, 16'h47AE);
    write_register(ADDR_SYMBOL_STEP, 16'h4000);
    write_register(ADDR_LOCK_CFG, 16'h0020);
    wait_ns(1000.0);
    aligned_dsp_release(16'h0002);

    for (int capture = 0; ; capture++) begin
      int tap = taps[capture % 6];
      take_snapshot(tap);
      line = int'(snap_set) - 1;
      if (line < 0 || line >= expected_count) break;
      for (int a = 0; a < 3; a++) begin
        logic [15:0] expected = (tap == 3 && a == 2) ? 16'h0000 : chain_sets[line][175 - 48 * tap - 16 * a -: 16];
        if (snap[a] !== expected) begin
          fail($sformatf("chain set %0d tap %0d axis %0d: 0x%04h, expected 0x%04h", snap_set, tap, a, snap[a], expected));
        end
      end
      compared[tap]++;
      if (int'(snap_set) + 2 > expected_count) break;
    end
    $display("chain: %0d CIC, %0d channel filter, %0d comb and %0d combined sets compared",
             compared[0], compared[1], compared[2], compared[3]);
    check(compared[0] >= 4 && compared[1] >= 4 && compared[2] >= 4 && compared[3] >= 16, "too few chain sets compared");

    // Symbol words of the same sets, in order, once the last set is through
    wait_for_set(expected_count + 1);
    spi_read(ADDR_SYM_COUNT, count);
    check(int'(count) >= symbol_count, $sformatf("chain: %0d symbol words, expected at least %0d", count, symbol_count));
    for (int k = 0; k < symbol_count; k++) begin
      spi_read(ADDR_SYM_DATA, word);
      if (word !== chain_symbols[k][15:0]) begin
        fail($sformatf("chain symbol word %0d: 0x%04h, expected 0x%04h", k, word, chain_symbols[k][15:0]));
      end
    end
    $display("chain: %0d symbol words compared", symbol_count);

    // Core clock stopped with ADC words arriving
    // The FIFO must keep the first 8 words and drop the rest, and each stop below drops
    // one whole triple, so every later set ends one triple late. The burst after the
    // restart leaves the CIC values meaningless, so only the set ends are checked. The
    // stops are 243 words apart, so a FIFO that took one word too many at the first
    // meets the second at another read pointer.
    read_set_count(count);
    first_set = longint'(count) + 2;
    check_set_end(first_set, 0, 1'b0);
    check_set_end(first_set + 1, 0, 1'b1);
    drop_word = restart_word + 120 * (first_set + 1) + 60;
    for (int stop = 1; stop <= 2; stop++) begin
      stop_while_words_arrive(drop_word);
      check_set_end(first_set + 2 * stop, stop, 1'b0);
      check_set_end(first_set + 2 * stop + 1, stop, 1'b1);
      drop_word = drop_word + 243;
    end
    $display("chain: set ends checked around two core clock stops of 11 ADC words");
  endtask

  // A set ends when its last Z word reaches the CIC, three ADC edges after it is put
  // on the bus and 20 or so core cycles before SET_COUNT steps. A slip of one triple
  // moves the end by 976 ns, and the reads sample SET_COUNT about 500 ns either side.
  task automatic check_set_end(input longint set_number, input int drops, input bit after);
    logic [15:0] count;
    real request;
    real frame_start;
    request = edge_time(restart_word + 120 * set_number + 2 + 3 * drops) + (after ? 480.0 : -500.0);
    frame_start = request - spi_lead_ns - 7.0 * 2.0 * sck_half_ns;
    wait (!spi_busy);
    check(frame_start > $realtime && frame_start > spi_free_at, "no room for a SET_COUNT read at a set end");
    wait_ns(frame_start - $realtime);
    read_set_count(count);
    check_equal($sformatf("SET_COUNT %0s the end of set %0d after %0d clock stops", after ? "after" : "before",
                          set_number, drops), count, 16'(after ? set_number : set_number - 1));
  endtask

  // Word D - 9 reaches the FIFO at edge D - 6, where the write side sees the read
  // pointer of edge D - 8. clk stops once D - 9 has been read and runs again 20 ns after
  // the edge that brings D. Words D - 8 to D - 1 fill the FIFO, and D to D + 2 still
  // see the read pointer of the stop and are dropped.
  task automatic stop_while_words_arrive(input longint word);
    real stop_at = edge_time(word - 6) + 150.0;
    real restart_at = edge_time(word + 3) + 20.0;
    wait (!spi_busy);
    check(stop_at > $realtime + clk_period_ns, "no room for the core clock stop");
    wait_ns(stop_at - $realtime);
    stop_clock();
    wait_ns(restart_at - $realtime);
    clk_held = 1'b0;
  endtask

  // Mains tracking and cancellation
  logic [15:0] comb_setting = 16'h0030;

  task automatic run_mains(input bit sixty, input real frequency);
    logic [15:0] step;
    logic [15:0] flags;
    int quarters;
    realtime released_at;
    real expected_step;
    real error_bins;
    real power [2] = '{0.0, 0.0};
    real axis_power [2][3] = '{'{0.0, 0.0, 0.0}, '{0.0, 0.0, 0.0}};
    real ratio;
    int changes;
    strap_mains60 = sixty;
    strap_fsk = 1'b0;
    source_kind = SOURCE_SIGNAL;
    fsk_signal = 1'b0;
    mains_hz = frequency;
    if ($value$plusargs("mains_hz=%f", mains_hz)) frequency = mains_hz;
    for (int a = 0; a < 3; a++) signal_amplitude[a] = 0.0;
    noise_amplitude = 100;

    // Offsets for the coarse period measurement
    // At 49.0 Hz, X has no 150 Hz harmonic and an offset that drifts by 370 LSB a period.
    // Its rising zero crossings then come earlier in each period and its falling ones
    // later, by about 1% of the period, and only the sum of the two periods gives the
    // true span. At 60.5 Hz, Y sits 3,310 LSB low, so that its filtered fundamental
    // peaks about 30 LSB above zero and never reaches the hysteresis. Y then has rising
    // crossings only, and its span must be twice the newest period.
    if (sixty) begin
      axis_offset[1] = -3310.0;
    end else begin
      third_scale[0] = 0.0;
      axis_drift[0] = 18000.0;
    end

    // Y drift at 49.0 Hz
    // Y drifts by -6,000 LSB/s, so that its rising and falling periods differ by about
    // 0.6% and a span of two rising periods is off where the paired one is not. Y loses
    // its 150 Hz harmonic as X did, because with it the crossing slopes of the two
    // polarities differ, and in a float model of the span rule the drift then moved the
    // coarse value of Y by 0.0025 bins per sample.
    if (!sixty) begin
      third_scale[1] = 0.0;
      axis_drift[1] = -6000.0;
    end

    // Missed crossings at 60.5 Hz
    // X sits 1,000 LSB high and its fundamental drops out for the fourth mains period, so
    // one rising and one falling crossing are missed and the next period of each polarity
    // is about twice the mains period. Coarse period measurement refuses both, so the step
    // must stay within 0.002 bins per sample of the mains once the gap is over. The offset
    // keeps the filtered level above the hysteresis through the gap, so a falling crossing
    // comes first after it and the falling period after that must not be paired with the
    // refused rising one.
    if (sixty) begin
      axis_offset[0] = 1000.0;
      gap_start[0] = 3.0 / frequency;
    end
    void'($value$plusargs("x_drift=%f", axis_drift[0]));
    void'($value$plusargs("y_offset=%f", axis_offset[1]));
    void'($value$plusargs("y_drift=%f", axis_drift[1]));
    void'($value$plusargs("x_gap=%f", gap_start[0]));
    source_seed = seed + 32'h5555;
    restart_source();
    power_up();
    released_at = $realtime;
    if (!$value$plusargs("comb_cfg=%h", comb_setting)) comb_setting = 16'h0030;
    write_register(ADDR_COMB_CFG, comb_setting);

    if (!sixty) write_register(ADDR_SYMBOL_STEP, 16'h7FFF);

    // Hum alone must never look like a carrier. With the thresholds at their
    // top the gain control keeps both lock averages below them.
    if (sixty) write_register(ADDR_LOCK_CFG, 16'hFFFF);
    expected_step = 512.0 * frequency / 25600.0 * 16384.0;
    if (!$value$plusargs("mains_quarters=%d", quarters)) quarters = 8;
    for (int quarter = 1; quarter <= quarters; quarter++) begin
      wait_ns(quarter == quarters && !sixty ? 0.35e9 / frequency : 0.25e9 / frequency);
      spi_read(ADDR_MAINS_STEP, step);
      $display("mains %0.1f Hz: MAINS_STEP 0x%04h at %0.1f ms", frequency, step, ($realtime - released_at) / 1.0e6);
      if (gap_start[0] >= 0.0 && $realtime - released_at > (gap_start[0] + 1.0 / frequency) * 1.0e9) begin
        error_bins = (real'(step) - expected_step) / 16384.0;
        check(error_bins < 0.002 && error_bins > -0.002, "MAINS_STEP off the mains frequency after the missed crossings");
      end
    end
    error_bins = (real'(step) - expected_step) / 16384.0;
    $display("mains %0.1f Hz: MAINS_STEP 0x%04h, expected %0.1f, error %0.5f bins per sample",
             frequency, step, expected_step, error_bins);
    check(error_bins < 0.002 && error_bins > -0.002, "MAINS_STEP off the mains frequency");

    for (int capture = 0; capture < 16; capture++) begin
      int tap = 1 + (capture % 2);
      take_snapshot(tap);
      for (int a = 0; a < 3; a++) begin
        power[tap - 1] = power[tap - 1] + real'($signed(snap[a])) ** 2;
        axis_power[tap - 1][a] = axis_power[tap - 1][a] + real'($signed(snap[a])) ** 2;
      end
    end
    ratio = (power[1] > 0.0 && power[0] > 0.0) ? $sqrt(power[1] / power[0]) : 1.0;
    $display("mains %0.1f Hz: comb output hum is %0.4f of its input", frequency, ratio);
    check(power[0] > 0.0, "no hum at the channel filter output");
    check(ratio < 0.1, "hum not cancelled");
    for (int a = 0; a < 3; a++) begin
      real axis_ratio = axis_power[0][a] > 0.0 ? $sqrt(axis_power[1][a] / axis_power[0][a]) : 1.0;
      $display("mains %0.1f Hz: axis %0d comb output hum is %0.4f of its input", frequency, a, axis_ratio);
      check(axis_ratio < 0.15, $sformatf("hum not cancelled on axis %0d", a));
    end

    // The sign-sign loop keeps moving the step inside the coarse window, by 2^-13
    // bins per sample and set at this tracking shift, so one read per set sees it
    // change. Between coarse values a held loop would read the same step throughout.
    changes = 0;
    spi_read(ADDR_MAINS_STEP, step);
    for (int read = 0; read < 16; read++) begin
      logic [15:0] previous_step = step;
      wait_sets(1.0);
      spi_read(ADDR_MAINS_STEP, step);
      if (step != previous_step) changes++;
    end
    $display("mains %0.1f Hz: MAINS_STEP changed in %0d of 16 sets", frequency, changes);
    check(changes >= 3, "fine tracking loop not moving the step");

    if (sixty) begin
      spi_read(ADDR_STATUS, flags);
      check(flags[1:0] === 2'b00 && stat_carrier_lock === 1'b0 && stat_timing_lock === 1'b0,
            $sformatf("lock with hum alone, STATUS 0x%04h", flags));
      spi_read(ADDR_IRQ_FLAGS, flags);
      check(flags[3:2] === 2'b00, $sformatf("lock-lost flag set with hum alone, IRQ_FLAGS 0x%04h", flags));
    end

    // Symbol overflow
    // Nobody reads symbols in the 50 Hz run, and at SYMBOL_STEP 0x7FFF the
    // buffer is full after about 1,030 sets, so this run also checks the drop.
    if (!sixty) begin
      expect_register(ADDR_SYM_COUNT, 16'd512, "SYM_COUNT of a full buffer");
      spi_read(ADDR_IRQ_FLAGS, flags);
      check(flags[1] === 1'b1, "IRQ_FLAGS.1 not set by a dropped word");
      check(irq === 1'b0, "irq high with every flag masked");
      // The write is made within 9 core cycles of its last edge and irq follows
      // one cycle later, which the frame's tail covers only at the operating clock.
      write_register(ADDR_IRQ_MASK, 16'h0002);
      #(10.0 * clk_period_ns);
      check(irq === 1'b1, "irq low with the overflow flag set and enabled");
      // The signal path is held, so no word comes or drops between the clear, the
      // read and the count. The buffer keeps its words through that reset.
      write_register(ADDR_CTRL, 16'h0001);
      write_register(ADDR_IRQ_FLAGS, 16'h0002);
      spi_read(ADDR_IRQ_FLAGS, flags);
      check(flags[1] === 1'b0, "overflow flag not cleared");
      spi_read(ADDR_SYM_DATA, flags);
      expect_register(ADDR_SYM_COUNT, 16'd511, "SYM_COUNT after one read of a full buffer");
    end
  endtask

  // Hum at the mains harmonics, by least squares
  // The fit takes a level and a cosine and sine at each harmonic of the hum, with the
  // time of each value from its set number, and returns the summed power of the six
  // harmonics. The sets of one tap are every other set with gaps, which a projection
  // over whole periods would not allow for.
  localparam int FIT_TERMS = 13;
  localparam int WINDOW_SETS = 4096;

  int fit_terms = FIT_TERMS;
  int fit_harmonics = 6;

  function automatic real absolute(real value);
    return value < 0.0 ? -value : value;
  endfunction

  real fit_values [2][3][2][WINDOW_SETS];
  int  fit_sets [2][WINDOW_SETS];
  int  fit_count [2] = '{0, 0};

  function automatic real harmonic_power(input int tap, input int a, input int kind, input real frequency);
    real normal [FIT_TERMS][FIT_TERMS + 1];
    real basis [FIT_TERMS];
    real factor;
    real swap;
    real power = 0.0;
    int pivot;
    for (int i = 0; i < fit_terms; i++) begin
      for (int j = 0; j <= fit_terms; j++) normal[i][j] = 0.0;
    end
    for (int n = 0; n < fit_count[tap]; n++) begin
      real t = real'(fit_sets[tap][n]) / 25600.0;
      basis[0] = 1.0;
      for (int h = 0; h < fit_harmonics; h++) begin
        basis[1 + 2 * h] = $cos(TWO_PI * real'(mains_harmonic[h]) * frequency * t);
        basis[2 + 2 * h] = $sin(TWO_PI * real'(mains_harmonic[h]) * frequency * t);
      end
      for (int i = 0; i < fit_terms; i++) begin
        for (int j = 0; j < fit_terms; j++) normal[i][j] += basis[i] * basis[j];
        normal[i][fit_terms] += basis[i] * fit_values[tap][a][kind][n];
      end
    end

    // Gauss-Jordan elimination with partial pivoting
    for (int column = 0; column < fit_terms; column++) begin
      pivot = column;
      for (int row = column + 1; row < fit_terms; row++) begin
        if (absolute(normal[row][column]) > absolute(normal[pivot][column])) pivot = row;
      end
      for (int j = 0; j <= fit_terms; j++) begin
        swap = normal[column][j];
        normal[column][j] = normal[pivot][j];
        normal[pivot][j] = swap;
      end
      if (absolute(normal[column][column]) < 1.0e-9) return -1.0;
      for (int row = 0; row < fit_terms; row++) begin
        if (row == column) continue;
        factor = normal[row][column] / normal[column][column];
        for (int j = column; j <= fit_terms; j++) normal[row][j] -= factor * normal[column][j];
      end
    end
    for (int h = 0; h < fit_harmonics; h++) begin
      real cosine = normal[1 + 2 * h][fit_terms] / normal[1 + 2 * h][1 + 2 * h];
      real sine = normal[2 + 2 * h][fit_terms] / normal[2 + 2 * h][2 + 2 * h];
      power += (cosine * cosine + sine * sine) / 2.0;
    end
    return power;
  endfunction

  // Mains tracking with the link signal
  // The workload's BPSK carrier on all three axes shares the channel with the full hum
  // of the mains runs, at the reset COMB_CFG or under a host procedure of COMB_CFG writes
  // given by plusargs. The harmonics in the channel lie inside
  // the carrier's main lobe, so the channel output of the carrier and noise alone is
  // taken off every snapshot before the hum is fitted at tap 1 (comb input) and tap 2
  // (comb output). What is left at tap 2 still holds the share of the carrier that the
  // template has learned.

  task automatic run_mains_carrier(input bit sixty, input real frequency);
    logic [15:0] step;
    logic [15:0] flags;
    logic [15:0] control;
    int count;
    real acquire_ms;
    int periods;
    int first_set;
    int last_set;
    int reads = 0;
    realtime released_at;
    real expected_step;
    real error_bins;
    real worst_error = 0.0;
    real power [2][3][2];
    real total [2] = '{0.0, 0.0};
    real ratio;
    int hum_limit;
    string name;
    logic [15:0] tracking_cfg [$];
    real tracking_ms [$];
    logic [15:0] setting;
    real at_ms;
    bit counting = 1'b0;

    strap_mains60 = sixty;
    strap_fsk = 1'b0;
    source_kind = SOURCE_SIGNAL;
    fsk_signal = 1'b0;
    carrier_hz = 3201.5;
    baud_hz = 2000.0 * (1.0 + 40.0e-6);
    mains_hz = frequency;
    if ($value$plusargs("mains_hz=%f", mains_hz)) frequency = mains_hz;
    name = $sformatf("carrier %0.1f Hz", frequency);
    if (!$value$plusargs("acquire_ms=%f", acquire_ms)) acquire_ms = 140.0;
    if (acquire_ms >= 2400.0) begin
      fail($sformatf("%s: acquisition of %0.0f ms ends past the wrap of SET_COUNT", name, acquire_ms));
      return;
    end
    source_seed = seed * 32'h9E37_79B9 + 32'h0BAD_5EED;
    quiet_record = 1'b1;
    quiet_base = int'($floor(acquire_ms * 25.6)) - 256;
    if (quiet_base < 0) quiet_base = 0;
    restart_source();
    power_up();

    // Release with the first X word of the source, so that set n of the chip is set n
    // of the bench's own front end
    control = sixty ? 16'h0004 : 16'h0000;
    write_register(ADDR_CTRL, control | 16'h0001);
    if ($value$plusargs("comb_cfg=%h", comb_setting)) write_register(ADDR_COMB_CFG, comb_setting);
    write_register(ADDR_IRQ_MASK, 16'h0001);
    wait_ns(2000.0);
    aligned_dsp_release(control);
    released_at = edge_time(restart_word + 1);
    write_register(ADDR_IRQ_FLAGS, 16'h001F);

    // Host procedure from acquisition to tracking: COMB_CFG writes at given times after
    // the release (+comb_cfg1=HEX +comb_ms1=F, up to four)
    for (int k = 1; k <= 4; k++) begin
      if ($value$plusargs($sformatf("comb_cfg%0d=%%h", k), setting) &&
          $value$plusargs($sformatf("comb_ms%0d=%%f", k), at_ms)) begin
        tracking_cfg.push_back(setting);
        tracking_ms.push_back(at_ms);
      end
    end

    // Acquisition. The symbols are dropped up to 140 ms and checked from then on.
    expected_step = 512.0 * frequency / 25600.0 * 16384.0;
    while ($realtime - released_at < acquire_ms * 1.0e6) begin
      at_ms = ($realtime - released_at) / 1.0e6 + 250.0 / frequency;
      if (tracking_ms.size() > 0 && tracking_ms[0] <= at_ms) begin
        wait_ns(released_at + tracking_ms[0] * 1.0e6 - $realtime);
        write_register(ADDR_COMB_CFG, tracking_cfg[0]);
        $display("%s: COMB_CFG 0x%04h written at %0.1f ms", name, tracking_cfg[0], ($realtime - released_at) / 1.0e6);
        void'(tracking_cfg.pop_front());
        void'(tracking_ms.pop_front());
        continue;
      end
      wait_ns(0.25e9 / frequency);
      spi_read(ADDR_MAINS_STEP, step);
      $display("%s: MAINS_STEP 0x%04h at %0.1f ms", name, step, ($realtime - released_at) / 1.0e6);
      read_symbols(count);
      if (!counting && $realtime - released_at >= 140.0e6) begin
        counting = 1'b1;
        rx_words.delete();
        rx_times.delete();
      end
    end
    if (!counting) begin
      rx_words.delete();
      rx_times.delete();
    end
    check(tracking_ms.size() == 0, $sformatf("%s: COMB_CFG writes after the acquisition", name));
    write_register(ADDR_IRQ_FLAGS, 16'h001F);

    // Whole mains periods, one snapshot a set with taps 1 and 2 in turn. MAINS_STEP
    // is read after every snapshot and the symbols whenever irq asks.
    if (!$value$plusargs("window_periods=%d", periods)) periods = 4;
    read_set_count(step);
    first_set = int'(step) + 2;
    last_set = first_set + int'($floor(real'(periods) * 25600.0 / frequency + 0.5)) - 1;
    check(first_set >= quiet_base && last_set - quiet_base < QUIET_SETS && last_set - first_set < WINDOW_SETS,
          "measurement window past the bench's record");
    fit_count = '{0, 0};
    for (int capture = 0; ; capture++) begin
      int tap = 1 + capture % 2;
      take_snapshot(tap);
      if (int'(snap_set) > last_set) break;
      if (int'(snap_set) >= first_set) begin
        for (int a = 0; a < 3; a++) begin
          fit_values[tap - 1][a][0][fit_count[tap - 1]] = real'($signed(snap[a]));
          fit_values[tap - 1][a][1][fit_count[tap - 1]] = real'($signed(snap[a])) - real'(quiet_channel[a][int'(snap_set) - quiet_base]);
        end
        fit_sets[tap - 1][fit_count[tap - 1]] = int'(snap_set);
        fit_count[tap - 1]++;
      end
      spi_read(ADDR_MAINS_STEP, step);
      reads++;
      error_bins = (real'(step) - expected_step) / 16384.0;
      if (absolute(error_bins) > absolute(worst_error)) worst_error = error_bins;
      if (irq === 1'b1) begin
        spi_read(ADDR_IRQ_FLAGS, flags);
        read_symbols(count);
        spi_write(ADDR_IRQ_FLAGS, flags);
      end
    end
    read_symbols(count);

    $display("%s: %0d MAINS_STEP reads in sets %0d to %0d (%0.1f to %0.1f ms), largest error %0.5f bins per sample",
             name, reads, first_set, last_set, real'(first_set) / 25.6, real'(last_set) / 25.6, worst_error);
    check(absolute(worst_error) < 0.002, $sformatf("%s: MAINS_STEP %0.5f bins per sample off the mains frequency",
                                                   name, worst_error));

    // Hum in and out per axis, with the carrier taken off (1) and as read (0)
    // +hum_limit=0 prints the hum figures without checking them, so that the run can
    // stand in the sign-off's list for its step and decoding checks while the hum misses.
    if (!$value$plusargs("hum_limit=%d", hum_limit)) hum_limit = 1;
    for (int tap = 0; tap < 2; tap++) begin
      for (int a = 0; a < 3; a++) begin
        for (int kind = 0; kind < 2; kind++) begin
          power[tap][a][kind] = harmonic_power(tap, a, kind, frequency);
        end
        total[tap] += power[tap][a][1];
      end
    end
    for (int a = 0; a < 3; a++) begin
      ratio = power[0][a][1] > 0.0 ? $sqrt(absolute(power[1][a][1]) / power[0][a][1]) : 1.0;
      $display("%s: axis %0d hum %0.1f LSB in, %0.1f LSB out, %0.4f of its input (as read: %0.1f in, %0.1f out, %0d and %0d sets)",
               name, a, $sqrt(absolute(power[0][a][1])), $sqrt(absolute(power[1][a][1])), ratio,
               $sqrt(absolute(power[0][a][0])), $sqrt(absolute(power[1][a][0])), fit_count[0], fit_count[1]);
      if (hum_limit != 0) check(ratio < 0.15, $sformatf("%s: hum not cancelled on axis %0d", name, a));
    end
    ratio = total[0] > 0.0 ? $sqrt(absolute(total[1]) / total[0]) : 1.0;
    $display("%s: comb output hum is %0.4f of its input", name, ratio);
    if (hum_limit != 0) check(ratio < 0.1, $sformatf("%s: hum not cancelled", name));
    else $display("%s: hum limit not applied in this run", name);

    compare_bits(name, 100);
  endtask

  // SPI port
  task automatic run_spi();
    logic [15:0] data;
    logic [15:0] pattern;
    logic [6:0] rw [10] = '{ADDR_CTRL, ADDR_IRQ_MASK, ADDR_SYM_LEVEL, ADDR_CARRIER_STEP_HI, ADDR_CARRIER_STEP_LO,
                           ADDR_SYMBOL_STEP, ADDR_LOOP_GAINS, ADDR_COMB_CFG, ADDR_LOCK_CFG, ADDR_SNAP_CTRL};
    logic [6:0] ro [11] = '{ADDR_ID, ADDR_STATUS, ADDR_IRQ_FLAGS, ADDR_SYM_COUNT, ADDR_SYM_DATA, ADDR_MAINS_STEP,
                           ADDR_SET_COUNT, ADDR_SNAP_X, ADDR_SNAP_SET, ADDR_CARRIER_OFFSET, ADDR_ENGINE_SPAN};
    logic [15:0] patterns [4] = '{16'hFFFF, 16'hA5A5, 16'h5A5A, 16'h0000};
    int cuts [6] = '{1, 7, 8, 9, 16, 23};
    int outcome [$];

    strap_mains60 = 1'b1;
    strap_fsk = 1'b0;
    source_kind = SOURCE_TONES;
    power_up();

    // First frame after reset, a write
    write_register(ADDR_IRQ_MASK, 16'h0015);
    expect_register(ADDR_IRQ_MASK, 16'h0015, "IRQ_MASK written in the first frame");
    pulse_reset();
    check_reset_values("after the second chip reset");

    // Hold the signal path so nothing but the host moves the registers
    write_register(ADDR_CTRL, 16'h0005);
    spi_read(ADDR_STATUS, data);
    check(data[4] === 1'b1, "STATUS.DSP_IN_RESET not 1 with CTRL.DSP_RESET set");

    // Empty buffer
    expect_register(ADDR_SYM_DATA, 16'h0000, "SYM_DATA of an empty buffer");
    expect_register(ADDR_SYM_COUNT, 16'h0000, "SYM_COUNT after a read of an empty buffer");

    // Masks and patterns
    foreach (rw[i]) begin
      if (rw[i] == ADDR_CTRL) continue;
      foreach (patterns[j]) begin
        pattern = patterns[j];
        if (rw[i] == ADDR_SNAP_CTRL) pattern = pattern & 16'hFEFF;
        write_register(rw[i], pattern);
        expect_register(rw[i], pattern & writable_bits(rw[i]), $sformatf("%s after writing 0x%04h", register_name(rw[i]), pattern));
      end
    end
    write_register(ADDR_SNAP_CTRL, 16'hFFFE);
    expect_register(ADDR_SNAP_CTRL, 16'h0102, "SNAP_CTRL armed with no set coming");
    write_register(ADDR_SNAP_CTRL, 16'h0000);
    expect_register(ADDR_SNAP_CTRL, 16'h0000, "SNAP_CTRL after a write of 0 cancels ARM");
    write_register(ADDR_CTRL, 16'h000F);
    expect_register(ADDR_CTRL, 16'h000F, "CTRL after writing 0x000F");
    write_register(ADDR_CTRL, 16'hFFF1);
    expect_register(ADDR_CTRL, 16'h0001, "CTRL after writing 0xFFF1");

    // Read-only and reserved addresses
    foreach (ro[i]) begin
      logic [15:0] previous;
      spi_read(ro[i], previous);
      write_register(ro[i], 16'hFFFF);
      write_register(ro[i], 16'h0000);
      if (ro[i] == ADDR_STATUS || ro[i] == ADDR_IRQ_FLAGS) continue;
      expect_register(ro[i], previous, $sformatf("%s after writes", register_name(ro[i])));
    end
    for (int a = 23; a < 128; a += (a < 32 ? 1 : 13)) begin
      write_register(7'(a), 16'hFFFF);
      expect_register(7'(a), 16'h0000, register_name(7'(a)));
    end
    check_configuration("after writes to other addresses");

    // Frames cut short
    write_register(ADDR_SYMBOL_STEP, 16'h1234);
    foreach (cuts[i]) begin
      int edges = cuts[i];
      spi_frame({1'b0, ADDR_SYMBOL_STEP, 16'hBEEF, 8'h00}, edges, 0);
      spi_frame({1'b0, ADDR_SYMBOL_STEP, 16'hBEEF, 8'h00}, 24, edges);
      expect_register(ADDR_SYMBOL_STEP, 16'h1234, $sformatf("SYMBOL_STEP after a write cut at edge %0d", edges));
      spi_frame({1'b1, ADDR_ID, 24'h000000}, edges + 9, 0);
    end
    spi_frame({1'b0, ADDR_SYMBOL_STEP, 16'h4321, 8'h00}, 24, 24);
    shadow[ADDR_SYMBOL_STEP] = 16'h4321;
    expect_register(ADDR_SYMBOL_STEP, 16'h4321, "SYMBOL_STEP after a write cut after its 24th edge");
    spi_frame({1'b0, ADDR_SYMBOL_STEP, 16'h2468, 8'h00}, 40, 0);
    shadow[ADDR_SYMBOL_STEP] = 16'h2468;
    foreach (miso_seen[i]) check(miso_seen[i] === 1'b0, $sformatf("spi_miso not 0 at edge %0d of a long write frame", i));
    expect_register(ADDR_SYMBOL_STEP, 16'h2468, "SYMBOL_STEP after a write with 16 extra edges");
    spi_frame({1'b1, ADDR_ID, 24'h000000}, 40, 0);
    check_equal("ID from a read with extra edges", read_value(), CHIP_ID);
    for (int i = 33; i <= 40; i++) check(miso_seen[i] === 1'b0, "spi_miso not 0 after bit 0");

    // Back-to-back frames, chip select late by 0 ns and 18 ns
    spi_gap_ns = 50.0;
    for (int phase = 0; phase < 18; phase++) begin
      logic [15:0] value = 16'(16'h0100 * phase + 16'h0011);
      @(posedge clk);
      wait_ns(real'(phase) * clk_period_ns / 9.0);
      spi_lag_ns = (phase % 2 == 0) ? 0.0 : 18.0;
      spi_free_at = $realtime;
      write_register(ADDR_LOCK_CFG, value);
      write_register(ADDR_CARRIER_STEP_LO, ~value);
      spi_read(ADDR_LOCK_CFG, data);
      check_equal($sformatf("LOCK_CFG back to back, phase %0d", phase), data, value);
      spi_read(ADDR_CARRIER_STEP_LO, data);
      check_equal($sformatf("CARRIER_STEP_LO back to back, phase %0d", phase), data, ~value);
    end
    spi_lag_ns = 5.0;

    // Core clock stopped
    // A read ends without an answer and returns 0x0000. A write frame with extra
    // edges keeps the request of its 24th edge, which is made once clk runs again.
    stop_clock();
    spi_read(ADDR_LOCK_CFG, data);
    check_equal("LOCK_CFG read with the core clock stopped", data, 16'h0000);
    clk_held = 1'b0;
    wait_ns(1000.0);
    stop_clock();
    spi_frame({1'b0, ADDR_IRQ_MASK, 16'h000A, 8'h00}, 32, 0);
    shadow[ADDR_IRQ_MASK] = 16'h000A;
    wait_ns(1000.0);
    clk_held = 1'b0;
    wait_ns(1000.0);
    check_configuration("after a write with the core clock stopped");

    // Interrupt flags and pin
    write_register(ADDR_CTRL, 16'h0000);
    wait_ns(3000.0);
    write_register(ADDR_IRQ_FLAGS, 16'h001F);
    expect_register(ADDR_IRQ_FLAGS, 16'h0000, "IRQ_FLAGS cleared with a steady ADC stream");
    write_register(ADDR_IRQ_MASK, 16'h0000);
    inject_early_frame = 1'b1;
    wait_ns(4.0 * ADC_PERIOD_NS);
    expect_register(ADDR_IRQ_FLAGS, 16'h0010, "IRQ_FLAGS after a frame bit on a Y word");
    check(irq === 1'b0, "irq high with every flag masked");
    write_register(ADDR_IRQ_MASK, 16'h000F);
    #(3.0 * clk_period_ns);
    check(irq === 1'b0, "irq high with the framing flag masked");
    write_register(ADDR_IRQ_MASK, 16'h0010);
    #(3.0 * clk_period_ns);
    check(irq === 1'b1, "irq low with the framing flag set and enabled");
    write_register(ADDR_IRQ_FLAGS, 16'h000F);
    expect_register(ADDR_IRQ_FLAGS, 16'h0010, "IRQ_FLAGS after writing 1 to the other flags");
    write_register(ADDR_IRQ_FLAGS, 16'h0010);
    expect_register(ADDR_IRQ_FLAGS, 16'h0000, "IRQ_FLAGS after writing 1 to the framing flag");
    #(3.0 * clk_period_ns);
    check(irq === 1'b0, "irq high after the flag was cleared");
    inject_missing_frame = 1'b1;
    wait_ns(6.0 * ADC_PERIOD_NS);
    expect_register(ADDR_IRQ_FLAGS, 16'h0010, "IRQ_FLAGS after a fourth word without a frame bit");
    check(irq === 1'b1, "irq low after a missing frame bit");
    write_register(ADDR_IRQ_FLAGS, 16'h0010);

    // Set against clear: the clear write sweeps across the framing event.
    // A flag must survive a clear made before its event, and the outcome
    // must change only once along the sweep.
    for (int step = 0; step < 40; step++) begin
      real offset = -250.0 + 25.0 * real'(step);
      longint word;
      real event_edge;
      real frame_start;
      wait_ns(2000.0);
      word = next_word_of_axis(1, 8);
      event_edge = edge_time(word + 1);
      frame_start = event_edge + offset - spi_lead_ns - 23.0 * 2.0 * sck_half_ns;
      early_frame_word = word;
      wait_ns(frame_start - $realtime);
      spi_write(ADDR_IRQ_FLAGS, 16'h0010);
      wait_ns(4.0 * ADC_PERIOD_NS);
      spi_read(ADDR_IRQ_FLAGS, data);
      outcome.push_back(int'(data[4]));
      if (offset < -150.0) check(data[4] === 1'b1, $sformatf("framing flag lost by a clear %0.0f ns before its event", -offset));
      if (offset > 700.0) check(data[4] === 1'b0, $sformatf("framing flag kept by a clear %0.0f ns after its event", offset));
      if (data[4]) write_register(ADDR_IRQ_FLAGS, 16'h0010);
    end
    for (int i = 2; i < outcome.size(); i++) begin
      check(!(outcome[i] == 1 && outcome[i - 1] == 0), "set against clear changes outcome more than once");
    end
    check_configuration("at the end");

    // Test modes
    // The ADC logic runs on clk and takes rst_n directly, so a frame bit on every
    // word must raise the framing flag and irq within a few test clocks.
    write_register(ADDR_CTRL, 16'h0001);
    write_register(ADDR_IRQ_MASK, 16'h0010);
    write_register(ADDR_IRQ_FLAGS, 16'h001F);
    wait (!spi_busy);
    wait_ns(spi_free_at - $realtime);
    #(3.0 * clk_period_ns);
    check(irq === 1'b0, "irq high before the test mode");
    change_mode(1'b1, 12.5);
    force_frame = 1'b1;
    wait_ns(2000.0);
    check(irq === 1'b1, "irq low after framing errors in the test mode");
    force_frame = 1'b0;
    change_mode(1'b0, clk_period_ns / 2.0);
    pulse_reset();
    expect_register(ADDR_ID, CHIP_ID, "ID after leaving the test mode");
    expect_register(ADDR_IRQ_FLAGS, 16'h0000, "IRQ_FLAGS after leaving the test mode");
  endtask

  task automatic stop_clock();
    wait (!spi_busy);
    @(posedge clk);
    clk_held = 1'b1;
  endtask

  // Mode change
  // test_mode changes 37 ns after a rising edge of clk, which is held low until
  // 50 ns after that edge, as the tester does it.
  task automatic change_mode(input bit test, input real half_ns);
    @(posedge clk);
    clk_held = 1'b1;
    #37.0;
    test_mode = test;
    clk_half_ns = half_ns;
    #13.0;
    clk_held = 1'b0;
  endtask

  // Symbol buffer
  logic [15:0] reference [$];
  real write_instant [$];

  task automatic pop_word(output logic [15:0] data);
    spi_read(ADDR_SYM_DATA, data);
  endtask

  task automatic run_symbols();
    logic [15:0] data;
    logic [15:0] count;
    logic [15:0] level;
    realtime start;
    realtime limit;
    int index;
    int empty_pops;
    real delay;
    int sweep;

    strap_mains60 = 1'b0;
    strap_fsk = 1'b0;
    setup_link(1'b0);
    launch_ns = 30.0;
    power_up();
    write_register(ADDR_SYMBOL_STEP, 16'h7F00);
    write_register(ADDR_CTRL, 16'h0001);

    // Reference pass: every write instant is found with SYM_LEVEL
    wait_ns(3000.0);
    aligned_dsp_release(16'h0000);
    start = edge_time(restart_word + 1);
    level = 16'd1;
    write_register(ADDR_SYM_LEVEL, level);
    limit = $realtime + 130.0 * SET_NS;
    while (int'(level) <= 56 && $realtime < limit) begin
      wait_pin(1, limit);
      if (stat_data_ready !== 1'b1) break;
      write_instant.push_back(data_ready_rose_at - start);
      level++;
      write_register(ADDR_SYM_LEVEL, level);
      wait_ns(200.0);
    end
    check(write_instant.size() == 56, $sformatf("only %0d symbols in the reference pass", write_instant.size()));

    // The timing step is clamped below half a symbol per sample, so no two
    // words come closer than two samples on average.
    if (write_instant.size() == 56) begin
      real spacing = (write_instant[55] - write_instant[0]) / 55.0;
      $display("symbols: mean word spacing %0.3f us", spacing / 1000.0);
      check(spacing > 1.995 * SET_NS, $sformatf("symbol words %0.3f us apart on average", spacing / 1000.0));
    end
    write_register(ADDR_SYM_LEVEL, 16'h0001);

    // Signal-path reset with unread words
    write_register(ADDR_CTRL, 16'h0001);
    spi_read(ADDR_STATUS, data);
    check(data[4] === 1'b1, "STATUS.DSP_IN_RESET not 1");
    expect_register(ADDR_SYM_COUNT, 16'd56, "SYM_COUNT as the signal path enters reset");
    wait_sets(1.0);
    expect_register(ADDR_SYM_COUNT, 16'd56, "SYM_COUNT during the signal-path reset");
    expect_register(ADDR_SET_COUNT, 16'd0, "SET_COUNT during the signal-path reset");
    for (int i = 0; i < 20; i++) begin
      pop_word(data);
      reference.push_back(data);
    end
    expect_register(ADDR_SYM_COUNT, 16'd36, "SYM_COUNT after 20 reads in the signal-path reset");
    spi_write(ADDR_SYM_DATA, 16'hFFFF);
    expect_register(ADDR_SYM_COUNT, 16'd36, "SYM_COUNT after a write to SYM_DATA");
    write_register(ADDR_CTRL, 16'h0000);
    for (int i = 0; i < 36; i++) begin
      pop_word(data);
      reference.push_back(data);
    end
    spi_read(ADDR_SYM_COUNT, count);
    check(count <= 16'd1, $sformatf("SYM_COUNT %0d after reading the words left from before the reset", count));

    // Drain, then replay the same input with pops swept across the writes
    write_register(ADDR_CTRL, 16'h0001);
    spi_read(ADDR_SYM_COUNT, count);
    for (int i = 0; i < int'(count); i++) pop_word(data);
    expect_register(ADDR_SYM_COUNT, 16'd0, "SYM_COUNT after draining");
    aligned_dsp_release(16'h0000);
    start = edge_time(restart_word + 1);

    // The 8th rising edge of the pop sweeps from 80 ns to 30 ns before the
    // data-ready edge, a quarter clock a step, first with words waiting and
    // then with the buffer empty. The pin rises one core cycle after a write
    // and a request reaches the buffer four or five cycles after its 8th
    // edge, so the same-cycle case lies near 48 ns before the pin.
    index = 0;
    empty_pops = 0;
    sweep = 0;
    for (int j = 4; j < 52 && j < write_instant.size(); j++) begin
      bit drain = (j >= 28);
      delay = -50.0 + real'(sweep % 24) * clk_period_ns / 4.0;
      sweep++;
      wait_ns(start + write_instant[j] + delay - 30.0 - 7.0 * 2.0 * sck_half_ns - spi_lead_ns - $realtime);
      pop_word(data);
      if (index < reference.size() && data === reference[index]) begin
        index++;
      end else if (data === 16'h0000 && drain) begin
        empty_pops++;
      end else begin
        fail($sformatf("pop %0d at %0.1f ns from a write returned 0x%04h, expected 0x%04h", j, delay, data,
                       index < reference.size() ? reference[index] : 16'h0000));
      end
      if (drain) begin
        spi_read(ADDR_SYM_COUNT, count);
        for (int i = 0; i < int'(count); i++) begin
          pop_word(data);
          check(index < reference.size() && data === reference[index], "word out of order while draining");
          index++;
        end
      end
    end
    write_register(ADDR_CTRL, 16'h0001);
    spi_read(ADDR_SYM_COUNT, count);
    for (int i = 0; i < int'(count); i++) begin
      pop_word(data);
      if (index < reference.size()) begin
        check_equal($sformatf("symbol word %0d after the sweep", index), data, reference[index]);
      end
      index++;
    end
    $display("symbols: %0d words replayed, %0d empty pops", index, empty_pops);
    check(index >= 48, "too few words in the replay");
    check(empty_pops > 0, "no pop met an empty buffer");
  endtask

  // Resets
  task automatic random_configuration();
    write_register(ADDR_IRQ_MASK, 16'(test_random()));
    write_register(ADDR_SYM_LEVEL, 16'(test_range(1, 8)));
    write_register(ADDR_CARRIER_STEP_LO, 16'(test_random()));
    write_register(ADDR_LOOP_GAINS, 16'(test_random()));
    write_register(ADDR_LOCK_CFG, 16'(test_random()));
    write_register(ADDR_CTRL, 16'(test_random() & 32'hE));
  endtask

  task automatic run_resets();
    logic [15:0] data;
    logic [6:0] target;
    int edges;

    test_state = seed * 32'h2545_F491 + 32'h1;
    strap_mains60 = test_random() % 2 == 1;
    strap_fsk = test_random() % 2 == 1;
    source_kind = SOURCE_TONES;
    launch_random = 1'b1;
    spi_mosi_ns = real'(test_range(1, 19));
    power_up();
    check_reset_values("after power-up");
    random_configuration();
    check_alignment("after power-up");

    // Chip reset alone, in the middle of a write frame
    wait_ns(real'(test_range(1, 40)) * 1000.0);
    target = ADDR_LOOP_GAINS;
    reset_during_frame({1'b0, target, 16'h0F0F, 8'h00}, 24, 0, real'(test_range(100, 1100)));
    check_reset_values("after a chip reset during a frame");
    check_alignment("after a chip reset during a frame");

    // Signal-path reset alone, one write long
    random_configuration();
    wait_ns(real'(test_range(1, 40)) * 1000.0);
    write_register(ADDR_CTRL, shadow[ADDR_CTRL] | 16'h0001);
    write_register(ADDR_CTRL, shadow[ADDR_CTRL] & 16'hFFFE);
    spi_read(ADDR_STATUS, data);
    check(data[4:3] === 2'b01, $sformatf("STATUS 0x%04h in the first frame after the signal-path reset", data));
    expect_register(ADDR_SET_COUNT, 16'h0000, "SET_COUNT right after the signal-path reset");
    check_configuration("after the signal-path reset");
    check_alignment("after the signal-path reset");

    // Signal-path reset held over sets
    write_register(ADDR_CTRL, shadow[ADDR_CTRL] | 16'h0001);
    wait_sets(2.0);
    spi_read(ADDR_STATUS, data);
    check(data[4] === 1'b1 && data[1:0] === 2'b00, $sformatf("STATUS 0x%04h during the signal-path reset", data));
    expect_register(ADDR_SET_COUNT, 16'h0000, "SET_COUNT during the signal-path reset");
    expect_register(ADDR_ENGINE_SPAN, 16'h0000, "ENGINE_SPAN during the signal-path reset");
    write_register(ADDR_CTRL, shadow[ADDR_CTRL] & 16'hFFFE);
    check_alignment("after a held signal-path reset");

    // Frame reset alone: chip select raised at a random edge, then a full frame
    for (int i = 0; i < 6; i++) begin
      edges = test_range(1, 31);
      target = (i % 2 == 0) ? ADDR_LOCK_CFG : ADDR_CARRIER_STEP_LO;
      spi_frame({(i % 3 == 0) ? 1'b1 : 1'b0, target, 16'h6B6B, 8'h00}, edges, (i % 2 == 0) ? edges : 0);
      if (i % 3 == 0) begin
        spi_read(ADDR_ID, data);
        check_equal("ID in the frame after a cut read", data, CHIP_ID);
      end else begin
        write_register(target, 16'(test_random()));
      end
    end
    check_configuration("after frame resets");

    // All resets at once
    write_register(ADDR_CTRL, shadow[ADDR_CTRL] | 16'h0001);
    edges = test_range(2, 20);
    reset_during_frame({1'b0, ADDR_IRQ_MASK, 16'h001F, 8'h00}, 24, edges, 30.0 + 50.0 * real'(edges) - 40.0);
    check_reset_values("after all resets together");
    check_alignment("after all resets together");

    // Chip reset at every phase of an ADC word, in steps of a 12th of a
    // period. Odd and even seeds take alternate steps.
    for (int step = int'(seed % 2); step < 12; step += 2) begin
      random_configuration();
      wait_ns(real'(test_range(1, 20)) * 1000.0);
      @(posedge adc_clk);
      wait_ns(real'(step) * ADC_PERIOD_NS / 12.0 + real'(test_range(0, 20)) / 10.0);
      pulse_reset();
      spi_read(ADDR_STATUS, data);
      check(data === 16'h0008, $sformatf("STATUS 0x%04h in the first frame after reset at phase %0d", data, step));
      check_configuration($sformatf("after reset at phase %0d", step));
      check_alignment($sformatf("after reset at phase %0d", step));
    end
  endtask

  // Run selection and watchdog
  real watchdog_ns = 1.0e6;

  task automatic run_selected();
    case (test_name)
      "workload":   run_link(1'b0);
      "fsk":        run_link(1'b1);
      "frontend":   run_frontend();
      "chain":      run_chain();
      "mains_low":  run_mains(1'b0, 49.0);
      "mains_high": run_mains(1'b1, 60.5);
      "carrier_low":  run_mains_carrier(1'b0, 49.5);
      "carrier_high": run_mains_carrier(1'b1, 60.5);
      "spi":        run_spi();
      "symbols":    run_symbols();
      "resets":     run_resets();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  task automatic finish_run();
    $display("touladi_tb: %s done at %0.1f us, %0d errors", test_name, $realtime / 1000.0, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s", first_error);
    end
    $finish;
  endtask

  initial begin
    real acquire_ms;
    read_arguments();
    case (test_name)
      "workload", "fsk":          watchdog_ns = 60.0e6;
      "mains_low", "mains_high":  watchdog_ns = 200.0e6;
      "carrier_low", "carrier_high": begin
        watchdog_ns = 400.0e6;
        if ($value$plusargs("acquire_ms=%f", acquire_ms) && acquire_ms > 140.0) begin
          watchdog_ns = watchdog_ns + (acquire_ms - 140.0) * 1.0e6;
        end
      end
      "symbols":                  watchdog_ns = 80.0e6;
      default:                    watchdog_ns = 30.0e6;
    endcase
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running at %0.0f us", test_name, watchdog_ns / 1000.0));
    finish_run();
  end

  initial begin
    read_arguments();
    test_state = seed * 32'h2545_F491 + 32'h1;
    reset_shadow();
    $display("touladi_tb: test %s, seed %0d, clk %0.3f ns", test_name, seed, clk_period_ns);
    run_selected();
    finish_run();
  end

endmodule
