Spare cells and ECO 2
=====================

Release 1.2 is release 1.1's layout with a spare population added to its base layers, and
ECO 2 made on it in metal and via masks alone. The plan and the reasons for it are in the
specification (Floorplan, Spare cells; ECO 2 on the spare base), the register field in the
interface specification (COMB_CFG, MAINS_STEP, Programming). This record gives the runs:
e5 and e7 of the spare stage, e6 and e8 of ECO 2's stage, the model runs t15 and t16, the
bench and mutant runs b16 and m14, the fresh-clone ``make signoff`` runs s10 and s11, the
spare base's sign-off e9, the release run v9 and the hand-off h11.

First spare base and ECO 2 (e5, e6)
-----------------------------------

e5 ran the spare stage of commit ``c7f4280`` on release 1.1's final database: 1,290 spares
and 431 tie cells in 161 clusters. Its sign-off was stopped before LVS, IR drop and the
mutants had run. Every check that it ran passed, frozen
and DRC among them, with +0.033 ns of setup (the Y comb canceller's ``phase[27]``) and
+0.124 ns of hold. The project's checks passed on it.

e6 ran a first ECO 2 stage on e5. Equivalence with the resynthesized ECO copy, frozen (no
cell changed, 214 nets rerouted) and the slack check (57 of 57, setup +0.010 ns, hold
+0.124 ns) passed, and so did the project's checks. Its gates were mapped up to 196.8 um
from the instance that the patch names for them.

Setup margin of the spare base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 kept +0.055 ns in the functional mode at the slow corner (s9), on the path from
the Y comb canceller's ``settings[4]`` to ``step[15]``. The spare stage moves no cell and
reopens only the nets whose pins change, so the path keeps its cells and its wires, but the
spares' and ties' new wires beside it add coupling capacitance in the extraction. On e5,
``eco1_n6781`` on that path gained 0.8 fF, and the path's slack fell from 0.0552 to
0.0421 ns. On e6, ECO 2's rerouted nets added 1.4 fF on ``eco1_n6976`` and 0.6 fF on
``eco1_n6760``, and the path read +0.0101 ns. The loss is the reopened and new nets'
neighbourhood, not a change to the path; the specification's limit is a setup slack of at
least zero, which every run met.

Review (S1 to S3)
-----------------

A reviewer with no part in the work read the requirements, the spare plan, the ECO 2
interface change and the outputs of e5 and e6, and reported three faults
(``doc/design_review.rst``, Review of the spare cells and ECO 2):

- S1: 11 scan enable nets of e5 had 9 to 11 loads after the spare flops joined them. Fixed
  in the stage, which takes a scan enable net with room and stops on any over 8.
- S2: too few MUX2 spares within reach of the MAINS_STEP read path, so 17 of e6's 79 gates
  were mapped beyond 98.6 um. Fixed in the plan: 64 more MUX2 and 8 more buffers in the
  register file's clusters.
- S3: no timing in ECO 2's stage. Fixed: the stage reports timing, slew, capacitance and
  fanout on its own extraction.

Revised base and ECO 2 (e7, e8)
-------------------------------

e7 ran the revised spare stage (the plan of commit ``1d7d39d``): 161 clusters, 1,310 spares
(1.73% of the 75,836 logic cells) and 435 tie cells (424 tie-low, 11 tie-high), 1,745 cells
added. 27 spare flops joined the chains, which then held 2,045, 2,044, 2,042, 2,041, 1,988
and 2,008 flops (2.8% apart). 2,171 fill cells were taken out and 1,133 put back, 519 nets
had their pins changed and 57 of release 1.1's nets were reopened by the router, and the
antenna check found no violation. No scan enable net had more than 8 loads.

e8 ran ECO 2's stage on e7: 79 spares used (2 scan flops, 34 MUX2, 34 buffers, 6 inverters,
2 AND-OR, 1 NAND2), mapped at most 106.0 um from the instance that the patch names, two of
them beyond 98.6 um. On its own extraction the stage read +3.98 ns of setup through the
patch's gates at the slow corner and no slew, capacitance or fanout miss but the output
pads' Liberty limits under the 10 pF board load, which the sign-off configurations judge
against the pad's delay tables instead. The full
sign-offs of e7 and e8 were started but did not finish, because the machine was shut
down. s10 rebuilt both layouts from the committed files with the same figures (below).

Model: a 0.05 Hz mains jump with the procedure written again (t15, t16)
-----------------------------------------------------------------------

``model/eco2_experiment.py`` (in ``eco/eco2.patch``) runs a mains jump under the ECO 1 host
procedure with the three steps read as MAINS_AXIS makes them readable. t15 ran it with
``--duration 6.0``, a 0.05 Hz jump at 2 s and the procedure written again from 2.2 s, and
with the procedure left at 0x00D5; t16 ran the same four cases again on the committed
patch and gave the same figures. The results and what a host can and cannot do after a
change of the mains frequency are in the interface specification (Programming). In short:

- Written again, every step came within 2 LSB of the new one 0.51 to 0.61 s after the jump,
  and every 200 ms window was under a tenth from 1.63 s (49.5 to 49.55 Hz) and 0.98 s
  (60.5 to 60.45 Hz) after it.
- Left at 0x00D5, no window within the 6 s was under a tenth on every axis.

Bench and mutants on the ECO 2 copy (b16, m14)
----------------------------------------------

The sign-off's bench, coverage and mutant checks ran on the ECO 2 copy
(``signoff/touladi_eco2.toml``). The bench passed 16 of 16 runs, which took 31.4 s one
after another on an idle machine (the sign-off's own note, under its parallel load,
32.3 s). Coverage was 97.62% of lines and 97.02% of branches. Mutants over all modules
scored 24 of 30 (release 1.0's survivor 25, a fault in the Y mean, is caught now that
the bench reads the Y and Z steps through MAINS_AXIS; no new survivor), and 19 of 20 over
the control modules. The host unit bench passed. The comb unit bench fails its cases
acquire495 and carrier505, as on release 1.1.

Fresh-clone sign-off (s10, s11) and the release run (v9)
--------------------------------------------------------

s10 ran ``make signoff`` in a fresh clone of ``ccdf7bc``, which started the sign-off on
the four configurations side by side. The builds repeated e7 and e8: the spare stage's
figures and the ECO 2 stage's (79 spares, 154 tie pins freed, 170 nets changed, 93 of them
taken up for the change, farthest mapping 106.0 um) were those above. Each sign-off run of
this design holds about 10 GB, and the machine's 47 GB did not hold four of them: the
out-of-memory killer stopped the ECO 2 run after 6 minutes and the spare base's run after
25, with every check that either had finished passed. Commit ``2942971`` makes ``make
signoff`` run at most two configurations at once, the release's first, and s10 was stopped
there.

v9 is ``signoff run signoff/touladi_eco2.toml --release`` on s10's ECO 2 layout, begun
while s10 still ran. It ended ``SIGNOFF FAIL`` with 29 checks passed and two failed: the
mutant score over all modules (24 of 30, bar 26; 19 of 20 in control logic) and the
record, because ``runs/signoff.csv`` had no row for ``touladi_eco2``. Every other check
passed: the goals (no cell added, removed, moved or resized, 209 nets rerouted against at
most 340), frozen (ports, pins, pin order, outline, base layers, clock tree and the
contacts, TopVia1, TopMetal1, TopVia2 and TopMetal2 unchanged), equivalence with the ECO 2
copy's synthesis, the RTL comparison, timing in three modes at three corners (57 of 57,
setup +0.023 ns, hold +0.125 ns), electrical limits, clocks, DRC with the density windows
(0), LVS (26 of 26), IR drop (0.104% on VDD), power (5.59 mW), bench (16 of 16), coverage
(97.62% of lines, 97.02% of branches) and gate-level simulation (22 of 22). The worst
setup path is release 1.1's, from the Y comb canceller's ``settings[4]`` to ``step[15]``.

The record rows were then written with ``--record`` on the same layouts (``--only
bench,size,placement,routing,power,slack,constrained,exceptions``): e10 on the ECO 2
layout (setup +0.023 ns, hold +0.125 ns, 61,981 synthesized cells) and e11 on the spare
base, both by the sign-off command, and committed after s11.

s11 ran ``make signoff`` in a fresh clone of ``2942971``. Its four layouts are those of
s10: the final netlists and DEFs of release 1.0, ECO 1, the spare base and ECO 2 are
byte-identical to s10's (the GDS files differ in their bytes and were not compared by
shape), so v9, e10 and e11 judged the layouts that s11 built.

In s11 the sign-off ended ``SIGNOFF FAIL`` on the spare base and on ECO 2, with 29 checks
passed on each, the record failed (the rows were not yet committed) and the mutant score
open. Release 1.0 and release 1.1 ended ``SIGNOFF OPEN`` with 29 and 30 checks passed and
only the mutant score open, as in s9. The project's checks passed on the spare base and on
the ECO 2 layout. In s11 the utilization and hold-buffer checks still went by the cells'
names, so on the ECO 2 layout they counted all 1,745 spare and tie cells apart, the 79 that
ECO 2 uses among them (57.3%, spares 0.73% apart; hold buffers 1.91%). They now read the
used-spare list that an ECO stage writes (``USED_SPARES``, ECO 2's ``used_spares.txt`` in
``make eco2-checks``), count the spares on it with the logic, and fail on a listed name that
is no spare of the layout, on a list that is named but cannot be read, and on a spare in use
that the list leaves out. Run again on s11's ECO 2 layout with the list, both pass: the 79
used spares (1,110 um2, 0.05% of the free area) count with the logic, the utilization reads
57.4% (1,372,617 um2 of cells in a free area of 2,392,023 um2) with the 1,666 unused spare and
tie cells (16,237 um2) 0.68% apart, and the hold buffers 1.90% (26,140 of 1,372,617 um2).
Without the list they fail there, finding the same 79 spares in use by their connections. On
the spare base, which has no spare in use, the figures are unchanged (57.3%, 0.73% apart,
1.91%). The table gives these figures.

.. table:: Release 1.1, the spare base and ECO 2 (sign-off and project checks)

   ====================================  =================  =================  =================
   Figure                                Release 1.1 (s9)   Spare base (s11)   ECO 2 (s11, v9)
   ====================================  =================  =================  =================
   Spares placed / used                  none               1,310 / 0          1,310 / 79
   Tie cells                             none               435                435 (154 pins
                                                                               freed)
   Cells added / removed (sign-off)      11,377 / 8,881     1,745 / 0          0 / 0
                                         (ECO 1)
   Cells moved / resized                 0 / 0              0 / 0              0 / 0
   Nets rerouted (sign-off's count)      n/a                1,304              209
   Masks that may change                 all                base layers and    Metal1 to 5,
                                                            metal for the      Via1 to 4
                                                            spares' nets
   Setup, func slow (ns)                 +0.055             +0.033             +0.023
   Hold, worst (ns)                      +0.125             +0.125             +0.125
   DRC, density windows included         0                  0                  0
   LVS                                   26 of 26           26 of 26           26 of 26
   IR drop, functional                   0.101%             0.104%             0.104%
   Shift IR, VDD / VSS (mV)              11.84 / 11.19      11.88 / 11.24      11.88 / 11.24
   Utilization of the free area          57.3%              57.3%, spares      57.4%, unused
                                                            0.73% apart        spares 0.68%
                                                                               apart
   Hold buffers                          1.91%              1.91%              1.90%
   Chains                                1,985 to 2,044,    1,988 to 2,045,    1,988 to 2,045,
                                         2.9%               2.8%               2.8%
   Stagger gap, fast / slow (ns)         3.15 / 4.93        3.15 / 4.93        3.15 / 4.93
   Skew within a group (ns)              0.21               0.21               0.21
   Mutants, all modules                  23 of 30           23 of 30           24 of 30
   Synthesized cells                     61,175             61,175             61,981
   ====================================  =================  =================  =================

Nets rerouted on the spare base (s11)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare stage counts the nets whose pins it changed (519, 57 of them release 1.1's with a
wire); the sign-off's frozen check counts 1,304 nets rerouted. Its count takes every net,
special nets included, whose wiring on any layer differs between the start, release 1.1's
final DEF, and the final layout, a new net with wiring counting too. ``scripts/reroute_diff.py``
compares s11's ``build/eco1/final/touladi.def`` with ``build/spares/final/touladi.def`` in the
same way, net by net: each net's wire segments, vias and patch rectangles in NETS and
SPECIALNETS, with the pieces of one track joined as the sign-off joins them. It finds the
sign-off's 1,304 nets, the same names as the sign-off's own reading of its ``frozen`` files
gives, and on ECO 2 against the spare base its 209 (77 new, 93 with changed pins, 39
neighbours). The stage writes no list of changed nets (``build/spares/flow`` holds its counts
in ``figures.txt``, its log, the added cells and the chain followers), so its 519 were found
by the comparison: 462 new nets (435 tie nets and the 27 spare flops' outputs) and 57 nets of
release 1.1 with new pins (18 clock leaves, 21 scan enable nets and the 18 scan inputs of the
flops that now follow a spare flop, 17 of them also functional nets).

The other 785 are nets of release 1.1 whose pins did not change. None is a power net (the
special nets are identical), none is fill (neither DEF has fill shapes, and fill cells have no
nets) and none a tie net: 735 are logic nets, 27 clock nets (connections unchanged, so the
clock tree check still passes), 22 scan enable nets and one scan data net. The stage's script
took up the wires of the 57 alone; the detailed router reopened the 785. Its first pass found
2,418 violations between release 1.1's wires and the new cells and nets (1,289 Metal1
spacing, 327 Metal1 and 466 Metal2 shorts among them, ``1_spares.log``), and its repair
rerouted the existing nets involved. By their removed shapes, 464 had a Metal1 or Via1 shape
over a site that now holds a spare or tie cell (release 1.1 ran Metal1 over fill cells, which
have no pins), 306 a shape within 1 um of a new or reopened net's new wiring on its own or the
next layer, 14 a shape within 1 um of another of the 785, and one lay 1.26 um from a reopened
scan enable net's wiring. Their
changes reach Metal2 at most on 202 nets, Metal3 on 456, Metal4 on 121 and Metal5 on 6. The
comparison reads the DEFs alone: the GDS, with the fill that its recipe adds, was not compared,
and neither was any extraction of the 785 but the path below.

The worst setup path (``func``, slow corner, s11's sign-off reports) of release 1.1 and of
ECO 2 runs from the Y comb canceller's ``settings[4]`` to ``step[15]`` (+0.0552 and +0.0234
ns). On the spare base the worst is ``settings[4]`` to ``phase[27]`` (+0.0331 ns), and the
``step[15]`` path reads +0.0414 ns, its data arriving 0.0141 ns later (ECO 2: 0.0283 ns later,
0.0017 of it in the launch clock, and required 0.0036 ns earlier). ``scripts/path_caps.py``
reads that path's 43 nets in the sign-off's slow SPEF of each layout (``parasitics/`` of
``build/signoff/touladi_eco1``, ``touladi_spares`` and ``touladi_eco2``, all three present):
wire capacitance is the sum of a net's capacitances to ground, coupling the sum of its
capacitances to other nets, both with the files' ``*C_UNIT`` of 1.12 pF, in fF. One of the
path's nets, ``net16731``, is among the 785 (beside new wiring), so the spare stage did change
a wire on this path; ECO 2 rerouted none of them. The 32 nets not in the table changed by
less than 0.05 fF in both wire and coupling.

.. table:: Setup path ``settings[4]`` to ``step[15]``: slow-corner capacitance (fF), s11's sign-off SPEF

   =================  ===================  ===============  ===============  ===============
   Net                Driver               Release 1.1      Spare base       ECO 2
                                           wire / coupling  wire / coupling  wire / coupling
   =================  ===================  ===============  ===============  ===============
   ``eco1_n5873``     ``eco1_5724/Y``      15.598 / 2.304   15.519 / 2.604   15.536 / 2.550
   ``net16731``       ``rebuffer16731/Y``  11.709 / 6.674   10.131 / 6.014   10.011 / 6.356
   ``eco1_n6299``     ``eco1_6150/Y``      6.545 / 2.355    6.545 / 2.122    6.502 / 2.479
   ``net16808``       ``rebuffer16808/Y``  3.645 / 0.477    3.608 / 0.590    3.650 / 0.477
   ``net16807``       ``rebuffer16807/Y``  9.585 / 2.766    9.525 / 3.158    9.539 / 3.177
   ``eco1_n6723``     ``eco1_6574/Y``      3.583 / 3.526    3.583 / 3.526    3.690 / 3.250
   ``eco1_n6781``     ``eco1_6632/Y``      2.451 / 1.713    1.626 / 3.436    1.639 / 3.432
   ``eco1_n6846``     ``eco1_6697/X``      6.506 / 3.315    6.506 / 3.315    6.341 / 3.877
   ``eco1_n6894``     ``eco1_6745/X``      7.259 / 1.380    7.259 / 1.380    7.196 / 1.668
   ``eco1_n6923``     ``eco1_6774/X``      11.429 / 3.636   11.429 / 3.636   11.359 / 3.633
   ``eco1_n6976``     ``eco1_6827/Y``      8.442 / 0.232    8.464 / 0.232    8.368 / 1.275
   All 43 nets                             223.010 /        220.436 /        220.208 /
                                           86.731           88.365           90.536
   =================  ===================  ===============  ===============  ===============

The path's total falls by 0.94 fF on the spare base (``net16731`` rerouted shorter) and rises
by 1.00 fF on ECO 2, but the loss of slack follows two weak drivers' nets. ``eco1_n6781``
(driven by a ``nand3_1``) gains 0.90 fF on the spare base and 0.91 fF on ECO 2, and its stage
and the next read 0.0141 and 0.0143 ns slower; ``eco1_n6976`` (an ``o21ai_1``, into the
endpoint) gains 0.97 fF on ECO 2, 0.0110 ns more (stage delays of the s11 reports; the
shorter ``net16731`` gives back 0.003 ns). The s11 figures are not those of e5 and e6 above,
which were other layouts.

Release run with the record rows (v10) and hand-off (h11)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

v10 is ``signoff run signoff/touladi_eco2.toml --release`` at ``58eaa2a``, with the record
rows, on s10's ECO 2 layout (the layout of s11). It ended ``SIGNOFF FAIL`` on the mutant
score alone (24 of 30 over all modules, 19 of 20 in control logic), with 30 checks passed,
the record among them, and the same figures as v9.

h11 is the hand-off of s11's ECO 2 layout (``make handoff`` inside ``make signoff``). It
wrote every view and read them back with 50 of 50 comparisons passed. The SPEF leaves
1,355 drivers unannotated: the 44 port nets from pad to bond pad and 1,311 drivers of nets
that nothing loads, against 140 on release 1.1 (h10); no loaded core net is left
unannotated. Read from the ECO 2 DEF and the hand-off SPEF by the read-back's own rule (an
output with no net or on a net with no load, and no SPEF net), the 1,311 are the open
outputs of 1,206 unused spare gates, the 96 data outputs of the three idle previous-period
memories (as in h10), 8 spare tie cells whose every tied pin went to a spare that ECO 2 uses,
and one logic inverter, ``_2630_``, whose only load ECO 2 moved to a spare inverter. The
read-back's label for them, "unused macro outputs", now reads "unused spare outputs, idle
memories' outputs, ties and cells an ECO left unloaded" (the comparison alone run again on
h11's views: 50 of 50, only that text changed). ``make
signoff`` in s11 ended with status 2 after 2 h 55 min, because the two record checks
failed; every other step passed.
