Sign-off runs
=============

The sign-off command (``signoff``) was first run on the routed layout r1
(commit ``99b599b``). The run was stopped after 31 minutes, while the deck's
extra rules were still running one core each, so DRC, LVS, IR drop,
gate-level simulation and mutants gave no verdict in it.

.. table:: Sign-off on r1

   ==============  ===========  =====================================================================
   Check           Verdict      Detail
   ==============  ===========  =====================================================================
   lock, design    pass
   size            pass
   structure       pass
   equiv           pass         scan_en and test_mode held at 0, scan outputs not compared
   antenna         pass
   placement       pass
   parasitics      pass
   grid, macros    pass
   corners         pass
   power           pass
   bench           pass         14 of 14 items, 60 s of simulation
   coverage        pass         lines and branches over 90%
   constrained     pass
   exceptions      pass
   crossings       fail         691 crossings in ``func`` had no entry
   electrical      fail         10 pF board load over the output pads' Liberty limits
   slack           fail         func setup -0.404 ns, shift setup -0.826 ns at the slow corner
   clocks          fail         port skew in ``shift`` of 9.1 ns, from the stagger
   sdc             fail         port delays counted from the mean clock arrival, not the pad's edge
   routing         fail         two pins on each port, a supply short at the notch, ports on TopMetal2
   ==============  ===========  =====================================================================

The run showed that at pads the port budgets count from the clock's edge at
the pad. The constraints had counted them from the mean clock arrival over
all registers, which in ``shift`` lies near group 1, and that choice had also
moved the scan tails onto their own groups. With pin timing the tails return to
group 0 as planned, the heads of groups 1 and 2 get fixed names for the offset
list, and the crossings, the pads' board load and one Metal5 pin per port were
added to the configuration and the flow (commits ``eb3e5da`` and ``2b0aeea``).

A partial run on the next layout (r2) then showed hold misses on the scan
inputs in ``shift`` (-4.30 ns into ``scan_head_4``) and ``capture`` (-2.74 ns
into a group 0 head). With pin timing the data of a scan input sees the delay
copy but not the 2.7 ns of clock tree below the group mux, and the 5% derates
act on both 20 ns delay lines.

Sign-off on r3
--------------

Layout r3 (commit ``2b0aeea``) was the first with pin timing and one Metal5 pin
per port. Its run was stopped once DRC, LVS and the RTL comparison had
reported, while the mutants were still running.

.. table:: Sign-off on r3

   ==============  ===========  =====================================================================
   Check           Verdict      Detail
   ==============  ===========  =====================================================================
   slack           pass         57 of 57 items: setup, hold, recovery and removal in every mode and corner
   sdc             pass         31 of 31 items, port delays against the pad's clock edge
   crossings       pass         15 of 15 items
   routing         pass         no router marker, open, short or wire above Metal5
   ir              pass         static drop within 1.6% on VDD and VSS, fed at the core supply pads
   gatesim         pass         every run on both netlists from four start states
   bench           pass
   coverage        pass
   power, macros   pass
   electrical      fail         one driver at 303.2 fF against 300 fF (``_3099_/Y``)
   clocks          fail         port skew in shift: group 0's tails and heads 9 ns from the mean arrival
   drc             fail         own Activ and poly fill too close to cells (AFil.c, AFil.d, GFil.d, GFil.e)
   drc, density    fail         Metal2 to Metal5 below 25% in 5 to 8 windows of 800 um
   lvs             fail         supply shorts and device layers over cells, from the same fill
   rtl             fail         the MRC's joined SRAM enable registers differ from a random start
   ==============  ===========  =====================================================================

Each miss had a cause that the flow or the configuration could mend: every
chain now starts on a head flop of fixed name and all heads and tails are
offset registers (commit ``585de5f``), the fill's keep-out now includes the
standard fill cells, and the MRC's enables are listed as joined registers
(commit ``30b4e6b``). The metal density of the 800 um windows is not yet
mended.

Sign-off on r4
--------------

Layout r4 (commit ``30b4e6b``) adds head flops on every chain, the offset
list for all port registers, the fill's keep-out around the standard fill
cells and the MRC's joined registers.

.. table:: Sign-off on r4

   ==============  ===========  =====================================================================
   Check           Verdict      Detail
   ==============  ===========  =====================================================================
   slack           pass         57 of 57 items in ``func``, ``shift`` and ``capture`` at three corners
   clocks          pass         15 of 15 items, with heads and tails as offset registers
   sdc             pass         31 of 31 items
   constrained     pass
   exceptions      pass         the ``shift`` false paths rest on the scan shift simulation
   electrical      pass         28 of 28 items
   crossings       pass         15 of 15 items
   routing         pass         5 of 5 items
   antenna         pass
   placement       pass
   grid            pass
   ir              pass         static drop within 1.6% on VDD and VSS, fed at the pads
   power           pass
   lvs             pass         26 of 26 items
   rtl             pass         7 of 7 items
   equiv           pass
   gatesim         pass         18 of 18 items
   bench           pass         14 of 14 items
   coverage        pass         3 of 3 items
   drc             fail         Metal2 to Metal5 under 25% in 5 to 8 windows of 800 um (M2Fil.h to M5Fil.h)
   ==============  ===========  =====================================================================

The run ended ``SIGNOFF FAIL``: DRC as above, the mutant score over all
modules (17 of 30, open on its listed row), and the ``record`` check, which had
no ``runs/signoff.csv`` to compare with. That file was then written from r4
with ``--record`` (setup slack 0.697 ns, hold slack 0.068 ns, 58,547
synthesized cells counting buffers and ties, power 5.39 mW on the workload).
The DRC density misses are listed in ``signoff/pending``. The project's own checks
all pass on r4: 24 of 24 chain passes, no control output unknown after reset,
stagger gaps of at least 3.09 ns with skew of at most 0.12 ns, hold buffers at
0.94% of cell area, shift IR drop of 10.2 mV (VDD) and 9.9 mV (VSS), and 54.9%
utilization of the free area.

Apart from those windows the deck found nothing; the 795 Pad.fR markers where
each bond pad meets its I/O cell are noted and not counted by the command.

Sign-off on r5
--------------

Layout r5 (commit ``e3ecc12``) is r4 built again from scratch. Synthesis and
every layout stage gave the same netlist and DEF, byte for byte. Only the GDS
differs: a fill of our own now goes into the room the kit's metal fill leaves
on Metal2 to Metal5 (see the floorplan section of the specification). A
DRC-only run on r4's layout with that fill had already passed every density
rule before r5 was built.

.. table:: Sign-off on r4 and r5

   ==============  ==========================  ==========================
   Check           r4                          r5
   ==============  ==========================  ==========================
   slack           57 of 57                    57 of 57
   drc             M2Fil.h to M5Fil.h fail     no violation
   lvs             pass                        pass
   ir              0.10%                       0.10% (1.21 mV on VDD)
   power           5.39 mW                     5.39 mW
   mutants, all    17 of 30 (open)             17 of 30 (open)
   record          no csv yet                  6 figures missing from csv
   ==============  ==========================  ==========================

r5 ended ``SIGNOFF FAIL`` on two items of bookkeeping and one open row. The
``drc`` check failed only because the pending row for the density windows
still stood while nothing failed under it; the row was removed after the run.
The ``record`` check found six figures that the r4 record did not hold
(``power_mw``, ``timed_endpoints``, ``exceptions`` and others), and the mutant
score over all modules stayed open on its listed row. Every other check passed,
with setup slack of 0.697 ns and hold slack of 0.068 ns.

The worst paths of r5, from the sign-off's timing reports:

.. table:: Worst paths of r5

   =======  ===============  =====  ==========================  ==============================  ========
   Mode     Corner           Check  Startpoint                  Endpoint                        Slack
   =======  ===============  =====  ==========================  ==============================  ========
   func     slow_1p08V_125C  setup  ``u_comb_x.pipe[4]``        ``u_comb_x.product[25]``        0.697 ns
   func     typ_1p20V_25C    setup  ``spi_cs_n`` (recovery)     ``u_spi.miso_shift[8]``         2.524 ns
   shift    slow_1p08V_125C  setup  ``rst_n``                   ``scan_tail_3``                 2.261 ns
   capture  slow_1p08V_125C  setup  ``rst_n``                   ``u_comb_y.previous_data[15]``  2.100 ns
   func     fast_1p32V_m40C  hold   ``u_engine.channel_x[11]``  ``u_comb_x.sample[12]``         0.068 ns
   func     slow_1p08V_125C  hold   ``adc_data[13]``            ``u_adc.data_in[13]``           0.225 ns
   capture  slow_1p08V_125C  hold   ``scan_in[1]``              ``scan_head_1``                 0.146 ns
   =======  ===============  =====  ==========================  ==============================  ========

The setup path is the comb canceller's fraction times slope product, which runs
from the pipeline state through the Booth rows to the product register. The
hold path joins two group 0 registers beside each other.

The kit's antenna deck counts a gate as protected when any diode joins its net
through a higher metal. A stricter copy, in which only a diode already joined
when each layer is drawn counts, was run by hand once on the GDS of r4, whose
wiring r5 shares. It took 30 minutes and gave no marker on any layer. It is not
one of the project's checks, since it has no failing case yet.

The project's own checks (``make checks``) on r5 all passed, with the same
figures as on r4::

    scan-shift: PASS, 24 of 24 chain passes, chains of 2037 to 2097 flops at 25 ns
    reset-x: PASS, 0 of 11 control outputs unknown in the 3 us after a 1.3 us reset
    utilization: PASS, 1313065 um2 of cells, 54.9% of the free area against the 52% start
    hold-buffers: PASS, 919 cells named hold*, 12345 um2 of 1313065 um2, 0.94% (limit 8%)
    stagger: PASS, fast corner, gaps 3.54, 3.09 and 16.54 ns, skews 0.06, 0.08 and 0.04 ns
    shift-ir: PASS, VDD 10.20 mV, VSS 9.89 mV at 1.25 times the shift power

Sign-off on r6 and r7
---------------------

Runs r6 and r7 judged the layout of r5 again, each with ``--record``, after the
testbench had been extended (runs m3 to m7 in ``bench.rst``) and the stale density
row removed. r6 ran the bench of m5 (commit ``57647bf``), r7 the bench of m7
(commit ``209ccf0``). Both ended ``SIGNOFF OPEN``::

    PASS  drc          3 of 3 items passed, 1437 s
    OPEN  mutants      3 of 4 items passed, 1599 s
    PASS  lvs          26 of 26 items passed, 1762 s
    SIGNOFF OPEN touladi (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Sign-off figures of r6 and r7

   ==========================  ==============  ==============
   Figure                      r6              r7
   ==========================  ==============  ==============
   Mutants, all modules        24 of 30        25 of 30
   Mutants, control            17 of 20        19 of 20
   Lines, branches             97.7%, 97.2%    97.7%, 97.2%
   Simulated run time          not read        42.3 s
   Setup, hold slack           0.697, 0.068    0.697, 0.068
   Power on the workload       5.39 mW         5.39 mW
   ==========================  ==============  ==============

The mutant score over all modules is the one open item, at 83.3% against 85%.
The five survivors and the reasons why no test at the pins sees them are in
``bench.rst`` and in ``signoff/pending``. The simulated run time of r7 is the
simulator's time under the load of the full sign-off run. The same bench gave
35.9 s in m7.


Sign-off on r10 and r11
-----------------------

r10 judged the layout of commit ``78be06a`` (the tracker change, ``COMB_CFG`` at
0x00B3) and was stopped after its layout checks, once the testbench had shown the
mains faults described in ``tracker.rst``. Everything it reached passed except the
bench: lock, design, size, structure, equiv, crossings, placement, parasitics,
electrical, corners, slack (57 of 57), antenna, grid, exceptions, clocks,
constrained and sdc.

r11 judged the layout of commit ``1215ad8`` (one-polarity spans) to the end, while
later commits changed the RTL under its ``rtl`` and ``equiv`` checks; both passed.
It ended ``SIGNOFF FAIL``::

    FAIL  bench        14 of 15 items passed, 145 s
    FAIL  electrical   25 of 28 items passed, 545 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_mrc.new_sample[2][17]$_DFFE_PN0P_/Q 305.6 fF (at most 300)
    FAIL  gatesim      18 of 20 items passed, 1117 s
    FAIL  record       11 of 16 items passed, 0 s

The bench and gate-level failures are the 49.0 Hz run, which still read the hum at
84 ms (``bench.rst``). The record held the figures of r7's layout (cell area, power,
setup slack and excepted endpoints moved by more than 2%). The capacitance miss is a
register output in the MRC combiner with a long net: the ECO stage repaired
capacitance on the nominal wires, which the sign-off scales by 1.12 at the slow corner.
The ECO now holds capacitance and slew 15% inside their limits. Every other check
passed: slack 57 of 57 with 0.974 ns of setup slack, drc, lvs, ir (0.096%, 1.15 mV),
power (5.62 mW on the workload), routing, grid, rtl, equiv and crossings. The
project's checks (``make checks``) passed on r11 too::

    scan-shift: PASS, 24 of 24 chain passes, chains of 2051 to 2110 flops at 25 ns
    reset-x: PASS, 0 of 11 control outputs unknown in the 3 us after a 1.3 us reset
    utilization: PASS, 1340678 um2 of cells, 56.0% of the free area against the 52% start (at most 60%)
    chain-order: PASS, 6 chains of 2110 2110 2107 2108 2051 2051 flops, spread 2.8% (limit 5%)
    hold-buffers: PASS, 1714 cells named hold*, 18911 um2 of 1340678 um2, 1.41% (limit 8%)
    stagger: PASS, slow corner, gaps 8.26, 7.73 and 4.71 ns (at least 3.0), skews 0.14, 0.12 and 0.17 ns
    stagger: PASS, fast corner, gaps 3.55, 3.29 and 16.15 ns (at least 3.0), skews 0.07, 0.09 and 0.12 ns
    shift-ir: PASS, VDD 11.19 mV, VSS 10.82 mV at 1.25 times the shift power (limit 24 mV a rail)

Sign-off on r12
---------------

r12 judged the layout of commit ``3e5aff0`` (ECO with the load margin) with ``--record``,
and wrote ``runs/signoff.csv``. Every layout, timing and electrical check passed: slack 57
of 57 (setup 0.763 ns in ``func`` at the slow corner, hold 0.114 ns at the fast corner),
electrical 28 of 28, drc, lvs, ir (0.085%, 1.02 mV), power (5.32 mW on the workload),
routing, grid, crossings, equiv and rtl. The bench, coverage, mutant and gate-level checks
failed on the 49.0 Hz run, which its bench still read at 84 ms.

make signoff (s1)
-----------------

Run s1 is ``make signoff`` in a fresh clone of the repository. The clone of ``aa66eaf``
built the layout from nothing (synthesis to GDS), and the project's checks passed on it,
but the sign-off stopped at reading ``signoff/pending``, whose row for the carrier hum
had a key that the sign-off takes for one of its checks (``SIGNOFF ERROR``). After that
row got a key of the project's own (commit ``1c05430``), ``make signoff`` in the same clone
found every layout stage's inputs unchanged, ran the sign-off, the project's checks and
the hand-off. The layout is the one of r12, figure for figure::

    OPEN  mutants      3 of 4 items passed, 1905 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    PASS  lvs          26 of 26 items passed, 3013 s
    PASS  drc          3 of 3 items passed, 3278 s
    SIGNOFF OPEN touladi (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

Every other check passed, the record among them (within 2% of ``runs/signoff.csv``), with
15 of 15 bench runs, gatesim 20 of 20 and coverage 3 of 3. The project's checks on the
same layout::

    scan-shift: PASS, 24 of 24 chain passes, chains of 2051 to 2110 flops at 25 ns
    reset-x: PASS, 0 of 11 control outputs unknown in the 3 us after a 1.3 us reset from an all-unknown start
    utilization: PASS, 1345421 um2 of cells, 56.2% of the free area against the 52% start (at most 60%)
    chain-order: PASS, 6 chains of 2110 2110 2107 2108 2051 2051 flops, spread 2.8% (limit 5%)
    hold-buffers: PASS, 2156 cells named hold*, 22633 um2 of 1345421 um2, 1.68% (limit 8%)
    stagger: PASS, slow corner, gaps 8.25, 7.59 and 4.79 ns (at least 3.0), skews 0.22, 0.13 and 0.17 ns
    stagger: PASS, fast corner, gaps 3.51, 3.25 and 16.20 ns (at least 3.0), skews 0.13, 0.08 and 0.10 ns
    shift-ir: PASS, VDD 10.50 mV, VSS 9.89 mV at 1.25 times the shift power (limit 24 mV a rail)

The carrier hum (``make carrier-runs``) is not one of the sign-off's checks and stays
open on its row of the project's own.

Release run
-----------

``signoff run signoff/touladi.toml --release`` ran once on the layout of r12 and s1 (from
the main working copy at ``1c05430``). It ended ``SIGNOFF FAIL touladi (not signed off): 29
passed; failed: mutants``: a release allows no open item, and the mutant score over all
modules is 23 of 30 against 26. The kit's extra DRC rules were left out, as a release
does above 10,000 cells. Every other check passed.

Sign-off on r13
---------------

r13 judged the layout of commit ``4be2d19`` (the ECO stage removing three cells without
loads) from the main working copy, with the bench of m10 until the merge of the changed
mains runs, which landed while its mutant check ran. Every layout, timing and
electrical check passed with the figures of r12 (setup 0.763 ns, hold 0.114 ns, cell
area 1,345,430 um2, 5.32 mW), and the record passed against ``runs/signoff.csv``::

    PASS  bench        15 of 15 items passed, 183 s
            note: the runs took 81 s in all; over 40 s makes gatesim and mutants slow
    PASS  gatesim      20 of 20 items passed, 2589 s
    PASS  lvs          26 of 26 items passed, 3451 s
    SIGNOFF OPEN touladi (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

Its mutant verdicts are not counted, since the bench changed under the check; m11
(``bench.rst``) has the verdicts of the changed bench.

make signoff (s2)
-----------------

Run s2 is ``make signoff`` in a fresh clone of commit ``ef633cd``, with an empty build
folder: synthesis to GDS, the sign-off, the project's checks and the hand-off (h4,
``handoff.rst``). The layout is the one of r13, with the ECO stage's three unloaded cells
removed, and the bench has the changed mains runs of m11. It ended::

    PASS  bench        15 of 15 items passed, 186 s
            note: the runs took 65 s in all; over 40 s makes gatesim and mutants slow
    PASS  gatesim      20 of 20 items passed, 819 s
    OPEN  mutants      3 of 4 items passed, 1347 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    PASS  lvs          26 of 26 items passed, 2232 s
    PASS  drc          3 of 3 items passed, 2320 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN touladi (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

Setup slack 0.763 ns, hold 0.114 ns, 5.32 mW on the workload, IR drop 0.085% (1.02 mV),
59,878 synthesized cells, coverage 97.5% of lines and 96.8% of branches, and 18 of 20
mutants in control logic (103 now caught, 96 and 109 survive). The seven survivors over
all modules are those of m10, each with its reason in ``signoff/pending``. The project's
checks on the same layout::

    scan-shift: PASS, 24 of 24 chain passes, chains of 2051 to 2110 flops at 25 ns, delay cells at 0.25 and 0.6 ns
    reset-x: PASS, 0 of 11 control outputs unknown in the 3 us after a 1.3 us reset from an all-unknown start, on the netlist
    utilization: PASS, 1345403 um2 of cells, 56.2% of the free area against the 52% start (at most 60%)
    chain-order: PASS, 6 chains of 2110 2110 2107 2108 2051 2051 flops, spread 2.8% (limit 5%)
    hold-buffers: PASS, 2156 cells named hold*, 22633 um2 of 1345403 um2, 1.68% (limit 8%)
    stagger: PASS, slow corner, gaps 8.25, 7.59 and 4.79 ns (at least 3.0), skews 0.22, 0.13 and 0.17 ns (at most 0.6)
    stagger: PASS, fast corner, gaps 3.51, 3.25 and 16.20 ns (at least 3.0), skews 0.13, 0.08 and 0.10 ns (at most 0.6)
    shift-ir: PASS, VDD 10.50 mV, VSS 9.89 mV at 1.25 times the shift power (limit 24 mV a rail)

Release run on s2
-----------------

``signoff run signoff/touladi.toml --release`` ran once more, on the layout of s2 in its
clone (commit ``ef633cd``), since the released layout is now that of s2 with the hand-off
fault fixed. It ended as the release run on s1::

    FAIL  mutants      3 of 4 items passed, 3439 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL touladi (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

A release allows no open item, so the mutant score over all modules fails it. The kit's
extra DRC rules were left out, as a release does above 10,000 cells. Every other check
passed, gatesim 20 of 20 and the record among them.


make signoff again (s3)
-----------------------

Run s3 is ``make signoff`` on commit ``e8067cf`` in the main checkout with an empty build
folder, on a machine whose build caches were empty. It repeated s2 exactly: ``SIGNOFF
OPEN`` with 29 passed and only the mutant score open (23 of 30), setup 0.76297 ns and
hold 0.1142 ns, 59,878 synthesized cells, 5.32 mW, and every project check with the
figures of s2. Its hand-off read-back gave 44 passed, 0 failed and 3 not judged, as h4.
The whole run took 34 minutes.

New pairing rule (r14)
----------------------

Run r14 is ``make signoff`` on the RTL of ``6473475`` (the comb canceller's new pairing
rule, ``tracker.rst`` t5), again in the main checkout. Synthesis gave 59,580 cells (298
fewer), and the layout closed timing in every mode and corner, but the sign-off failed
the capacitance limit on one net and the record::

    FAIL  electrical   25 of 28 items passed, 120 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_regs.comb_settings[7]$_DFFE_PN1P_/Q 316.9 fF (at most 300)
    FAIL  record       14 of 16 items passed, 0 s
            fail excepted_endpoints: 63315, recorded as 63333 (within 0.02)
            fail power_mw: 5.5186, recorded as 5.3241 (within 0.106)
    SIGNOFF FAIL touladi (not signed off): 27 passed; failed: electrical, record; open: mutants; not applicable: frozen, rebuilt, levels, faults

The net is the output of COMB_CFG bit 7 in the register file, a scan flop of the
smallest drive. It feeds an inverter and a flop beside it, a buffer 0.3 mm away and the
Y canceller's copy of the setting about 1.2 mm away, with no buffer on the long branch.
The ECO stage repairs capacitance on wires estimated from global routing with the
layers' nominal capacitance, with a margin of 15%. At 316.9 fF the routed nominal
capacitance is 283 fF (316.9 / 1.12), while the repair had left at most 255 fF (300 /
1.15) in its estimate, so the estimate fell at least 11% short. The margin now covers
the 12% of the slow corner and that shortfall, 25% for capacitance and slew
(``6a12934``). The record fails because the design changed: power rose 3.7% and the
excepted endpoints moved by 18, so the next full run is recorded with ``--record``.
Setup was 0.676 ns and hold 0.113 ns. The project's checks passed on r14 (stagger 3.33
ns at the fast corner, shift IR 10.57 and 9.95 mV, hold buffers 1.67%, utilization
56.3%); its hand-off was stopped.

Margin for long nets (r15) and the record
-----------------------------------------

Run r15 is ``make signoff`` on commit ``4206f13`` in the main checkout: the pairing rule of
r14, the ECO margin of 25%, and the bench with ``carrier_low`` in the sign-off's list
(b11). The ECO stage found 11 capacitance violations in its estimate (4 in r14) and
inserted 37 buffers in 33 nets, and the sign-off passed the capacitance limit::

    PASS  electrical   28 of 28 items passed, 102 s
    PASS  bench        16 of 16 items passed, 90 s
    PASS  gatesim      22 of 22 items passed, 371 s
    OPEN  mutants      3 of 4 items passed, 698 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    FAIL  record       14 of 16 items passed, 0 s
            fail excepted_endpoints: 63315, recorded as 63333 (within 0.02)
            fail power_mw: 5.5186, recorded as 5.3241 (within 0.106)
    SIGNOFF FAIL touladi (not signed off): 28 passed; failed: record; open: mutants; not applicable: frozen, rebuilt, levels, faults

Setup slack 0.676 ns, hold 0.113 ns, 5.52 mW, 59,580 synthesized cells and 1,346,600
um2 of cells. In control logic 19 of 20 mutants were caught: the drawn mutant 109 now
sits on the new clear of ``fall_good`` (its constant inverted, so a rising crossing
marks the falling period accepted) and ``mains_high`` catches it; 96 survives. The
seven survivors over all modules are those of m12. The project's checks passed with the
figures of r14, and the hand-off read-back gave 44 passed, 0 failed and 3 not judged.

The figures moved with the design (power by 3.7%, which r14 already gave before the ECO
margin changed, so it came with the new netlist; we did not trace it further), so ``signoff run signoff/touladi.toml
--record`` ran once on the same layout and wrote ``runs/signoff.csv``. It ended
``SIGNOFF OPEN`` with 28 passed and only the mutant score open, with the figures above.

make signoff (s4)
-----------------

Run s4 is ``make signoff`` in a fresh clone of commit ``e2a1ccd``, with an empty build
folder: synthesis to GDS, the sign-off, the project's checks and the hand-off (h5,
``handoff.rst``). It rebuilt the layout of r15 and ended::

    PASS  bench        16 of 16 items passed, 87 s
            note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
    PASS  electrical   28 of 28 items passed, 102 s
    PASS  gatesim      22 of 22 items passed, 444 s
    OPEN  mutants      3 of 4 items passed, 832 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 1227 s
    PASS  lvs          26 of 26 items passed, 1420 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN touladi (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

Setup slack 0.676 ns, hold 0.113 ns, 5.52 mW on the workload, IR drop 0.106% (1.27 mV),
59,580 synthesized cells, coverage 97.6% of lines and 96.9% of branches, and 19 of 20
mutants in control logic (96 survives). The seven survivors over all modules are those
of m12, each with its reason in ``signoff/pending``. The project's checks on the same
layout::

    scan-shift: PASS, 24 of 24 chain passes, chains of 2051 to 2110 flops at 25 ns, delay cells at 0.25 and 0.6 ns
    reset-x: PASS, 0 of 11 control outputs unknown in the 3 us after a 1.3 us reset from an all-unknown start, on the netlist
    utilization: PASS, 1346537 um2 of cells, 56.3% of the free area against the 52% start (at most 60%)
    chain-order: PASS, 6 chains of 2110 2110 2107 2108 2051 2051 flops, spread 2.8% (limit 5%)
    hold-buffers: PASS, 2152 cells named hold*, 22450 um2 of 1346537 um2, 1.67% (limit 8%)
    stagger: PASS, slow corner, gaps 8.27, 7.88 and 4.47 ns (at least 3.0), skews 0.22, 0.15 and 0.16 ns (at most 0.6)
    stagger: PASS, fast corner, gaps 3.53, 3.33 and 16.07 ns (at least 3.0), skews 0.11, 0.11 and 0.11 ns (at most 0.6)
    shift-ir: PASS, VDD 10.57 mV, VSS 9.95 mV at 1.25 times the shift power (limit 24 mV a rail)

Release run on s4
-----------------

``signoff run signoff/touladi.toml --release`` ran once on the layout of s4 in its clone
(commit ``e2a1ccd``). It ended as the release runs on s1 and s2::

    PASS  bench        16 of 16 items passed, 302 s
            note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
    PASS  gatesim      22 of 22 items passed, 1201 s
    FAIL  mutants      3 of 4 items passed, 1640 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL touladi (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

A release allows no open item, so the mutant score over all modules fails it. Every other
check passed. The kit's extra DRC rules were left out, as a release does above 10,000
cells. The run took 34 minutes, beside a run of the CI on a clean clone, and its bench
runs took 45 s in all.

make signoff on the new crossing rule (s5)
------------------------------------------

Run s5 is ``make signoff`` in a fresh clone of ``9002a0d`` (the crossing rule of t8 and the
derated chip model). The new netlist routed with setup slack 0.576 ns and hold 0.088 ns,
and one net broke the capacitance limit at the slow corner in every mode::

    FAIL  electrical   25 of 28 items passed, 73 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_history_x.history[516]$_DFF_PN0_/Q 309.6 fF (at most 300)
    FAIL  record       14 of 16 items passed, 0 s
    SIGNOFF FAIL touladi (not signed off): 27 passed; failed: electrical, record; open: mutants

The ECO repairs capacitance on wires that it estimates from global routing, with a margin
for the slow corner's 12% and for the estimate's shortfall. Here the shortfall was 15%
after the corner, more than the 25% margin covered, as on r14 with 15%. The margin is now
35% (``cef5214``). The record failed on the new netlist's figures (power +2%, excepted
endpoints). The project's checks and the hand-off passed on that layout.

make signoff (s6)
-----------------

Run s6 is ``make signoff`` in a fresh clone of ``64707cd``: the crossing rule, the check of
1/16 on doubled spans, the 35% ECO margin, the derated chip model and the carrier runs'
procedure. It ended::

    PASS  bench        16 of 16 items passed, 48 s
    PASS  electrical   28 of 28 items passed, 82 s
    PASS  slack        57 of 57 items passed, 85 s
    PASS  gatesim      22 of 22 items passed, 348 s
    OPEN  mutants      3 of 4 items passed, 600 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 849 s
    PASS  lvs          26 of 26 items passed, 911 s
    FAIL  record       13 of 16 items passed, 0 s
            fail excepted_endpoints: 63298, recorded as 63315 (within 0.02)
            fail setup_slack_ns: 1.0197, recorded as 0.67644 (within 0.174)
            fail synth_cells: 62708, recorded as 59580 (within 1.19e+03)
    SIGNOFF FAIL touladi (not signed off): 28 passed; failed: record; open: mutants

Setup slack 1.020 ns, hold 0.117 ns, 5.50 mW, IR drop 0.102% (1.22 mV), coverage 97.6% of
lines and 96.9% of branches, 19 of 20 mutants in control logic, and the seven survivors
over all modules are those of m12 (1, 6, 7, 16, 17, 23, 25), so the new rules brought no
new survivor. The synthesis netlist grew from 59,580 to 62,708 cells, of which about 360
came with the crossing rule (s5) and the rest with the check of 1/16, whose span step
synthesis rebuilt around the new compare. The record failed only because the figures
were recorded from r15, and ``runs/signoff.csv`` was then recorded from this layout. The
project's checks all passed (utilization 57.3%, hold buffers 1.99%, stagger 3.16 ns fast
and 4.92 ns slow, shift IR 11.58 and 10.90 mV), and the hand-off read back 50 of 50.

Release 1.0 (s7)
----------------

Run s7 is ``make signoff`` in a fresh clone of ``f9a1306``, with an empty build folder:
synthesis to GDS, the sign-off, the project's checks and the hand-off (h7,
``handoff.rst``). It rebuilt the layout of s6 with the same figures and ended::

    PASS  bench        16 of 16 items passed, 83 s
    PASS  electrical   28 of 28 items passed, 117 s
    PASS  slack        57 of 57 items passed, 125 s
    PASS  gatesim      22 of 22 items passed, 350 s
    OPEN  mutants      3 of 4 items passed, 748 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 1076 s
    PASS  lvs          26 of 26 items passed, 1155 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN touladi (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

Setup slack 1.020 ns, hold 0.117 ns, 5.50 mW on the workload, IR drop 0.102% (1.22 mV),
62,708 synthesized cells, coverage 97.6% of lines and 96.9% of branches, 19 of 20
mutants in control logic, and the bench runs took 32 s in all beside a CI run on
another clone. The seven survivors over all modules are those of m12. The project's
checks on the same layout::

    scan-shift: PASS, 24 of 24 chain passes, chains of 2051 to 2111 flops at 25 ns, delay cells at 0.25 and 0.6 ns
    reset-x: PASS, 0 of 11 control outputs unknown in the 3 us after a 1.3 us reset from an all-unknown start, on the netlist
    utilization: PASS, 1371209 um2 of cells, 57.3% of the free area against the 52% start (at most 60%)
    chain-order: PASS, 6 chains of 2110 2111 2108 2108 2051 2052 flops, spread 2.8% (limit 5%)
    hold-buffers: PASS, 2620 cells named hold*, 27276 um2 of 1371209 um2, 1.99% (limit 8%)
    stagger: PASS, slow corner, gaps 8.16, 7.54 and 4.92 ns (at least 3.0), skews 0.18, 0.20 and 0.18 ns (at most 0.6)
    stagger: PASS, fast corner, gaps 3.49, 3.16 and 16.27 ns (at least 3.0), skews 0.13, 0.15 and 0.08 ns (at most 0.6)
    shift-ir: PASS, VDD 11.58 mV, VSS 10.90 mV at 1.25 times the shift power (limit 24 mV a rail)

The run took 38 minutes beside the CI run. The routed picture in ``runs/routed.png`` is
from this layout.

Release run on s7 (v5)
----------------------

``signoff run signoff/touladi.toml --release`` ran once on the layout of s7 in its clone
(commit ``f9a1306``). It ended::

    PASS  bench        16 of 16 items passed, 126 s
    PASS  gatesim      22 of 22 items passed, 703 s
    PASS  drc          3 of 3 items passed, 1061 s
    PASS  lvs          26 of 26 items passed, 1104 s
    FAIL  mutants      3 of 4 items passed, 1111 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL touladi (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

A release allows no open item, so the mutant score over all modules fails it, and
every other check passed. The kit's extra DRC rules were left out, as a release does
above 10,000 cells. The run took 19 minutes, and its bench runs took 31 s in all.
