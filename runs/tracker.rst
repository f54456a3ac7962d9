Mains tracking with a carrier (t1, t2)
======================================

The mains tracking of the comb canceller did not hold while a signal was being
received. We showed it on the reference model first. Its comb canceller was made
bit-true with the RTL (commit ``36aa6dc``, the unit bench finds no set that
differs), and ``model/tracker_experiment.py`` runs the workload signal through it:
the BPSK carrier on all three axes (3,000, 2,000 and 1,200 LSB), the hum with
harmonics 1, 3, 59, 63, 65 and 71 at the axis scales, and the noise, at 49.5 Hz
with the 50 Hz strap and at 60.5 Hz with the 60 Hz strap. Step errors are taken
over the last 200 ms of a 1 s run, and the hum left is the root of the summed
harmonic powers at the comb output over those at its input, by projection over
whole mains periods, so the carrier does not count as hum. Run t1 is the model of
``36aa6dc`` under the experiment script of ``c8a5a54``, and t2 the model and RTL of
``e5a8b54``.

Cause
-----

The coarse value was the span of one rising and one falling period, four zero
crossings of the filtered fundamental. The carrier's sidelobes near 50 Hz pass the
127 Hz low-pass and move each crossing by 0.6 to 3.3 samples rms, so one span was
off by 0.0014 to 0.0093 bins per sample rms, and every new span loaded the step or
moved the window. The fine loop could not correct this. Its slope came from the
word read two sets earlier, 1.5 to 3.5 samples before the delayed sample, which
is 62 to 175 degrees at the harmonics near 3 kHz, so its sign product was mostly
negative near the true step and the loop sat on an edge of the +/-4 window.

.. code-block:: text

   axis  mains   carrier rms  fundamental  predicted  measured  single-span step  mean step
                 at filter    at filter    jitter     jitter    error rms         error rms
   X     49.5        97.4         3985      2.01      1.77           0.00358    0.00014
   Y     49.5        63.3         2404      2.17      3.34           0.00619    0.00015
   Y     60.5        63.3         2250      1.90      3.28           0.00929    0.00020

Fix
---

Each span now enters a running mean whose gain steps from 1 down to 1/64 as the
count doubles, and which starts again with the first span of both polarities. The
coarse step is divided from the mean. The fine detector multiplies the sign of the
previous set's comb error by the sign of the delayed input's change over two sets,
which is centred on that previous set and comes from a period (40 symbols) back,
so the current carrier cannot correlate with it. The window of +/-4, the hand-over
at 32 and the ``g`` = 15 behaviour are unchanged, and so are the ports, the
register map and the per-set schedule (one more cycle in the coarse sequence, now
about 31 cycles after the CIC sample). The chip synthesis gives 847 flops per comb
canceller against 829, and 6,721 cells against 6,331. The chip goes from 58,577 to
59,912 cells, under the ceiling of 62,000.

.. table:: Workload carrier, reference model, last 200 ms of 1 s (0x0084 rows: 2 s)

   ====  ======  ========  ===========  ========================  ====================  ===========
   Run   Mains   COMB_CFG  Within       Largest step error        Hum left              Bits,
                           0.002 from   X, Y, Z                   X, Y, Z               errors
   ====  ======  ========  ===========  ========================  ====================  ===========
   t1    49.5    0x0030    never        0.0095, 0.0171, 0.0037    0.37, 0.71, 0.16      unlocked
   t1    60.5    0x0030    never        0.0081, 0.0205, 0.0051    0.34, 1.08, 0.17      unlocked
   t1    49.5    0x0084    never        0.0060, 0.0113, 0.0034    0.72, 0.80, 0.80      unlocked
   t1    60.5    0x0084    never        0.0069, 0.0181, 0.0038    1.00, 1.02, 0.66      unlocked
   t2    49.5    0x0030    306 ms       0.0004, 0.0004, 0.0004    0.054, 0.044, 0.021   unlocked
   t2    60.5    0x0030    177 ms       0.0005, 0.0007, 0.0004    0.078, 0.043, 0.042   unlocked
   t2    49.5    0x0084    69 ms        0.0003, 0.0003, 0.0003    0.143, 0.133, 0.056   3,885, 0
   t2    60.5    0x0084    136 ms       0.0003, 0.0003, 0.0003    0.129, 0.109, 0.032   3,877, 4
   ====  ======  ========  ===========  ========================  ====================  ===========

With hum alone the hum left with 0x0030 fell from 0.029 to 0.093 (t1) to 0.001 to
0.003 (t2), and with 0x0084 from 0.40 to 0.94 to 0.090 and 0.091. Stopping the
fine loop of Z in the model (``--hold-z``) raises its hum with hum alone from 0.001
to 0.023 (49.5 Hz) and from 0.003 to 0.098 (60.5 Hz) with 0x0030, and from 0.09 to
0.29 and 0.88 with 0x0084, so the fine loop now carries weight.

The comb unit bench on ``e5a8b54`` (``tests/unit/comb/comb_check.py``):

.. code-block:: text

   acquire495: 49.5 Hz, within 0.002 bins from set 1031 (40.3 ms), largest error after 200 ms 0.00025 bins, harmonic rejection 56.1 dB
   acquire605: 60.5 Hz, within 0.002 bins from set 867 (33.9 ms), largest error after 200 ms 0.00028 bins, harmonic rejection 51.3 dB
   carrier505: 50.5 Hz, within 0.002 bins from set 5040 (196.9 ms), largest error after 400 ms 0.00115 bins, harmonic rejection 17.3 dB
   carrier605: 60.5 Hz, within 0.002 bins from set 2536 (99.1 ms), largest error after 400 ms 0.00088 bins, harmonic rejection 33.5 dB
   COMB UNIT FAIL

Every comb case matched the model set by set. Before the change the same bench
gave 21 to 36 dB for the hum-only cases.

The testbench on ``e5a8b54`` (sign-off ``bench``, 14 of 15 runs pass):

.. code-block:: text

   mains 60.5 Hz: MAINS_STEP 0x4d6e, expected 19824.6, error -0.00016 bins per sample
   mains 60.5 Hz: comb output hum is 0.0502 of its input
   mains 49.0 Hz: MAINS_STEP 0x3eb1, expected 16056.3, error -0.00045 bins per sample
   mains 49.0 Hz: comb output hum is 0.1272 of its input
   mains 49.0 Hz: axis 0 comb output hum is 0.1574 of its input
   BENCH FAIL: hum not cancelled

Misses and what was not run
---------------------------

- ``mains_low`` now fails its hum check (0.127 of the input, X 0.157), where it
  passed at 0.063 before. It reads the hum about 84 ms after release. X's first
  span is of one polarity and 1.1 % off from its drifting offset, so X learns its
  template at that step until the first span of both polarities corrects it at
  49 ms, and the template is still relearning at 84 ms. In the model the X hum
  over 1.25 ms windows falls from 0.17 at 83 ms to 0.08 at 84 ms and stays under
  0.11 from then on, where the old fine detector (with the new mean) gave 0.11 at
  83 ms, 0.05 at 84 ms and 0.12 to 0.18 from 87 to 92 ms. A bench with that
  combination passed at 0.063.
- ``carrier505`` of the unit bench misses its 20 dB (17.3 dB): with a 3,000 LSB
  carrier beside in-band harmonics of 530 to 1,150 LSB the hum left at 50.5 Hz is
  0.137.
- With the default ``COMB_CFG`` the hum left with the carrier is still above a
  tenth on X and Y after 2 s (0.109 to 0.143). With hum alone the floor at
  ``n`` = 4 is 0.09, and a 9.24 phase accumulator driven by the whole step register
  (tried in the model) did not lower it.
- At 60.5 Hz with 0x0084 the receiver made 4 bit errors, all between 78 and
  130 ms, while coarse loads still moved the step. With 0x0030 nothing decodes,
  because the comb output then holds the carrier of the previous period too.
- The top-level runs with a carrier, the gate-level bench, the mutants and the
  equivalence check were not run on this change, and neither was the layout. The
  ``lock`` check of the sign-off failed in the same run because the locked limits
  file differs from the branch's copy, which this change does not touch.

Paired spans and the reset gains (t3)
-------------------------------------

Two changes followed t2. The coarse span is now formed only from periods of both
polarities (commit ``7472b2e``), which removes the one-polarity first span of the
``mains_low`` miss above, and ``COMB_CFG`` resets to 0x00B3, a template gain of 1/8
with a tracking shift of 11 (commit ``68c3809``). The hum figures of t1 and t2 above
are projections of the comb output, which also count the carrier's own spectrum near
the harmonics (0.1 to 0.2 of the hum). Run t3, on the model of ``57c75b1``, takes the
channel output of the same carrier and noise without hum off both sides before the
projection, as the comb specification's Verification section describes; its table
there holds the figures. With the workload carrier and 0x00B3 the step stays within
0.002 bins per sample from 69 ms (49.5 Hz) and 136 ms (60.5 Hz), the receiver decodes
1,872 and 1,824 bits without error, and the hum left is 0.110, 0.183 and 0.073 on X, Y
and Z at 49.5 Hz and 0.115, 0.101 and 0.080 at 60.5 Hz, so the tenth is still missed on
X and Y. That share is the carrier learned by the template (the comb specification,
Known limits). With hum alone the hum left is 0.009 at most, and 0.095 with the old
reset value 0x0084. With the fine loop of Z held it rises on Z from 0.008 to 0.50 at
60.5 Hz with hum alone. The comb unit bench on ``57c75b1`` cancels 50 Hz hum by 71 dB
with the reset gains and matches the model set by set; ``carrier505`` still misses its
20 dB, as above. The testbench runs with a carrier are recorded in ``bench.rst``.

One polarity (t4)
-----------------

The sign-off runs m8 and r10 on commit ``78be06a`` failed both mains runs of the
testbench::

    mains 60.5 Hz: axis 1 comb output hum is 1.3010 of its input
    mains 49.0 Hz: comb output hum is 0.1954 of its input
    mains 49.0 Hz: axis 0 comb output hum is 0.2561 of its input

In the 60.5 Hz run Y sits 3,310 LSB low, so its filtered fundamental peaks about 30
LSB above zero and never passes the hysteresis downwards. Since ``7472b2e`` a span
needed an accepted period of each polarity, so Y never got a coarse value and its step
stayed at 60 Hz. Commit ``1215ad8`` makes a span of twice the newest period when a
second accepted period of one polarity comes in a row with no accepted period of the
other; a fundamental with both polarities always has the other period in between, so
X of the 49.0 Hz run keeps its paired spans. The comb unit bench gained a case,
``offset605``, whose offset leaves 17 rising and no falling crossings: on ``78be06a``
its step never came within 0.002 and it kept all its hum (0.3 dB), on ``1215ad8`` it is
within 0.002 from 53.6 ms with 45.1 dB of harmonic rejection, and every case of the
unit bench matches the model set by set (``carrier505`` still misses its 20 dB at
17.2 dB).

The 49.0 Hz run reads the hum 84 ms after the start. The first span now waits for both
polarities, so the first coarse value loads the step at 46 to 51 ms (``MAINS_STEP``
reads of m8), about half a period later than before, and at template gain 1 the
template is still relearning at 84 ms. The comb specification now states the
acquisition with hum alone (under a tenth from 100 ms after the start), from the model
with six noise seeds, and the testbench measures after that (``bench.rst``).

Pairing rule (t5)
-----------------

The second review of the span rule found that the period of the other polarity in a
sum was never retired: once an axis stopped crossing one way, every later span was a
sum with the last period of that polarity. We showed it with two new cases of the comb
unit bench, ``stale495`` and ``stale605``. They run the acquisition signal for 1.5 s
with an offset on the CIC input that drifts for 300 ms (about -15,000 and -13,000
LSB/s), until the filtered fundamental peaks 40 LSB above zero, and then holds. The
last falling period was measured during the drift, so with the old rule it stays in
every span, and the step moves further away the longer the run lasts. On ``e8067cf``
(the old rule, RTL and model)::

    stale495: 49.5 Hz, offset drift of -15353 LSB/s for 300 ms, largest error from 1.4 to 1.5 s 0.00786 bins
    stale605: 60.5 Hz, offset drift of -12923 LSB/s for 300 ms, largest error from 1.4 to 1.5 s 0.01125 bins

The fix is the pairing rule of the comb specification: a period of the other polarity
pairs only if it ended after the previous crossing of the newest polarity, so each
crossing retires the other polarity's period, and two periods of one polarity in a row
without such a period give a span of twice the newest. In the RTL each branch of the
span step now clears the other polarity's accepted flag, and the model forgets the
other polarity's period at each crossing. On ``2895fdd``::

    stale495: 49.5 Hz, offset drift of -15353 LSB/s for 300 ms, largest error from 1.4 to 1.5 s 0.00042 bins
    stale605: 60.5 Hz, offset drift of -12923 LSB/s for 300 ms, largest error from 1.4 to 1.5 s 0.00106 bins

Every case of the unit bench still matches the model set by set, and the other cases
give the figures of t4 (``carrier505`` still misses its 20 dB at 17.2 dB). What is
left in the stale cases comes from the spans taken during the drift, since the drift
moves the crossings of the two polarities by different amounts where their slopes
differ, and the mean forgets them at its gain.

Before the change, scratch copies of the model compared the two rules; they were not
committed. With three noise seeds of the stale signal, the old rule left 0.0050 to
0.0109 after 1.5 s, growing, and the new rule 0.0004 to 0.0015, falling. Where the
fundamental fades out for one mains period (one missed crossing of each polarity), at
49.0 and 60.5 Hz with offset drifts of 0, 6,000 and 18,000 LSB/s, both rules gave the
same step in all ten cases, so the new rule gave up nothing there. Some of those cases
are far off with either rule (up to 0.031 at 18,000 LSB/s), which is the known limit of
doubled spans under drift in the comb specification, not changed here.

The testbench on the RTL of ``6473475`` (the sign-off's ``bench`` check, 15 of 15 items) printed
the figures of b10 in both mains runs: MAINS_STEP 0.00014 and 0.00010 bins per sample
off, and hum left 0.0493 and 0.0385 of the input. No testbench run holds an axis that
stops crossing one way, so only the unit bench covers the change. The extra-crossing
case of the review (R1) is not changed: the bit-true model with the testbench's and the
unit bench's hum at 49.5 and 60.5 Hz, and offsets that keep one polarity, showed no
extra crossing in any case we ran.

With the workload carrier the three axes cross both ways, and the model's tracker
experiment on ``2895fdd`` (``--duration 1.0 --cfg 0x00B3``) gives the figures of the
comb specification's table unchanged: hum left 0.110, 0.183 and 0.073 at 49.5 Hz and
0.115, 0.101 and 0.080 at 60.5 Hz, and 1,872 and 1,824 bits without error.

Hum left against the carrier's level (t6)
-----------------------------------------

The carrier runs of the testbench miss the hum limit with the workload carrier (b8,
0.45 to 0.64 between 140 and 225 ms). To separate the template's settling from the
carrier share that it learns, the model's tracker experiment on ``71a9223`` ran the same
signal with the carrier at an eighth of its level (375, 250 and 150 LSB) and at full
level, at ``COMB_CFG`` 0x00B3::

    python3 model/tracker_experiment.py --duration 0.225 --window 85 --cfg 0x00B3 [--carrier-scale 0.125]
    python3 model/tracker_experiment.py --duration 1.0 --cfg 0x00B3 --carrier-scale 0.125

.. table:: Hum left at the comb output, X, Y and Z (reference model)

   ==============  ======  ===========================  ===========================  ==============
   Carrier         Mains   140 to 225 ms                last 200 ms of 1 s           Bits, errors
                                                                                     (1 s)
   ==============  ======  ===========================  ===========================  ==============
   workload        49.5    0.534, 0.610, 0.474          0.110, 0.183, 0.073          1,872, 0
   workload        60.5    0.607, 0.622, 0.430          0.115, 0.101, 0.080          1,824, 0
   an eighth       49.5    0.510, 0.462, 0.473          0.011, 0.007, 0.009          1,110, 0
   an eighth       60.5    0.481, 0.462, 0.466          0.016, 0.016, 0.015          639, 0
   ==============  ======  ===========================  ===========================  ==============

The full-level figures at 1 s are those of the comb specification. In the testbench's
window the hum left hardly depends on the carrier's level, so there it measures the
template still settling at a gain of 2^-3 after the coarse loads of the first 100 ms.
After 1 s it scales with the carrier, as the share that the template learns should:
a link an eighth of the workload's level meets the limit of a tenth on every axis and
decodes without error, while the workload's level leaves up to 0.18 on Y. The miss
therefore has two parts, the settling time, which no run that the testbench can afford
covers, and the learned carrier at the workload's level. Neither is changed here. With
an eighth of the carrier the model decoded no bit within 225 ms, so the testbench's
carrier runs keep the workload's level.

Template gain from acquisition to tracking (t7)
-----------------------------------------------

At the reset value the template learns up to 0.18 of the carrier (t6), and the learned
share should fall with the square root of the template gain. We looked for a host
procedure on COMB_CFG that lowers the gain once the hum has been learned. The model's
comb canceller now takes a new COMB_CFG between two sets (``configure``), as the RTL's
registered copy does from the set after a write, and the tracker experiment writes it
at given times (``--schedule``). It gives the hum left in 200 ms windows over the run
(``--hum-windows``), splits it into the hum that the template misses and the carrier
that it learned (``--split``, one copy of each template on the hum alone and one on the
carrier and noise alone, at the same phase and gain), and can run every template at the
true step (``--exact-step``). The runs are on the model of ``2b91ff1``, which has the
64 Hz coarse filter of ``37c6219``, with the workload carrier for 3.6 or 4 s::

    python3 model/tracker_experiment.py --duration 4.0 --cfg 0x00B3 --hum-windows 200 --split
    python3 model/tracker_experiment.py --duration 4.0 --schedule "0x00B3@0,0x00B5@0.5" --hum-windows 200 --split
    python3 model/tracker_experiment.py --duration 4.0 [--cfg 0x00B3 | --schedule ...] --hum-windows 200 --exact-step
    python3 model/tracker_experiment.py --duration 3.6 --schedule "0x00B3@0,VALUE@0.6" --hum-windows 200 --split

The last line ran for 0x0093, 0x00A3, 0x00C3, 0x00B4, 0x00A5, 0x00C5, 0x00D5, 0x00A6,
0x00B6 and 0x00E6. The table gives the hum left over the windows from 1 s to the end.

.. table:: Hum left with the workload carrier, 200 ms windows from 1 s (reference model, t7)

   ===============================  ======  =====================  =====================  ==================
   COMB_CFG                         Mains   RMS over windows,      Largest window,        Learned carrier,
                                            X, Y, Z                X, Y, Z                largest, X, Y, Z
   ===============================  ======  =====================  =====================  ==================
   0x00B3 throughout                49.5    0.140, 0.140, 0.080    0.313, 0.207, 0.165    0.13, 0.14, 0.06
   0x00B3 throughout                60.5    0.186, 0.191, 0.077    0.273, 0.301, 0.156    0.11, 0.11, 0.05
   0x00B5 from 0.5 s                49.5    0.165, 0.153, 0.118    0.313, 0.252, 0.214    0.08, 0.08, 0.04
   0x00B5 from 0.5 s                60.5    0.147, 0.155, 0.111    0.292, 0.329, 0.188    0.06, 0.06, 0.03
   0x00C3 from 0.6 s                49.5    0.111, 0.126, 0.088    0.173, 0.185, 0.141    0.13, 0.14, 0.06
   0x00C3 from 0.6 s                60.5    0.168, 0.174, 0.063    0.231, 0.242, 0.120    0.09, 0.10, 0.04
   0x00E6 from 0.6 s                49.5    0.131, 0.218, 0.086    0.171, 0.333, 0.148    0.07, 0.08, 0.04
   0x00E6 from 0.6 s                60.5    0.119, 0.233, 0.081    0.270, 0.507, 0.131    0.06, 0.07, 0.03
   0x00B3, exact step               49.5    0.084, 0.093, 0.042    0.124, 0.139, 0.062    n/a
   0x00B3, exact step               60.5    0.071, 0.077, 0.035    0.108, 0.113, 0.052    n/a
   0x00B5 from 0.5 s, exact step    49.5    0.052, 0.050, 0.024    0.077, 0.066, 0.040    n/a
   0x00B5 from 0.5 s, exact step    60.5    0.036, 0.039, 0.020    0.058, 0.059, 0.034    n/a
   ===============================  ======  =====================  =====================  ==================

The learned carrier falls with the gain as expected, to about half at ``n`` = 5. But
at every setting the larger part of what is left is hum that the template misses,
0.2 to 0.5 in the worst windows, and no setting meets a tenth. The best of the ten,
0x00C3 (the reset gain with a slower fine loop), is a little better than the reset
value on most axes and still reaches 0.24. The step traces show why. With the carrier in the comb
error the sign-sign detector moves the step nearly at random, and ``mains_step`` stays
on one value for hundreds of milliseconds, up to one LSB (61 x 10^-6 bins per
sample) off, at 60.5 Hz for example on 19,824 (39 x 10^-6 low) on Y from 2.8 to 3.6 s
at 0x00E6. The hum left from such a step grows as ``2^n`` times the slip, so a smaller
gain needs a closer step, and a larger ``g`` moves the step too slowly to dither it
between two values. With the template at the true step the same procedure, 0x00B5
from 0.5 s, meets a tenth on every axis in every window from 0.4 s (largest 0.098, and
0.077 from 1 s), where the reset value alone still reaches 0.14. The procedure is now
stated in the interface specification (Programming), with this miss, and the comb
specification's known limit says what the fine loop would have to hold (about
3.5 x 10^-6 bins per sample over 32 periods).

Decoding is not affected by any of the settings: every run decoded 6,916 (3.6 s) or
7,716 (4 s) bits from 140 ms on without an error and without a loss of lock. At the
reset value, with the 64 Hz coarse filter, the receiver makes 10 (49.5 Hz) and 4
(60.5 Hz) bit errors before 100 ms while the step is still being loaded, so the count
from the last loss of lock that the experiment's table gives no longer finds an
alignment at 49.5 Hz. The testbench counts from 140 ms.

A scratch model of one candidate fine loop, not committed and not tuned, summed the
sign products over each period and moved the phase and the step once a period, with the
phase accumulator driven by the whole step register. Under the procedure it left 0.03
to 0.06 in most windows after 2 s, but still 0.13 to 0.14 in some, so it shows the
direction and not a design.

Not run: other noise seeds, other carrier levels, a drifting mains frequency, and the
unit bench. The RTL carrier runs under the procedure are b12 (``bench.rst``).

Extra crossings on a flat-topped wave (t8)
------------------------------------------

The second review of the span rule (R1) found with a float model that on an axis with
one polarity a third harmonic splits each period. We ran the case in the bit-true model
first. ``model/crossing_experiment.py`` puts a 4,600 LSB fundamental, a third harmonic
of 0.1 to 0.5 of it at 180 phases, 20 LSB of noise and an offset that leaves the
filtered fundamental 40 LSB above zero on one axis, for 1 s, and counts the phases
whose coarse value is more than 0.002 off at any time in the second half. On the model
of ``427bde3`` (the old rule)::

    mains  ratio  phases off  worst phase  rising  falling  periods  coarse error
     49.5   0.30           1          334      49        0     49.5        0.0070
     49.5   0.40           1          332      98        0     49.5        0.9900
     49.5   0.50           1          332      98        0     49.5        0.9900
     60.5   0.50           2          318     120        0     60.5        1.2100

At 0.4 and 0.5 the detector found two crossings a period, the period split into one of
about 100 samples, refused, and one of about 417, and since a refused period breaks a
row of one polarity no span was ever taken. The coarse value stayed at zero, shown as
0.99 and 1.21 off. The fault needs the two humps close to equal height, so only 2 to 4
degrees of phase show it. The workload's own ratio (0.33 at the ADC) is just under it.

A filter that keeps the dip from forming was tried first (``37c6219``, two sections at
64 Hz). It removed the split up to 0.5, but it also lowers the fundamental against a
constant offset, from 0.82 to 0.53 of it at 60.5 Hz, and in the testbench's 60.5 Hz
run the one-polarity Y axis then crossed nowhere and kept 1.30 of its hum. The fix
that went in (``6a2a559``) acts on the split itself: a crossing less than 366 samples
after the last taken crossing of its polarity is ignored. The same run on it gives
no split and no phase off from 0.4 up::

     49.5   0.30           1          334      49        0     49.5        0.0070
     49.5   0.40           0            0      49        0     49.5        0.0001
     49.5   0.50           0            0      49        0     49.5        0.0001
     60.5   0.50           0          320     120        0     60.5        0.0002

The phase left at 0.3 and 49.5 Hz has no extra crossing. There the humps are nearly
equal and the noise decides on which of them the crossing falls, so the old and the
new rule give the same 0.0070. Two comb unit cases keep the fault: ``third495`` (0.36)
and ``third605`` (0.50), at the phase where the detector finds the most crossings (90
and 110 in 44.5 and 54.5 periods).

.. table:: Comb unit cases with a flat-topped wave

   ===========  ===================================  ===================================
   Case         Old rule (``427bde3``)               New rule (``6a2a559``)
   ===========  ===================================  ===================================
   third495     never within 0.002, 0.110 off after  within 0.002 from 65.9 ms, 0.00025
                1 s, 1.7 dB                          after 900 ms, 57.8 dB
   third605     never within 0.002, 0.079 off after  within 0.002 from 54.1 ms, 0.00028
                1 s, 2.2 dB                          after 900 ms, 61.1 dB
   ===========  ===================================  ===================================

Every other unit case gives its old figures and matches the model set by set
(``carrier505`` still misses at 17.2 dB), and the testbench passes 16 of 16, its mains
runs unchanged (hum left 0.0493 and 0.0385). With the unshaped 3,000 LSB carrier
(``--carrier 3000``) an axis with one polarity fails at nearly every phase under both
rules, with coarse errors of 0.006 to 0.018 at a ratio of 0.1 and up to 0.095 (new) or
0.113 (old) at 0.5, because the carrier at the filter output is larger than the 40 LSB
margin. That is the known limit S3 and is not changed. The top-level testbench has no
flat-topped case, since its 40 s are spent.

A review of the new rule (finding X1) then showed that near 45 Hz, where the humps lie
far apart, noise that moves the crossing to the second hump in two periods in a row
gives a refused period a hump long, an accepted one of the right length and one a hump
short, and the short one was doubled. With stronger noise the same experiment shows it
on ``6a2a559``::

    python3 model/crossing_experiment.py --mains 45.5 --mains 46.5 --ratio 0.4 --ratio 0.6 --noise 200
    python3 model/crossing_experiment.py --mains 45.5 --mains 46.5 --ratio 0.4 --ratio 0.6 --noise 300

.. table:: Worst coarse error over 180 phases, one polarity, 1 s (reference model)

   ======  =====  ======================  ======================  ======================  ======================
   Mains   Ratio  200 LSB, ``6a2a559``    200 LSB, ``1070d06``    300 LSB, ``6a2a559``    300 LSB, ``1070d06``
   ======  =====  ======================  ======================  ======================  ======================
   45.5    0.4    0.0602                  0.0128                  0.0327                  0.0041
   45.5    0.6    0.0514                  0.0019                  0.0905                  0.0035
   46.5    0.4    0.0180                  0.0014                  0.0443                  0.0034
   46.5    0.6    0.0147                  0.0009                  0.0292                  0.0015
   ======  =====  ======================  ======================  ======================  ======================

Commit ``1070d06`` doubles a period alone only if it is within 1/16 of the period
before it. In every row the worst phase is one or two of 180, and what is left comes
from noise moving single crossings. The unit case ``third455`` makes the fault without
relying on noise: a dip of 150 LSB ahead of the first hump's crossing in two periods in
a row, every ten periods, at 45.5 Hz with 0.60 of third harmonic, gives four periods
refused as long and four accepted a hump short. On ``6a2a559`` the step was 0.032 off
after 1 s with 5.4 dB of rejection, on ``1070d06`` it is within 0.002 from 70.9 ms and
0.0004 after 900 ms with 41.5 dB. Every unit case matches the model, and the testbench
passes 16 of 16 with the mains figures of b10.

The figures of t7 were made on the 64 Hz coarse filter. On the model of ``64707cd``
(the released comb rules) the first two command lines of t7 give, over the 200 ms
windows from 1 s to 3.97 s (14 windows):

.. table:: Hum left with the workload carrier on the released comb rules (reference model, t7)

   ===================  ======  =====================  =====================  ==================
   COMB_CFG             Mains   RMS over windows,      Largest window,        Learned carrier,
                                X, Y, Z                X, Y, Z                largest, X, Y, Z
   ===================  ======  =====================  =====================  ==================
   0x00B3 throughout    49.5    0.139, 0.125, 0.077    0.303, 0.197, 0.164    0.13, 0.14, 0.06
   0x00B3 throughout    60.5    0.196, 0.209, 0.078    0.290, 0.298, 0.161    0.11, 0.11, 0.05
   0x00B5 from 0.5 s    49.5    0.157, 0.146, 0.101    0.306, 0.267, 0.172    0.07, 0.08, 0.04
   0x00B5 from 0.5 s    60.5    0.174, 0.310, 0.111    0.296, 0.518, 0.199    0.06, 0.06, 0.03
   ===================  ======  =====================  =====================  ==================

The conclusions of t7 hold: the learned carrier halves under the procedure, the hum
that the template misses dominates, no window sequence stays under a tenth, and all
7,716 bits from 140 ms on decoded without error in each run. The runs took 35 s each.

A scratch copy of the model also ran the rule that the review of the doubled-span check
suggested (D1: the span of two periods alone is their sum, checked against the mean
within 1/16 once the mean exists), with the crossing experiment at 45.5 and 46.5 Hz.
It left 0.101 to 0.126 at the worst phase at 45.5 Hz with 200 and 300 LSB of noise,
against 0.0019 to 0.0128 with the check that went in, because the first spans, taken
before the mean exists, can be wrong and the mean then refuses the right ones. With
the 3,000 LSB carrier at ratios 0.1 and 0.3 it gave 0.007 to 0.069 against 0.006 to
0.036. The scratch copy was not committed.
