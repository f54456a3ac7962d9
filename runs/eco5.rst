ECO 5 laid out anew
===================

ECO 5 mends the carrier and timing locks that came back after a carrier stopped, which the
stop flush of ECO 4 left in the case first reported (BPSK at 4,000 LSB, the lock back after
119 to 145 ms in two draws of six), with stronger carriers, in FSK and after a fade-out
(comb canceller specification, Stop flush; interface specification, Symbol words). This
record keeps the model, bench, layout and sign-off runs.

Causes
------

Each was traced in the reference model, which follows the ECO 4 RTL bit for bit in the comb
unit bench, on the stop cases of ``model/eco5_experiment.py`` (run t29).

- Two laps at gain 1 did not remove an in-band replay. A float model of the interpolated
  update leaves about a quarter of it after one lap, a tenth after two and 2 to 7 % after
  four, at 50 and 60 Hz and with the fraction off zero. Of a 9,483 LSB carrier that is enough
  to bring the locks back 60 to 140 ms after the stop.
- The mute ended with the flush, so the template's residue and the weaker axes, whose level
  never dropped by half and which therefore never flushed, reached the combiner again.
- A fade-out dropped the error level by half while the carrier was still there, and the arm
  ran out before the period in which the replay shows.
- The default FSK link (tones at 2,201.5 and 4,201.5 Hz) lies within 1.5 Hz of the 44th and
  84th harmonics of 50 Hz, so the template learned about half of each tone. At the stop the
  error did not drop at all, and ECO 4 flushed only when another axis happened to arm, 30 ms
  or more after the stop, or never.
- While the axes were muted the combiner's gain control saw zeros or the weaker axes' replay,
  its shift ran down, and the first sets after the mute saturated. In about one stop in a
  hundred that threw the carrier loop's integrator far enough for its lock detector to rise
  on the noise alone.

The mends
---------

- The flush runs four laps at gain 1, and on an axis whose mains loop is not locked its first
  lap writes 0 to both bins, which removes the replay exactly.
- A flush on any axis starts one on the other two, and one so taken ends on a new signal.
- An output level over three times the input's arms the canceller as a drop does and keeps an
  arm or a flush from ending on a new signal.
- The combiner's gain control holds while the canceller of its reference axis mutes.

Forms that were tried and left
------------------------------

Each was run in the model (t29) and, where it reached the RTL, in the chip testbench (b31).

.. table:: Trials on the way to ECO 5

   ===================================================  ====================================================
   Form                                                 What it gave
   ===================================================  ====================================================
   First lap writes 0 on every axis, two laps           no hum: every stop clean; with the workload's hum
                                                        from 0.8 s, 59 of 120 stops brought the locks back
                                                        (ECO 4: 18), on the in-band hum that one lap at
                                                        gain 1 left
   A flush on the replay check alone, without an arm,   flushed a steady live carrier in 21 of 24 runs
   on an axis without a mains lock
   A flush also while the carrier lock is up and the    up to 263 flushes a run during live carriers and
   error repeats                                        fades
   Gain hold on any set whose six inputs are zero       the same stops clean, but after reset the hold kept
                                                        the shift through the filters' first sets, and the
                                                        workload run's first lock came at 12.7 ms instead
                                                        of 7.7 ms (the sign-off's bench check, BENCH FAIL)
   Gain hold while all three axes mute                  a weak axis that did not mute kept its replay, and
                                                        the gain ran down and lifted it (review Z3)
   Arm restart while the error level falls              hum acquisition at template gain 1 (0x0030) lowers
                                                        the error level steadily, so the arms ran on and
                                                        the mains runs' snapshots read muted outputs
                                                        (BENCH FAIL)
   Arm restart while the input level (512 sets) falls   live carriers stepped to a third were muted 55 to
                                                        139 ms and flushed in 4 of 24 draws (to 0.15: 20)
                                                        (first ECO 5 patch, f00a97d)
   A flush taken from another axis that runs to its     an in-band tone that ended under a live carrier
   end                                                  muted the live axes 80 ms and left one axis with
                                                        the tone's replay: 61 of 300 words wrong with both
                                                        lock bits (review Z4, first ECO 5 patch)
   Arm on a drop of the input level                     held the review's FSK cases, but the fast input
                                                        level follows the hum's waveform: the comb unit
                                                        case cancel50 fell from 73.6 to 20.5 dB
   Clearing where the coarse measurement has no         a 9,500 LSB carrier gave the coarse measurement a
   value yet                                            value, the flush did not clear, and 2.18 times the
                                                        noise was left (comb unit case clear045)
   Stale arm at twice the input level                   a template of the hum at the wrong phase reaches
                                                        twice, and 1 Hz jumps armed and flushed (ECO 3's
                                                        model jump cases)
   Stale arm at four times the input level              the testbench's FSK fell 20.1 ms after the stop in
                                                        2 of 24 draws
   ===================================================  ====================================================

Model (t29)
-----------

t29 is ``python3 model/eco5_experiment.py`` on the ECO 5 copy's model, seeds 1 to 24 at
0x00B3, with the ECO 4 rule (``replay``, the model that the ECO 4 RTL follows bit for bit),
the ECO 5 rule (``clear``), each ECO 5 rule left out once, and the comb cancellers bypassed.
Every case has 300 LSB of Gaussian noise on each axis, the strongest axis at the level given
and the other two at 0.1 to 0.9 of it, up to 60 degrees apart, drawn for each seed, and is
watched 150 ms after the carrier has gone. The comb canceller specification (Stop flush) gives
the main rows; the rest are here.

.. table:: Stops and fades, runs with a lock back after 20 ms (t29)

   ===============================================  =========  =========  =========  ============
   Case (24 seeds each)                             ECO 4      ECO 5      Bypassed   ECO 5 lock
                                                                                     falls
   ===============================================  =========  =========  =========  ============
   BPSK 4,000, 6,608, 9,483, 12,000 LSB, 30 and     61 of 192  1 of 192   0 of 192   4.8 to 12.5
   100 ms                                                                            ms
   FSK 3,448, 4,906, 6,215 LSB, 100 ms              44 of 72   0 of 72    1 of 72    up to 16.1
                                                                                     ms
   FSK 3,448 LSB, 50 LSB of noise, 69 ms            19 of 24   0 of 24    0 of 24    10.2 to 15.2
                                                                                     ms
   Testbench FSK (3,201.5 Hz, tones 1 kHz either    48 of 48   0 of 48    0 of 48    9.3 to 19.1
   side), 4,906 and 6,215 LSB                                                        ms
   Linear fade-out over 32 ms                       4          0          0          in the fade
   Linear fade-out over 100 ms                      4          0          0          in the fade
   Linear fade-out over 200 ms                      5          1          0          to 1.1 ms
   Linear fade-out over 400 ms                      3          0          0          to 1.1 ms
   Noise alone                                      0          0          0          n/a
   ===============================================  =========  =========  =========  ============

The ECO 5 BPSK miss is one carrier-lock blip on noise 125 to 135 ms after the stop, with bit
14 alone on 10 words, and the fade over 200 ms flushed seven times on one axis as its tail was
learned at gain 1 (design review Z7). The bypassed FSK miss fell at 21.6 ms.

With the workload's hum from 2 s, four draws each at 50, 49.5 and 60 Hz and at 0x00B3 and
0x00D5 (BPSK of 1,500, 4,000 and 9,483 LSB, FSK of 4,906 LSB at 3,220 Hz, a 32 ms fade-out),
ECO 5 brought the locks back in 5 of 120 stops and ECO 4 in 15, and without the join in 9.
Hum alone at 49.5 Hz brought the carrier lock up in 3 draws of 8 under both rules, the mains
loop of ECO 3 not having settled its hum there. The 54 cases of ``eco3_experiment.py`` gave
the same figures under ECO 5 as under ECO 4. Of 240 BPSK stops watched for 0.5 s, none brought
a lock back under ECO 5 and one with the comb cancellers bypassed (a blip on noise).

The review's cases (``design_review.rst``, Review of ECO 5) were run again on the final patch
from its own scripts: the live carrier with an in-band tone that ends gave no wrong word in
four seeds of ``ber3`` (79 before), FSK at the reset CARRIER_STEP without hum still fell 32 to
35 ms after the stop at 1,500 LSB in two draws of six, and with hum at 50 Hz and 0x00B3 36 to
42 ms after it.

Benches (b30 to b33)
--------------------

b30 is the comb and combiner unit benches (``tests/unit/comb/run.sh``) on each form of the
RTL: every comb case matches the model set for set, the three known misses of ECO 3
(acquire495, carrier505, procedure495) stay as they were, and the new cases fail on the ECO 4
copy or its bit-exact model as the comb canceller specification's results table gives. Of
the cases with hum alone only cancel50 moved, from 71.2 to 73.6 dB of rejection, because its
pull-in flush now runs four laps.

b31 is the sign-off's bench check (``signoff run signoff/touladi_eco5.toml --only
design,bench``) on the ECO 5 copy, once for each form of the RTL. The final form passed all 12
runs in 137 s: the four stops of ``carrier_stop`` fell 9.76, 10.46, 15.03 (timing) and 16.51
(carrier) ms after the stop and 0.76 ms before the end of the fade, with no word carrying a
lock bit from 20 ms on, ``fsk_noise`` held 0% and its FSK lock fell 10.51 ms after its stop,
and every other run passed as on the ECO 4 copy. On the ECO 4 copy the same four stops all
failed (a lock back at 131, 69 and 56 ms, and the FSK lock never down).

b32 is ``make eco5-carrier-runs``, the two carrier runs with the workload's hum for a host
that writes COMB_CFG 0x00D5 at 1 ms. Read from 2.1 s, the comb outputs kept 0.077, 0.072 and
0.014 of the hum on X, Y and Z at 49.5 Hz and 0.038, 0.034 and 0.025 at 60.5 Hz, and 4,075 and
4,044 bits were decided without an error. These are the figures of the ECO 4 copy (b29),
because no stop falls in these runs.

b33 is the two stops that ``carrier_stop`` gained after e26 (below), with a carrier of 800
LSB on X alone (seed 21) and on Z alone (seed 24), watched 65 ms. On the ECO 5 copy both
locks fell 10.50 and 10.30 ms after the stop, with no word carrying a lock bit from 20 ms on,
and the first four stops printed exactly their figures of b31. In copies of the RTL with one
fault each, the stop on X failed with X's previous-period memory never read and the stop on Z
with Z's never written:

::

    carrier_stop_case5: carrier lock first rose again 45.07 ms after the stop
    carrier_stop_case5: 40 of 89 symbol words read 20 to 65 ms after the stop carry a lock bit (40 carrier, 36 timing)
    carrier_stop_case6: carrier lock first rose again 52.96 ms after the stop
    carrier_stop_case6: 14 of 91 symbol words read 20 to 65 ms after the stop carry a lock bit (14 carrier, 14 timing)

At 4,000 LSB on one axis the faulty copies brought the locks back only 292 and 328 ms after
the stop, because the replay keeps the axis arming, and from 1,200 to 4,000 LSB nothing showed
within 80 ms, so the stops use a weak carrier. Their margin is small: on the ECO 5 RTL the
axis's own flush starts 2 to 4 ms before its arm would run out, and at 900 LSB the copy
without Z's memory writes passed an 80 ms watch. With other seeds the locks of the faulty
copies came back 45 to 60 ms after the stop. The sign-off's bench check
(``signoff run signoff/touladi_eco5.toml --only design,bench``) then passed all 12 runs in
133 s.

Stops on one axis and with hum from reset (t30)
-----------------------------------------------

A probe of the testbench with 0.15 of the workload's hum on the carrier's axis alone, from
reset, found a stop whose locks came back 52 ms after it on the ECO 5 RTL. t30 is
``python3 model/eco5_experiment.py alone --rules eco5 eco4 bypass --seeds 1 2 3 4``, which
puts a carrier on X, Y or Z alone, and the drawn axes with hum from reset:

.. table:: Stops with a lock back after 20 ms (t30)

   ===================================================  =========  =========  =========
   Case (four seeds each)                               ECO 4      ECO 5      Bypassed
   ===================================================  =========  =========  =========
   One axis alone, 800, 4,000 and 9,483 LSB, no hum     5 of 36    0 of 36    0 of 36
   One axis alone, 1,500 to 9,483 LSB, 0.15 or all of   12 of 72   6 of 72    72 of 72
   the workload's hum from 2 s, 100 ms carrier
   One axis alone or the drawn axes, 1,500 to 9,483     96 of 96   96 of 96   96 of 96
   LSB, 0.15 or all of the hum from reset, stopped
   31 ms after reset
   ===================================================  =========  =========  =========

All six ECO 5 misses with the hum from 2 s are at 9,483 LSB, the known pull of a strong
carrier on the mains loop. With hum from reset every rule fails, the bypassed cancellers too:
the mains loops have not settled on the hum 31 ms after reset, and the in-band hum reaches the
loops by itself. The comb canceller specification lists this as a known limit of the stop
flush, and the testbench's stops carry no hum.

Layout (n6, n7)
---------------

n6 laid out the first ECO 5 patch (f00a97d) and was stopped before its sign-off when the
review's faults changed the RTL. n7 is ``make eco5-layout eco5-spares`` on the reviewed patch
in a fresh clone of c02dfc3 with eight threads, 13 minutes: synthesis gave 75,643 cells
(13,807 registers), and after the flow's own timing ECO the layout tool read the figures below.

::

    After the ECO          func_slow     setup WNS   0.476 TNS     0.000   hold WNS   0.275
    After the ECO          func_fast     setup WNS   2.906 TNS     0.000   hold WNS   0.109
    After the ECO          shift_fast    setup WNS   5.479 TNS     0.000   hold WNS   0.110

The detailed route left no DRC marker. The spare stage planned 1,440 spares in 163 clusters
(1.66% of 86,933 logic cells, every one within 96.6 um of a cluster) and 463 tie cells, and
found a free-running clock leaf with room for 6 spare flops, whose followers (four flops) the
sign-off configuration lists. The chain lengths, stagger, shift IR and hold buffers are those
of e27 below.

Sign-off (e26, e28, s13), project checks (e27), hand-off (h15) and CI (c22, c23)
--------------------------------------------------------------------------------

e26 is the sign-off of n7's layout with ``--record`` at ec49d67, in the same clone, with six
jobs beside the carrier runs and the extra-rules DRC. Its verdict was ``SIGNOFF FAIL`` on the
mutant check alone, after 29 checks passed:

::

    PASS  slack        57 of 57 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          26 of 26 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        7 of 7 items passed
    FAIL  mutants      2 of 4 items passed
            fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)
            fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent) [open: ...]

The worst setup slack over all modes and corners was +0.914 ns and the worst hold slack
+0.115 ns, the static IR drop 0.094% (1.12 mV on VSS), the workload power 5.75 mW, and
the goals read 1,903 cells added and none moved, resized or removed. The bench's twelve runs
took 123 s in all, and line and branch coverage were 97.1% and 96.4%. The sign-off's own
synthesis counted 75,613 cells. The extra DRC rules are off in the sign-off for a design of
this size, and d6 ran them apart (below).

The mutant check draws its mutants from the RTL, so ECO 5's new lines moved the draw. Of the
all-modules draw, 22 of 30 were caught (ECO 4 copy, m16: 23), and of the control draw 13 of
20 (m16: 15). Two of the new survivors take away one axis's own stop flush: X's previous-period
memory is never read, or Z's is never written. Every case of ``carrier_stop`` carries the
carrier on all three axes, so another axis flushes and the join hides the fault.

Two stops with the carrier on one axis alone were therefore added to ``carrier_stop`` (b33),
and each was seen to fail on its survivor. The other survivors were given no new test: in the
control draw, pipeline flags and a condition of the mains loop's gear, slope and tracking
logic on X and Z and the snapshot's X capture, which follows ``tap_x`` at every clock and
holds the same value when Z closes the record (found by reading the register file, not by a
run), and in the all-modules draw a constant in Z's gear step, the Gardner detector's
crossing flag and a bit of its metric, a stagger delay line's clock, the filter engine's
start, the read enable of an MRC history SRAM and a clock gate's scan enable.

e28 is the sign-off of the same layout with ``--record`` at fd48097, which carries the two new
stops, in the same clone beside c22. Its verdict was ``SIGNOFF OPEN``: 29 checks passed with
every figure of e26, the bench took 119 s, and the mutant check passed in control logic and
left the all-modules score open under its pending row:

::

    OPEN  mutants      3 of 4 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent) [open: ...]
    SIGNOFF OPEN touladi_eco5 (not signed off): 29 passed; open: mutants

``carrier_stop`` now caught Z's memory that is never written and one more survivor of e26's
control draw, Z's ``behind`` flag of the mains loop's slope logic, so 15 of 20 were caught
(75%, at least 70), and X's memory that is never read, so 23 of 30 over all modules. e28
wrote the ten figures of the new stops to the record.

e27 is ``make eco5-checks`` on n7's layout:

::

    scan-shift: PASS, 24 of 24 chain passes, chains of 2292 to 2311 flops at 25 ns
    reset-x: PASS, 0 of 11 control outputs unknown in the 3 us after a 1.3 us reset
    chain-order: PASS, 6 chains of 2311 2309 2308 2308 2292 2296 flops, spread 0.8% (limit 5%)
    hold-buffers: PASS, 2236 cells named hold*, 22526 um2 of 1578183 um2, 1.43% (limit 8%)
    stagger: PASS, fast corner, gaps 3.49, 3.28 and 16.23 ns (at least 3.0)
    shift-ir: PASS, VDD 12.38 mV, VSS 11.54 mV at 1.25 times the shift power (limit 24 mV a rail)
    utilization: FAIL, 1578183 um2 of cells, 66.0% of the free area against the 52% start (at most 60%)

Utilization rose from 65.4% (e25) to 66.0%, about 14,000 um2 more cells, among them the stop
flush's 193 new flops and their comparators. It stays open under its pending row.

d6 ran the kit's extra DRC rules on n7's GDS, with the sign-off's ``drc`` and ``extra_rules``
on in a configuration copied outside ``signoff/`` (55 min): the deck with its extra rules and
density passed 3 of 3 items, with no marker outside the kit's black boxes.

h15 is ``make handoff`` on n7 in the same clone (37 min): 50 of 50 read-back comparisons
passed, with 1,523 unannotated drivers, 44 of them on port nets and 1,479 on unloaded nets,
24 of 24 chain passes on the hand-off netlist and a workload IR map of 1.33 mV a rail.

c22 is CI on a clean clone of fd48097, beside e28: 7 steps passed, 0 failed, in 32 min. Its
mutant check caught 23 of 30 over all modules, the survivor of X's previous-period memory
among them, and 15 of 20 in control logic (the survivors of Z's memory writes and of Z's
``behind`` flag now fail ``carrier_stop``), so only the all-modules score stayed open.

s13 is ``make signoff THREADS=8`` in a fresh clone of 3fe6ba3 (c23 is CI on the same commit:
7 passed, 0 failed, 34 min). Its layout is byte-identical to n7's in DEF, netlist and
database. The sign-off ended ``SIGNOFF OPEN`` with 29 checks passed, the record's 53 figures
within their limits and the mutant score over all modules open at 23 of 30, the project's
checks gave e27's lines again, with utilization open at 66.0%, and the hand-off read its views
back 50 of 50, as h15 did. The whole target took 2 h 13 min.

.. table:: The ECO 4 and ECO 5 layouts

   ===========================  ==================  ==================
   Figure                       n5 (e24, e25)       n7 (e28, e27)
   ===========================  ==================  ==================
   Synthesized cells            75,627              75,613
   Setup, hold                  +0.907, +0.117 ns   +0.914, +0.115 ns
   Cell area (sign-off)         1,583,200 um2       1,596,000 um2
   Utilization                  65.4%               66.0%
   Spare and tie cells          1,953               1,903
   Spare flops chained          21                  6
   Chain spread                 0.9%                0.8%
   IR drop, workload and shift  0.124%, 13.16 mV    0.094%, 12.38 mV
   Power (sign-off)             6.32 mW             5.75 mW
   Mutants, all and control     23 and 15 (m16)     23 and 15 (e28)
   ===========================  ==================  ==================

Not run or not checked
----------------------

- The kit's extra DRC rules ran on n7 at ec49d67 (d6) and not in s13; later commits change
  only the testbench, the model and the texts.
- The mutant survivors other than the three caught by the new stops have no new test, and
  the all-modules score is open (23 of 30 against 26).
- No release run of the ECO 5 layout.
- The chip testbench has no stop with hum present, which the model covers (t29).
- FSK whose tones sit on mains harmonics under strong hum, a 1,500 LSB FSK carrier at the
  reset CARRIER_STEP, very strong carriers under hum, FSK below 2,000 baud and a fade-out
  that flushes during its tail remain as the design review gives them (Review of ECO 5).
- A carrier that stops before the mains loops have settled on the hum after reset is not
  mended (t30), and the stops on one axis in the testbench have a small margin at 800 LSB.
