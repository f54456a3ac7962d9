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

Review (V1 to V16)
------------------

A reviewer with no part in the loop worked the cases of the change through the specifications
and the model and reported sixteen faults (design review, Review of ECO 3). The high ones were
figures taken to the end of short runs (V1), a mean restart that missed a 1 Hz jump on Y at
60.5 Hz (V2), a release 1.2 host that settles later at 49.5 Hz (V3) and a lock bit that set on
an axis without hum or without a fundamental (V4). V2, V4, V6 and V9 changed the model and the
RTL, V1 the way the runs are measured, and the rest the texts. V3 and the drift limit V12 stand
as pending rows.

RTL and bench (b17 to b20)
--------------------------

The RTL of the ECO 3 copy matched the model set by set in all 21 comb unit cases of ECO 2's
bench, and then in all 27 once the drift, jump, strap and hum-level cases were added, with the
lock bit compared too (b17, b19 and b20, each after a change of the RTL). The sign-off's mutants
(c15) left one survivor in ECO 3's logic, a gear that no longer steps down after a quarter bin of
lag, which no case reached. The case onset495, a ramp of 0.01 Hz/s that starts in the top gear,
finds it at 19,493 sets that differ (m15, the RTL with that line changed), and all 28 cases match
on the unchanged RTL (b21). Every new case but onset495 fails on the ECO 1 loop and passes on
ECO 3, and onset495 judges the lock and the final step, not the hum. The bench still ends ``COMB UNIT FAIL`` on acquire495 and
carrier505, as ECO 1 did, and now also on procedure495 (0.124 against 0.1 from 2.02 s).

.. table:: New comb unit cases on the ECO 3 RTL (b20, the bench's own signal without carrier)

   ==========  ======================================  ===========  ==========  ================
   Case        What happens                            ECO 1 model  ECO 3       Limit
   ==========  ======================================  ===========  ==========  ================
   drift495    49.5 Hz rising 0.0015 Hz/s              0.231        0.069       0.1 from 1 s
   quarter495  the same at a quarter of the hum        0.346        0.070       0.1 from 1 s
   four495     the same at four times the hum          0.228        0.069       0.1 from 1 s
   jump495     49.50 to 49.55 Hz at 1 s                never        0.40 s      1.6 s
   jump605     60.5 to 61.5 Hz at 1 s                  never        0.60 s      3.0 s
   strap495    wrong strap corrected at 1 s            never        0.40 s      1.0 s
   onset495    0.01 Hz/s from 1.2 s, in the top gear   n/a          lock held,  lock, 0.002 bin
                                                                    0.00011
   ==========  ======================================  ===========  ==========  ================

The top-level bench reads the three steps through MAINS_AXIS 0 to 3 in both mains runs and the
carrier run, checks that the lock bits read 0 in the first 16 periods, while the signal path is
held and in the first frame after its release, and waits in the 60.5 Hz run until all three
set (324 ms after the release). Waiting in the 49.0 Hz run too, where Z locks after 641 ms,
would add about 17 s to the bench's 40 s, so that run leaves the option out, and so does the
list for a 1 Hz jump (``+mains_jump_hz``) and a relock after a signal-path reset
(``+relock``), which passed when run once outside it. All runs ended BENCH PASS.

Layout (e12)
------------

``make eco3-count`` on the ECO 3 copy decided all layers: the changed modules grow by 498 flops,
3,422 NAND, NOR, AND and OR cells and 628 XOR cells, against 24, 467 and 52 free spares of those
kinds within the plan's reach (specification, ECO 3 on the release 1.2 layout). The stage then
ran on ECO 2's final database three times:

- The first run stopped in the edit: the gated clock trees of the comb cancellers had no net
  with room for another leaf buffer. A new buffer one level up now takes the new leaf.
- The second ran through, but left 46 new flops of the X comb out of the chains, because taken
  group by group the first group's chains ran past the balance of 5% before the others grew,
  and the closing round ended at -0.813 ns of setup (the sign-off's extraction of the repaired
  layout read -0.537 ns, 87 endpoints). The worst path ran from the X comb's ``settings[5]``
  through the gear's shifts, the learned rate, the step sum and the clamp back to ``rate``, 55
  cells in one cycle. The flops are now stitched one group after another in turn, and the RTL
  registers the learned rate and the integral term in cycle 6 (45 flops an axis).
- The third (e12) is the ECO 3 layout.

.. table:: ECO 3 layout, e12 against release 1.2

   =============================  ===========================  ===============================
   Figure                         Release 1.2 (s11)            ECO 3 (e12)
   =============================  ===========================  ===============================
   Cells added, removed           n/a                          17,513, 11,741 (goals 19,913,
                                                               14,676)
   Cells of release 1.2 moved,    n/a                          0, 0
   resized
   Registers new, changed         n/a                          498, 558
   Clock leaf buffers added       n/a                          75
   Spares in use                  79                           104 (37 taken for new cells,
                                                               12 of ECO 2's left)
   Nets rerouted by the edit      209                          19,468
   Setup, sign-off extraction     +0.023 ns                    +0.355 ns (closing round)
   Hold                           +0.125 ns                    +0.118 ns (closing round)
   Router DRC, antennas           0, 0                         0, 0
   Utilization of the free area   57.4%                        60.8% (open)
   Chains                         1,988 to 2,045 (2.8%)        2,081 to 2,128 (2.2%)
   Group gaps, slow / fast        4.93 / 3.15 ns               4.80 / 3.13 ns
   Skew within a group            0.21 ns                      0.31 ns (slow)
   Hold buffers                   1.90%                        1.87%
   Shift IR, VDD / VSS            11.88 / 11.24 mV             12.50 / 11.88 mV
   Scan shift, reset              24 of 24, 0 of 11            24 of 24, 0 of 11
   =============================  ===========================  ===============================

The worst path of release 1.2, from the Y comb's ``settings[4]`` to ``step[15]``, is part of the
copied cone, and with the registers of cycle 6 it now keeps +0.355 ns at the sign-off's
extraction of the repaired layout. Utilization rises to 60.8% against the plan's 60%: synthesis
builds the comb cancellers anew, so the stage copies 15,433 cone cells for 11,741 removed, and
the die cannot grow in an ECO. It stands as the pending row ``eco3-checks:utilization``.

The spares' reach was measured again (``make eco3-reach``). On release 1.2 already, 106 logic
cells lay beyond 98.6 um of a free AND-OR spare and 855 beyond a free inverter, and ECO 3's new
cells, which stand where the plan placed no spares of their kind, add 1,536 beyond a free MUX2,
2,101 beyond a free XOR and 670 beyond a free buffer. The population no longer serves every
logic cell within the plan's reach, so a later metal-only fix on the comb cancellers finds fewer
spares near it. The count's and the reach's failing cases (``make test-eco3-count
test-spare-reach``: a patch that fits the spares must decide metal only, and a layout with every
inverter spare taken must not serve) both failed as they should on e12's build.

Carrier runs (b22)
------------------

``make eco3-carrier-runs`` ran the top-level bench's two carrier runs on the ECO 3 copy for a
host that writes 0x00D5 once at the release and nothing after, with the hum read from 2.1 s as
for ECO 1 (b14):

.. table:: Hum left with the workload carrier from 2.1 s, ECO 1 under its procedure and ECO 3

   ===============  ======================  ======================  ===========
   Run              ECO 1 (b14)             ECO 3 (b22)             Bit errors
   ===============  ======================  ======================  ===========
   carrier_low      0.038, 0.036, 0.015     0.077, 0.072, 0.014     0 of 4,075
   carrier_high     0.052, 0.038, 0.022     0.038, 0.034, 0.025     0 of 4,044
   ===============  ======================  ======================  ===========

Both runs pass. At 49.5 Hz X and Y leave about twice ECO 1's figure, as the model's slower
settling at that frequency predicts (pending row ``eco3-model:steady``).

Sign-off (e13, e14) and CI (c15)
--------------------------------

The full sign-off of ``signoff/touladi_eco3.toml`` on e12 (e13, 48 min, run before the pending
row of its mutant score was written) passed 30 checks and failed only ``mutants``: goals 6 of 6
(17,513 cells added, 11,741 removed, none moved or resized, 32,867 nets rerouted by its count),
frozen 7 of 7, equivalence 6 of 6, RTL 7 of 7, bench 16 of 16 (55 s under load), coverage (96.3%
of lines, 95.8% of branches), timing 57 of 57 (setup +0.355 ns, hold +0.118 ns), DRC 3 of 3,
LVS 26 of 26, IR drop 0.107% (1.28 mV), power 5.62 mW, and the record of e14, which had written
the configuration's rows first. Mutants over all modules caught 23 of 30 (76.7%, bar 85%) and
control mutants 75% (bar 70%), with the same survivors as CI's run on a clean clone (c15,
27.6 min, which failed on that check alone): survivor 1 in ECO 3's gear logic and release 1.2's
other six (pending row ``touladi_eco3:mutants:all``).

::

   FAIL  mutants      3 of 4 items passed, 2903 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL touladi_eco3 (not signed off): 30 passed; failed: mutants

The hand-off views of e12 (h12, ``make handoff``, 31 min) read back 50 of 50: the netlists, LEF,
timing models, SPEF files line by line against the sign-off's, the 12,666 scan flops in the
chains with 24 of 24 chain passes in a shift simulation, and the IR maps (function 1.45 mV,
shift 12.50 mV). Its 1,319 unannotated drivers are the 44 port nets and 1,275 drivers of
unloaded nets, the unused spares' outputs and the idle memories' among them.

The ECO 1 stage's scripts, generalized for ECO 3, were run once more on release 1.0's database
in a copy of s11's build, and gave ECO 1's final DEF and netlist byte for byte.

The kit's extra DRC rules ran to completion once on release 1.2's layout (d1, the sign-off's
``drc`` with ``extra_rules`` on in a configuration copied outside ``signoff/``, 54 min): 3 of 3
items passed, with 795 markers inside the kit's black boxes, where a bond pad meets its I/O
cell, left uncounted. The same run on e12 (d2, started at the same time as e13 with two jobs)
had not finished after 110 minutes, when this record was written, so its result is not given.
Not run: a fresh-clone ``make signoff`` and a release run of the ECO 3 layout, which ECO 4,
laid out anew, superseded (*ECO 4 laid out anew*).
