--- a/model/eco2_experiment.py
+++ b/model/eco2_experiment.py
@@ -0,0 +1,105 @@
+#!/usr/bin/env python3
+"""Small mains jump under the ECO 1 host procedure, with the three steps that MAINS_AXIS makes readable."""
+
+import argparse
+import pathlib
+import sys
+
+import numpy as np
+
+sys.dont_write_bytecode = True
+MODEL_DIR = pathlib.Path(__file__).resolve().parent
+sys.path.insert(0, str(MODEL_DIR))
+
+import eco1_experiment as eco1  # noqa: E402
+import tracker_experiment as tracker  # noqa: E402
+
+RATE = eco1.RATE
+REWRITE = eco1.PROCEDURE + ",0x00B3@2.2,0x00C5@2.7,0x00D5@3.2"
+CASES = (("50 Hz strap", 49.5, False, 1.0), ("60 Hz strap", 60.5, True, -1.0))
+
+
+def readout_times(moment, schedule, duration):
+    """Before the jump, at fixed times after it, before each later write and at the end."""
+    times = [moment - 0.01] + [moment + offset for offset in (0.19, 0.69, 1.19, 2.0)]
+    times += [seconds - 0.01 for seconds, _ in schedule if seconds > moment]
+    times.append(duration - 0.01)
+    return sorted(set(round(seconds, 3) for seconds in times if 0.0 < seconds < duration))
+
+
+def settled_from(error, limit):
+    """First set from which the step stays within the limit to the end, or None."""
+    outside = np.nonzero(np.abs(error) > limit)[0]
+    if len(outside) == 0:
+        return 0
+    if outside[-1] + 1 >= len(error):
+        return None
+    return int(outside[-1]) + 1
+
+
+def jump_case(name, first, mains60, sign, size, moment, duration, schedule, lines):
+    second = first + sign * size
+
+    def frequency_at(seconds):
+        return first if seconds < moment else second
+
+    result = tracker.run_case(first, mains60, duration, schedule[0][1], schedule=schedule, fine_loop="eco1",
+                              source=eco1.jump_source(first, second, moment))
+    rows = eco1.windows(result, frequency_at, 200.0, skip=(moment,))
+    eco1.report(f"{name}, {first:g} Hz to {second:g} Hz at {moment:g} s", result, rows, frequency_at, lines)
+
+    # MAINS_STEP as the host reads it with MAINS_AXIS 0, 1 and 2
+    reported = len(lines)
+    steps = np.round(result["steps"] * 16384).astype(int)
+    before = tracker.true_step(first) * 16384
+    after = tracker.true_step(second) * 16384
+    lines.append(f"  MAINS_STEP X, Y, Z (true {before:.1f} before the jump, {after:.1f} after)")
+    for seconds in readout_times(moment, schedule, duration):
+        index = int(seconds * RATE)
+        true = before if seconds < moment else after
+        values = ", ".join(f"{value} ({value - true:+.1f})" for value in steps[index])
+        lines.append(f"    {seconds:5.2f} s  {values}")
+
+    # Settling after the jump, per axis
+    late = int(moment * RATE)
+    for limit in (2.0, 4.0):
+        found = []
+        for axis in range(3):
+            start = settled_from(steps[late:, axis] - after, limit)
+            found.append("never" if start is None else f"{start / RATE:.2f} s")
+        lines.append(f"  step within {limit:g} LSB of the new step from (after the jump) X, Y, Z: {', '.join(found)}")
+    tenth = tracker.meets_from([row for row in rows if row[0] >= 1000.0 * moment], 0.1)
+    lines.append(f"  hum within a tenth on every axis after the jump from "
+                 f"{'never' if tenth is None else '%.2f s after the jump' % (tenth / 1000.0 - moment)}")
+    print("\n".join(lines[reported:]), flush=True)
+
+
+def main():
+    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
+    parser.add_argument("--duration", type=float, default=6.0, help="signal length in seconds")
+    parser.add_argument("--moment", type=float, default=2.0, help="time of the jump in seconds")
+    parser.add_argument("--size", type=float, default=0.05,
+                        help="jump in Hz, up from 49.5 Hz and down from 60.5 Hz")
+    parser.add_argument("--schedule", default=REWRITE,
+                        help=f"COMB_CFG writes as VALUE@SECONDS,... (default {REWRITE})")
+    parser.add_argument("--case", choices=("50", "60"), action="append", help="strap cases to run (default both)")
+    arguments = parser.parse_args()
+
+    schedule = tracker.parse_schedule(arguments.schedule)
+    lines = [f"COMB_CFG {', '.join('0x%04X at %g s' % (value, seconds) for seconds, value in schedule)}"]
+    for name, first, mains60, sign in CASES:
+        if arguments.case and name[:2] not in arguments.case:
+            continue
+        jump_case(name, first, mains60, sign, arguments.size, arguments.moment, arguments.duration, schedule, lines)
+
+    output = MODEL_DIR.parent / "build" / "model"
+    output.mkdir(parents=True, exist_ok=True)
+    rewritten = any(seconds > arguments.moment for seconds, _ in schedule)
+    name = (f"eco2_jump_{arguments.size:g}{'_rewrite' if rewritten else ''}"
+            + "".join(f"_{case}" for case in arguments.case or ()))
+    (output / (name + ".txt")).write_text("\n".join(lines) + "\n")
+    return 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -39,7 +39,9 @@
   input  logic        combined_valid,
   input  logic [15:0] combined_i,
   input  logic [15:0] combined_q,
-  input  logic [15:0] mains_step,
+  input  logic [15:0] mains_step_x,
+  input  logic [15:0] mains_step_y,
+  input  logic [15:0] mains_step_z,
   input  logic        clearing,
   input  logic [15:0] engine_span,
   input  logic        carrier_lock,
@@ -90,6 +92,8 @@
   logic [7:0]  carrier_step_high;
   logic [15:0] carrier_step_low;
   logic [7:0]  comb_settings;
+  logic [1:0]  mains_axis;
+  logic [15:0] mains_step;
   logic        data_ready_now;
   logic        framing_synced;
   logic        framing_seen;
@@ -144,6 +148,8 @@
   assign host_write = access_valid & ~access_read;
 
   // Read selection
+  assign mains_step = mains_axis[1] ? mains_step_z : (mains_axis[0] ? mains_step_y : mains_step_x);
+
   always_comb begin
     selected_word = '0;
     case (access_address)
@@ -158,7 +164,7 @@
       ADDR_CARRIER_STEP_LO: selected_word = carrier_step_low;
       ADDR_SYMBOL_STEP:     selected_word = symbol_step;
       ADDR_LOOP_GAINS:      selected_word = loop_gains;
-      ADDR_COMB_CFG:        selected_word = {8'd0, comb_settings};
+      ADDR_COMB_CFG:        selected_word = {6'd0, mains_axis, comb_settings};
       ADDR_LOCK_CFG:        selected_word = lock_cfg;
       ADDR_MAINS_STEP:      selected_word = mains_step;
       ADDR_SET_COUNT:       selected_word = set_count;
@@ -241,6 +247,7 @@
       symbol_step <= DEFAULT_SYMBOL_STEP;
       loop_gains <= DEFAULT_LOOP_GAINS;
       comb_settings <= DEFAULT_COMB_CFG[7:0];
+      mains_axis <= DEFAULT_COMB_CFG[9:8];
       lock_cfg <= DEFAULT_LOCK_CFG;
     end else if (host_write) begin
       case (access_address)
@@ -250,7 +257,10 @@
         ADDR_CARRIER_STEP_LO: carrier_step_low <= access_data;
         ADDR_SYMBOL_STEP:     symbol_step <= access_data;
         ADDR_LOOP_GAINS:      loop_gains <= access_data;
-        ADDR_COMB_CFG:        comb_settings <= access_data[7:0];
+        ADDR_COMB_CFG: begin
+          comb_settings <= access_data[7:0];
+          mains_axis <= access_data[9:8];
+        end
         ADDR_LOCK_CFG:        lock_cfg <= access_data;
         default:              ;
       endcase
--- a/rtl/touladi_core.sv
+++ b/rtl/touladi_core.sv
@@ -535,7 +535,9 @@
     .combined_valid    (combined_valid),
     .combined_i        (combined_i),
     .combined_q        (combined_q),
-    .mains_step        (mains_step_x),
+    .mains_step_x      (mains_step_x),
+    .mains_step_y      (mains_step_y),
+    .mains_step_z      (mains_step_z),
     .clearing          (clearing),
     .engine_span       (engine_span),
     .carrier_lock      (carrier_lock),
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -90,9 +90,10 @@
        strap, with COMB_CFG 0x0030 (template gain 1, tracking shift 3). After
        5.35 periods (109 ms) at 49.0 Hz and 6.5 periods (107 ms) at 60.5 Hz,
        MAINS_STEP must be within 0.002 bins per sample
-       of 512 f / 25,600, and the comb output (tap 2) must carry less than a
-       tenth of the hum power at its input (tap 1), in RMS over 8 snapshots of
-       each. MAINS_STEP, read once a set for 16 sets after that, must change at
+       of 512 f / 25,600, for X and then for Y and Z through
+       COMB_CFG.MAINS_AXIS, which is set back to X after the two reads. The comb
+       output (tap 2) must carry less than a tenth of the hum power at its input
+       (tap 1), in RMS over 8 snapshots of each. MAINS_STEP, read once a set for 16 sets after that, must change at
        least three times, because the sign-sign loop keeps moving inside the
        coarse window.
        At 49.0 Hz the period is 522.4 samples, longer than the 512 template
@@ -120,7 +121,10 @@
        first X word of the source. After 140 ms (``+acquire_ms``), one snapshot a
        set with taps 1 and 2 in turn over four mains periods
        (``+window_periods``). MAINS_STEP, read after every snapshot, must stay
-       within 0.002 bins per sample of 512 f / 25,600. The bench computes the
+       within 0.002 bins per sample of 512 f / 25,600. Each read is of the next
+       axis in turn, with a COMB_CFG write that changes only MAINS_AXIS before it,
+       so each axis is read every third set. MAINS_AXIS goes back to X after the
+       window. The bench computes the
        channel filter output of the carrier and noise alone with an integer copy
        of the CIC and the BPSK channel filter and takes it off every snapshot. A
        least-squares fit of the six harmonics must then find less than a tenth
@@ -139,16 +143,17 @@
        sets before the window, so a window may lie up to 2.4 s after the release.
    * - ``+test=carrier_low +core_period_ns=69.44 +sck_half_ns=62.5 +hum_limit=0``
      - The 49.5 Hz carrier run with its step, decoding and watchdog checks and
-       without the hum limits, so that it can stand in the sign-off's list. Note
-       that MAINS_STEP is the step of the X axis, so the run checks the step of
-       X alone, and a step error on Y or Z shows only in the hum of that axis.
+       without the hum limits, so that it can stand in the sign-off's list. The
+       step check covers all three axes through MAINS_AXIS, so a step error on Y
+       or Z fails the run even though the hum limits are off.
    * - ``+test=spi``
      - Frames right after ``rst_n``, reset values (with STATUS.CLEARING 1 at
        3.4 us, after the 256-cycle history sweep but inside the 512-cycle comb
        sweep, and 0 once the reset values are read), write masks, read-only and
        reserved addresses, frames cut short at several edges (with SCK high and
        low), extra edges, back-to-back frames with ``spi_cs_n`` rising 0 ns and
-       18 ns after the last edge at 18 phases of ``clk``, an empty SYM_DATA read,
+       18 ns after the last edge at 18 phases of ``clk``, MAINS_STEP 0 on every
+       MAINS_AXIS while the signal path is held, an empty SYM_DATA read,
        and the interrupt flags and pin with framing errors injected on the ADC
        bus, including a clear swept across the event. With ``clk`` stopped, a read
        must return 0x0000, and a write frame with 8 extra edges must be made to its
@@ -168,9 +173,13 @@
      - From a random configuration: ``rst_n`` in the middle of a write frame, a
        one-write signal-path reset, a held one, frames cut at random edges, all
        resets together, and ``rst_n`` at six of twelve phases of an ADC word (odd
-       and even seeds take alternate phases). After each, the first frame must
+       and even seeds take alternate phases). The random configuration includes
+       MAINS_AXIS and the read-0 bits of COMB_CFG. After each, the first frame must
        work, the registers must hold their reset or host values, and the three
-       CIC outputs of a set must come from one ADC triple.
+       CIC outputs of a set must come from one ADC triple. MAINS_STEP must read
+       0 during the held signal-path reset and the nominal step (0x4000 at 50 Hz,
+       0x4CCC at 60 Hz) in the sweep after the one-write signal-path reset and
+       after each ``rst_n`` at an ADC phase.
 
 Axis alignment is checked with a level and a common 10 kHz tone on every axis, at
 its own amplitude. Past the CIC settling, the tone part of each output divided by
--- a/tb/touladi_tb.sv
+++ b/tb/touladi_tb.sv
@@ -555,13 +555,18 @@
       ADDR_CARRIER_STEP_LO: return 16'hFFFF;
       ADDR_SYMBOL_STEP:     return 16'hFFFF;
       ADDR_LOOP_GAINS:      return 16'hFFFF;
-      ADDR_COMB_CFG:        return 16'h00FF;
+      ADDR_COMB_CFG:        return 16'h03FF;
       ADDR_LOCK_CFG:        return 16'hFFFF;
       ADDR_SNAP_CTRL:       return 16'h0103;
       default:              return 16'h0000;
     endcase
   endfunction
 
+  // MAINS_STEP during the zero sweep, 50/50 or 60/50 bins per sample
+  function automatic logic [15:0] nominal_step(input logic sixty);
+    return sixty ? 16'h4CCC : 16'h4000;
+  endfunction
+
   function automatic logic [15:0] reset_value(input logic [6:0] address);
     case (address)
       ADDR_ID:              return CHIP_ID;
@@ -1275,6 +1280,17 @@
              frequency, step, expected_step, error_bins);
     check(error_bins < 0.002 && error_bins > -0.002, "MAINS_STEP off the mains frequency");
 
+    // Y and Z steps through MAINS_AXIS, then back to X
+    for (int axis = 1; axis < 3; axis++) begin
+      write_register(ADDR_COMB_CFG, (comb_setting & 16'h00FF) | 16'(axis << 8));
+      spi_read(ADDR_MAINS_STEP, step);
+      error_bins = (real'(step) - expected_step) / 16384.0;
+      $display("mains %0.1f Hz: MAINS_STEP of axis %0d 0x%04h, error %0.5f bins per sample",
+               frequency, axis, step, error_bins);
+      check(error_bins < 0.002 && error_bins > -0.002, $sformatf("MAINS_STEP of axis %0d off the mains frequency", axis));
+    end
+    write_register(ADDR_COMB_CFG, comb_setting & 16'h00FF);
+
     for (int capture = 0; capture < 16; capture++) begin
       int tap = 1 + (capture % 2);
       take_snapshot(tap);
@@ -1453,11 +1469,13 @@
     int periods;
     int first_set;
     int last_set;
-    int reads = 0;
+    int reads [3] = '{0, 0, 0};
+    int axis;
+    logic [15:0] gains;
     realtime released_at;
     real expected_step;
     real error_bins;
-    real worst_error = 0.0;
+    real worst_error [3] = '{0.0, 0.0, 0.0};
     real power [2][3][2];
     real total [2] = '{0.0, 0.0};
     real ratio;
@@ -1541,7 +1559,9 @@
     write_register(ADDR_IRQ_FLAGS, 16'h001F);
 
     // Whole mains periods, one snapshot a set with taps 1 and 2 in turn. MAINS_STEP
-    // is read after every snapshot and the symbols whenever irq asks.
+    // is read after every snapshot, of X, Y and Z in turn through MAINS_AXIS, and the
+    // symbols whenever irq asks.
+    gains = shadow[ADDR_COMB_CFG] & 16'h00FF;
     if (!$value$plusargs("window_periods=%d", periods)) periods = 4;
     read_set_count(step);
     first_set = int'(step) + 2;
@@ -1561,10 +1581,12 @@
         fit_sets[tap - 1][fit_count[tap - 1]] = int'(snap_set);
         fit_count[tap - 1]++;
       end
+      axis = capture % 3;
+      write_register(ADDR_COMB_CFG, gains | 16'(axis << 8));
       spi_read(ADDR_MAINS_STEP, step);
-      reads++;
+      reads[axis]++;
       error_bins = (real'(step) - expected_step) / 16384.0;
-      if (absolute(error_bins) > absolute(worst_error)) worst_error = error_bins;
+      if (absolute(error_bins) > absolute(worst_error[axis])) worst_error[axis] = error_bins;
       if (irq === 1'b1) begin
         spi_read(ADDR_IRQ_FLAGS, flags);
         read_symbols(count);
@@ -1573,10 +1595,14 @@
     end
     read_symbols(count);
 
-    $display("%s: %0d MAINS_STEP reads in sets %0d to %0d (%0.1f to %0.1f ms), largest error %0.5f bins per sample",
-             name, reads, first_set, last_set, real'(first_set) / 25.6, real'(last_set) / 25.6, worst_error);
-    check(absolute(worst_error) < 0.002, $sformatf("%s: MAINS_STEP %0.5f bins per sample off the mains frequency",
-                                                   name, worst_error));
+    write_register(ADDR_COMB_CFG, gains);
+    expect_register(ADDR_COMB_CFG, gains, $sformatf("%s: COMB_CFG with MAINS_AXIS back on X", name));
+    for (int a = 0; a < 3; a++) begin
+      $display("%s: axis %0d, %0d MAINS_STEP reads in sets %0d to %0d (%0.1f to %0.1f ms), largest error %0.5f bins per sample",
+               name, a, reads[a], first_set, last_set, real'(first_set) / 25.6, real'(last_set) / 25.6, worst_error[a]);
+      check(absolute(worst_error[a]) < 0.002, $sformatf("%s: MAINS_STEP of axis %0d %0.5f bins per sample off the mains frequency",
+                                                        name, a, worst_error[a]));
+    end
 
     // Hum in and out per axis, with the carrier taken off (1) and as read (0)
     // +hum_limit=0 prints the hum figures without checking them, so that the run can
@@ -1633,6 +1659,12 @@
     spi_read(ADDR_STATUS, data);
     check(data[4] === 1'b1, "STATUS.DSP_IN_RESET not 1 with CTRL.DSP_RESET set");
 
+    // Every axis reads 0 while the signal path is held
+    for (int axis = 3; axis >= 0; axis--) begin
+      write_register(ADDR_COMB_CFG, DEFAULT_COMB_CFG | 16'(axis << 8));
+      expect_register(ADDR_MAINS_STEP, 16'h0000, $sformatf("MAINS_STEP of axis %0d in the signal-path reset", axis));
+    end
+
     // Empty buffer
     expect_register(ADDR_SYM_DATA, 16'h0000, "SYM_DATA of an empty buffer");
     expect_register(ADDR_SYM_COUNT, 16'h0000, "SYM_COUNT after a read of an empty buffer");
@@ -1956,6 +1988,9 @@
     write_register(ADDR_LOOP_GAINS, 16'(test_random()));
     write_register(ADDR_LOCK_CFG, 16'(test_random()));
     write_register(ADDR_CTRL, 16'(test_random() & 32'hE));
+
+    // MAINS_AXIS and the read-0 bits from the random carrier step, gains at their reset value
+    write_register(ADDR_COMB_CFG, {shadow[ADDR_CARRIER_STEP_LO][15:8], DEFAULT_COMB_CFG[7:0]});
   endtask
 
   task automatic run_resets();
@@ -1988,6 +2023,7 @@
     write_register(ADDR_CTRL, shadow[ADDR_CTRL] & 16'hFFFE);
     spi_read(ADDR_STATUS, data);
     check(data[4:3] === 2'b01, $sformatf("STATUS 0x%04h in the first frame after the signal-path reset", data));
+    expect_register(ADDR_MAINS_STEP, nominal_step(shadow[ADDR_CTRL][2]), "MAINS_STEP in the sweep after the signal-path reset");
     expect_register(ADDR_SET_COUNT, 16'h0000, "SET_COUNT right after the signal-path reset");
     check_configuration("after the signal-path reset");
     check_alignment("after the signal-path reset");
@@ -1999,6 +2035,7 @@
     check(data[4] === 1'b1 && data[1:0] === 2'b00, $sformatf("STATUS 0x%04h during the signal-path reset", data));
     expect_register(ADDR_SET_COUNT, 16'h0000, "SET_COUNT during the signal-path reset");
     expect_register(ADDR_ENGINE_SPAN, 16'h0000, "ENGINE_SPAN during the signal-path reset");
+    expect_register(ADDR_MAINS_STEP, 16'h0000, "MAINS_STEP during the signal-path reset");
     write_register(ADDR_CTRL, shadow[ADDR_CTRL] & 16'hFFFE);
     check_alignment("after a held signal-path reset");
 
@@ -2033,6 +2070,7 @@
       pulse_reset();
       spi_read(ADDR_STATUS, data);
       check(data === 16'h0008, $sformatf("STATUS 0x%04h in the first frame after reset at phase %0d", data, step));
+      expect_register(ADDR_MAINS_STEP, nominal_step(strap_mains60), $sformatf("MAINS_STEP in the sweep after reset at phase %0d", step));
       check_configuration($sformatf("after reset at phase %0d", step));
       check_alignment($sformatf("after reset at phase %0d", step));
     end
--- a/tests/unit/host/host_tb.sv
+++ b/tests/unit/host/host_tb.sv
@@ -43,6 +43,9 @@
   logic        carrier_lock = 1'b0;
   logic        timing_lock = 1'b0;
   logic        framing_toggle = 1'b0;
+  logic [15:0] mains_step_x = 16'h4000;
+  logic [15:0] mains_step_y = 16'h4D72;
+  logic [15:0] mains_step_z = 16'h3EB5;
 
   logic        dsp_reset;
   logic        fsk;
@@ -130,7 +133,9 @@
     .combined_valid(combined_valid),
     .combined_i(16'h1111),
     .combined_q(16'h2222),
-    .mains_step(16'h4000),
+    .mains_step_x(mains_step_x),
+    .mains_step_y(mains_step_y),
+    .mains_step_z(mains_step_z),
     .clearing(1'b0),
     .engine_span(16'd77),
     .carrier_lock(carrier_lock),
@@ -257,6 +262,23 @@
     word_valid = 1'b0;
   endtask
 
+  // Step that MAINS_AXIS selects
+  function automatic logic [15:0] axis_step(input int axis);
+    case (axis)
+      0:       return mains_step_x;
+      1:       return mains_step_y;
+      default: return mains_step_z;
+    endcase
+  endfunction
+
+  // Chip reset of the minimum length, from delay ns after the call
+  task automatic chip_reset(input realtime delay);
+    #(delay);
+    rst_n = 1'b0;
+    #1300;
+    rst_n = 1'b1;
+  endtask
+
   // Hooks that place a symbol write in the cycle of a chosen event
   logic write_on_pop = 1'b0;
   logic write_on_start = 1'b0;
@@ -311,7 +333,7 @@
     expect_register("LOOP_GAINS reset", 7'h0B, DEFAULT_LOOP_GAINS);
     expect_register("COMB_CFG reset", 7'h0C, DEFAULT_COMB_CFG);
     expect_register("LOCK_CFG reset", 7'h0D, DEFAULT_LOCK_CFG);
-    expect_register("MAINS_STEP", 7'h0E, 16'h4000);
+    expect_register("MAINS_STEP of X at reset", 7'h0E, 16'h4000);
     expect_register("CARRIER_OFFSET", 7'h15, 16'hFFF0);
     expect_register("ENGINE_SPAN", 7'h16, 16'd77);
 
@@ -333,7 +355,8 @@
     write_register(7'h0B, 16'hA5C3);
     expect_register("LOOP_GAINS", 7'h0B, 16'hA5C3);
     write_register(7'h0C, 16'hFFFF);
-    expect_register("COMB_CFG", 7'h0C, 16'h00FF);
+    expect_register("COMB_CFG", 7'h0C, 16'h03FF);
+    write_register(7'h0C, DEFAULT_COMB_CFG);
     write_register(7'h0D, 16'h1234);
     expect_register("LOCK_CFG", 7'h0D, 16'h1234);
     write_register(7'h07, 16'hFFFF);
@@ -352,6 +375,64 @@
     expect_register("SYM_DATA when empty", 7'h06, 16'h0000);
     expect_register("SYM_COUNT after empty read", 7'h05, 16'h0000);
 
+    // Mains axis, each write followed by a MAINS_STEP read in the very next frame
+    for (int axis = 0; axis < 4; axis++) begin
+      write_register(7'h0C, 16'(axis << 8) | 16'h00B3);
+      expect_register($sformatf("MAINS_STEP after COMB_CFG axis %0d", axis), 7'h0E, axis_step(axis));
+      expect_register($sformatf("COMB_CFG axis %0d", axis), 7'h0C, 16'(axis << 8) | 16'h00B3);
+    end
+
+    // COMB_CFG[15:10] read 0
+    write_register(7'h0C, 16'hFEB3);
+    expect_register("MAINS_STEP after COMB_CFG 0xFEB3", 7'h0E, mains_step_z);
+    expect_register("COMB_CFG after 0xFEB3", 7'h0C, 16'h02B3);
+    write_register(7'h0C, 16'hFC30);
+    expect_register("MAINS_STEP after COMB_CFG 0xFC30", 7'h0E, mains_step_x);
+    expect_register("COMB_CFG after 0xFC30", 7'h0C, 16'h0030);
+    write_register(7'h0C, 16'hFDB3);
+    expect_register("MAINS_STEP after COMB_CFG 0xFDB3", 7'h0E, mains_step_y);
+    expect_register("COMB_CFG after 0xFDB3", 7'h0C, 16'h01B3);
+
+    // Every step bit at both levels, and the selected step read as it moves
+    mains_step_x = ~mains_step_x;
+    mains_step_y = ~mains_step_y;
+    mains_step_z = ~mains_step_z;
+    for (int axis = 3; axis >= 0; axis--) begin
+      write_register(7'h0C, 16'(axis << 8) | 16'h00B3);
+      expect_register($sformatf("inverted step, axis %0d", axis), 7'h0E, axis_step(axis));
+    end
+    write_register(7'h0C, 16'h01B3);
+    mains_step_y = 16'h4D73;
+    expect_register("Y step after it moved", 7'h0E, 16'h4D73);
+    mains_step_x = 16'h4000;
+    mains_step_z = 16'h3EB5;
+
+    // SPI frame reset: writes cut before their 24th edge change nothing
+    write_register(7'h0C, 16'h02B3);
+    frame({1'b0, 7'h0C, 16'h01B3, 8'd0}, 23, 0, data);
+    expect_register("MAINS_STEP after an axis write cut at edge 23", 7'h0E, mains_step_z);
+    frame({1'b0, 7'h0C, 16'h00B3, 8'd0}, 23, -1, data);
+    expect_register("MAINS_STEP after an axis write cut with SCK high", 7'h0E, mains_step_z);
+    frame({1'b0, 7'h0C, 16'h01B3, 8'd0}, 10, 0, data);
+    expect_register("COMB_CFG after cut writes", 7'h0C, 16'h02B3);
+
+    // A write closed 1 ns after its 24th rising edge is made
+    frame({1'b0, 7'h0C, 16'h01B3, 8'd0}, 24, -1, data);
+    expect_register("MAINS_STEP after a write closed at its 24th edge", 7'h0E, mains_step_y);
+    frame({1'b1, 7'h0E, 24'd0}, 12, 0, data);
+    expect_register("MAINS_STEP after a read cut at edge 12", 7'h0E, mains_step_y);
+    frame({1'b0, 7'h0C, 16'h02B3, 8'd0}, 24, 18, data);
+    frame({1'b1, 7'h0E, 24'd0}, 32, 0, data);
+    check("MAINS_STEP after a write closed 18 ns late", data, mains_step_z);
+
+    // Signal-path reset keeps the axis
+    write_register(7'h01, 16'h0001);
+    expect_register("MAINS_STEP in signal-path reset", 7'h0E, mains_step_z);
+    write_register(7'h01, 16'h0000);
+    expect_register("MAINS_STEP after the signal-path reset", 7'h0E, mains_step_z);
+    expect_register("COMB_CFG after the signal-path reset", 7'h0C, 16'h02B3);
+    check("dsp_reset pin released", {15'd0, dsp_reset}, 16'd0);
+
     // Back to back, spi_cs_n rising 0 ns and 18 ns after the last edge
     frame({1'b0, 7'h04, 16'h0015, 8'd0}, 24, 0, data);
     frame({1'b1, 7'h04, 24'd0}, 32, 0, data);
@@ -512,6 +593,34 @@
     expect_register("SET_COUNT in dsp reset", 7'h0F, 16'd0);
     write_register(7'h01, 16'h0000);
 
+    // Chip reset clears the axis, and the first frame 200 ns after it reads X
+    write_register(7'h0C, 16'h03B3);
+    expect_register("MAINS_STEP before the chip reset", 7'h0E, mains_step_z);
+    chip_reset(0);
+    #200;
+    expect_register("MAINS_STEP in the first frame after rst_n", 7'h0E, mains_step_x);
+    expect_register("COMB_CFG after rst_n", 7'h0C, DEFAULT_COMB_CFG);
+
+    // rst_n in a COMB_CFG write, in its data bits and 10 ns after its 24th rising edge
+    write_register(7'h0C, 16'h03B3);
+    fork
+      chip_reset(640);
+    join_none
+    frame({1'b0, 7'h0C, 16'h02B3, 8'd0}, 24, 0, data);
+    wait (rst_n);
+    #200;
+    expect_register("MAINS_STEP after rst_n in a write", 7'h0E, mains_step_x);
+    expect_register("COMB_CFG after rst_n in a write", 7'h0C, DEFAULT_COMB_CFG);
+    write_register(7'h0C, 16'h03B3);
+    fork
+      chip_reset(30 + 23 * 50 + 10);
+    join_none
+    frame({1'b0, 7'h0C, 16'h01B3, 8'd0}, 24, 0, data);
+    wait (rst_n);
+    #200;
+    expect_register("MAINS_STEP after rst_n at the 24th edge", 7'h0E, mains_step_x);
+    expect_register("COMB_CFG after rst_n at the 24th edge", 7'h0C, DEFAULT_COMB_CFG);
+
     $display("longest answer %0.1f ns", longest_answer);
     if (longest_answer > 78.2) begin
       $display("FAIL answer took %0.1f ns", longest_answer);
