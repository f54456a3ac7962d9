ECO 3
=====

ECO 3 replaces the comb cancellers' mains loop of ECO 1 by a loop that measures the
template's lag in bins, chooses its own gear, learns a drift and reports lock per axis
(comb canceller specification, ECO 3: normalized loop with gears, lock and restarts;
interface specification, STATUS and Programming). This record keeps the model runs that
chose the design, the review, and the bench, mutant and layout runs.

Model attempts (t17 to t24)
---------------------------

All runs use ``model/eco3_experiment.py`` on the ECO 3 copy's model, with the workload
carrier, noise and hum at 49.5 Hz (50 Hz strap) and 60.5 Hz (60 Hz strap), and measure the
hum left in 200 ms windows of whole periods against the mains phase. Three designs were
tried. All three divide the detector sum by a power of two near the period's sum of slope
magnitudes, so their gains do not follow the hum level.

Design A (t17) stepped through the four tracking shifts 11 to 14 on its own, with a
proportional gain of 2^-(g-10), an integral gain of half its square, a second integrator in
every gear, and lock lost only at an averaged lag of 1 bin. It left 0.214 and 0.164 of the
hum from 1 s at a constant frequency, against 0.151 and 0.084 for ECO 1, and recovered from
neither a 0.05 Hz nor a 1 Hz jump at 49.5 Hz. The second integrator picked up the
detector's noise in the fast gears and carried it into the slow ones, and after a jump the
lag left the detector's range, where its average stays near zero, so lock was never lost.

Design B (t18) gave the second integrator to the three slow gears only, added a pull-in
gear 0 with a window of +/-32, and damped the slow gears at 0.5. The constant frequency at
60.5 Hz came back to ECO 1's figure (0.096, a tenth from 1.19 s), but the jumps at 49.5 Hz
still never recovered: the step sat on the window's edge, or the loop kept lock with a lag
that it could not measure.

Design C, the one specified, loses lock when the step stays on a limit for four periods or
the coarse measurement reloads it, drops to gear 0 at half a bin of averaged lag and one
gear at a quarter bin held for four periods, starts the coarse mean again after a run of
spans off the mean on one side, keeps lock off without a coarse value in the range, moves a
locked loop to its gear on a host write, and learns the drift in gears 2 to 4 with gains of
2^-13, 2^-15 and 2^-17. Its first form (5 s runs, kept in the review) restarted the mean
after eight spans 0.8 % off. The review (Review of ECO 3 in the design review) showed that
this missed a 1 Hz jump on Y at 60.5 Hz, that the lock bit set on an axis without hum or
without a fundamental, that a negative correction could end a period of two sets, and that
"tenth from" figures near the end of a 5 s run rested on one or two windows. The restart now
takes twelve spans 0.39 % off, lock needs a valid window, the per-set steps of tracking
shifts below 11 no longer count as pinned, a period ends only on a forward pass, and the runs
last 7 s (14 s for ramps) with a case settled from the first window after which a whole
second of windows is under a tenth, the later windows over a tenth counted apart. On the
same cases as ECO 1 (t19 against t20):

.. table:: Design C against ECO 1, settled after the event, later windows over a tenth in brackets (runs t19, t20, t22)

   ==============================  ============================  ====================
   Case                            ECO 3                         ECO 1
   ==============================  ============================  ====================
   Constant, 49.5 Hz               2.42 s                        2.02 s (1, 0.103)
   Constant, 60.5 Hz               1.19 s                        1.19 s
   Jump 0.02 Hz up / down, 49.5    1.23 s / 1.23 s (2, 0.115)    2.24 s / 2.65 s
   Jump 0.05 Hz up / down, 49.5    1.84 s / 1.03 s               not / not
   Jump 1 Hz up / down, 49.5       1.01 s (1) / 0.85 s (1)       not / not
   Jump 0.02 Hz up / down, 60.5    2.16 s (1) / 1.57 s           2.16 s / 2.36 s
   Jump 0.05 Hz up / down, 60.5    0.78 s / 0.58 s (1, 0.114)    not / not
   Jump 1 Hz up / down, 60.5       1.54 s / 2.61 s               not / not
   Ramp 0.01 Hz/s from reset       6.35 to 7.14 s                not in 14 s
   Ramp 0.01 Hz/s from 2 s         4.54 to 6.29 s after its      not in 14 s
                                   start
   Strap corrected at 1.5 s        0.92 s / 1.67 s               2.14 s / 1.67 s
   Signal-path reset at 2.5 s      1.14 s / 0.87 s               2.75 s / 2.66 s
   ==============================  ============================  ====================

The last two rows give 49.5 Hz and then 60.5 Hz, and "not" means not within the 5 s after the
event. The comb specification (ECO 3, Figures of ECO 3) gives every case, the ramps at
0.003 and 0.005 Hz/s, the jumps during acquisition and the host of release 1.2. At four
times the workload's in-band hum every jump settled within 1.91 s (t21), at a quarter of it
no case settled with either loop, and five draws of noise and bits at a constant frequency
(t23) gave worst windows from 1 s of 0.105 to 0.144 (ECO 3) and 0.098 to 0.153 (ECO 1) at
49.5 Hz and no fall of a lock bit once set. The comb unit cases on the model (t24) keep every
limit that ECO 1 keeps except procedure495, 0.124 from 2.02 s against 0.1.

Design C improves every jump and drift case and the restarts, and meets every 1 Hz jump
within 3 s. It misses the drift target as stated (settling of 4.5 to 7.1 s, and later single
windows of up to 0.18 at 49.5 Hz), the 1.6 s for a 0.05 Hz jump up at 49.5 Hz (1.84 s),
a quarter of the hum, and ECO 1's settling at a constant 49.5 Hz (2.42 s against 2.02 s) and
after the procedure written again (1.84 s against 1.63 s). These are pending rows and known
limits of ECO 3.
