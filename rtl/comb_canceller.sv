// Mains hum canceller for one axis. A 512-bin template of one mains period is read at
// the two bins around the mains phase, interpolated, subtracted from the input and
// updated with the error. A sign-sign loop trims the mains frequency from the sign of the
// error and the slope of the input one estimated period earlier, kept in the
// previous-period memory. A running mean of the period measured on the fundamental,
// before the channel filter, loads the step and bounds the fine loop to a narrow window.
// Both memories are swept to zero after reset, and the unit is clock-gated between sets.
module comb_canceller (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        mains60,
  input  logic        comb_bypass,
  input  logic [15:0] comb_cfg,
  input  logic        channel_valid,
  input  logic [15:0] channel,
  input  logic        cic_valid,
  input  logic [15:0] cic_sample,
  output logic        comb_valid,
  output logic [15:0] comb,
  output logic [15:0] mains_step,
  output logic        clearing
);

  // Step limits in 2.24 bins per sample
  localparam logic [25:0] STEP_50HZ = 26'd16777216;
  localparam logic [25:0] STEP_60HZ = 26'd20132659;
  localparam logic [25:0] STEP_45HZ = 26'd15099494;
  localparam logic [25:0] STEP_55HZ = 26'd18454938;
  localparam logic [25:0] STEP_54HZ = 26'd18119393;
  localparam logic [25:0] STEP_66HZ = 26'd22145925;

  // Coarse measurement settings
  localparam logic signed [16:0] HYSTERESIS = 17'sd128;
  localparam logic signed [16:0] HANDOVER = 17'sd32;
  localparam logic [15:0] WINDOW = 16'd4;
  localparam logic [15:0] PERIOD_SHORTEST = 16'd366;
  localparam logic [15:0] PERIOD_LONGEST = 16'd640;
  localparam logic [6:0] MEAN_FULL = 7'd64;

  localparam logic [2:0] COARSE_IDLE = 3'd0;
  localparam logic [2:0] COARSE_FRACTION = 3'd1;
  localparam logic [2:0] COARSE_PERIOD = 3'd2;
  localparam logic [2:0] COARSE_SPAN = 3'd3;
  localparam logic [2:0] COARSE_STEP = 3'd4;
  localparam logic [2:0] COARSE_CHECK = 3'd5;
  localparam logic [2:0] COARSE_LOAD = 3'd6;
  localparam logic [2:0] COARSE_MEAN = 3'd7;

  logic        gated_clock;
  logic [7:0]  settings;
  logic        clock_enable;

  logic        sweeping;
  logic        swept;
  logic [8:0]  sweep_address;
  logic        pass_through;

  logic [10:0] pipe;
  logic [15:0] sample;

  logic [22:0] phase;
  logic [25:0] step;
  logic [9:0]  write_pointer;
  logic [8:0]  bin;
  logic [7:0]  fraction;
  logic [7:0]  delay_fraction;
  logic        delay_odd;
  logic [17:0] read_position;

  logic        dividing;
  logic [4:0]  divide_count;
  logic [15:0] remainder;
  logic [16:0] remainder_doubled;
  logic [17:0] period;

  logic        template_enable;
  logic        template_write;
  logic [8:0]  template_address;
  logic [31:0] template_data;
  logic [31:0] template_read;
  logic [31:0] template_word;
  logic [31:0] bin_low_saved;

  logic        previous_enable;
  logic        previous_write;
  logic [8:0]  previous_address;
  logic [15:0] previous_data;
  logic        previous_mask_high;
  logic        previous_mask_low;
  logic [31:0] previous_read;
  logic [31:0] previous_word;

  logic signed [16:0] delayed_slope;
  logic signed [15:0] delayed_base;
  logic signed [26:0] delayed_full;
  logic signed [17:0] delayed_value;
  logic signed [17:0] delayed_last;
  logic signed [17:0] delayed_older;
  logic signed [18:0] delayed_change;
  logic               slope_negative;
  logic               slope_zero;

  logic signed [16:0] template_slope;
  logic signed [16:0] input_offset;
  logic signed [26:0] error_full;
  logic signed [18:0] error_rounded;
  logic signed [15:0] error_next;
  logic signed [15:0] error;

  logic signed [16:0] multiplicand;
  logic        [8:0]  multiplier;
  logic signed [25:0] product;

  logic signed [31:0] update_bin;
  logic signed [33:0] update_delta;
  logic signed [34:0] update_sum;
  logic signed [31:0] updated_bin;

  logic               track_enable;
  logic               track_up;
  logic [25:0]        track_delta;
  logic [26:0]        step_moved;
  logic [25:0]        step_low;
  logic [25:0]        step_high;
  logic [25:0]        step_next;

  logic [1:0]         cic_pipe;
  logic signed [15:0] cic_in;
  logic signed [21:0] first_sum;
  logic signed [16:0] first_level;
  logic signed [21:0] second_sum;
  logic signed [16:0] level;
  logic signed [16:0] level_prev;
  logic               below;
  logic               above;
  logic               rise_found;
  logic               fall_found;
  logic [15:0]        sample_count;
  logic               settled;

  logic [2:0]         coarse_state;
  logic               crossing_rising;
  logic [15:0]        crossing_sample;
  logic [4:0]         coarse_count;
  logic [18:0]        coarse_remainder;
  logic [19:0]        coarse_doubled;
  logic [18:0]        coarse_divisor;
  logic [15:0]        quotient;
  logic [23:0]        crossing_time;
  logic [23:0]        elapsed;
  logic [23:0]        rise_time;
  logic [23:0]        fall_time;
  logic               rise_stamped;
  logic               fall_stamped;
  logic [17:0]        period_new;
  logic               period_good;
  logic               period_short;
  logic               period_ignored;
  logic               crossing_early;
  logic [17:0]        rise_period;
  logic [17:0]        fall_period;
  logic [17:0]        period_previous;
  logic [17:0]        period_gap;
  logic               periods_agree;
  logic               rise_good;
  logic               fall_good;
  logic [18:0]        span;
  logic [24:0]        mean_span;
  logic [6:0]         mean_count;
  logic [6:0]         mean_count_next;
  logic               span_paired;
  logic               span_alone;
  logic               span_taken;
  logic               rise_alone;
  logic               fall_alone;
  logic [2:0]         mean_gain;
  logic signed [25:0] mean_difference;
  logic [24:0]        mean_next;
  logic [15:0]        coarse_clamped;
  logic signed [16:0] coarse_difference;
  logic [15:0]        coarse_step;
  logic               load_pending;
  logic               window_valid;
  logic [15:0]        window_low;
  logic [15:0]        window_high;
  logic [25:0]        step_floor;
  logic [25:0]        step_ceiling;

  // Clock gate
  assign clock_enable = channel_valid | (|pipe) | pass_through | comb_valid | sweeping | ~swept
                      | dividing | template_enable | previous_enable
                      | cic_valid | (|cic_pipe) | (coarse_state != COARSE_IDLE);

  clock_gate u_clock_gate (
    .clock(clk),
    .enable(clock_enable),
    .scan_enable(scan_en),
    .gated_clock(gated_clock)
  );

  // Zero sweep after reset
  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      sweeping <= 1'b0;
      swept <= 1'b0;
      sweep_address <= 9'd0;
    end else if (!swept && !sweeping) begin
      sweeping <= 1'b1;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 9'd1;
      if (sweep_address == 9'd511) begin
        sweeping <= 1'b0;
        swept <= 1'b1;
      end
    end
  end

  assign clearing = sweeping;

  // Input and sequence
  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      sample <= 16'd0;
      pipe <= 11'd0;
      pass_through <= 1'b0;
    end else begin
      if (channel_valid) begin
        sample <= channel;
      end
      pipe <= {pipe[9:0], channel_valid & swept & ~sweeping};
      pass_through <= channel_valid & (sweeping | ~swept);
    end
  end

  // Template and delay positions
  assign read_position = {write_pointer, 8'd0} - period;

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      bin <= 9'd0;
      fraction <= 8'd0;
      delay_fraction <= 8'd0;
      delay_odd <= 1'b0;
    end else if (pipe[0]) begin
      bin <= phase[22:14];
      fraction <= phase[13:6];
      delay_fraction <= read_position[7:0];
      delay_odd <= read_position[8];
    end
  end

  // Template port
  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      template_enable <= 1'b0;
      template_write <= 1'b0;
      template_address <= 9'd0;
      template_data <= 32'd0;
    end else if (sweeping) begin
      template_enable <= 1'b1;
      template_write <= 1'b1;
      template_address <= sweep_address;
    end else if (pipe[0]) begin
      template_enable <= 1'b1;
      template_write <= 1'b0;
      template_address <= phase[22:14];
    end else if (pipe[1]) begin
      template_enable <= 1'b1;
      template_write <= 1'b0;
      template_address <= bin + 9'd1;
    end else if (pipe[8]) begin
      template_enable <= 1'b1;
      template_write <= 1'b1;
      template_address <= bin;
      template_data <= updated_bin;
    end else if (pipe[9]) begin
      template_enable <= 1'b1;
      template_write <= 1'b1;
      template_address <= bin + 9'd1;
      template_data <= updated_bin;
    end else begin
      template_enable <= 1'b0;
      template_write <= 1'b0;
    end
  end

  sram_512x32 u_template (
    .clock(gated_clock),
    .test_mode(test_mode),
    .enable(template_enable),
    .write(template_write),
    .address(template_address),
    .write_data(template_data),
    .write_mask(32'hFFFF_FFFF),
    .read_data(template_word)
  );

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      template_read <= 32'd0;
    end else if (pipe[2] || pipe[3]) begin
      template_read <= template_word;
    end
  end

  // Previous-period port
  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      previous_enable <= 1'b0;
      previous_write <= 1'b0;
      previous_address <= 9'd0;
      previous_data <= 16'd0;
      previous_mask_high <= 1'b0;
      previous_mask_low <= 1'b0;
    end else if (sweeping) begin
      previous_enable <= 1'b1;
      previous_write <= 1'b1;
      previous_address <= sweep_address;
      previous_mask_high <= 1'b1;
      previous_mask_low <= 1'b1;
    end else if (pipe[0]) begin
      previous_enable <= 1'b1;
      previous_write <= 1'b0;
      previous_address <= read_position[17:9];
    end else if (pipe[1]) begin
      previous_enable <= 1'b1;
      previous_write <= 1'b1;
      previous_address <= write_pointer[9:1];
      previous_data <= sample;
      previous_mask_high <= write_pointer[0];
      previous_mask_low <= ~write_pointer[0];
    end else begin
      previous_enable <= 1'b0;
      previous_write <= 1'b0;
    end
  end

  sram_512x32 u_previous (
    .clock(gated_clock),
    .test_mode(test_mode),
    .enable(previous_enable),
    .write(previous_write),
    .address(previous_address),
    .write_data({previous_data, previous_data}),
    .write_mask({{16{previous_mask_high}}, {16{previous_mask_low}}}),
    .read_data(previous_word)
  );

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      previous_read <= 32'd0;
    end else if (pipe[2]) begin
      previous_read <= previous_word;
    end
  end

  // Delayed input and its slope
  assign delayed_base = delay_odd ? signed'(previous_read[31:16]) : signed'(previous_read[15:0]);
  assign delayed_full = signed'({{3{delayed_base[15]}}, delayed_base, 8'd0}) + signed'({product[25], product});
  assign delayed_value = delayed_full[25:8];
  assign delayed_change = signed'({delayed_value[17], delayed_value}) - signed'({delayed_older[17], delayed_older});

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      delayed_slope <= 17'sd0;
    end else if (pipe[3]) begin
      delayed_slope <= signed'({previous_read[31], previous_read[31:16]}) - signed'({previous_read[15], previous_read[15:0]});
    end
  end

  // The slope spans the delayed inputs of this set and the one two sets back, so it is
  // centred on the previous set, whose error the tracking uses.
  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      delayed_last <= 18'sd0;
      delayed_older <= 18'sd0;
      slope_negative <= 1'b0;
      slope_zero <= 1'b1;
    end else if (pipe[5]) begin
      delayed_last <= delayed_value;
      delayed_older <= delayed_last;
      slope_negative <= delayed_change[18];
      slope_zero <= (delayed_change == 19'sd0);
    end
  end

  // Shared multiplier
  always_comb begin
    if (pipe[4]) begin
      multiplicand = delayed_slope;
      multiplier = {1'b0, delay_fraction};
    end else if (pipe[5]) begin
      multiplicand = template_slope;
      multiplier = {1'b0, fraction};
    end else if (pipe[7]) begin
      multiplicand = {error[15], error};
      multiplier = 9'd256 - {1'b0, fraction};
    end else begin
      multiplicand = {error[15], error};
      multiplier = {1'b0, fraction};
    end
  end

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      product <= 26'sd0;
    end else if (pipe[4] || pipe[5] || pipe[7] || pipe[8]) begin
      product <= multiplicand * signed'({1'b0, multiplier});
    end
  end

  // Interpolation and error
  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      bin_low_saved <= 32'd0;
    end else if (pipe[3]) begin
      bin_low_saved <= template_read;
    end
  end

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      template_slope <= 17'sd0;
      input_offset <= 17'sd0;
      error <= 16'sd0;
    end else begin
      if (pipe[4]) begin
        template_slope <= signed'({template_read[31], template_read[31:16]}) - signed'({bin_low_saved[31], bin_low_saved[31:16]});
        input_offset <= signed'({sample[15], sample}) - signed'({bin_low_saved[31], bin_low_saved[31:16]});
      end
      if (pipe[6]) begin
        error <= error_next;
      end
    end
  end

  assign error_full = signed'({{2{input_offset[16]}}, input_offset, 8'd0}) - signed'({product[25], product}) + 27'sd128;
  assign error_rounded = error_full[26:8];

  always_comb begin
    if (error_rounded > 19'sd32767) begin
      error_next = 16'sh7FFF;
    end else if (error_rounded < -19'sd32768) begin
      error_next = -16'sh8000;
    end else begin
      error_next = error_rounded[15:0];
    end
  end

  // Output
  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      comb_valid <= 1'b0;
      comb <= 16'd0;
    end else if (pipe[6]) begin
      comb_valid <= 1'b1;
      comb <= comb_bypass ? sample : error_next;
    end else if (pass_through) begin
      comb_valid <= 1'b1;
      comb <= sample;
    end else begin
      comb_valid <= 1'b0;
    end
  end

  // Settings, registered at the unit
  // COMB_CFG comes from the register file up to a millimetre away, and its gain bits select
  // the shifters of every update. A write takes effect from the next set.
  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      settings <= touladi_pkg::DEFAULT_COMB_CFG[7:0];
    end else begin
      settings <= comb_cfg[7:0];
    end
  end

  // Template update
  assign update_bin = pipe[8] ? bin_low_saved : template_read;
  assign update_delta = signed'({product, 8'd0}) >>> settings[3:0];
  assign update_sum = signed'({{3{update_bin[31]}}, update_bin}) + signed'({update_delta[33], update_delta});

  always_comb begin
    if (update_sum > 35'sh7FFF_FFFF) begin
      updated_bin = 32'sh7FFF_FFFF;
    end else if (update_sum < -35'sh8000_0000) begin
      updated_bin = -32'sh8000_0000;
    end else begin
      updated_bin = update_sum[31:0];
    end
  end

  // Mains tracking
  // The error register still holds the previous set's error at the step update, which is
  // the set that the delayed slope is centred on.
  assign track_enable = (error != 16'sd0) && !slope_zero && (settings[7:4] != 4'd15);
  assign track_up = error[15] == slope_negative;
  assign track_delta = 26'd1 << (4'd14 - settings[7:4]);
  assign step_low = mains60 ? STEP_54HZ : STEP_45HZ;
  assign step_high = mains60 ? STEP_66HZ : STEP_55HZ;

  always_comb begin
    if (!track_enable) begin
      step_moved = {1'b0, step};
    end else if (track_up) begin
      step_moved = {1'b0, step} + {1'b0, track_delta};
    end else begin
      step_moved = {1'b0, step} - {1'b0, track_delta};
    end
    if (step_moved > {1'b0, step_ceiling}) begin
      step_next = step_ceiling;
    end else if (step_moved < {1'b0, step_floor}) begin
      step_next = step_floor;
    end else begin
      step_next = step_moved[25:0];
    end
  end

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      step <= 26'd0;
      phase <= 23'd0;
      write_pointer <= 10'd0;
    end else if (sweeping) begin
      step <= mains60 ? STEP_60HZ : STEP_50HZ;
      phase <= 23'd0;
      write_pointer <= 10'd0;
    end else if (pipe[6]) begin
      step <= load_pending ? {coarse_step, 10'd0} : step_next;
      phase <= phase + {7'd0, step[25:10]};
      write_pointer <= write_pointer + 10'd1;
    end
  end

  assign mains_step = step[25:10];

  // Fundamental filter
  assign first_level = first_sum[21:5];
  assign level = second_sum[21:5];

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      cic_pipe <= 2'd0;
      cic_in <= 16'sd0;
      first_sum <= 22'sd0;
      second_sum <= 22'sd0;
    end else begin
      cic_pipe <= {cic_pipe[0], cic_valid};
      if (cic_valid) begin
        cic_in <= cic_sample;
      end
      if (cic_pipe[0]) begin
        first_sum <= first_sum + {{6{cic_in[15]}}, cic_in} - {{5{first_level[16]}}, first_level};
        second_sum <= second_sum + {{5{first_level[16]}}, first_level} - {{5{level[16]}}, level};
      end
    end
  end

  // Zero crossings with hysteresis
  assign rise_found = below && (level > 17'sd0);
  assign fall_found = above && (level < 17'sd0);

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      level_prev <= 17'sd0;
      below <= 1'b0;
      above <= 1'b0;
      sample_count <= 16'd0;
      settled <= 1'b0;
    end else if (cic_pipe[1]) begin
      level_prev <= level;
      sample_count <= sample_count + 16'd1;
      if (sample_count[8]) begin
        settled <= 1'b1;
      end
      if (level < -HYSTERESIS) begin
        below <= 1'b1;
      end else if (rise_found) begin
        below <= 1'b0;
      end
      if (level > HYSTERESIS) begin
        above <= 1'b1;
      end else if (fall_found) begin
        above <= 1'b0;
      end
    end
  end

  // Coarse sequence
  assign coarse_doubled = {coarse_remainder, 1'b0};
  assign crossing_time = {crossing_sample, quotient[7:0]};
  assign elapsed = crossing_time - (crossing_rising ? rise_time : fall_time);
  assign period_short = elapsed[23:8] < PERIOD_SHORTEST;
  assign crossing_early = (crossing_rising ? rise_stamped : fall_stamped) && period_short;
  assign span = {1'b0, period_new} + (!span_paired ? {1'b0, period_new} :
                                      crossing_rising ? {1'b0, fall_period} : {1'b0, rise_period});

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      coarse_state <= COARSE_IDLE;
      crossing_rising <= 1'b0;
      crossing_sample <= 16'd0;
      coarse_count <= 5'd0;
      coarse_remainder <= 19'd0;
      coarse_divisor <= 19'd0;
      quotient <= 16'd0;
    end else begin
      case (coarse_state)
        COARSE_IDLE: begin
          if (cic_pipe[1] && settled && (rise_found || fall_found)) begin
            coarse_state <= COARSE_FRACTION;
            crossing_rising <= rise_found;
            crossing_sample <= sample_count - 16'd1;
            coarse_count <= 5'd7;
            quotient <= 16'd0;
            if (rise_found) begin
              coarse_remainder <= 19'd0 - {{2{level_prev[16]}}, level_prev};
              coarse_divisor <= {{2{level[16]}}, level} - {{2{level_prev[16]}}, level_prev};
            end else begin
              coarse_remainder <= {{2{level_prev[16]}}, level_prev};
              coarse_divisor <= {{2{level_prev[16]}}, level_prev} - {{2{level[16]}}, level};
            end
          end
        end
        COARSE_FRACTION, COARSE_STEP: begin
          if (coarse_doubled >= {1'b0, coarse_divisor}) begin
            coarse_remainder <= coarse_doubled[18:0] - coarse_divisor;
            quotient <= {quotient[14:0], 1'b1};
          end else begin
            coarse_remainder <= coarse_doubled[18:0];
            quotient <= {quotient[14:0], 1'b0};
          end
          coarse_count <= coarse_count - 5'd1;
          if (coarse_count == 5'd0) begin
            coarse_state <= (coarse_state == COARSE_FRACTION) ? COARSE_PERIOD : COARSE_CHECK;
          end
        end
        COARSE_PERIOD: begin
          coarse_state <= COARSE_SPAN;
        end
        COARSE_SPAN: begin
          coarse_state <= span_taken ? COARSE_MEAN : COARSE_IDLE;
        end
        COARSE_MEAN: begin
          coarse_state <= COARSE_STEP;
          coarse_count <= 5'd15;
          coarse_remainder <= 19'd65536;
          coarse_divisor <= mean_span[24:6];
        end
        COARSE_CHECK: begin
          coarse_state <= COARSE_LOAD;
        end
        default: begin
          coarse_state <= COARSE_IDLE;
        end
      endcase
    end
  end

  // Periods of both polarities
  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      rise_time <= 24'd0;
      fall_time <= 24'd0;
      rise_stamped <= 1'b0;
      fall_stamped <= 1'b0;
      period_new <= 18'd0;
      period_good <= 1'b0;
      period_ignored <= 1'b0;
      rise_period <= 18'd0;
      fall_period <= 18'd0;
      rise_good <= 1'b0;
      fall_good <= 1'b0;
      rise_alone <= 1'b0;
      fall_alone <= 1'b0;
    end else if (coarse_state == COARSE_PERIOD) begin
      // A crossing sooner than the shortest period after the last one of its polarity is
      // ignored, so that a dip in a flat-topped wave cannot split a period
      period_new <= elapsed[17:0];
      period_good <= (crossing_rising ? rise_stamped : fall_stamped) &&
                     !period_short && (elapsed[23:8] <= PERIOD_LONGEST);
      period_ignored <= crossing_early;
      if (crossing_rising && !crossing_early) begin
        rise_time <= crossing_time;
        rise_stamped <= 1'b1;
      end
      if (!crossing_rising && !crossing_early) begin
        fall_time <= crossing_time;
        fall_stamped <= 1'b1;
      end
    end else if (coarse_state == COARSE_SPAN && !period_ignored) begin
      // The other polarity's period pairs only with the next period of this one, so a
      // polarity that stops crossing leaves no stale period in the spans
      if (crossing_rising) begin
        rise_period <= period_new;
        rise_good <= period_good;
        rise_alone <= period_good && !fall_good;
        fall_good <= 1'b0;
      end else begin
        fall_period <= period_new;
        fall_good <= period_good;
        fall_alone <= period_good && !rise_good;
        rise_good <= 1'b0;
      end
    end
  end

  // Running mean of the span
  // The gain is 1/2^k for the values 2^k to 2^(k+1) - 1 and stays at 1/64 after that,
  // so the mean is close to a plain mean until then. A span takes one period of each
  // polarity, since offset drift moves a period of one polarity. Where an offset keeps one
  // polarity below the hysteresis, the second period in a row without the other makes a
  // span of twice itself, if it is within 1/16 of the period before it. Where a flat top
  // lets noise pick either of two humps, a period one hump short would otherwise be doubled.
  assign span_paired = crossing_rising ? fall_good : rise_good;
  assign span_alone = crossing_rising ? rise_alone : fall_alone;
  assign period_previous = crossing_rising ? rise_period : fall_period;
  assign period_gap = (period_new > period_previous) ? period_new - period_previous : period_previous - period_new;
  assign periods_agree = period_gap < {4'd0, period_previous[17:4]};
  assign span_taken = period_good && (span_paired || (span_alone && periods_agree));
  assign mean_count_next = (mean_count == MEAN_FULL) ? MEAN_FULL : mean_count + 7'd1;
  assign mean_difference = signed'({1'b0, span, 6'd0}) - signed'({1'b0, mean_span});
  assign mean_next = mean_span + 25'(mean_difference >>> mean_gain);

  always_comb begin
    if (mean_count_next[6]) begin
      mean_gain = 3'd6;
    end else if (mean_count_next[5]) begin
      mean_gain = 3'd5;
    end else if (mean_count_next[4]) begin
      mean_gain = 3'd4;
    end else if (mean_count_next[3]) begin
      mean_gain = 3'd3;
    end else if (mean_count_next[2]) begin
      mean_gain = 3'd2;
    end else if (mean_count_next[1]) begin
      mean_gain = 3'd1;
    end else begin
      mean_gain = 3'd0;
    end
  end

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      mean_span <= 25'd0;
      mean_count <= 7'd0;
    end else if (coarse_state == COARSE_SPAN && span_taken) begin
      mean_span <= mean_next;
      mean_count <= mean_count_next;
    end
  end

  // Hand-over to the fine loop
  always_comb begin
    if (quotient > step_high[25:10]) begin
      coarse_clamped = step_high[25:10];
    end else if (quotient < step_low[25:10]) begin
      coarse_clamped = step_low[25:10];
    end else begin
      coarse_clamped = quotient;
    end
  end

  assign coarse_difference = signed'({1'b0, coarse_step}) - signed'({1'b0, step[25:10]});

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      coarse_step <= 16'd0;
    end else if (coarse_state == COARSE_CHECK) begin
      coarse_step <= coarse_clamped;
    end
  end

  // The fine loop is kept within a window around the coarse value, because a strong
  // carrier near 3 kHz still pulls its detector when the template gain is high.
  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_low <= 16'd0;
      window_high <= 16'd0;
    end else if (coarse_state == COARSE_LOAD) begin
      window_valid <= 1'b1;
      window_low <= coarse_step - WINDOW;
      window_high <= coarse_step + WINDOW;
    end
  end

  assign step_floor = (window_valid && ({window_low, 10'd0} > step_low)) ? {window_low, 10'd0} : step_low;
  assign step_ceiling = (window_valid && ({window_high, 10'h3FF} < step_high)) ? {window_high, 10'h3FF} : step_high;

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
    end else if (coarse_state == COARSE_LOAD) begin
      load_pending <= ((coarse_difference > HANDOVER) || (coarse_difference < -HANDOVER)) && (settings[7:4] != 4'd15);
    end else if (pipe[6] || sweeping) begin
      load_pending <= 1'b0;
    end
  end

  // Period divider, 2^31 / step in 10.8
  assign remainder_doubled = {remainder, 1'b0};

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      dividing <= 1'b0;
      divide_count <= 5'd0;
      remainder <= 16'd0;
      period <= 18'd0;
    end else if (pipe[7] || (sweeping && sweep_address == 9'd511)) begin
      dividing <= 1'b1;
      divide_count <= 5'd0;
      remainder <= 16'd8192;
    end else if (dividing) begin
      if (remainder_doubled >= {1'b0, step[25:10]}) begin
        remainder <= remainder_doubled[15:0] - step[25:10];
        period <= {period[16:0], 1'b1};
      end else begin
        remainder <= remainder_doubled[15:0];
        period <= {period[16:0], 1'b0};
      end
      divide_count <= divide_count + 5'd1;
      if (divide_count == 5'd17) begin
        dividing <= 1'b0;
      end
    end
  end

endmodule
