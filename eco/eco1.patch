--- a/rtl/comb_canceller.sv
+++ b/rtl/comb_canceller.sv
@@ -1,10 +1,10 @@
 // Mains hum canceller for one axis. A 512-bin template of one mains period is read at
 // the two bins around the mains phase, interpolated, subtracted from the input and
-// updated with the error. A sign-sign loop trims the mains frequency from the sign of the
-// error and the slope of the input one estimated period earlier, kept in the
-// previous-period memory. A running mean of the period measured on the fundamental,
-// before the channel filter, loads the step and bounds the fine loop to a narrow window.
-// Both memories are swept to zero after reset, and the unit is clock-gated between sets.
+// updated with the error. A fine loop sums the error, signed by the template's own slope,
+// over each template period and then moves the step and the phase. A running mean of the
+// period measured on the fundamental, before the channel filter, loads the step and bounds
+// the fine loop to a window. The template is swept to zero after reset, and the unit is
+// clock-gated between sets. The previous-period memory is no longer used and is held idle.
 module comb_canceller (
   input  logic        clk,
   input  logic        rst_n,
@@ -35,10 +35,14 @@
   localparam logic signed [16:0] HYSTERESIS = 17'sd128;
   localparam logic signed [16:0] HANDOVER = 17'sd32;
   localparam logic [15:0] WINDOW = 16'd4;
+  localparam logic [15:0] LOOP_WINDOW = 16'd16;
   localparam logic [15:0] PERIOD_SHORTEST = 16'd366;
   localparam logic [15:0] PERIOD_LONGEST = 16'd640;
   localparam logic [6:0] MEAN_FULL = 7'd64;
 
+  // Fine loop: tracking shifts below this one step the loop every set
+  localparam logic [3:0] TRACK_FASTEST = 4'd11;
+
   localparam logic [2:0] COARSE_IDLE = 3'd0;
   localparam logic [2:0] COARSE_FRACTION = 3'd1;
   localparam logic [2:0] COARSE_PERIOD = 3'd2;
@@ -60,20 +64,10 @@
   logic [10:0] pipe;
   logic [15:0] sample;
 
-  logic [22:0] phase;
+  logic [32:0] phase;
   logic [25:0] step;
-  logic [9:0]  write_pointer;
   logic [8:0]  bin;
   logic [7:0]  fraction;
-  logic [7:0]  delay_fraction;
-  logic        delay_odd;
-  logic [17:0] read_position;
-
-  logic        dividing;
-  logic [4:0]  divide_count;
-  logic [15:0] remainder;
-  logic [16:0] remainder_doubled;
-  logic [17:0] period;
 
   logic        template_enable;
   logic        template_write;
@@ -83,25 +77,8 @@
   logic [31:0] template_word;
   logic [31:0] bin_low_saved;
 
-  logic        previous_enable;
-  logic        previous_write;
-  logic [8:0]  previous_address;
-  logic [15:0] previous_data;
-  logic        previous_mask_high;
-  logic        previous_mask_low;
-  logic [31:0] previous_read;
   logic [31:0] previous_word;
 
-  logic signed [16:0] delayed_slope;
-  logic signed [15:0] delayed_base;
-  logic signed [26:0] delayed_full;
-  logic signed [17:0] delayed_value;
-  logic signed [17:0] delayed_last;
-  logic signed [17:0] delayed_older;
-  logic signed [18:0] delayed_change;
-  logic               slope_negative;
-  logic               slope_zero;
-
   logic signed [16:0] template_slope;
   logic signed [16:0] input_offset;
   logic signed [26:0] error_full;
@@ -118,10 +95,26 @@
   logic signed [34:0] update_sum;
   logic signed [31:0] updated_bin;
 
-  logic               track_enable;
-  logic               track_up;
-  logic [25:0]        track_delta;
-  logic [26:0]        step_moved;
+  logic               follows;
+  logic signed [15:0] previous_high;
+  logic signed [16:0] loop_slope;
+  logic               slope_up;
+  logic               slope_down;
+  logic signed [25:0] loop_sum;
+  logic signed [25:0] loop_term;
+  logic               wrapped;
+  logic               term_negative;
+  logic               term_nonzero;
+  logic               per_set;
+  logic [25:0]        set_delta;
+  logic [3:0]         track_shift;
+  logic [1:0]         gain_boost;
+  logic [4:0]         integral_shift;
+  logic [2:0]         proportional_shift;
+  logic signed [25:0] loop_integral;
+  logic signed [32:0] loop_correction;
+  logic signed [27:0] step_moved;
+  logic [32:0]        phase_next;
   logic [25:0]        step_low;
   logic [25:0]        step_high;
   logic [25:0]        step_next;
@@ -183,6 +176,8 @@
   logic [15:0]        coarse_step;
   logic               load_pending;
   logic               window_valid;
+  logic [15:0]        window_centre;
+  logic [15:0]        window_width;
   logic [15:0]        window_low;
   logic [15:0]        window_high;
   logic [25:0]        step_floor;
@@ -190,7 +185,7 @@
 
   // Clock gate
   assign clock_enable = channel_valid | (|pipe) | pass_through | comb_valid | sweeping | ~swept
-                      | dividing | template_enable | previous_enable
+                      | template_enable
                       | cic_valid | (|cic_pipe) | (coarse_state != COARSE_IDLE);
 
   clock_gate u_clock_gate (
@@ -234,20 +229,18 @@
     end
   end
 
-  // Template and delay positions
-  assign read_position = {write_pointer, 8'd0} - period;
-
+  // Template position
+  // The bin index of the previous set is still in bin, so follows marks a set whose lower
+  // bin is the upper bin that the previous set has just updated.
   always_ff @(posedge gated_clock or negedge rst_n) begin
     if (!rst_n) begin
       bin <= 9'd0;
       fraction <= 8'd0;
-      delay_fraction <= 8'd0;
-      delay_odd <= 1'b0;
+      follows <= 1'b0;
     end else if (pipe[0]) begin
-      bin <= phase[22:14];
-      fraction <= phase[13:6];
-      delay_fraction <= read_position[7:0];
-      delay_odd <= read_position[8];
+      bin <= phase[32:24];
+      fraction <= phase[23:16];
+      follows <= (phase[32:24] == bin + 9'd1);
     end
   end
 
@@ -265,7 +258,7 @@
     end else if (pipe[0]) begin
       template_enable <= 1'b1;
       template_write <= 1'b0;
-      template_address <= phase[22:14];
+      template_address <= phase[32:24];
     end else if (pipe[1]) begin
       template_enable <= 1'b1;
       template_write <= 1'b0;
@@ -305,93 +298,21 @@
     end
   end
 
-  // Previous-period port
-  always_ff @(posedge gated_clock or negedge rst_n) begin
-    if (!rst_n) begin
-      previous_enable <= 1'b0;
-      previous_write <= 1'b0;
-      previous_address <= 9'd0;
-      previous_data <= 16'd0;
-      previous_mask_high <= 1'b0;
-      previous_mask_low <= 1'b0;
-    end else if (sweeping) begin
-      previous_enable <= 1'b1;
-      previous_write <= 1'b1;
-      previous_address <= sweep_address;
-      previous_mask_high <= 1'b1;
-      previous_mask_low <= 1'b1;
-    end else if (pipe[0]) begin
-      previous_enable <= 1'b1;
-      previous_write <= 1'b0;
-      previous_address <= read_position[17:9];
-    end else if (pipe[1]) begin
-      previous_enable <= 1'b1;
-      previous_write <= 1'b1;
-      previous_address <= write_pointer[9:1];
-      previous_data <= sample;
-      previous_mask_high <= write_pointer[0];
-      previous_mask_low <= ~write_pointer[0];
-    end else begin
-      previous_enable <= 1'b0;
-      previous_write <= 1'b0;
-    end
-  end
-
+  // Previous-period memory, idle since ECO 1
   sram_512x32 u_previous (
     .clock(gated_clock),
     .test_mode(test_mode),
-    .enable(previous_enable),
-    .write(previous_write),
-    .address(previous_address),
-    .write_data({previous_data, previous_data}),
-    .write_mask({{16{previous_mask_high}}, {16{previous_mask_low}}}),
+    .enable(1'b0),
+    .write(1'b0),
+    .address(9'd0),
+    .write_data(32'd0),
+    .write_mask(32'd0),
     .read_data(previous_word)
   );
 
-  always_ff @(posedge gated_clock or negedge rst_n) begin
-    if (!rst_n) begin
-      previous_read <= 32'd0;
-    end else if (pipe[2]) begin
-      previous_read <= previous_word;
-    end
-  end
-
-  // Delayed input and its slope
-  assign delayed_base = delay_odd ? signed'(previous_read[31:16]) : signed'(previous_read[15:0]);
-  assign delayed_full = signed'({{3{delayed_base[15]}}, delayed_base, 8'd0}) + signed'({product[25], product});
-  assign delayed_value = delayed_full[25:8];
-  assign delayed_change = signed'({delayed_value[17], delayed_value}) - signed'({delayed_older[17], delayed_older});
-
-  always_ff @(posedge gated_clock or negedge rst_n) begin
-    if (!rst_n) begin
-      delayed_slope <= 17'sd0;
-    end else if (pipe[3]) begin
-      delayed_slope <= signed'({previous_read[31], previous_read[31:16]}) - signed'({previous_read[15], previous_read[15:0]});
-    end
-  end
-
-  // The slope spans the delayed inputs of this set and the one two sets back, so it is
-  // centred on the previous set, whose error the tracking uses.
-  always_ff @(posedge gated_clock or negedge rst_n) begin
-    if (!rst_n) begin
-      delayed_last <= 18'sd0;
-      delayed_older <= 18'sd0;
-      slope_negative <= 1'b0;
-      slope_zero <= 1'b1;
-    end else if (pipe[5]) begin
-      delayed_last <= delayed_value;
-      delayed_older <= delayed_last;
-      slope_negative <= delayed_change[18];
-      slope_zero <= (delayed_change == 19'sd0);
-    end
-  end
-
   // Shared multiplier
   always_comb begin
-    if (pipe[4]) begin
-      multiplicand = delayed_slope;
-      multiplier = {1'b0, delay_fraction};
-    end else if (pipe[5]) begin
+    if (pipe[5]) begin
       multiplicand = template_slope;
       multiplier = {1'b0, fraction};
     end else if (pipe[7]) begin
@@ -406,7 +327,7 @@
   always_ff @(posedge gated_clock or negedge rst_n) begin
     if (!rst_n) begin
       product <= 26'sd0;
-    end else if (pipe[4] || pipe[5] || pipe[7] || pipe[8]) begin
+    end else if (pipe[5] || pipe[7] || pipe[8]) begin
       product <= multiplicand * signed'({1'b0, multiplier});
     end
   end
@@ -492,25 +413,44 @@
   end
 
   // Mains tracking
-  // The error register still holds the previous set's error at the step update, which is
-  // the set that the delayed slope is centred on.
-  assign track_enable = (error != 16'sd0) && !slope_zero && (settings[7:4] != 4'd15);
-  assign track_up = error[15] == slope_negative;
-  assign track_delta = 26'd1 << (4'd14 - settings[7:4]);
+  // Each set adds its error to the loop sum, signed by the template's slope between the two
+  // bins. Where the lower bin was updated by the previous set, its value from before that
+  // update is taken, because the present error still carries part of the previous one. When
+  // the bin index passes from 511 to 0, the sum of the period moves the step by 2^-(2g-15)
+  // and the phase by 2^(15-g) of itself, with g the tracking shift, and starts again.
+  assign loop_slope = signed'({template_read[31], template_read[31:16]})
+                    - (follows ? signed'({previous_high[15], previous_high}) : signed'({bin_low_saved[31], bin_low_saved[31:16]}));
+  assign loop_term = slope_up ? 26'(error) : slope_down ? -26'(error) : 26'sd0;
+  assign per_set = settings[7:4] < TRACK_FASTEST;
+  assign set_delta = 26'd1 << (4'd14 - settings[7:4]);
+  assign track_shift = per_set ? TRACK_FASTEST : settings[7:4];
   assign step_low = mains60 ? STEP_54HZ : STEP_45HZ;
   assign step_high = mains60 ? STEP_66HZ : STEP_55HZ;
 
+  // Below a template gain of 2^-3 the template keeps fewer periods of lag, so each step of
+  // the gain shift below 3 doubles the integral path and halves the proportional one.
+  assign gain_boost = (settings[3:0] < 4'd3) ? 2'(4'd3 - settings[3:0]) : 2'd0;
+  assign integral_shift = {track_shift, 1'b0} - 5'd15 - {3'd0, gain_boost};
+  assign proportional_shift = 3'(track_shift - 4'd11) + {1'b0, gain_boost};
+  assign loop_integral = (loop_sum >>> integral_shift) + signed'(26'(loop_sum[integral_shift - 5'd1]));
+  assign loop_correction = (33'(loop_sum) <<< 4) >>> proportional_shift;
+
+  // Tracking shifts below 11 move the step every set by the sign of the last term, as the
+  // released sign-sign loop did, for a fast acquisition with hum alone
   always_comb begin
-    if (!track_enable) begin
-      step_moved = {1'b0, step};
-    end else if (track_up) begin
-      step_moved = {1'b0, step} + {1'b0, track_delta};
+    if (per_set && term_nonzero) begin
+      step_moved = term_negative ? signed'({2'b00, step - set_delta}) : signed'({2'b00, step + set_delta});
+      phase_next = phase + {7'd0, step};
+    end else if (wrapped && !per_set && settings[7:4] != 4'd15) begin
+      step_moved = signed'({2'b00, step}) + 28'(loop_integral);
+      phase_next = phase + {7'd0, step} + loop_correction;
     end else begin
-      step_moved = {1'b0, step} - {1'b0, track_delta};
+      step_moved = signed'({2'b00, step});
+      phase_next = phase + {7'd0, step};
     end
-    if (step_moved > {1'b0, step_ceiling}) begin
+    if (step_moved > signed'({2'b00, step_ceiling})) begin
       step_next = step_ceiling;
-    end else if (step_moved < {1'b0, step_floor}) begin
+    end else if (step_moved < signed'({2'b00, step_floor})) begin
       step_next = step_floor;
     end else begin
       step_next = step_moved[25:0];
@@ -519,17 +459,54 @@
 
   always_ff @(posedge gated_clock or negedge rst_n) begin
     if (!rst_n) begin
+      previous_high <= 16'sd0;
+    end else if (pipe[2]) begin
+      previous_high <= template_read[31:16];
+    end
+  end
+
+  // The bins and previous_high hold from cycle 4 to cycle 9, so the slope's sign is taken
+  // early and only the sum waits for the error
+  always_ff @(posedge gated_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      slope_up <= 1'b0;
+      slope_down <= 1'b0;
+    end else if (pipe[4]) begin
+      slope_up <= loop_slope > 17'sd0;
+      slope_down <= loop_slope < 17'sd0;
+    end
+  end
+
+  always_ff @(posedge gated_clock or negedge rst_n) begin
+    if (!rst_n) begin
+      term_negative <= 1'b0;
+      term_nonzero <= 1'b0;
+    end else if (pipe[7]) begin
+      term_negative <= slope_down != error[15];
+      term_nonzero <= (slope_up || slope_down) && (error != 16'sd0);
+    end
+  end
+
+  always_ff @(posedge gated_clock or negedge rst_n) begin
+    if (!rst_n) begin
       step <= 26'd0;
-      phase <= 23'd0;
-      write_pointer <= 10'd0;
+      phase <= 33'd0;
+      wrapped <= 1'b0;
+      loop_sum <= 26'sd0;
     end else if (sweeping) begin
       step <= mains60 ? STEP_60HZ : STEP_50HZ;
-      phase <= 23'd0;
-      write_pointer <= 10'd0;
+      phase <= 33'd0;
+      wrapped <= 1'b0;
+      loop_sum <= 26'sd0;
     end else if (pipe[6]) begin
       step <= load_pending ? {coarse_step, 10'd0} : step_next;
-      phase <= phase + {7'd0, step[25:10]};
-      write_pointer <= write_pointer + 10'd1;
+      phase <= phase_next;
+      wrapped <= phase[32] & ~phase_next[32];
+      if (wrapped) begin
+        loop_sum <= 26'sd0;
+      end
+    end else if (pipe[7]) begin
+      loop_sum <= loop_sum + loop_term;
     end
   end
 
@@ -777,15 +754,17 @@
   always_ff @(posedge gated_clock or negedge rst_n) begin
     if (!rst_n) begin
       window_valid <= 1'b0;
-      window_low <= 16'd0;
-      window_high <= 16'd0;
+      window_centre <= 16'd0;
     end else if (coarse_state == COARSE_LOAD) begin
       window_valid <= 1'b1;
-      window_low <= coarse_step - WINDOW;
-      window_high <= coarse_step + WINDOW;
+      window_centre <= coarse_step;
     end
   end
 
+  assign window_width = per_set ? WINDOW : LOOP_WINDOW;
+  assign window_low = window_centre - window_width;
+  assign window_high = window_centre + window_width;
+
   assign step_floor = (window_valid && ({window_low, 10'd0} > step_low)) ? {window_low, 10'd0} : step_low;
   assign step_ceiling = (window_valid && ({window_high, 10'h3FF} < step_high)) ? {window_high, 10'h3FF} : step_high;
 
@@ -799,32 +778,4 @@
     end
   end
 
-  // Period divider, 2^31 / step in 10.8
-  assign remainder_doubled = {remainder, 1'b0};
-
-  always_ff @(posedge gated_clock or negedge rst_n) begin
-    if (!rst_n) begin
-      dividing <= 1'b0;
-      divide_count <= 5'd0;
-      remainder <= 16'd0;
-      period <= 18'd0;
-    end else if (pipe[7] || (sweeping && sweep_address == 9'd511)) begin
-      dividing <= 1'b1;
-      divide_count <= 5'd0;
-      remainder <= 16'd8192;
-    end else if (dividing) begin
-      if (remainder_doubled >= {1'b0, step[25:10]}) begin
-        remainder <= remainder_doubled[15:0] - step[25:10];
-        period <= {period[16:0], 1'b1};
-      end else begin
-        remainder <= remainder_doubled[15:0];
-        period <= {period[16:0], 1'b0};
-      end
-      divide_count <= divide_count + 5'd1;
-      if (divide_count == 5'd17) begin
-        dividing <= 1'b0;
-      end
-    end
-  end
-
 endmodule
diff -ruN a/rtl/sram_512x32.sv b/rtl/sram_512x32.sv
--- a/rtl/sram_512x32.sv
+++ b/rtl/sram_512x32.sv
@@ -19,7 +19,7 @@
   assign write_enable = enable & write & ~test_mode;
   assign read_enable = enable & ~write & ~test_mode;
 
-  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
+  (* keep *) RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (  // kept also where idle: ECO 1 leaves the previous-period memories on the die
     .A_CLK(clock),
     .A_MEN(memory_enable),
     .A_WEN(write_enable),
diff -ruN a/tb/touladi_tb.sv b/tb/touladi_tb.sv
--- a/tb/touladi_tb.sv
+++ b/tb/touladi_tb.sv
@@ -226,6 +226,14 @@
   real mains_phase [6] = '{0.0, 1.0, 2.5, 0.4, 4.1, 5.2};
   real mains_axis_scale [3] = '{1.0, 0.6, 0.8};
 
+  // Change of the mains frequency from a source time (s), phase-continuous on every harmonic
+  real mains_change_hz = 0.0;
+  real mains_change_at = 0.0;
+
+  function automatic real mains_cycles(real t);
+    return mains_hz * t + (t > mains_change_at ? mains_change_hz * (t - mains_change_at) : 0.0);
+  endfunction
+
   // Per-axis offset (LSB), offset drift (LSB/s) and scale of the 150 Hz harmonic
   real axis_offset [3] = '{0.0, 0.0, 0.0};
   real axis_drift [3] = '{0.0, 0.0, 0.0};
@@ -343,6 +351,7 @@
     real value;
     real carrier;
     real hum;
+    real cycles = mains_cycles(t);
     int noise;
     longint symbol_number;
 
@@ -379,7 +388,7 @@
           hum = 0.0;
           for (int h = 0; h < 6; h++) begin
             hum = hum + (h == 1 ? third_scale[a] : 1.0) * (h < 2 ? gap_gain(a, t) : 1.0) * mains_amplitude[h]
-                        * $cos(TWO_PI * real'(mains_harmonic[h]) * mains_hz * t + mains_phase[h] + real'(a));
+                        * $cos(TWO_PI * real'(mains_harmonic[h]) * cycles + mains_phase[h] + real'(a));
           end
           value = signal_amplitude[a] * carrier + mains_axis_scale[a] * hum + axis_offset[a] + axis_drift[a] * t;
           noise = 0;
@@ -1174,6 +1183,7 @@
 
   // Mains tracking and cancellation
   logic [15:0] comb_setting = 16'h0030;
+  localparam int FOLLOW_PERIODS = 11;
 
   task automatic run_mains(input bit sixty, input real frequency);
     logic [15:0] step;
@@ -1186,6 +1196,7 @@
     real axis_power [2][3] = '{'{0.0, 0.0, 0.0}, '{0.0, 0.0, 0.0}};
     real ratio;
     int changes;
+    logic [15:0] before_rise;
     strap_mains60 = sixty;
     strap_fsk = 1'b0;
     source_kind = SOURCE_SIGNAL;
@@ -1296,6 +1307,34 @@
     $display("mains %0.1f Hz: MAINS_STEP changed in %0d of 16 sets", frequency, changes);
     check(changes >= 3, "fine tracking loop not moving the step");
 
+    // Integrating loop at the reset value
+    // At 0x0030 the fine loop steps every set, so the integrating loop has not run yet.
+    // After one period at 0x00B3, so that a whole period is summed at the new setting, the
+    // mains rises by 0.03 Hz, 9.8 LSB of MAINS_STEP. That stays inside the window of +/-16
+    // and under the 32 LSB at which a coarse value would load the step, so only the fine
+    // loop can follow it. With the gains of the reset value and a template that remembers
+    // about eight periods, the step covers four fifths of the change in about eight
+    // periods, but MAINS_STEP reads low by up to 1.5 LSB when the loop has settled (the
+    // rounding of the 2.24 step and the lag left by a rising mains). So the check waits
+    // 11 periods, where the model of this hum is within 2 LSB for every noise seed tried
+    // and a held loop stays 7 to 10 LSB below.
+    write_register(ADDR_COMB_CFG, 16'h00B3);
+    wait_ns(1.0e9 / frequency);
+    spi_read(ADDR_MAINS_STEP, before_rise);
+    mains_change_at = real'(triple) / TRIPLE_RATE;
+    mains_change_hz = 0.03;
+    expected_step = 512.0 * (frequency + mains_change_hz) / 25600.0 * 16384.0;
+    for (int period = 1; period <= FOLLOW_PERIODS; period++) begin
+      wait_ns(1.0e9 / frequency);
+      spi_read(ADDR_MAINS_STEP, step);
+      $display("mains %0.1f Hz: MAINS_STEP 0x%04h %0d periods after a rise of 0.03 Hz, %0.1f LSB from the new step",
+               frequency, step, period, real'(step) - expected_step);
+    end
+    $display("mains %0.1f Hz: COMB_CFG 0x00B3, MAINS_STEP 0x%04h before the rise and 0x%04h after %0d periods, expected %0.1f",
+             frequency, before_rise, step, FOLLOW_PERIODS, expected_step);
+    check(real'(step) - expected_step <= 2.0 && real'(step) - expected_step >= -2.0,
+          $sformatf("integrating loop not following the mains, MAINS_STEP %0.1f LSB off", real'(step) - expected_step));
+
     if (sixty) begin
       spi_read(ADDR_STATUS, flags);
       check(flags[1:0] === 2'b00 && stat_carrier_lock === 1'b0 && stat_timing_lock === 1'b0,
@@ -2034,7 +2073,7 @@
     read_arguments();
     case (test_name)
       "workload", "fsk":          watchdog_ns = 60.0e6;
-      "mains_low", "mains_high":  watchdog_ns = 200.0e6;
+      "mains_low", "mains_high":  watchdog_ns = 500.0e6;
       "carrier_low", "carrier_high": begin
         watchdog_ns = 400.0e6;
         if ($value$plusargs("acquire_ms=%f", acquire_ms) && acquire_ms > 140.0) begin
diff -ruN a/tests/unit/comb/comb_check.py b/tests/unit/comb/comb_check.py
--- a/tests/unit/comb/comb_check.py
+++ b/tests/unit/comb/comb_check.py
@@ -1,5 +1,5 @@
 #!/usr/bin/env python3
-"""Comb canceller unit checks: cancellation at 50 Hz, acquisition near 50 and 60 Hz."""
+"""Comb canceller unit checks: cancellation at 50 Hz, acquisition near 50 and 60 Hz, tracking with a carrier."""
 import os
 import subprocess
 import sys
@@ -10,6 +10,8 @@
 sys.path.insert(0, os.path.join(ROOT, "model"))
 sys.dont_write_bytecode = True
 import touladi_model  # noqa: E402
+import tracker_experiment  # noqa: E402
+import workload  # noqa: E402
 
 BUILD = os.path.join(ROOT, "build", "comb")
 SRAM = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
@@ -19,6 +21,7 @@
 HIGH = ((59, 700.0), (63, 1150.0), (65, 900.0), (71, 530.0))
 CARRIER = 3201.5
 BAUD = 2000.0
+FINE_LOOP = "eco1"
 
 # The CIC sample comes 60 cycles before the channel sample of its set, after the coarse
 # sequence has finished, as in the chip where the filter engine runs in between.
@@ -45,7 +48,7 @@
     return np.clip(np.round(values), -32768, 32767).astype(int)
 
 
-def simulate(name, cic, channel, mains60, cfg):
+def simulate(name, cic, channel, mains60, cfg, writes=()):
     os.makedirs(BUILD, exist_ok=True)
     stimulus = os.path.join(BUILD, name + "_in.hex")
     result = os.path.join(BUILD, name + "_out.txt")
@@ -61,6 +64,8 @@
                os.path.join(SRAM, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
                "+input=" + stimulus, "+output=" + result, "+count=%d" % len(channel),
                "+mains60=%d" % mains60, "+cfg=%x" % cfg, "+lag=%d" % LAG, "+spacing=%d" % SPACING]
+    for number, (index, value) in enumerate(writes, 1):
+        command += ["+cfg%d=%x" % (number, value), "+cfg_set%d=%d" % (number, index)]
     run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
     print(run.stdout.strip().splitlines()[-1] if run.stdout.strip() else run.stderr[-2000:])
     if "FAIL" in run.stdout or run.returncode != 0:
@@ -70,11 +75,14 @@
     return data[:, 0], data[:, 1]
 
 
-def model(cic, channel, mains60, cfg):
-    comb = touladi_model.CombCanceller(bool(mains60), cfg)
+def model(cic, channel, mains60, cfg, writes=()):
+    comb = touladi_model.CombCanceller(bool(mains60), cfg, fine_loop=FINE_LOOP)
+    settings = dict(writes)
     outputs = []
     steps = []
-    for high, low in zip(cic, channel):
+    for index, (high, low) in enumerate(zip(cic, channel)):
+        if index in settings:
+            comb.configure(settings[index])
         comb.push_cic(int(high))
         outputs.append(comb.push(int(low)))
         steps.append(comb.mains_step)
@@ -315,6 +323,76 @@
         failures += different > 0
         failures += sets > 2048 or wander > 0.001 or rejection < 20
 
+    # Hum alone at the reset value
+    # At 0x00B3 the integrating loop holds the step after the coarse load, and the template
+    # converges at a gain of 1/8. Over the last 100 ms of a second the comb must take off at
+    # least 30 dB of the harmonics, where the reset value leaves about 0.008 of the hum. A
+    # step held at the coarse value, or at an early value of the loop, leaves 6 to 17 dB.
+    name, frequency, mains60 = "reset605", 60.5, 1
+    count = 25600
+    start = count - 2560
+    rng = np.random.default_rng(int(frequency * 10) + 17)
+    low = tones(frequency, LOW, count, rng)
+    high = tones(frequency, HIGH, count, rng)
+    channel = word(high + rng.normal(0, 20.0, count))
+    cic = word(low + high + rng.normal(0, 20.0, count))
+    output = simulate(name, cic, channel, mains60, 0xB3)
+    if output is None:
+        return 1
+    comb, steps = output
+    target = frequency / 50.0
+    wander = np.max(np.abs(steps[start:] / 16384.0 - target))
+    rejection = 10 * np.log10(harmonic_power(channel, frequency, HIGH, start)
+                              / harmonic_power(comb, frequency, HIGH, start))
+    print("%s: %.1f Hz, COMB_CFG 0x00B3, largest error after %.0f ms %.5f bins, harmonic rejection %.1f dB"
+          % (name, frequency, 1000.0 * start / RATE, wander, rejection))
+    np.savetxt(os.path.join(BUILD, name + "_step.txt"), steps, fmt="%d")
+    different = mismatches(output, model(cic, channel, mains60, 0xB3))
+    print("%s: %d sets differ from the model" % (name, different))
+    failures += different > 0
+    failures += wander > 0.0001 or rejection < 30
+
+    # Workload signal under the host procedure
+    # Each axis of the workload (carrier, hum, noise) goes through the front end to a comb of
+    # its own, with COMB_CFG 0x00B3, then 0x00C5 from 0.5 s and 0x00D5 from 1.0 s. Every
+    # 200 ms window from the given time must leave under a tenth of the hum on every axis.
+    # The channel output of the same carrier and noise without hum is taken off before the
+    # hum is measured, because the harmonics lie inside the carrier's main lobe.
+    writes = ((int(0.5 * RATE), 0xC5), (int(1.0 * RATE), 0xD5))
+    silent = (0.0,) * len(workload.MAINS_HARMONIC)
+    for name, frequency, mains60, duration, settled in (("procedure495", 49.5, 0, 2.45, 2.02),
+                                                        ("procedure605", 60.5, 1, 1.6, 1.19)):
+        words, _ = workload.workload(duration, mains=frequency)
+        cic, channel = touladi_model.front_end_direct(words)
+        quiet_words, _ = workload.workload(duration, mains=frequency, mains_amplitude=silent)
+        _, quiet = touladi_model.front_end_direct(quiet_words)
+        comb = np.zeros(channel.shape, dtype=int)
+        for axis in range(3):
+            run_name = "%s_%s" % (name, "xyz"[axis])
+            output = simulate(run_name, cic[:, axis], channel[:, axis], mains60, 0xB3, writes)
+            if output is None:
+                return 1
+            comb[:, axis] = output[0]
+            np.savetxt(os.path.join(BUILD, run_name + "_step.txt"), output[1], fmt="%d")
+            different = mismatches(output, model(cic[:, axis], channel[:, axis], mains60, 0xB3, writes))
+            print("%s: %d sets differ from the model" % (run_name, different))
+            failures += different > 0
+        length = int(round(round(0.2 * frequency) * RATE / frequency))
+        late = []
+        for start in range(0, len(channel) - length + 1, length):
+            ratios = [tracker_experiment.hum_ratio(channel[:, axis], comb[:, axis], quiet[:, axis], frequency,
+                                                   start, start + length) for axis in range(3)]
+            print("%s: %.1f Hz, %.1f to %.1f ms, hum out/in %.3f, %.3f, %.3f"
+                  % ((name, frequency, 1000.0 * start / RATE, 1000.0 * (start + length) / RATE) + tuple(ratios)))
+            if start >= settled * RATE:
+                late.extend(ratios)
+        if not late:
+            print("%s: no window from %.2f s" % (name, settled))
+            failures += 1
+        else:
+            print("%s: largest hum out/in from %.2f s %.3f" % (name, settled, max(late)))
+            failures += max(late) >= 0.1
+
     print("COMB UNIT %s" % ("PASS" if failures == 0 else "FAIL"))
     return 1 if failures else 0
 
diff -ruN a/tests/unit/comb/comb_tb.sv b/tests/unit/comb/comb_tb.sv
--- a/tests/unit/comb/comb_tb.sv
+++ b/tests/unit/comb/comb_tb.sv
@@ -24,6 +24,8 @@
   integer      sent;
   integer      received;
   integer      clear_cycles;
+  logic [15:0] write_value [1:4];
+  integer      write_set [1:4];
   string       input_name;
   string       output_name;
 
@@ -65,6 +67,17 @@
     if (!$value$plusargs("cfg=%h", comb_cfg)) comb_cfg = 16'h00B3;
     if (!$value$plusargs("spacing=%d", spacing)) spacing = 60;
     if (!$value$plusargs("lag=%d", lag)) lag = 10;
+
+    // COMB_CFG writes, each taking effect from the set given with it
+    for (int k = 1; k <= 4; k++) begin
+      write_set[k] = -1;
+      if ($value$plusargs($sformatf("cfg%0d=%%h", k), write_value[k])
+          && !$value$plusargs($sformatf("cfg_set%0d=%%d", k), write_set[k])) begin
+        $display("COMB FAIL cfg%0d given without cfg_set%0d", k, k);
+        $finish;
+      end
+    end
+
     $readmemh(input_name, samples);
     out_file = $fopen(output_name, "w");
     sent = 0;
@@ -75,6 +88,9 @@
     repeat (600) @(posedge clk);
     if (clear_cycles != 512) $display("COMB FAIL clearing lasted %0d cycles", clear_cycles);
     for (sent = 0; sent < count; sent = sent + 1) begin
+      for (int k = 1; k <= 4; k++) begin
+        if (write_set[k] == sent) comb_cfg <= write_value[k];
+      end
       @(posedge clk);
       cic_valid <= 1'b1;
       cic_sample <= samples[sent][31:16];
