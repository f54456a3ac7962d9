Release history
===============

Every release of touladi is kept here, newest first, with its commit and runs, its status,
its targets against the measured results and its known limitations. None was signed off.
The README repeats the newest release's status, its main targets and its limitations in
short.

Release 1.2 at commit 2942971 (s11, h11, v9, v10)
-------------------------------------------------

Release 1.2 is release 1.1 (release 1.0 with ECO 1) with a spare population in its base
layers, and ECO 2 made on it in metal and via masks alone. ``make signoff`` in a fresh clone
of commit ``2942971`` (run ``s11``) built release 1.0's layout, ECO 1 on it, the spare base on
ECO 1's layout and ECO 2 on the spare base. It ran the sign-off on all four configurations,
the project's checks on the spare base and on the ECO 2 layout, and the hand-off of the ECO 2
layout (``h11``). Its four layouts are byte-identical, in netlist and DEF, to those of s10, on
which ``signoff run signoff/touladi_eco2.toml --release`` ran (runs ``v9`` and, with the record
rows of ``58eaa2a``, ``v10``). The records are in *Spare cells and ECO 2*, and the commits
after ``58eaa2a`` hold only these records and changes to the documents. Release 1.2 is not
signed off.

The README's picture, ``spares_layout.png``, is the routed spare base of run s10 (commit
``ccdf7bc``), release 1.1's layout with its 1,745 spare and tie cells picked out in green.
``eco2_layout.png`` shows the ECO 2 layout with the 79 spares that ECO 2 uses picked out.

The spare population is 1,310 spare cells (1.73% of the 75,836 logic cells) and 435 tie
cells in 161 clusters, with every logic cell within 98.6 um of a cluster, and 27 spare scan
flops chained on free-running leaves (*touladi specification*, Floorplan, Spare cells). The
spare stage (``flow/spares.mk``) placed them in fill sites of release 1.1's final database
with every cell of it held, and reopened only the 519 nets whose pins changed, 57 of release
1.1's nets among them. The sign-off counts 1,304 nets rerouted: the other 785 kept their pins
and were rerouted by the detailed router around the new cells (*Spare cells and ECO 2*, Nets
rerouted on the spare base (s11)). ECO 2 adds COMB_CFG.MAINS_AXIS, which selects the axis
whose step MAINS_STEP shows, so that a host and the bench can see whether Y and Z follow the
mains (*Interface*, Registers and Programming). Its RTL change is the second patch in
``eco/``, and its layout stage (``flow/eco2.mk``) wires 79 spares by a gate-level patch and
reroutes the 170 changed nets, changing Metal1 to Metal5 and Via1 to Via4 only (*touladi
specification*, ECO 2 on the spare base).

In s11 the sign-off of the ECO 2 layout passed 29 checks. Among them were the goals (no cell
added, removed, moved or resized, 209 nets rerouted against at most 340), frozen (the base
layers, the clock tree, the contacts and the top metals unchanged), equivalence, the RTL
comparison, timing in three modes at three corners (+0.023 ns of setup, +0.125 ns of hold),
DRC with the density windows, LVS, IR drop and the gate-level runs. The spare base passed 29
as well, its goals among them (1,745 cells added, none moved, resized or removed) and frozen
(placement, clock tree and netlist held but for the spare and tie cells), with +0.033 ns of
setup. Both ended ``SIGNOFF FAIL`` there only because ``runs/signoff.csv`` had no record row
for them yet, with the mutant score open. The rows came in ``58eaa2a`` from the sign-off's
``--record`` (e10, e11). The release run on the ECO 2 layout ended ``SIGNOFF FAIL`` on the
mutant score alone, with 30 checks passed (v10), and before the rows on the mutant score and
the record (v9). Releases 1.0 and 1.1 gave ``SIGNOFF OPEN`` in s11, with 29 and 30 checks
passed and only the mutant score open, as in s9. The project's checks passed on the spare
base and on the ECO 2 layout, and the read-back of ECO 2's hand-off views passed 50 of 50
comparisons (h11). ``make signoff`` ended with status 2 after 2 h 55 min, on the two missing
record rows alone.

Two items stay open in ``signoff/pending``:

- The mutant score over all modules is 24 of 30 on the ECO 2 copy against a bar of 26
  (s11, v9). Survivor 25 of release 1.1 is caught now that the bench reads the Y and Z
  steps, and the other six stay with their reasons. The spare base carries the ECO 1 copy
  unchanged and scores 23 of 30. The release run, which allows nothing open, ended
  ``SIGNOFF FAIL`` on this score alone (v10).
- The hum left with the workload carrier, under the host procedure of ECO 1 (COMB_CFG
  0x00B3, 0x00C5 at 0.5 s, 0x00D5 at 1.0 s), misses the limit of 0.1 when read from
  1.0 s, as the listed item reads it. The worst axis leaves 0.131 in ``carrier_low``
  and 0.152 in ``carrier_high`` (run b14, on the ECO 1 RTL, whose signal path ECO 2
  does not change). From 2.1 s every axis is within the limit, at 0.015 to 0.052, with no
  bit error.

.. table:: Release 1.2 targets against measured results, ECO 2 layout of s11 (the same layout as v9 and v10)

   ==========================================  =====================  ================================  ========
   Target                                      Limit                  Measured                          Run
   ==========================================  =====================  ================================  ========
   Spare base: cells added (goal)              1,745                  1,745 (1,310 spares, 435 ties)    s11
   Spare base: cells moved, resized, removed   0                      0                                 s11
   ECO 2: cells changed (goal)                 0                      0 added, removed, moved, resized  s11
   ECO 2: nets rerouted (goal)                 at most 340            209                               s11
   ECO 2: masks changed                        metal and via only     Metal1 to 5, Via1 to 4; base      s11
                                                                      layers, Cont and top metals held
   Engine busy span per output set             at most 4,500 cycles   134 cycles                        s11
   Setup and hold, three modes, three corners  WNS >= 0, 5% OCV       57 of 57 pass; 0.023, 0.125 ns    s11
   Six scan chains, lengths within 5%          5%                     2.8% (1,988 to 2,045)             s11
   Group edges 3 ns apart, at every flop       3 ns                   3.15 ns (fast), 4.93 ns (slow)    s11
   Skew within a group                         0.6 ns                 0.21 ns                           s11
   Static IR drop, functional                  1.6% at the workload   0.104% (1.25 mV)                  s11
   Static IR drop, shift, 1.25 x power         24 mV per rail         11.88 mV VDD, 11.24 mV VSS        s11
   Hold buffers                                under 8% of cell area  1.90%                             s11
   Utilization of the free area                52% at the start       57.4% routed (at most 60%),       s11
                                                                      spares 0.68% apart
   Scan shift through every chain              every chain            24 of 24 passes                   s11
   No control output unknown after reset       none                   0 of 11                           s11
   Mutants caught, all modules / control       85% / 70%              80% / 95% (open)                  s11
   Line and branch coverage                    90%                    97.6% lines, 97.0% branches       s11
   Hum left with the workload carrier          0.1                    0.131 and 0.152 from 1.0 s        b14
                                                                      (worst axis, open), 0.015 to
                                                                      0.052 from 2.1 s
   Testbench, all runs together                40 s                   31.4 s, one run after another     b16
   Kit DRC deck, density windows included      no violation           0                                 s11
   Release run (allows nothing open)           SIGNOFF PASS           SIGNOFF FAIL on mutants alone     v10
   Standard cells                              about 31,000 planned   61,981 synthesized                s11
   ==========================================  =====================  ================================  ========

The cell count is well above the plan, for the reason given under Cell counts below.

Known limitations of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The ECO 2 layout keeps +0.023 ns of setup in the functional mode at the slow corner
  (s11), against +0.055 ns on release 1.1 (s9) and +1.020 ns on release 1.0 (s7). The
  worst path is still ECO 1's, from the Y comb canceller's ``settings[4]`` to
  ``step[15]``. Its cells and wires are those of release 1.1, and the spares' and ECO 2's
  new wires beside it add coupling capacitance (*Spare cells and ECO 2*, Setup margin of
  the spare base). ECO 2's own paths keep +3.98 ns on the stage's own extraction (e8). A
  later ECO that needs margin here has only spare cells to buffer with.
- ECO 2's gates were mapped to spares up to 106.0 um from the instance that the patch
  names for them, two of them beyond the plan's reach of 98.6 um (s10). A later ECO on the
  register file's read path finds fewer free MUX2 cells near it, because ECO 2 took 34 of
  the 129 MUX2 spares (the stage lists the spares it used).
- The project's utilization and hold-buffer checks went by the cells' names at s11 and
  counted the 79 spares that ECO 2 uses with the unused ones (57.3%, 0.73% apart, 1.91%).
  They now read the stage's list of used spares and count those with the logic: 57.4%,
  0.68% apart, 1.90% on the same layout (*Spare cells and ECO 2*).
- After a mains jump below the coarse measurement's reload threshold (32 LSB of
  MAINS_STEP, about 0.1 Hz), a host that does not know the new frequency cannot tell the
  jump from the three steps, and the procedure must be written again to recover (model
  runs t15 and t16, *Interface*, Programming).
- ECO 1: its review's E1 (drift at COMB_CFG 0x00D5), E2 (a 0.05 Hz mains jump), E3 (gain
  follows the hum) and E4 (a repeated bin below 50 Hz) are known limits with no testbench
  run. A 1 Hz mains jump is not recovered within 4 s, which is worse than release 1.0. The
  comb unit case acquire495 fails on both loops (set 1,290 against 1,280). The slope flags
  that the RTL took after the review had a review of their own, which showed no fault
  (*Design review*, Review of the ECO 1 slope flags).
- The hum with a strong carrier in the channel (above), an unmodulated carrier (a long
  run of zero bits) that biases the fine mains detector, an axis with one polarity under
  offset drift, strong crossing jitter or the workload carrier, and mains frequency jumps
  or ramps faster than about 0.02 Hz/s. *Comb canceller, NCO mixer and MRC combiner*,
  Known limits, gives the figures.
- On an axis with both polarities one refused period of the other polarity gives one
  doubled span with the drift error (R3), and the sample counter's wrap can alias a
  polarity that returns after more than 2.56 s (X2). No testbench run covers these. R4, R5
  and D1 to D4 of the same reviews are known limits too (*Design review*).
- The testbench of the ECO 2 copy takes 31.4 s in all, one run after another on an idle
  machine (b16), against the 40 s aim. Under load it takes longer. The sign-off's bench
  check read 99 s in a local CI run beside a ``make signoff``, 43 s was seen beside
  another ``make signoff`` on the ECO 1 copy (b15) and up to 45 s on release 1.0 (v4).
- The chip timing model must be timed with the sign-off's 5% derates on its cell delays
  and none on its checks. So timed, it read hold at ``spi_miso`` up to 0.028 ns optimistic
  against flat timing with derates (h7), and its arcs keep the constraints' 1.0 ns input
  transition (*Integration notes*, Timing model).
- The shift IR check takes its power from the layout tool, whose figure for a scan flop
  is half of OpenROAD's. Run once in OpenROAD on r5, the drop was 11.45 mV against
  10.20 mV, well within 24 mV.
- Gate-level power with glitches is not counted.

Release 1.1 at commit 1b4adb5 (s9, h10, v8)
-------------------------------------------

Release 1.1 is commit ``1b4adb5``: release 1.0 with ECO 1. ``make signoff`` in a
fresh clone of it (run ``s9``) built release 1.0's layout and ECO 1 on it, ran the sign-off
on both configurations, the project's checks on the ECO layout and its hand-off (``h10``).
``signoff run signoff/touladi_eco1.toml --release`` then ran once on that ECO layout (run
``v8``). The records are in ``eco1.rst``, and the commits after ``1b4adb5`` hold only
these records and changes to the documents until the work on the spare cells began
(``c7f4280``). Release 1.1 was not signed off.

ECO 1 replaces the comb cancellers' sign-sign fine mains loop by an integrating loop (comb
canceller specification, ECO 1: integrating fine loop). The RTL change is a patch in
``eco/`` that make applies to a copy of the release sources, and the layout change is a
scripted stage on release 1.0's routed database (``flow/eco1.mk``, described in the
specification, ECO 1 on the release layout). In s9 the stage added 11,377 cells and
removed 8,881, moved or resized no cell of the release, kept the six chains within 2.9 %,
and ended with a closing round that times the layout on the sign-off's parasitics. The RTL
was frozen at commit ``498e33b``, and every change since then answers a review finding or
a failing test (``doc/design_review.rst``).

In s9 the sign-off ended ``SIGNOFF OPEN`` on both configurations. On the ECO layout 30
checks passed, among them the ECO's goals, frozen, equivalence, the RTL comparison, the
record, timing in three modes at three corners (+0.055 ns of setup, +0.125 ns of hold),
DRC, LVS, IR drop and the gate-level runs. Release 1.0's layout gave s7's figures again.
The project's checks passed on the ECO layout, and the read-back of the hand-off views
passed 50 of 50 comparisons (h10). The SPEF leaves 140 drivers unannotated. These are the
44 port nets from pad to bond pad and the 96 data outputs of the three idle
previous-period memories, which drive nothing and which the read-back counts apart.

Two items stay open in ``signoff/pending``:

- The mutant score over all modules is 23 of 30 on the patched copy against a bar of 26
  (s9). The survivors are release 1.0's seven, with no new one. The release run, which
  allows nothing open, ended ``SIGNOFF FAIL`` on this score alone (v8).
- The hum left with the workload carrier, under the host procedure of ECO 1 (COMB_CFG
  0x00B3, 0x00C5 at 0.5 s, 0x00D5 at 1.0 s), misses the limit of 0.1 when read from
  1.0 s, as the listed item reads it. The worst axis leaves 0.131 in ``carrier_low``
  and 0.152 in ``carrier_high`` (run b14). From 2.1 s every axis is within the limit, at
  0.015 to 0.052, with no bit error.

.. table:: Release 1.1 targets against measured results, commit ``1b4adb5`` (b14 ran the same RTL at ``a2c7cff``)

   ==========================================  =====================  ================================  ===
   Target                                      Limit                  Measured                          Run
   ==========================================  =====================  ================================  ===
   ECO: release cells moved or resized (goal)  0                      0                                 s9
   ECO: cells added (goal)                     9,653 to 12,066        11,377                            s9
   ECO: cells removed (goal)                   7,945 to 9,931         8,881                             s9
   Engine busy span per output set             at most 4,500 cycles   134 cycles                        s9
   Setup and hold, three modes, three corners  WNS >= 0, 5% OCV       57 of 57 pass; 0.055, 0.125 ns    s9
   Six scan chains, lengths within 5%          5%                     2.9% (1,985 to 2,044)             s9
   Group edges 3 ns apart, at every flop       3 ns                   3.15 ns (fast), 4.93 ns (slow)    s9
   Skew within a group                         0.6 ns                 0.21 ns                           s9
   Static IR drop, functional                  1.6% at the workload   0.101% (1.21 mV)                  s9
   Static IR drop, shift, 1.25 x power         24 mV per rail         11.84 mV VDD, 11.19 mV VSS        s9
   Hold buffers                                under 8% of cell area  1.91%                             s9
   Utilization of the free area                52% at the start       57.3% routed (at most 60%)        s9
   Scan shift through every chain              every chain            24 of 24 passes                   s9
   No control output unknown after reset       none                   0 of 11                           s9
   Mutants caught, all modules / control       85% / 70%              77% / 95% (open)                  s9
   Line and branch coverage                    90%                    97.6% lines, 97.0% branches       s9
   Hum left with the workload carrier          0.1                    0.131 and 0.152 from 1.0 s        b14
                                                                      (worst axis, open), 0.015 to
                                                                      0.052 from 2.1 s
   Testbench, all runs together                40 s                   31.4 s, one run after another     b15
   Kit DRC deck, density windows included      no violation           0                                 s9
   Release run (allows nothing open)           SIGNOFF PASS           SIGNOFF FAIL on mutants alone     v8
   Standard cells                              about 31,000 planned   61,175 synthesized                s9
   ==========================================  =====================  ================================  ===

The ECO layout keeps +0.055 ns of setup in the functional mode at the slow corner (s9,
the same in v8), against +1.020 ns on release 1.0's layout (s7). Every endpoint within
0.5 ns of failing is ``step``, ``phase`` or ``wrapped`` of the Y comb canceller,
launched from its ``settings[4]`` or ``settings[1]`` (the loop's shift settings). The
worst path runs from ``settings[4]`` to ``step[15]``, and the path to ``phase[27]``
follows at +0.057 ns. It is 42 cells of logic between the flops, all added by ECO 1 and
mostly of drive 1 or 2, which take 7.49 ns of the 8.68 ns period with their wires. The
launch flop's leaf clock comes 0.115 ns after the capture flop's once the common path's
pessimism is removed. The closing round only buffers long wires behind the new cells,
because sizing them up on e3 moved them up to 94 um among the held release cells and
lost time on the sign-off's extraction (``eco1.rst``, closing round).

Release 1.1's other known limitations are among those of release 1.2 above. It had one
more, that MAINS_STEP showed the step of X alone, which ECO 2 answers.

Release 1.1 at commit 1073c39 (s8, h8, v7)
------------------------------------------

Release 1.1 was first built from commit ``1073c39``. ``make signoff`` in a fresh clone of
it (run s8) rebuilt release 1.0's layout with s7's figures and then ECO 1 on it. Its final
netlist is byte-identical to e4's and its DEF differs only in the header, so this is the
same layout as that of ``1b4adb5``. The sign-off of the ECO layout ended ``SIGNOFF OPEN``
with 30 checks passed and only the mutant score open (23 of 30), with +0.055 ns of setup
and +0.125 ns of hold. The release run on the e4 layout at this commit (v7) ended ``SIGNOFF
FAIL`` on the mutant score alone, with 30 checks passed.

Two things failed at this commit and were mended before ``1b4adb5``:

- The hand-off read-back passed 49 of 50 comparisons (h8). It failed on 140 unannotated
  drivers in the SPEF against at most the 44 port nets, because the other 96 are the data
  outputs of the three idle previous-period memories, which nothing reads. ``make
  signoff`` therefore ended with status 2 at the hand-off, after 1 h 39 min. Commit
  ``87b0923`` sorts the unannotated drivers by net, and h9 read s8's views again with 50
  of 50 passed.
- The patched copy's top-level bench took longer than the 40 s aim, 49.1 s in all when
  s8's command files ran one after another beside another job's eight threads (b15).
  Commit ``1b4adb5`` runs ``mains_low`` and ``mains_high`` with the core clock at 69.44 ns,
  and the bench then took 31.4 s on an idle machine (b15).

.. table:: Release 1.1 at 1073c39 and at 1b4adb5

   ===================================  ==============================  ==============================
   Figure                               ``1073c39``                     ``1b4adb5``
   ===================================  ==============================  ==============================
   Sign-off of the ECO layout           ``SIGNOFF OPEN``, 30 passed     ``SIGNOFF OPEN``, 30 passed
                                        (s8)                            (s9)
   Setup, hold                          +0.055, +0.125 ns (s8)          +0.055, +0.125 ns (s9)
   Hand-off read-back                   49 of 50 (h8)                   50 of 50 (h10)
   Exit status of ``make signoff``      2 (s8)                          0 (s9)
   Patched bench, runs in sequence      49.1 s, beside a load (b15)     31.4 s, idle (b15)
   Release run                          ``SIGNOFF FAIL`` on mutants     ``SIGNOFF FAIL`` on mutants
                                        alone (v7)                      alone (v8)
   ===================================  ==============================  ==============================

The records of these runs are in ``eco1.rst``.

Release 1.0 at commit f9a1306 (s7, h7, v5)
------------------------------------------

Release 1.0 is the layout of commit ``f9a1306``. ``make signoff`` in a fresh clone of it
(run s7) built the layout, ran the sign-off, the project's checks and the hand-off (h7),
and ``signoff run signoff/touladi.toml --release`` ran once on that layout (run v5). The
records are in ``signoff.rst`` and ``handoff.rst``, and the routed picture of this layout
is ``routed.png`` (s7).

The sign-off of s7 ended ``SIGNOFF OPEN``. Every check of the sign-off command passed
except the mutant score over all modules, 23 of 30 caught against a bar of 26, which
stands in ``signoff/pending`` with the reason for each of the seven survivors. Timing was
clean in all three modes at the slow, typical and fast corners, and DRC (density windows
included), LVS, crossings, routing, the grid, IR drop, power, equivalence, the RTL
comparison, the record and the gate-level runs passed. The release run v5, which allows
nothing open, ended ``SIGNOFF FAIL`` on that score alone. The project's own checks passed
on the same layout, and the read-back of the hand-off views passed 50 of 50 comparisons,
the chip timing model with the sign-off's derates among them (h7). The integration notes
say how to use the views and list the limitations with their figures from this run. Until
the work on ECO 1 began (``d28ce45``), the commits after ``f9a1306`` held only the records
of these runs and changes to the documents. In control logic 19 of 20 mutants were caught,
and 96 had no test within the specified limits (``bench.rst``).

One more item was open. With the workload carrier on all three axes the comb cancellers
leave more than a tenth of the in-channel hum. The host procedure of the interface
specification (COMB_CFG 0x00B5 from 0.5 s) halves the carrier share that the template
learns, but the sign-sign fine loop does not hold the step closely enough while a carrier
is received. ``make carrier-runs`` read 0.105 to 0.224 per axis from 1 s (run b13), and
the model 0.10 to 0.31 rms over 200 ms windows (t7), against 0.1. The step tracking held
and the data decoded without error, which the sign-off's bench checks in ``carrier_low``
without its hum limit. The miss is listed in ``signoff/pending`` under a key of the
project's own, and the comb specification gives its cause and the loop that would answer
it. ECO 1 replaced that fine loop for release 1.1.

Of the second review of the span rule, R1 (an extra crossing on a flat-topped wave splits
a period) and R2 were fixed in the specification, the model and the RTL, with comb unit
cases that fail on the old rules (``tracker.rst``, t5 and t8). The reviews of the new
crossing rule and of its check on doubled spans found X1, which was fixed, and D1 to D4,
which remain known limits with R3 to R5 (``doc/design_review.rst``).

The testbench took 26 s in all on an idle machine (b11), 29 s in s6 and 32 s in s7 beside
a CI run, against the 40 s aim. Under more load it took up to 45 s (v4).

.. table:: Targets against measured results, run s7 (commit ``f9a1306``)

   ==========================================  =====================  ==============================  ===
   Target                                      Limit                  Measured                        Run
   ==========================================  =====================  ==============================  ===
   Engine busy span per output set             at most 4,500 cycles   134 cycles                      s7
   Die area (goal)                             at most 7,728,400 um2  7,728,400 um2 (2,780 um side)   s7
   Setup and hold, three modes, three corners  WNS >= 0, 5% OCV       57 of 57 pass; 1.020, 0.117 ns  s7
   Six scan chains, lengths within 5%          5%                     2.8% (2,051 to 2,111)           s7
   Group edges 3 ns apart, at every flop       3 ns                   3.16 ns (fast), 4.92 ns (slow)  s7
   Skew within a group                         0.6 ns                 0.20 ns                         s7
   Static IR drop, functional                  1.6% at the workload   0.102% (1.22 mV)                s7
   Static IR drop, shift, 1.25 x power         24 mV per rail         11.6 mV VDD, 10.9 mV VSS        s7
   Hold buffers                                under 8% of cell area  1.99%                           s7
   Utilization of the free area                52% at the start       57.3% routed (at most 60%)      s7
   Scan shift through every chain              every chain            24 of 24 passes                 s7
   No control output unknown after reset       none                   0 of 11                         s7
   Mutants caught, all modules / control       85% / 70%              77% / 95%                       s7
   Line and branch coverage                    90%                    97.6% lines, 96.9% branches     s7
   Hum left with the workload carrier          0.1                    0.105 to 0.224 (open)           b13
   Testbench, all runs together                40 s aim               32 s beside a CI run            s7
   Kit DRC deck, density windows included      no violation           0                               s7
   Chip timing model with derates              0.05 ns optimism       0.028 ns at most                s7
   Standard cells                              about 31,000 planned   62,708 synthesized              s7
   ==========================================  =====================  ==============================  ===

Cell counts
-----------

The first synthesis of the full design gave 51,346 cells (run p2, logic cells only). The
sign-off's ``synth_cells`` counts every cell of the synthesis netlist, pads and SRAMs
included: 58,547 in r7 for the frozen RTL, 59,878 in s1 and s2 after the tracker changes,
59,580 in s4 with the pairing rule, and 62,708 in s6 and s7 with the crossing rule and the
check on doubled spans. The count is well above the planned 31,000 because the comb
cancellers, the MRC combiner and the Gardner loop came out two to three times their
estimates. The engine uses three slices, the fewest accepted, and nothing was added or cut
to reach a count (``first_synthesis.rst``). Release 1.1 counts 61,175 cells (s9) and release
1.2 counts 61,981 (s11).
