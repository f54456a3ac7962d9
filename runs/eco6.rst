ECO 6 laid out anew
===================

ECO 6 mends the carrier and timing locks that still stayed up, or came back, after weaker
carriers stopped under ECO 5's stop flush: BPSK and FSK of 1,500 to 4,000 LSB at COMB_CFG
0x00B5, FSK under the 60 Hz strap, and FSK on the reset CARRIER_STEP at 1,500 to 1,950 LSB,
whose carrier lock fell up to 37 ms after the stop (comb canceller specification, Stop flush;
interface specification, Symbol words). This record keeps the model, bench, layout and
sign-off runs.

Causes
------

Each was traced in the reference model, which follows the RTL bit for bit in the comb unit
bench, by printing each axis's levels and replay averages at the end of its arm (runs t31 and
t32 below).

- The replay check (``8 differ < 3 agree``) failed through the whole arm. A weak carrier's
  replay is about one to three times the noise at the canceller's input, so ``|e - p|`` is
  mostly noise: the ratio of the two averages ended the arm at 0.44 to 0.78 against 0.375. At
  60 Hz the kept word lies at another fraction of the bins, and the replay of tones near 2.2
  and 4.2 kHz ended it at 0.46 to 0.65 with the output several times the input.
- The arm then ran out and unmuted the output with the replay in it, and took the replay's
  level as its slow level. Later arms, started when the output went stale, and flushes ended
  on that level as a new signal within milliseconds.
- At template gain 2^-5 the replay lasts about 32 periods, and the loops locked on it.
- FSK on mains harmonics at 1,500 to 1,950 LSB: the weak axes' error fell by less than half,
  so they never armed, and the combiner locked on their replay until the strongest axis's
  flush, 26 ms or more after the stop, reached them.

The mends
---------

- Each canceller follows its input level over about 512 sets as well, held during an arm and a
  flush. An input level under half of it arms the canceller, and while it lasts no arm or
  flush ends on a new signal.
- An arm that runs out on an axis without a mains lock while its input is still down clears
  the template in one lap, with the output muted, and the other axes do not join that lap.
- With a mains lock the arm lasts two and a half periods instead of one and a half.

Forms that were tried and left
------------------------------

.. table:: Trials on the way to ECO 6

   ===================================================  ====================================================
   Form                                                 What it gave
   ===================================================  ====================================================
   Clearing lap shared with the other axes, as a flush  a live carrier stepped to a third was muted 107 to
                                                        120 ms and relearned at gain 1 on the joined axes,
                                                        locks up 0.92 to 0.98 of the time after it
   Clearing lap whatever the input level                hum pull-in arms and clears: the comb unit cases
                                                        acquire495 to acquire605 fell from 46 to 55 dB of
                                                        rejection to 27 dB
   Input drop without keeping arms from ending          FSK on mains harmonics: the arm ended on the replay's
                                                        own level at every set and armed again, 36 to 119
                                                        arms in the model of a unit case
   A watch after an arm that runs out with a mains      under hum the later flushes at gain 1 left the
   lock, flushing at gain 1 on a replay                 input's noise in the template: 17 of 180 hum stops
                                                        brought the locks back, against 14 without
   Arm of two and a half periods on every axis (n8,     hum pull-in at COMB_CFG 0x0030 muted all three
   e29)                                                 outputs at the mains runs' snapshot, 107 ms after
                                                        reset: mains_low read a hum ratio of 1.0 (BENCH
                                                        FAIL), 0.026 with the shorter arm
   An arm on one axis arming the others                 not taken: under 50 Hz hum the FSK on harmonics
                                                        armed its first axis only 10 to 12 ms after the
                                                        stop, too late for a 20 ms fall
   ===================================================  ====================================================

Model (t31, t32)
----------------

t31 ran the first form (an arm of two and a half periods on every axis) and t32 the final
one, both ``python3 model/eco5_experiment.py`` with the ECO 5 rules (``eco5``), the ECO 6 rules
(``eco6``), each ECO 6 rule left out once and the comb cancellers bypassed. Every case has 300
LSB of Gaussian noise on each axis, the strongest axis at the level given and the other two at
0.1 to 0.9 of it, up to 60 degrees apart, drawn for each seed, and is watched 150 ms after the
carrier has gone. The group ``weak`` draws a level, a carrier offset of up to 30 Hz from the
reset CARRIER_STEP and an on-time for each seed, as the reported cases were.

.. table:: Stops with a lock back after 20 ms, no hum (t32, 20 draws each)

   ===============================================  =========  =========  =========  ============
   Case                                             ECO 5      ECO 6      Bypassed   ECO 6 last
                                                                                     fall
   ===============================================  =========  =========  =========  ============
   BPSK 3,000 to 4,500 LSB, 50 Hz, 0x00B5           0          0          0          11.1 ms
   BPSK 1,500 to 2,500 LSB, 50 Hz, 0x00B5           4          0          0          11.1 ms
   BPSK 1,500 to 4,000 LSB, 60 Hz, 0x00B5           8          0          0          11.6 ms
   BPSK 1,500 to 4,000 LSB, 50 Hz, 0x00B3           0          0          0          11.6 ms
   BPSK 1,500 to 4,000 LSB, 50 Hz, 0x00D5           0          0          0          11.6 ms
   FSK 1,500 to 2,500 LSB, 50 Hz, 0x00B5            6          0          0          16.9 ms
   FSK 1,500 to 2,500 LSB, 60 Hz, 0x00B5            19         0          0          17.4 ms
   FSK 1,500 to 2,500 LSB, 60 Hz, 0x00B3            2          0          0          17.4 ms
   FSK 1,500 to 2,500 LSB, 60 Hz, 0x00D5            2          0          0          17.4 ms
   FSK 1,500 to 1,950 LSB on the step, 60 ms        0          0          1          17.1 ms
   FSK 1,500 to 1,950 LSB on the step, 100 ms       2          0          0          14.1 ms
   Drawn stops, 800 to 12,000 LSB (200 draws)       13         0          2          18.3 ms
   ===============================================  =========  =========  =========  ============

Words with a lock bit from 20 ms on came to 5,690 under ECO 5 in the weak group and 1,380 in
the drawn stops, and to none under ECO 6. With a rule left out over the weak group, the clearing lap missing
brought the locks back in 41 stops of 220, the input level missing in 43, and the longer arm
and the unshared lap missing in none. The groups of t29 gave under ECO 6: none of 96 BPSK
stops, 40 FSK stops, 16 of the testbench's FSK, 48 fade-outs or 4 runs of noise alone brought
a lock back, and a live carrier stepped to 0.33 or 0.25 was muted 50 to 56 ms (ECO 5: 30 to
35 ms) with the locks up 0.98 to 0.99 of the time from 50 ms after the step (ECO 5: 0.99 to
1.0). Keyed carriers and bursts after a stop moved by a few milliseconds (comb canceller
specification, Known limits of the stop flush).

With the workload's hum from 2 s (its in-band harmonics on every axis at the axis scales),
four draws each at 50, 49.5 and 60 Hz and at 0x00B3, 0x00C5 and 0x00D5, ECO 5 brought the
locks back in 13 of 180 stops and ECO 6 in 5 (three at 9,483 LSB, two fade-outs at 49.5 Hz
that came back 130 to 147 ms after the stop, after their flush). With the shorter arm on
locked axes 14 did. FSK on the reset CARRIER_STEP under the same hum failed in all 12 stops
at 50 Hz and 0x00B3 under both (the locks fell 22 to 41 ms after the stop, design review Z1),
and at 60 Hz with 0x00C5 and 0x00D5 in 24 of 24 under ECO 5 and 3 of 24 under ECO 6 (Z2). With
hum from reset all 96 stops failed under both, as with the cancellers bypassed.

Benches (b34, b35)
------------------

b34 is the comb, mixer and combiner unit benches on the ECO 6 copy. All 39 comb cases match
the model set for set, and the mixer and combiner benches pass. The known misses of ECO 3
(acquire495, carrier505, procedure495) stay, and cancel50's rejection is 72.1 dB (ECO 5: 73.6).
The new cases weak045 and weak605 leave 1.01 and 1.00 of the noise after the stop (limit 1.2),
and on the ECO 5 RTL they left 1.44 and 1.40. The fade cases fade000, fade020 and tone505,
under hum at 0x00D5, mute once for 1,267 sets, the arm of a locked axis (ECO 5: 760).

b35 is the chip testbench's ``carrier_stop`` on the ECO 6 copy and, for cases 7 to 9, on the
ECO 5 copy, in the simulator at the slow bench clock:

.. table:: carrier_stop cases 7 to 9 (b35)

   =====================================================  ==========================  ====================
   Case                                                   ECO 5                       ECO 6
   =====================================================  ==========================  ====================
   7: BPSK 3,937 LSB on Y, 3,223 Hz, 0x00B5, 37 ms        back at 42.56 ms, 152 of    both fall 6.70 ms,
                                                          260 words with a lock bit   no word
   8: FSK 2,122 LSB, 3,214 Hz, 0x00B5, 49 ms              back at 39.43 ms, 222 of    12.01 and 10.52 ms,
                                                          261                         no word
   9: FSK 2,132 LSB on Z, 60 Hz, 3,171 Hz, reset value,   back at 43.47 ms, 109 of    10.51 and 9.53 ms,
   83 ms                                                  260                         no word
   =====================================================  ==========================  ====================

Cases 1 to 6 passed on the ECO 6 copy with both locks falling 9.25 to 13.04 ms after the stop
(case 4 in its fade), and the suite took 698 s in the simulator. mains_low and mains_high read
hum ratios of 0.026 and 0.057.

Layout (n8, n9)
---------------

n8 was ``make eco6-layout eco6-spares THREADS=8`` on the first form (c033e6f), 16 min; its
sign-off e29 was stopped after the bench check failed on mains_low, and CI c24 on the same
commit with it. n9 is the same on the final form (6664c9d), 18 min: synthesis gave 76,473
cells, and after the flow's own timing ECO the layout tool read:

::

    After the ECO          func_slow     setup WNS   0.169 TNS     0.000   hold WNS   0.253
    After the ECO          func_fast     setup WNS   2.774 TNS     0.000   hold WNS   0.103
    After the ECO          shift_fast    setup WNS   5.831 TNS     0.000   hold WNS   0.107

The detailed route left no DRC marker and no antenna violation. The spare stage planned 1,463
spares in 162 clusters and 475 tie cells, and found free-running clock leaves with room for 7
spare flops, whose three followers the sign-off configuration lists.

e32 is ``make eco6-checks`` on n9's layout:

::

    scan-shift: PASS, 24 of 24 chain passes, chains of 2314 to 2334 flops at 25 ns
    reset-x: PASS, 0 of 11 control outputs unknown in the 3 us after a 1.3 us reset
    chain-order: PASS, 6 chains of 2330 2334 2330 2330 2314 2319 flops, spread 0.9% (limit 5%)
    hold-buffers: PASS, 2186 cells named hold*, 22816 um2 of 1592209 um2, 1.43% (limit 8%)
    stagger: PASS, fast corner, gaps 3.54, 3.23 and 16.23 ns (at least 3.0)
    shift-ir: PASS, VDD 12.44 mV, VSS 12.35 mV at 1.25 times the shift power (limit 24 mV a rail)
    utilization: FAIL, 1592209 um2 of cells, 66.6% of the free area against the 52% start (at most 60%)

Utilization stays open under its pending row (ECO 5: 66.0%).

Mutants (c25) and the snapshot check of cases 5 and 6
-----------------------------------------------------

The mutant check draws its mutants from the RTL, so ECO 6's lines moved the draw again. CI c25
on 8325cd4 caught 22 of 30 over all modules (open under its pending row) and 13 of 20 in
control logic, under the bar of 70%, so its sign-off step failed. The control survivors were
the flags and conditions of the mains loop's period end, slope, gear, normalization and
tracking logic on X and Z, the snapshot's X capture, and Z's previous-period memory never
written. The last no longer brought the locks back in cases 5 and 6: without a mains lock an
arm that runs out clears the template, so an axis whose replay check never fires still goes
quiet.

Cases 5 and 6 therefore also take four snapshots of the comb outputs (tap 2, the muted
outputs) 60 ms after the stop, where the carrier's axis must read 0: its own flush, started by
the replay check about 26 ms after the stop, mutes it for four periods, while a lone clearing
lap has ended by about 55 ms. Run alone on the ECO 6 RTL both cases read 0 in 4 of 4
snapshots, and on a copy whose previous-period memories are never written both failed with 4
of 4 nonzero. The suite with the check (b36) passed all nine cases in 608 s in the
simulator.

c26 is CI on a clean clone of 9b6b386: 7 steps passed, 0 failed, in 56 min. Its mutant check
caught 15 of 20 in control logic (75%, at least 70), with the mains loop's normalization, gear,
tracking and slope logic on X and Z and the snapshot's X capture surviving, and 23 of 30 over
all modules, open under its pending row with the seven survivors of ECO 5 (a constant in Z's
gear step, the Gardner detector's crossing flag and a bit of its metric, a stagger delay line's
clock, the filter engine's start, the read enable of an MRC history SRAM and a clock gate's scan
enable).

Sign-off (e29, e31, e33, e34)
-----------------------------

e29 (n8, c033e6f) was stopped after its bench check failed mains_low, e31 (n9, 8325cd4) after
its crossings check found one unlisted path, u_core.u_clocks.u_sync_adc.u_second (adc_clk) to
scan_head_0 (clk): the scan stitching gives each head flop the reset of its chain's first flop,
and on n9 chain 0 starts on an ADC capture flop. The path reaches only that flop's scan input,
so it is listed with its reason, and the release's stitching stays as it is. e33 (75ff49d) was
stopped when c25's mutant score failed.

e34 is the sign-off of n9's layout with ``--record`` at 9b6b386, in the same clone beside c26
and d7. Its verdict was ``SIGNOFF OPEN`` with 29 checks passed:

::

    PASS  slack        57 of 57 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          26 of 26 items passed
    PASS  ir           2 of 2 items passed
    PASS  crossings    16 of 16 items passed
    PASS  goals        7 of 7 items passed
    OPEN  mutants      3 of 4 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent) [open: ...]
    SIGNOFF OPEN touladi_eco6 (not signed off): 29 passed; open: mutants

The worst setup slack over all modes and corners was +0.582 ns and the worst hold slack
+0.120 ns, the static IR drop 0.083% (1.00 mV), the workload power 5.68 mW, and the goals read 1,938
cells added and none moved, resized or removed. The bench's twelve runs took 226 s in
all, line and branch coverage were 97.1% and 96.4%, and the sign-off's own synthesis counted
76,443 cells. e34 wrote its 66 figures to ``signoff.csv``. The mutant check caught 23
of 30 over all modules, open under its pending row, and 15 of 20 in control logic.

.. table:: The ECO 5 and ECO 6 layouts

   ===========================  ==================  ==================
   Figure                       n7 (e28, e27)       n9 (e34, e32)
   ===========================  ==================  ==================
   Synthesized cells            75,613              76,443
   Setup WNS, hold WNS          +0.914, +0.115 ns   +0.582, +0.120 ns
   Utilization                  66.0%               66.6%
   Spare and tie cells          1,903               1,938
   Spare flops on clock leaves  6                   7
   Chains                       2,292 to 2,311      2,314 to 2,334
   Mutants, all / control       23 / 15             23 / 15
   ===========================  ==================  ==================

d7 runs the kit's extra DRC rules on n9's GDS, with the sign-off's ``drc`` and ``extra_rules``
on in a configuration copied outside ``signoff/``; it had not finished when these records were
written, and its result is not claimed here. The hand-off views and the carrier runs with the
workload's hum were not run on the ECO 6 copy.

TopMetal2 feed spacing (n10, n11, e35, e36, c27)
------------------------------------------------

The kit's recommended rule TM2.bR asks for 5.0 um between TopMetal2 lines where one of them
is wider than 5.0 um and they run side by side over more than 50.0 um. On the west and east
sides a core VDD pad's three feeds, 8 um wide, run on TopMetal2 from the inner ring wire over
the outer one to the pad's pin, about 63 um, and the grid placed them 3.9 um apart. The
sign-off's deck run does not report this rule. The kit's own form of it, run alone on its
topmetal2 table, gave no marker on n11's GDS either: it measures from the parts wider than 5
um to all TopMetal2, and reports nothing where both lines are wide. The project's TopMetal2
spacing check (``make tm2-space``, ``scripts/tm2_space.py``) measures the rule as stated. It
read n11, the layout of the earlier grid (201de14's parent, the same flow and sources as n9,
with the same timing after the flow's ECO):

::

    tm2-space: touladi.gds, 177 TopMetal2 polygons, 96 parts wider than 5.0 um, 3 spaces under 5.0 um over more than 50.0 um
    tm2-space: TM2.bR at (327.97, 840.95), space 3.90 um beside 62.94 um of a wide line
    tm2-space: TM2.bR at (327.97, 2011.95), space 3.90 um beside 62.94 um of a wide line
    tm2-space: TM2.bR at (2451.63, 764.95), space 3.90 um beside 63.74 um of a wide line
    tm2-space: FAIL, TM2.bR 3 markers on touladi.gds

The three lie between the first two feeds of vdd_w1, vdd_w0 and vdd_e0; the third feed of
each pad is further off. Since 201de14 the feeds of one pad stand 5.0 um apart, and 36 feeds
are placed, as before. Its failing cases (``make test-tm2-space``, a CI step) are three feeds
3.9 um apart (two markers), a 2.2 um strap 3 um beside a wide wire (one) and three feeds
5.0 um apart, which pass.

n10 is ``make eco6-layout eco6-spares THREADS=8`` at 201de14, 15 min, beside n11. The grid
change moves the placement; after the flow's timing ECO the layout tool read:

::

    After the ECO          func_slow     setup WNS   0.155 TNS     0.000   hold WNS   0.253
    After the ECO          func_fast     setup WNS   2.818 TNS     0.000   hold WNS   0.109
    After the ECO          shift_fast    setup WNS   5.907 TNS     0.000   hold WNS   0.109

The detailed route left no DRC marker. The spare stage planned 1,461 spares in 162 clusters
and 471 tie cells (1,932 cells, against 1,938 on n9), with the same 7 spare flops and the same
three followers, so the sign-off configuration's goal is 1,932 (643bfe9).

e36 is ``make eco6-checks`` on n10's layout:

::

    scan-shift: PASS, 24 of 24 chain passes, chains of 2314 to 2334 flops at 25 ns
    reset-x: PASS, 0 of 11 control outputs unknown in the 3 us after a 1.3 us reset
    chain-order: PASS, 6 chains of 2330 2334 2330 2330 2314 2319 flops, spread 0.9% (limit 5%)
    hold-buffers: PASS, 2193 cells named hold*, 22939 um2 of 1592274 um2, 1.44% (limit 8%)
    stagger: PASS, fast corner, gaps 3.54, 3.24 and 16.20 ns (at least 3.0)
    shift-ir: PASS, VDD 12.48 mV, VSS 12.32 mV at 1.25 times the shift power (limit 24 mV a rail)
    tm2-space: PASS, no TM2.bR marker on touladi.gds
    utilization: FAIL, 1592274 um2 of cells, 66.6% of the free area against the 52% start (at most 60%)

Utilization stays open under its pending row.

e35 is the sign-off of n10's layout with ``--record`` at 643bfe9. Its verdict was
``SIGNOFF OPEN`` with 29 checks passed:

::

    PASS  slack        57 of 57 items passed, 793 s
    PASS  drc          3 of 3 items passed, 2290 s
    PASS  lvs          26 of 26 items passed, 2537 s
    PASS  ir           2 of 2 items passed, 3168 s
    PASS  goals        7 of 7 items passed, 0 s
    OPEN  mutants      3 of 4 items passed, 5967 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent) [open: ...]
    SIGNOFF OPEN touladi_eco6 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

The worst setup slack over all modes and corners was +0.673 ns and the worst hold slack
+0.119 ns, the static IR drop 0.083% (1.00 mV), the workload power 5.68 mW, the cell area
1,610,521 um2, and the goals read 1,932 cells added and none moved, resized or removed. The
bench's runs took 209 s in the simulator, line and branch coverage were 97.1% and 96.4%, the
sign-off's own synthesis counted 76,443 cells, and the mutant check caught 23 of 30 over all
modules (open under its pending row) and 15 of 20 in control logic. e35 wrote its 66 figures
to ``signoff.csv``.

c27 is CI on a clean clone of 643bfe9: 8 steps passed, 0 failed, in 45 min, with the same
mutant scores.

.. table:: The ECO 6 layouts before and after the feed spacing

   ===========================  ==================  ==================
   Figure                       n9 (e34, e32)       n10 (e35, e36)
   ===========================  ==================  ==================
   TM2.bR markers               3 (n11)             0
   Setup WNS, hold WNS          +0.582, +0.120 ns   +0.673, +0.119 ns
   Utilization                  66.6%               66.6%
   Spare and tie cells          1,938               1,932
   Chains                       2,314 to 2,334      2,314 to 2,334
   Static IR drop, shift        12.44 mV            12.48 mV
   Mutants, all / control       23 / 15             23 / 15
   ===========================  ==================  ==================

The kit's extra DRC rules, the hand-off views and the carrier runs with the workload's hum
were not run on n10.
