ECO 7 laid out anew
===================

ECO 7 mends a live carrier that fades to about a third on axes without a mains lock. Under
ECO 6 it was muted one mains period longer than before, and in some draws all axes flushed
four laps, about 100 ms (interface specification, Symbol words; comb canceller
specification, Stop flush). The stop figures that ECO 6 met had to hold. This record keeps the
model, bench, layout and sign-off runs.

Cause
-----

We ran the fade in the reference model (``model/eco7_experiment.py``, run t33): from reset
300 LSB of noise on each axis, a BPSK carrier of 4,500 to 6,000 LSB on the strongest axis from
1 ms, stepped to 0.30 to 0.36 of its level 60 to 100 ms after both locks rose, either strap,
every register at its reset value.

- A third of the level is under half the held input level, so the input drop arms every axis,
  and while it holds nothing ends the arm early. The arm runs its one and a half periods.
- When it runs out, the axis has no mains lock and its input is still under half its held
  level, so the arm starts its clearing lap, which mutes the output for one more period.
- The template still holds much of the stronger carrier, of the order of what is left at the
  input, so the error can repeat that of the period before for a few milliseconds. The
  replay check then starts a flush of four laps on one axis, and the others join it. This came
  before ECO 6 too (ECO 5 rules, five draws of 48).

The mend
--------

Each canceller also tests its input level against a quarter of its held level. Without a
mains lock and with the input between a quarter and a half of it:

- the replay check starts no flush, because the arm's clearing lap removes the template
  anyway;
- the clearing lap passes the input sample to the output instead of muting it, which is what
  the error becomes once the bins are 0.

A carrier well above the noise that stops takes the input under a quarter, and then the
flush, its join and the muted lap work as before. The change adds no flop.

.. table:: Live fades in the model, 48 draws (t33)

   ========  ==========================  ==========================  ================  ==================
   Rules     Last axis unmuted, 50 Hz    Last axis unmuted, 60 Hz    Four-lap flushes  Both locks back
   ========  ==========================  ==========================  ================  ==================
   ECO 5     34.9 to 42.7 ms             31.4 to 44.4 ms             5 draws           27.8 to 117.0 ms
   ECO 6     54.9 to 63.2 ms             47.3 to 56.7 ms             4 draws           49.6 to 115.8 ms
   ECO 7     34.9 to 41.7 ms             30.6 to 38.2 ms             none              33.0 to 46.1 ms
   ========  ==========================  ==========================  ================  ==================

Times are from the step. One ECO 5 draw at 0.36 was never muted. The locks fall 8.9 to 14.8 ms
after the step under every rule.

Forms that were tried and left
------------------------------

.. table:: Trials on the way to ECO 7 (model)

   ===================================================  ====================================================
   Form                                                 What it gave
   ===================================================  ====================================================
   The template cleared while the arm runs, and the     live fades unmuted 30.6 to 41.7 ms after the step,
   clearing lap unmuted                                 but 3 of 48 still flushed four laps, from pairs read
                                                        in the first period of the arm; an FSK stop at 60 Hz
                                                        whose arm began before the stop unmuted half a
                                                        template's replay, and its carrier lock fell 28.9 ms
                                                        after the stop
   The clearing lap passing the input, and no replay    no flush in 48 fades, but strong stops without a lock
   check without a lock whenever the input is down      no longer flushed either and were unmuted on the
                                                        noise after one and a half periods: in one weak stop
                                                        (3,486 LSB, taken at 0x00B3 and 0x00D5) the carrier
                                                        lock rose on the noise 122.5 ms after the stop, and
                                                        the lock detector's level over the noise reached 0.6
                                                        of its threshold in 34 of 100 weak BPSK stops against
                                                        17 under ECO 6
   ===================================================  ====================================================

The quarter test keeps ECO 6's path for every stop of a carrier well above the noise, and that
weak stop passes. The lock detector's level over the noise then stays under 0.82 of its
threshold in all 100 weak BPSK stops.

Model (t33)
-----------

The groups of ``model/eco5_experiment.py`` ran under the rules of ECO 6 and ECO 7, with 300 LSB
of Gaussian noise on every axis and no hum unless stated, watched 150 ms after the carrier had
gone.

.. table:: Stops under ECO 6 and ECO 7 (t33)

   ============================================  ==============  ==============  ================
   Group                                         ECO 6 fails     ECO 7 fails     Same result
   ============================================  ==============  ==============  ================
   weak, 11 kinds, 20 draws                      0 of 220        0 of 220        219 of 220
   sweep, 800 to 12,000 LSB drawn                0 of 200        0 of 200        197 of 200
   bpsk, fsk, fade, benchfsk, live, keyed,       0 of 178        0 of 178        163 of 178
   burst, long, noise (2 draws)
   hum, alone, harmonic, humalone (2 draws)      64 of 246       64 of 246       234 of 246
   ============================================  ==============  ==============  ================

The last lock falls 17.4 ms after the stop in the weak group and 18.3 ms in the sweep, under
both. The 64 hum failures are the same cases under both rules: the stops in hum from reset,
before the mains loops have settled, and the FSK on harmonics at 50 Hz and 0x00B3 (design
review Z1), as under ECO 6. A live 4,000 LSB carrier stepped to 0.33 or 0.25 is muted 30.2 to
31.9 ms (ECO 6: 50.2 to 51.9 ms) and both locks are up all the time from 50 ms after the step;
stepped to 0.15 the input is under a quarter and it is muted 50 ms, as before.

Benches (b37, b38)
------------------

b37 is the comb, mixer and combiner unit benches on the ECO 7 copy. All comb cases match the
model set for set. The new case live033, a 3,000 LSB BPSK carrier faded to 0.33 over 20 LSB of
noise without hum, is muted once, 4.5 to 33.8 ms after the fade (limit 37 ms), and the 460 sets
after the mute carry the input. On the ECO 6 copy it is muted to 53.3 ms and 23 of those sets
carry the input. The known misses of ECO 3 stay (acquire495, carrier505, procedure495), and
fadeout050 misses its flush criterion on the ECO 6 and ECO 7 copies alike: its arm runs out
and the single clearing lap takes the template, so no mute reaches the 1,900 sets of a
four-lap flush, while its output 120 to 260 ms after the stop is 1.00 of the noise (limit
2.0). The run record of ECO 6 (b34) did not list that miss.

b38 is the chip testbench's ``carrier_stop`` suite on the ECO 7 copy in the simulator at the
slow bench clock (commit 112c8f3), and the live fade alone on the ECO 6 copy with the bench of
b21b9bd, whose captures stand in fixed arrays. Its nine stops pass, with both locks falling 6.70 to 13.04 ms after the stop,
as under ECO 6, and no word with a lock bit from 20 ms on. The new live fade follows them: a
4,642 LSB carrier on Y (X and Z at 0.45 and 0.27 of it), 50 Hz strap, stepped to 0.34 of its
level 83 ms after both locks rose, tap 2 captured every half millisecond.

.. table:: The testbench's live fade

   ============  ======================================  ======================================
   Copy          Mutes after the step                    Locks after the step
   ============  ======================================  ======================================
   ECO 6         X 7.5 to 57.5, Y 7.0 to 52.5, Z 7.5 to  fall at 12.11 ms, back at 56.44 ms
                 57.5 ms: FAIL (limits 34 ms a mute,
                 none after 45 ms)
   ECO 7         X 7.5 to 37.5, Y 7.0 to 34.5, Z 7.5 to  fall at 12.11 ms, back at 38.63 ms
                 37.5 ms: pass
   ============  ======================================  ======================================

Layout (n12, n13)
-----------------

Synthesis of the ECO 7 copy gives 79,613 cells against 76,473 for the ECO 6 copy, with the same
13,939 flops. The comb channels take 692 to 740 more each, and modules whose RTL is unchanged
980 more in all, as ECO 2's synthesis also moved them; the worst slack at synthesis is -1.49
ns against -2.24. n12 ran the flow and the spare stage with six threads and n13 with the
default eight; their netlists and DEFs are byte-identical. After the flow's timing ECO the
layout reads +0.149 ns setup and +0.109 ns hold, and the route has no DRC marker. The spare
stage planned 1,507 spares in 164 clusters and 487 ties, 1,994 cells, with three chain
followers. Chain 0 now starts on a core-domain flop, so the crossing of its head flop from the
ADC domain's synchroniser is gone from the sign-off configuration.

Checks (e38)
------------

.. code-block:: text

   scan-shift: PASS, 24 of 24 chain passes, chains of 2314 to 2334 flops at 25 ns
   reset-x: PASS, 0 of 11 control outputs unknown in the 3 us after a 1.3 us reset
   chain-order: PASS, 6 chains of 2333 2334 2330 2330 2314 2318 flops, spread 0.9% (limit 5%)
   hold-buffers: PASS, 2335 cells named hold*, 23520 um2 of 1614903 um2, 1.46% (limit 8%)
   stagger: PASS, fast corner, gaps 3.47, 3.27 and 16.20 ns (at least 3.0)
   shift-ir: PASS, VDD 12.91 mV, VSS 12.91 mV at 1.25 times the shift power (limit 24 mV a rail)
   tm2-space: PASS, no TM2.bR marker on touladi.gds
   utilization: FAIL, 1614903 um2 of cells, 67.5% of the free area (at most 60%)

Utilization stays open under its pending row (ECO 6: 66.6%).

Sign-off (e37, e39) and CI (c29, c30)
-------------------------------------

e37, the first sign-off of n13 at 112c8f3, and CI c29 on a clean clone of the same commit
failed the bench check on the live fade. In Verilator, which the sign-off runs the bench in, the
captures of all three axes went into one queue of the live fade's array of queues, so the
mutes read three times too late and the same on every axis (24.5 to 106.0 ms), while the lock
pins fell and rose as in the simulator. The captures now stand in fixed arrays (b21b9bd), and
the bench check passes with the mutes of the simulator. e37 was stopped after its layout
checks had passed.

e39 is the sign-off of n13 with ``--record`` at b21b9bd:

.. code-block:: text

   PASS  slack        57 of 57 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          26 of 26 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        7 of 7 items passed
   OPEN  mutants      3 of 4 items passed
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   SIGNOFF OPEN touladi_eco7 (not signed off): 29 passed; open: mutants; not applicable:
   rebuilt, levels, faults, record

.. table:: ECO 6 and ECO 7 chips

   ==============================  ====================  ====================
   Figure                          ECO 6 (n10, e35)      ECO 7 (n13, e39)
   ==============================  ====================  ====================
   Worst setup, hold               +0.673, +0.119 ns     +0.549, +0.108 ns
   Cell area                       1,610,521 um2         1,633,850 um2
   Synthesized cells               76,443                79,583
   Power, workload                 5.68 mW               5.60 mW
   Static IR drop, workload        0.083%                0.100%
   Spare and tie cells             1,932                 1,994
   Bench runs                      209 s                 255 s
   Lines, branches covered         97.1%, 96.4%          97.1%, 96.4%
   Mutants, all and control        23 of 30, 15 of 20    23 of 30, 15 of 20
   ==============================  ====================  ====================

The seven surviving mutants over all modules are those of ECO 6, and the score stays open under
its pending row. c30, CI on a clean clone of b21b9bd, passed all 8 steps in 50 min.

Not run
-------

The kit's extra DRC rules, the hand-off views and the carrier runs with the workload's hum were
not run on n13. The hum groups of the model ran with two draws each, as for ECO 6.
