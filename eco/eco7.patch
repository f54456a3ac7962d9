diff --git a/model/eco5_experiment.py b/model/eco5_experiment.py
index 311a439..eb4fa2c 100644
--- a/model/eco5_experiment.py
+++ b/model/eco5_experiment.py
@@ -1,5 +1,5 @@
 #!/usr/bin/env python3
-"""Locks after a carrier stops or fades out, with the stop flush of ECO 4, the clearing flush of ECO 5 and the arm rules of ECO 6."""
+"""Locks after a carrier stops or fades out, with the stop flush of ECO 4, the clearing flush of ECO 5, the arm rules of ECO 6 and the fade rules of ECO 7."""
 
 import argparse
 import json
@@ -24,9 +24,10 @@ NOISE = 300.0
 WORDS_FROM = 0.020
 HUM_START = 2.0
 RULES = {
-    "eco4": {"stop_rule": "replay", "hold_silent": False, "arm_entries": 2},
-    "eco5": {"stop_rule": "clear", "expiry_clear": False, "input_drop": False, "arm_entries": 2},
-    "eco6": {"stop_rule": "clear"},
+    "eco4": {"stop_rule": "replay", "hold_silent": False, "arm_entries": 2, "fade_passes": False},
+    "eco5": {"stop_rule": "clear", "expiry_clear": False, "input_drop": False, "arm_entries": 2, "fade_passes": False},
+    "eco6": {"stop_rule": "clear", "fade_passes": False},
+    "eco7": {"stop_rule": "clear"},
     "no-expiry": {"stop_rule": "clear", "expiry_clear": False},
     "no-input": {"stop_rule": "clear", "input_drop": False},
     "short-arm": {"stop_rule": "clear", "arm_entries": 2},
@@ -118,7 +119,7 @@ def run(case):
     for index in range(sets):
         entry = receiver.push(channel[index], cic[index])
         locks[index] = (entry["carrier_lock"], entry["timing_lock"])
-        muted[index] = any(unit.flushing or unit.armed for unit in receiver.combs)
+        muted[index] = any(unit.muted for unit in receiver.combs)
         if entry["word"] is not None:
             words_at.append(index)
             word_locks.append((entry["word"] >> 13) & 3)
@@ -309,7 +310,7 @@ def line(result):
 def main():
     parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
     parser.add_argument("groups", nargs="*", default=["bpsk", "fsk", "fade", "live"])
-    parser.add_argument("--rules", nargs="+", default=["eco5", "eco6"], choices=sorted(RULES))
+    parser.add_argument("--rules", nargs="+", default=["eco6", "eco7"], choices=sorted(RULES))
     parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2])
     parser.add_argument("--watch", type=float, default=0.150, help="seconds watched after the carrier has gone")
     parser.add_argument("--cfgs", type=lambda text: int(text, 16), nargs="+", default=[0xB3, 0xC5, 0xD5])
diff --git a/model/eco7_experiment.py b/model/eco7_experiment.py
new file mode 100644
index 0000000..b119b96
--- /dev/null
+++ b/model/eco7_experiment.py
@@ -0,0 +1,176 @@
+#!/usr/bin/env python3
+"""A live BPSK carrier that fades to about a third, without hum, under the stop rules of ECO 5, ECO 6 and ECO 7.
+
+Each draw starts from reset with 300 LSB of noise on each axis and every register at its reset
+value. From 1 ms a BPSK carrier of 3,200 Hz with an offset of up to 20 Hz either way reaches the
+three axes, the strongest at 4,500 to 6,000 LSB and the other two at 0.1 to 0.9 of it, up to 60
+degrees apart. 60 to 100 ms after both locks have risen it steps to 0.30 to 0.36 of its level
+and goes on with the same data. The strap is drawn. The run reports, from the step, when each
+axis's output is muted, how many flushes of four laps and of one lap each axis takes, and when
+the locks fall and rise again.
+"""
+
+import argparse
+import json
+import multiprocessing
+import pathlib
+import sys
+
+import numpy as np
+
+sys.dont_write_bytecode = True
+MODEL_DIR = pathlib.Path(__file__).resolve().parent
+sys.path.insert(0, str(MODEL_DIR))
+
+import touladi_model as model  # noqa: E402
+import workload  # noqa: E402
+
+RATE = model.OUTPUT_RATE
+TRIPLE_RATE = workload.TRIPLE_RATE
+BAUD = 2000.0
+START = 0.001
+NOISE = 300.0
+WATCH = 0.150
+RULES = {
+    "eco5": {"expiry_clear": False, "input_drop": False, "arm_entries": 2, "fade_passes": False},
+    "eco6": {"fade_passes": False},
+    "eco7": {},
+}
+
+
+def draw(seed):
+    rng = np.random.default_rng(7000 + seed)
+    mains = float(rng.choice([50.0, 60.0]))
+    level = float(rng.uniform(4500.0, 6000.0))
+    offset = float(rng.uniform(-20.0, 20.0))
+    factor = float(rng.uniform(0.30, 0.36))
+    delay = float(rng.uniform(0.060, 0.100))
+    sizes = [level, level * rng.uniform(0.1, 0.9), level * rng.uniform(0.1, 0.9)]
+    phases = [0.0, np.radians(rng.uniform(-60.0, 60.0)), np.radians(rng.uniform(-60.0, 60.0))]
+    order = rng.permutation(3)
+    return {"seed": seed, "mains": mains, "level": level, "offset": offset, "factor": factor, "delay": delay,
+            "sizes": [sizes[k] for k in order], "phases": [phases[k] for k in order]}
+
+
+def stimulus(case, duration, step_at):
+    """ADC words: noise from reset, the carrier from START, stepped to case['factor'] at step_at
+    (None: no step)."""
+    rng = np.random.default_rng(case["seed"])
+    triples = int(round(duration * TRIPLE_RATE))
+    time = np.arange(triples) / TRIPLE_RATE
+    symbols = np.floor(np.maximum(time - START, 0.0) * BAUD).astype(np.int64)
+    bits = rng.integers(0, 2, int(symbols.max()) + 2)
+    polarity = (np.cumsum(bits) % 2 == 1)[symbols]
+    envelope = (time >= START).astype(float)
+    if step_at is not None:
+        envelope = np.where(time >= step_at, case["factor"], envelope)
+    axes = []
+    for axis in range(3):
+        wave = np.cos(workload.TWO_PI * (3200.0 + case["offset"]) * time + case["phases"][axis])
+        wave = np.where(polarity, -wave, wave)
+        value = case["sizes"][axis] * envelope * wave + rng.normal(0.0, NOISE, triples)
+        axes.append(np.clip(workload.round_half_away(value), -32768, 32767))
+    return np.stack(axes, axis=1).reshape(-1).astype(np.int64)
+
+
+def receiver(case, rule):
+    unit = model.Receiver(fsk=False, comb_cfg=0xB3, fine_loop="eco3", mains60=case["mains"] > 55)
+    for comb in unit.combs:
+        for key, value in RULES[rule].items():
+            setattr(comb, key, value)
+    return unit
+
+
+def lock_time(case, rule):
+    cic, channel = model.front_end_direct(stimulus(case, START + 0.150, None))
+    unit = receiver(case, rule)
+    for index in range(len(channel)):
+        entry = unit.push(channel[index], cic[index])
+        if entry["carrier_lock"] and entry["timing_lock"]:
+            return index / RATE
+    return None
+
+
+def intervals(flags):
+    """[start, end) runs of True, in ms"""
+    runs = []
+    index = 0
+    while index < len(flags):
+        if flags[index]:
+            first = index
+            while index < len(flags) and flags[index]:
+                index += 1
+            runs.append((round(1000.0 * first / RATE, 1), round(1000.0 * index / RATE, 1)))
+        index += 1
+    return runs
+
+
+def run(job):
+    case, rule = job
+    locked = lock_time(case, rule)
+    result = {"seed": case["seed"], "rule": rule, "mains": case["mains"], "level": round(case["level"]),
+              "factor": round(case["factor"], 3), "offset": round(case["offset"], 1)}
+    if locked is None:
+        result["locked"] = None
+        return result
+    step_at = locked + case["delay"]
+    result["locked"] = round(1000.0 * locked, 1)
+    result["step"] = round(1000.0 * step_at, 1)
+    cic, channel = model.front_end_direct(stimulus(case, step_at + WATCH, step_at))
+    unit = receiver(case, rule)
+    first = int(np.ceil(step_at * RATE))
+    muted = np.zeros((len(channel) - first, 3), dtype=bool)
+    both = np.zeros(len(channel) - first, dtype=bool)
+    before = [(comb.flushes, comb.arms) for comb in unit.combs]
+    for index in range(len(channel)):
+        if index == first:
+            before = [(comb.flushes, comb.arms) for comb in unit.combs]
+            singles = [0, 0, 0]
+        entry = unit.push(channel[index], cic[index])
+        if index >= first:
+            for axis, comb in enumerate(unit.combs):
+                muted[index - first, axis] = comb.muted
+                if comb.flushing and comb.flush_single and comb.flush_lap == 0 and not getattr(comb, "_counted", False):
+                    singles[axis] += 1
+                comb._counted = comb.flushing and comb.flush_single
+            both[index - first] = entry["carrier_lock"] and entry["timing_lock"]
+    flushes = [comb.flushes - before[axis][0] for axis, comb in enumerate(unit.combs)]
+    result["mutes"] = [intervals(muted[:, axis]) for axis in range(3)]
+    ends = [runs[-1][1] if runs else None for runs in result["mutes"]]
+    result["last_mute_end"] = max((end for end in ends if end is not None), default=None)
+    result["four_lap"] = [flushes[axis] - singles[axis] for axis in range(3)]
+    result["single"] = singles
+    down = np.nonzero(~both)[0]
+    result["fall"] = round(1000.0 * down[0] / RATE, 1) if down.size else None
+    back = np.nonzero(both[down[0]:])[0] if down.size else np.array([])
+    result["rise"] = round(1000.0 * (down[0] + back[0]) / RATE, 1) if back.size else None
+    return result
+
+
+def line(result):
+    head = (f"s{result['seed']:<3d} {result['rule']:9s} {result['mains']:.0f} Hz {result['level']:5d} LSB x{result['factor']:.3f}"
+            f" {result['offset']:+5.1f} Hz")
+    if result["locked"] is None:
+        return f"{head} NOT LOCKED"
+    mutes = " | ".join(",".join(f"{a}-{b}" for a, b in runs) or "-" for runs in result["mutes"])
+    return (f"{head} lock {result['locked']:6.1f} step {result['step']:6.1f}  last mute end {result['last_mute_end']} ms"
+            f"  four-lap {','.join(map(str, result['four_lap']))} single {','.join(map(str, result['single']))}"
+            f"  locks {result['fall']}/{result['rise']} ms  mutes {mutes}")
+
+
+def main():
+    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
+    parser.add_argument("--rules", nargs="+", default=["eco5", "eco6", "eco7"], choices=sorted(RULES))
+    parser.add_argument("--seeds", type=int, nargs="+", default=list(range(1, 25)))
+    parser.add_argument("--jobs", type=int, default=4)
+    parser.add_argument("--json", action="store_true")
+    arguments = parser.parse_args()
+    jobs = [(draw(seed), rule) for seed in arguments.seeds for rule in arguments.rules]
+    with multiprocessing.Pool(arguments.jobs) as pool:
+        for result in pool.imap(run, jobs):
+            print(json.dumps(result) if arguments.json else line(result), flush=True)
+    return 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
diff --git a/model/touladi_model.py b/model/touladi_model.py
index 40d24ad..397fe51 100644
--- a/model/touladi_model.py
+++ b/model/touladi_model.py
@@ -362,6 +362,7 @@ class CombCanceller:
         self.arm_entries = ARM_ENTRIES
         self.arm_count = 0
         self.single_joins = False
+        self.fade_passes = True
         self.input_slow = 0
         self.replay_eighths = REPLAY_EIGHTHS
         self.replay_gate = None
@@ -759,6 +760,17 @@ class CombCanceller:
     def input_dropped(self):
         return self.stop_rule == "clear" and self.input_drop and self.input_level << DROP_SHIFT < self.input_slow
 
+    def input_deep(self):
+        """ECO 7: the input level under a quarter of its held slow level, as where a carrier well
+        above the noise has stopped; a live carrier that fades to about a third stays above it."""
+        return self.input_level << 2 < self.input_slow
+
+    def faded(self):
+        """ECO 7: an input that has only faded, to between a quarter and a half of its held level,
+        on an axis without a mains lock."""
+        return self.stop_rule == "clear" and self.fade_passes and not self.lock and self.input_dropped() \
+            and not self.input_deep()
+
     def returned(self):
         """A new signal: the error level back above three quarters of the held slow level, from
         ECO 5 only while the output is not stale, and from ECO 6 only while the input level is
@@ -856,6 +868,11 @@ class CombCanceller:
             self.arms += 1
         replay = self.differ_level << 3 < self.agree_level * self.replay_eighths
         joining = clear and self.join_flush and self.flush_any and not self.joined
+        # ECO 7: without a mains lock an input that has only faded starts no flush, because the
+        # template of a live carrier that faded to about a third still holds much of its
+        # stronger past and its error can repeat that of the period before as a replay does
+        if self.faded():
+            replay = False
         if self.armed and replay:
             self.armed = False
             self.start_flush(k0)
@@ -904,8 +921,11 @@ class CombCanceller:
         t1 = h1 >> 16
         estimate = (t0 << 8) + fraction * (t1 - t0)
         error = sat16(rnd((sample << 8) - estimate, 8))
-        self.muted = not self.bypass and (flushing or self.armed)
-        output = 0 if self.muted else sample if self.bypass else error
+        # ECO 7: the clearing lap of an arm that has run out passes the input, unless the input
+        # is under a quarter of its held level
+        passing = flushing and self.flush_single and self.fade_passes and not self.input_deep()
+        self.muted = not self.bypass and ((flushing and not passing) or self.armed)
+        output = 0 if self.muted else sample if (self.bypass or passing) else error
         slope = self.detector_slope(k0, t0, t1)
         self.last_bin = k1
         self.last_high = t1
diff --git a/rtl/comb_canceller.sv b/rtl/comb_canceller.sv
index 6a1aa94..d4e8a67 100644
--- a/rtl/comb_canceller.sv
+++ b/rtl/comb_canceller.sv
@@ -11,7 +11,9 @@
 // the template's replay of a stopped carrier does and a live carrier does not, and then on the
 // other two axes too. It mutes the output for four template periods, in which the template
 // learns at gain 1, and first clears the template where the mains loop is not locked. Where it
-// is not locked, an arm that runs out clears the template in one period on this axis alone.
+// is not locked, an arm that runs out clears the template in one period on this axis alone,
+// and where the input has only faded, to a quarter of its held level or more, the arm starts
+// no flush and that period passes the input to the output.
 module comb_canceller (
   input  logic        clk,
   input  logic        rst_n,
@@ -233,7 +235,10 @@ module comb_canceller (
   logic signed [16:0] input_slow_move;
   logic [24:0]        input_slow;
   logic               input_dropped;
+  logic               input_deep;
   logic               arm_clears;
+  logic               fade_lap;
+  logic               replay_counts;
 
   logic signed [15:0] kept;
   logic               kept_period;
@@ -567,7 +572,9 @@ module comb_canceller (
 
   // Output
   // A flush mutes the output behind its register, so that the register and the error path in
-  // front of it stay as they are.
+  // front of it stay as they are. The clearing lap of an arm that has run out on an input that
+  // has only faded passes the input, which is what the error becomes once the lap has written
+  // the template's bins to 0.
   always_ff @(posedge gated_clock or negedge rst_n) begin
     if (!rst_n) begin
       comb_valid <= 1'b0;
@@ -575,8 +582,8 @@ module comb_canceller (
       muted <= 1'b0;
     end else if (pipe[6]) begin
       comb_valid <= 1'b1;
-      comb <= comb_bypass ? sample : error_next;
-      muted <= (flush_active | armed) & ~comb_bypass;
+      comb <= (comb_bypass | fade_lap) ? sample : error_next;
+      muted <= ((flush_active & ~fade_lap) | armed) & ~comb_bypass;
     end else if (pass_through) begin
       comb_valid <= 1'b1;
       comb <= sample;
@@ -614,19 +621,24 @@ module comb_canceller (
   // faded does not arm again. Without a mains lock, and with the input still under half its
   // held level, it starts a flush of one clearing lap instead, because a weak replay or one
   // read at other fractions of the bins (60 Hz) can fail the replay check, and the template
-  // then holds nothing worth keeping. That lap is not shared with the other axes, so a live
-  // carrier that has faded loses no more than one period on each. The input test keeps the
-  // hum that a template has learned in pull-in, where the error drops and the input does not.
+  // then holds nothing worth keeping. That lap is not shared with the other axes. Where the
+  // input is still at a quarter of its held level or more, as with a live carrier that has
+  // faded to about a third, the lap passes the input to the output instead of muting it, so
+  // that such a carrier is muted no longer than the arm. Under a quarter, as where a carrier
+  // well above the noise has stopped, the lap mutes the output. The input test keeps the hum
+  // that a template has learned in pull-in, where the error drops and the input does not.
   assign level_difference = signed'({1'b0, error_size, 9'd0}) - signed'({1'b0, fast_level});
   assign slow_difference = signed'({1'b0, error_size, 9'd0}) - signed'({1'b0, slow_level});
   assign input_difference = signed'({1'b0, input_size, 9'd0}) - signed'({1'b0, input_level});
   assign input_slow_difference = signed'({1'b0, input_size, 9'd0}) - signed'({1'b0, input_slow});
   assign stale = {2'd0, fast_level} > {1'b0, input_level, 1'b0} + {2'd0, input_level};
   assign input_dropped = {input_level, 1'b0} < {1'b0, input_slow};
+  assign input_deep = {input_level, 2'b0} < {2'b0, input_slow};
   assign level_dropped = {fast_level, 1'b0} < {1'b0, slow_level} || stale || input_dropped;
   assign level_returned = fast_level > slow_limit && !stale && !input_dropped;
   assign flush_distance = bin - flush_bin;
   assign flush_first = flush_active && flush_clears && flush_lap == 2'd0;
+  assign fade_lap = flush_active && flush_single && !input_deep;
 
   always_ff @(posedge gated_clock or negedge rst_n) begin
     if (!rst_n) begin
@@ -715,6 +727,13 @@ module comb_canceller (
   // periods on, because under hum an arm taken early in a fade-out would otherwise run out
   // before the replay shows. Without a lock an arm taken in pull-in would mute the hum's
   // output that long.
+  //
+  // Without a mains lock, an input between a quarter and a half of its held level starts no
+  // flush. A live carrier that has faded to about a third leaves a template that still holds
+  // much of the stronger carrier, so its error can repeat that of the period before as a
+  // replay does. The arm then runs out, and its clearing lap removes that template without a
+  // flush of four laps, which the other axes would join. A carrier well above the noise that
+  // stops takes the input under a quarter of its held level.
   assign replay_sum = {error[15], error} + {kept[15], kept};
   assign replay_difference = {error[15], error} - {kept[15], kept};
   assign agree_difference = signed'({1'b0, agree_size, 6'd0}) - signed'({1'b0, agree});
@@ -727,7 +746,8 @@ module comb_canceller (
   assign arm_expires = arm_ends && !level_returned;
   assign arm_clears = arm_expires && !lock && input_dropped;
   assign still_armed = armed && !arm_ends && !level_returned;
-  assign flush_starts = (still_armed || (!armed && level_dropped)) && replay_found;
+  assign replay_counts = lock || !input_dropped || input_deep;
+  assign flush_starts = (still_armed || (!armed && level_dropped)) && replay_found && replay_counts;
   assign join_starts = flush_any && !joined && !flush_active;
 
   always_ff @(posedge gated_clock or negedge rst_n) begin
diff --git a/tb/README.rst b/tb/README.rst
index 3495f49..cc3cd59 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -354,6 +354,24 @@ Runs
        case 9 settings had X and Y at 0.1 to 0.2 of Z, and the draw of case 9
        failed at seeds 3 and 90 and passed at seeds 1, 2 and 4. A pass of case 9 on
        a mended RTL therefore says less than a pass of cases 7 and 8.
+
+       After the nine stops the suite runs the live fade, which ``+test=live_fade``
+       runs alone. From its own power-up, with both straps low, no hum and every
+       register at its reset value, a BPSK carrier at 3,202.5 Hz starts 1 ms after
+       reset, 4,642 LSB on Y and 0.45 and 0.27 of it on X and Z, at 0.94 and 0.26 rad
+       from Y, with 300 LSB of noise on every axis. 83 ms after both locks have risen
+       it steps to 0.34 of its level and goes on with the same data. Tap 2 is
+       captured every half millisecond from 1 ms before the step to 120 ms after it,
+       and three zeros in a row on an axis count as a mute. Every axis must be muted
+       after the step, no mute may last longer than one and a half mains periods and
+       4 ms (34 ms), every mute must have ended by two periods and 5 ms (45 ms), and
+       both lock pins must fall, be high again within 15 ms of the last mute's end
+       and stay high to 150 ms after the step. On the ECO 7 copy X and Z are muted
+       7.5 to 37.5 ms and Y 7.0 to 34.5 ms after the step, and both locks fall at
+       12.11 ms and rise at 38.63 ms. On the ECO 6 copy the clearing lap after the
+       arm keeps X muted to 57.5 ms, Y to 52.5 ms and Z to 57.5 ms, and the locks rise
+       at 56.44 ms, so the case fails. It lasts 245 ms of signal and took about
+       110 s at the bench clock.
    * - ``+test=snap_cancel``
      - Cancel and re-arm of a snapshot in the middle of a capture, with the
        front-end vectors played as in the frontend run. The run first finds when the
diff --git a/tb/touladi_tb.sv b/tb/touladi_tb.sv
index 664d46e..410002f 100644
--- a/tb/touladi_tb.sv
+++ b/tb/touladi_tb.sv
@@ -2436,8 +2436,9 @@ module touladi_tb;
                                          name, data));
   endtask
 
-  // The cases one after another. A failing case can be run alone with its options
-  // and +seed. +comb_cfg replaces the setting of every case.
+  // The cases one after another, then the live fade, which must not flush. A failing
+  // case can be run alone with its options and +seed, and the fade with +test=live_fade.
+  // +comb_cfg replaces the setting of every stop case.
   task automatic run_carrier_stop_suite();
     stop_case_t stop;
     logic [15:0] setting;
@@ -2452,7 +2453,215 @@ module touladi_tb;
       $display("carrier_stop_case%0d: %s at %0.1f ms", k + 1, errors > errors_before ? "FAIL" : "pass", $realtime / 1.0e6);
       if (errors > errors_before) failed = {failed, $sformatf(" %0d", k + 1)};
     end
-    $display("carrier_stop: %s", failed == "" ? $sformatf("all %0d cases passed", STOP_CASES) : {"failed cases", failed});
+    errors_before = errors;
+    start_stop_case(seed);
+    run_live_fade();
+    if (errors > errors_before) failed = {failed, " live_fade"};
+    $display("carrier_stop: %s", failed == "" ? $sformatf("all %0d cases and the live fade passed", STOP_CASES)
+                                              : {"failed cases", failed});
+  endtask
+
+  // Live carrier that fades to a third
+  // A BPSK carrier steps down to 0.34 of its level on all three axes and goes on with the
+  // same data. The comb cancellers may mute their outputs for a while, and the locks fall
+  // and come back after it. Tap 2 is captured every half millisecond around the step.
+  localparam real LIVE_LEVEL = 4642.0;
+  localparam real LIVE_OFFSET_HZ = 2.5;
+  localparam real LIVE_FACTOR = 0.34;
+  localparam real LIVE_STEP_DELAY_MS = 83.0;
+  localparam real LIVE_CAPTURE_MS = 0.5;
+  localparam real LIVE_CAPTURE_FROM_MS = -1.0;
+  localparam real LIVE_CAPTURE_TO_MS = 120.0;
+  localparam real LIVE_WATCH_MS = 150.0;
+  localparam real LIVE_MAINS_MS = 20.0;
+  localparam real LIVE_WATCHDOG_NS = 500.0e6;
+
+  // Limits
+  // Time for both locks, more than ten times what this carrier takes
+  localparam real LIVE_LOCK_LIMIT_MS = 150.0;
+  // A live output reads 0 about once in a thousand captures, three in a row almost never
+  localparam int  LIVE_MUTE_CAPTURES = 3;
+  // 1.5 mains periods and 4 ms, against four periods for a flush and one more for a clearing lap
+  localparam real LIVE_MUTE_LIMIT_MS = 1.5 * LIVE_MAINS_MS + 4.0;
+  // Two periods and 5 ms after the step, which a clearing lap after the arm overruns
+  localparam real LIVE_CLEAR_MS = 2.0 * LIVE_MAINS_MS + 5.0;
+  // Time for the locks after the last mute, three times the 5 ms carrier lock average
+  localparam real LIVE_RELOCK_MS = 15.0;
+
+  // Shares and phases on X, Y and Z, drawn once with Y strongest
+  real live_share [3] = '{0.45, 1.0, 0.27};
+  real live_phase [3] = '{0.94, 0.0, 0.26};
+
+  // Captures and mutes of each axis
+  // Fixed arrays: Verilator, which the sign-off runs the bench in, put the captures of all three
+  // axes into one queue of an array of queues.
+  localparam int LIVE_CAPTURES = int'((LIVE_CAPTURE_TO_MS - LIVE_CAPTURE_FROM_MS) / LIVE_CAPTURE_MS) + 1;
+  localparam int LIVE_MUTES = 16;
+  bit live_zero [3][LIVE_CAPTURES];
+  real live_starts [3][LIVE_MUTES];
+  real live_ends [3][LIVE_MUTES];
+  int live_mutes [3];
+
+  // Mutes of one axis from its captures, in ms after the step. An end of -1 is a mute that
+  // lasts to the last capture.
+  function automatic void find_mutes(input int axis);
+    int run = 0;
+    live_mutes[axis] = 0;
+    for (int k = 0; k <= LIVE_CAPTURES; k++) begin
+      if (k < LIVE_CAPTURES && live_zero[axis][k]) begin
+        run++;
+        continue;
+      end
+      if (run >= LIVE_MUTE_CAPTURES && live_mutes[axis] < LIVE_MUTES) begin
+        live_starts[axis][live_mutes[axis]] = LIVE_CAPTURE_FROM_MS + real'(k - run) * LIVE_CAPTURE_MS;
+        live_ends[axis][live_mutes[axis]] = k < LIVE_CAPTURES ? LIVE_CAPTURE_FROM_MS + real'(k) * LIVE_CAPTURE_MS : -1.0;
+        live_mutes[axis]++;
+      end
+      run = 0;
+    end
+  endfunction
+
+  task automatic run_live_fade();
+    string name = "live_fade";
+    string axis_names [3] = '{"X", "Y", "Z"};
+    string pin_names [2] = '{"carrier", "timing"};
+    int count;
+    int errors_before = errors;
+    bit stepped = 1'b0;
+    real last_end = 0.0;
+    real rise_limit;
+    string text;
+    realtime start_at;
+    realtime locked_at;
+    realtime step_at;
+    realtime capture_at;
+
+    strap_fsk = 1'b0;
+    strap_mains60 = 1'b0;
+    source_kind = SOURCE_SIGNAL;
+    fsk_signal = 1'b0;
+    carrier_hz = CARRIER_STEP_HZ + LIVE_OFFSET_HZ;
+    baud_hz = 2000.0;
+    for (int h = 0; h < 6; h++) mains_amplitude[h] = 0.0;
+    signal_phase = live_phase;
+    signal_amplitude = '{0.0, 0.0, 0.0};
+    fade_ns = 0.0;
+    noise_amplitude = 0;
+    noise_rms = 300.0;
+    source_seed = seed * 32'h9E37_79B9 + 32'h0BAD_5EED;
+    restart_source();
+    rx_words.delete();
+    rx_times.delete();
+    power_up();
+    $display("%s: BPSK at %0.1f Hz, 50 Hz strap, %0.0f, %0.0f and %0.0f LSB on X, Y and Z at %0.2f, %0.2f and %0.2f rad, %0.0f LSB rms noise",
+             name, carrier_hz, LIVE_LEVEL * live_share[0], LIVE_LEVEL * live_share[1], LIVE_LEVEL * live_share[2],
+             live_phase[0], live_phase[1], live_phase[2], noise_rms);
+
+    // Carrier at full level
+    wait_ns(reset_released_at + 1.0e6 - $realtime);
+    start_at = $realtime;
+    mark_locks();
+    for (int a = 0; a < 3; a++) signal_amplitude[a] = LIVE_LEVEL * live_share[a];
+    while (!(stat_carrier_lock === 1'b1 && stat_timing_lock === 1'b1) && $realtime < start_at + LIVE_LOCK_LIMIT_MS * 1.0e6) begin
+      wait_ns(10.0e3);
+    end
+    if (!(stat_carrier_lock === 1'b1 && stat_timing_lock === 1'b1)) begin
+      fail($sformatf("%s: locks %b%b (carrier, timing) %0.0f ms after the carrier started", name, stat_carrier_lock,
+                     stat_timing_lock, LIVE_LOCK_LIMIT_MS));
+      $display("%s: FAIL at %0.1f ms", name, $realtime / 1.0e6);
+      return;
+    end
+    locked_at = rise_times[0].size() > 0 ? rise_times[0][$] : start_at;
+    if (rise_times[1].size() > 0 && rise_times[1][$] > locked_at) locked_at = rise_times[1][$];
+    step_at = locked_at + LIVE_STEP_DELAY_MS * 1.0e6;
+    $display("%s: both locks up %0.2f ms after the carrier started, step at %0.2f ms after reset", name,
+             (locked_at - start_at) / 1.0e6, (step_at - reset_released_at) / 1.0e6);
+    read_symbols_until(step_at + LIVE_CAPTURE_FROM_MS * 1.0e6);
+
+    // Captures around the step
+    // The step is made between two captures, and the source takes the new level from its
+    // next triple (within 1 us).
+    for (int k = 0; k < LIVE_CAPTURES; k++) begin
+      capture_at = step_at + (LIVE_CAPTURE_FROM_MS + real'(k) * LIVE_CAPTURE_MS) * 1.0e6;
+      if (!stepped && capture_at >= step_at) begin
+        wait_ns(step_at - 10.0e3 - $realtime);
+        check(stat_carrier_lock === 1'b1 && stat_timing_lock === 1'b1,
+              $sformatf("%s: locks %b%b (carrier, timing) just before the step", name, stat_carrier_lock, stat_timing_lock));
+        wait_ns(step_at - $realtime);
+        mark_locks();
+        for (int a = 0; a < 3; a++) signal_amplitude[a] = LIVE_FACTOR * LIVE_LEVEL * live_share[a];
+        stepped = 1'b1;
+      end
+      wait_ns(capture_at - $realtime);
+      take_snapshot(2);
+      for (int a = 0; a < 3; a++) live_zero[a][k] = snap[a] === 16'h0000;
+      read_symbols(count);
+    end
+
+    // Lock pins to the end of the watch
+    read_symbols_until(step_at + LIVE_WATCH_MS * 1.0e6);
+    wait_ns(step_at + LIVE_WATCH_MS * 1.0e6 - $realtime);
+
+    // Mutes and lock edges
+    for (int a = 0; a < 3; a++) begin
+      find_mutes(a);
+      text = "";
+      for (int m = 0; m < live_mutes[a]; m++) begin
+        text = {text, m > 0 ? string'(", ") : string'(""), $sformatf("%0.1f to ", live_starts[a][m]),
+                live_ends[a][m] >= 0.0 ? $sformatf("%0.1f", live_ends[a][m]) : string'("the end")};
+        if (live_ends[a][m] < 0.0) last_end = LIVE_CAPTURE_TO_MS + LIVE_CAPTURE_MS;
+        else if (live_ends[a][m] > last_end) last_end = live_ends[a][m];
+      end
+      $display("%s: %s muted %s", name, axis_names[a], text == "" ? string'("never") : {text, " ms after the step"});
+    end
+    text = "";
+    for (int pin = 0; pin < 2; pin++) begin
+      text = {text, pin > 0 ? string'(", ") : string'(""), pin_names[pin], " lock "};
+      if (fall_times[pin].size() == 0) begin
+        text = {text, "never fell"};
+      end else begin
+        text = {text, $sformatf("fell %0.2f ms", (fall_times[pin][0] - step_at) / 1.0e6)};
+        if (fall_times[pin].size() > 1) text = {text, $sformatf(" (%0d falls)", fall_times[pin].size())};
+        text = {text, rise_times[pin].size() > 0 && rise_times[pin][$] > fall_times[pin][$]
+                      ? $sformatf(" and rose %0.2f ms", (rise_times[pin][$] - step_at) / 1.0e6) : string'(" and stayed low")};
+      end
+    end
+    $display("%s: %s after the step", name, text);
+
+    // Mute limits
+    for (int a = 0; a < 3; a++) begin
+      check(live_mutes[a] > 0 && live_starts[a][live_mutes[a] - 1] >= 0.0,
+            $sformatf("%s: %s not muted after the step", name, axis_names[a]));
+      check(live_mutes[a] < LIVE_MUTES, $sformatf("%s: %s muted %0d times or more", name, axis_names[a], LIVE_MUTES));
+      for (int m = 0; m < live_mutes[a]; m++) begin
+        real length = (live_ends[a][m] >= 0.0 ? live_ends[a][m] : LIVE_CAPTURE_TO_MS + LIVE_CAPTURE_MS) - live_starts[a][m];
+        check(live_starts[a][m] >= 0.0, $sformatf("%s: %s muted from %0.1f ms, before the step", name, axis_names[a],
+                                                  live_starts[a][m]));
+        check(length <= LIVE_MUTE_LIMIT_MS, $sformatf("%s: %s muted for %0.1f ms from %0.1f ms after the step, limit %0.1f ms",
+                                                       name, axis_names[a], length, live_starts[a][m], LIVE_MUTE_LIMIT_MS));
+        if (live_starts[a][m] > LIVE_CLEAR_MS) begin
+          fail($sformatf("%s: %s muted again %0.1f ms after the step", name, axis_names[a], live_starts[a][m]));
+        end else begin
+          check(live_ends[a][m] >= 0.0 && live_ends[a][m] <= LIVE_CLEAR_MS,
+                $sformatf("%s: %s still muted %0.1f ms after the step", name, axis_names[a], LIVE_CLEAR_MS));
+        end
+      end
+    end
+
+    // Lock limits
+    // Each pin must fall, be high again by the limit after the last mute's end and stay up.
+    rise_limit = last_end + LIVE_RELOCK_MS;
+    for (int pin = 0; pin < 2; pin++) begin
+      check(fall_times[pin].size() > 0, $sformatf("%s: %s lock did not fall after the step", name, pin_names[pin]));
+      check(fall_times[pin].size() == 0 || (rise_times[pin].size() > 0 && rise_times[pin][$] > fall_times[pin][$]
+                                            && rise_times[pin][$] <= step_at + rise_limit * 1.0e6),
+            $sformatf("%s: %s lock not high again within %0.1f ms of the last mute's end (%0.1f ms after the step)",
+                      name, pin_names[pin], LIVE_RELOCK_MS, rise_limit));
+    end
+    check(stat_carrier_lock === 1'b1 && stat_timing_lock === 1'b1,
+          $sformatf("%s: locks %b%b (carrier, timing) %0.0f ms after the step", name, stat_carrier_lock, stat_timing_lock,
+                    LIVE_WATCH_MS));
+    $display("%s: %s at %0.1f ms", name, errors > errors_before ? "FAIL" : "pass", $realtime / 1.0e6);
   endtask
 
   // SPI port
@@ -2933,6 +3142,7 @@ module touladi_tb;
         if (stop_case_options()) run_carrier_stop(stop_case_from_options(), "carrier_stop");
         else run_carrier_stop_suite();
       end
+      "live_fade":  run_live_fade();
       "snap_cancel": run_snap_cancel();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
@@ -2964,6 +3174,7 @@ module touladi_tb;
       end
       "symbols":                  watchdog_ns = 80.0e6;
       "fsk_noise":                watchdog_ns = 150.0e6;
+      "live_fade":                watchdog_ns = LIVE_WATCHDOG_NS;
       "carrier_stop": begin
         watchdog_ns = 200.0e6;
         if (stop_case_options()) begin
@@ -2971,6 +3182,7 @@ module touladi_tb;
           watchdog_ns = watchdog_ns + (stop_case.carrier_ms + stop_case.watch_ms) * 1.0e6;
         end else begin
           foreach (stop_cases[k]) watchdog_ns = watchdog_ns + (stop_cases[k].carrier_ms + stop_cases[k].watch_ms) * 1.0e6;
+          watchdog_ns = watchdog_ns + LIVE_WATCHDOG_NS;
         end
       end
       default:                    watchdog_ns = 30.0e6;
diff --git a/tests/unit/comb/comb_check.py b/tests/unit/comb/comb_check.py
index 06415da..ebacc8f 100755
--- a/tests/unit/comb/comb_check.py
+++ b/tests/unit/comb/comb_check.py
@@ -1,5 +1,5 @@
 #!/usr/bin/env python3
-"""Comb canceller unit checks: cancellation, acquisition, tracking with a carrier, drift, jumps, strap changes, carrier stops, fades and a tone that ends."""
+"""Comb canceller unit checks: cancellation, acquisition, tracking with a carrier, drift, jumps, strap changes, carrier stops, fades, live fades without hum and a tone that ends."""
 import os
 import subprocess
 import sys
@@ -608,6 +608,57 @@ def weak_cases():
     return failures
 
 
+# A live carrier that fades to a third without hum
+# The loop never locks, so the fade's arm runs out with the input still under half its held
+# level, and the arm's clearing lap must pass the input instead of muting it. The output is
+# then muted for the arm alone, one and a half periods from within 5 ms of the fade, and the
+# lap's sets must carry the input exactly. The ECO 6 rules (the lap muted, the replay check
+# taken on a fade) muted the output a period longer.
+ECO6_RULES = {"fade_passes": False}
+FADE_MUTE_END = 0.005 + 1.5 / 50.0 + 0.002
+
+
+def fade_cases():
+    failures = 0
+    name = "live033"
+    count = int((QUIET_STOP + 0.2) * RATE)
+    rng = np.random.default_rng(83)
+    t = np.arange(count) / RATE
+    noise = rng.normal(0, QUIET_NOISE, count)
+    carrier = bpsk(3000.0, count, rng) * np.where(t >= QUIET_STOP, FADE_FACTOR, 1.0)
+    carrier[: int(QUIET_START * RATE)] = 0.0
+    samples = word(noise + carrier)
+    stop = int(QUIET_STOP * RATE)
+    output = simulate(name, samples, samples, 0, 0xB3)
+    if output is None:
+        return 1
+    comb = output[0]
+    mutes = [(start + stop, length) for start, length in zero_runs(comb[stop:]) if length >= MUTED_RUN]
+    old = model(samples, samples, 0, 0xB3, rules=ECO6_RULES)[0]
+    old_mutes = [(start + stop, length) for start, length in zero_runs(old[stop:]) if length >= MUTED_RUN]
+
+    def listed(runs):
+        return ", ".join("%.1f to %.1f ms" % (1000 * (start - stop) / RATE, 1000 * (start + length - stop) / RATE)
+                         for start, length in runs) or "none"
+
+    print("%s: %.0f LSB BPSK over %.0f LSB of noise, no hum, fades to %.2f at %.2f s: mutes %s (one, ending by "
+          "%.0f ms; the ECO 6 rules in the model %s)" % (name, 3000.0, QUIET_NOISE, FADE_FACTOR, QUIET_STOP,
+                                                         listed(mutes), 1000 * FADE_MUTE_END, listed(old_mutes)))
+    different = mismatches(output, model(samples, samples, 0, 0xB3))
+    print("%s: %d sets differ from the model" % (name, different))
+    failures += different > 0
+    failures += len(mutes) != 1 or any(start - stop > STOP_SETTLED * RATE or start + length - stop > FADE_MUTE_END * RATE
+                                      for start, length in mutes)
+    if len(mutes) == 1:
+        # The clearing lap follows the arm for one period, in which the output is the input.
+        # Without hum the step wanders within its window, so only nine tenths of it are taken.
+        lap = slice(mutes[0][0] + mutes[0][1], mutes[0][0] + mutes[0][1] + int(0.9 * RATE / 50.0))
+        passed = int(np.count_nonzero(comb[lap] == samples[lap]))
+        print("%s: %d of the %d sets after the mute carry the input" % (name, passed, lap.stop - lap.start))
+        failures += passed != lap.stop - lap.start
+    return failures
+
+
 def main():
     failures = 0
 
@@ -854,6 +905,7 @@ def main():
     failures += change_cases()
     failures += quiet_cases()
     failures += weak_cases()
+    failures += fade_cases()
 
     print("COMB UNIT %s" % ("PASS" if failures == 0 else "FAIL"))
     return 1 if failures else 0
