Earlier releases
================

The README gives the status and targets of the newest release, release 1.1 at commit
``1b4adb5`` (runs s9, h10 and v8). The releases and release layouts before it are kept
here, newest first, each with its commit and runs. Neither was signed off.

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
