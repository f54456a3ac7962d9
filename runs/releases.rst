Earlier releases
================

The README gives the status and targets of the newest release, release 1.2 (the layout of
ECO 2 on the spare base, runs s10, h11 and v9). The releases and release layouts before it
are kept here, newest first, each with its commit and runs. None was signed off.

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

Release 1.1's other known limitations stand in the README, except that MAINS_STEP showed
the step of X alone, which ECO 2 answers.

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
to reach a count (``first_synthesis.rst``).
