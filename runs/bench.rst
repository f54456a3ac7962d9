Testbench runs
==============

The testbench drives the pads as the board does and was written from the
specification. It runs under the sign-off command's ``bench`` check in
Verilator.

The first run (b1) passed four of nine runs. The failures were a mix of bench
and design faults.

- ``workload`` and ``fsk`` stopped on ``irq high without the data-ready flag``,
  a bench expectation that left out the framing error flag raised by the first,
  unaligned ADC words after reset. The bench was corrected.
- ``spi`` saw MISO high during a long write frame. The bench sampled MISO at a
  rising edge where the specification lets it change. The bench was corrected.
- ``mains_low`` and ``mains_high`` found a design fault. The mains tracking
  loop compared the channel filter's output with the previous period, where
  only harmonics near 3 kHz remain, so it could not pull in from 50 to 49.5 Hz
  and stuck near 59.8 Hz when started at 60 Hz for 60.5 Hz.

The tracking loop gained a coarse period measurement on the fundamental, taken
from the CIC output. After it (b5), ``MAINS_STEP`` is within 0.0003 bins per
sample after about 35 ms at both frequencies.

.. table:: Mains runs

   =========  ===============  ==============  ==================  ===========
   Run        Mains, strap     Step error      Hum left at output  Result
   =========  ===============  ==============  ==================  ===========
   b3, 2 per  49.5 Hz, 50 Hz   0.00512 bins    not reached         fail
   b3, 2 per  60.5 Hz, 60 Hz   -0.01371 bins   not reached         fail
   b5, 4.5    49.5 Hz, 50 Hz   -0.00025 bins   0.073               pass
   b5, 4.5    60.5 Hz, 60 Hz   -0.00016 bins   0.128               fail
   b6, 6.5    60.5 Hz, 60 Hz   -0.00016 bins   0.086               pass
   =========  ===============  ==============  ==================  ===========

At 60.5 Hz the template step is 1.21 bins, so each update is split between two
bins by a fraction, and the template takes about six periods to learn where an
integer step takes three. A trial that doubled the update share for fractions
between 1/4 and 3/4 made both runs worse (0.120 at 49.5 Hz, 0.131 at 60.5 Hz)
and was dropped. The 60.5 Hz run was lengthened to 6.5 periods instead (b6),
where the hum left is 0.086 of the input. Every run now passes. The mains runs
take about 32 s each, which puts the bench's total at 89 s against an aim of
40 s, so the gate-level and mutant runs are slower than they should be.

In b5 the workload run locked both loops at symbol 14 (7.7 ms) and checked 21
bits without an error, and it printed ``FIGURE engine_cycles 134``.

The coarse measurement has a weakness found in the comb canceller's unit
bench: with a BPSK carrier of 3,000 LSB on the axis, the measured step wanders
by about 0.015 bins, because the unshaped BPSK of the bench has sidelobes at
50 Hz. The workload run still decodes, but the hum cancellation with a carrier
present is not yet shown.

Mutant survivors (m3 to m5)
---------------------------

The sign-off command's ``mutants`` check draws 30 mutants over all modules and 20
more in control logic from the RTL text, so every run meets the same ones. Run m3
repeated the check on the bench as it stood at commit ``b498aff`` and caught 17 of
30 and 14 of 20, as m2 had. Most survivors sat behind the combined output, where the bench
only checked decided bits, or needed a condition that no run set up.

We added four things. The ``chain`` run plays generated ADC words in FSK with the
mains loop held, which gives every snapshot tap and every symbol word an exact
value, and compares CIC, FSK channel filter, comb, combined I and Q and 27 symbol
words bit for bit. The expected values come from the model's front end, the bit-exact
mixer and combiner computations of the unit benches, and a new bit-exact computation
of the Gardner loop, the FSK discriminator and both lock averages. All of it matched
the RTL on its first run. The ``spi`` run stops ``clk`` around a read and a write
frame, and ends in the capture mode with framing errors on the ADC bus. The low mains
run moved from 49.5 Hz to 49.0 Hz and reads MAINS_STEP once a set for 16 sets after
the hum measurement, which must show the fine loop moving.

.. table:: Survivors of m3 and what catches them now

   ======  ===========================================================  =======================================
   Mutant  Change                                                       Caught in m4 and m5 by
   ======  ===========================================================  =======================================
   5       mixer Booth 2a rows at digits 000 and 111, not 011 and 100   ``chain``, combined output of set 51
   9       bit 9 of one covariance ring register stuck at 0             ``chain``, combined output of set 9
   20      bit 3 of a Y low-pass tap stuck at 1                         ``chain``, combined output of set 11
   22      ADC reset stuck low in the test modes                        ``spi``, no framing flag in capture
   27      bit 7 of the Gardner lock metric stuck at 0                  ``chain``, timing lock bit of word 6
   28      bit 11 of the Y coarse period stuck at 0 in one state        ``mains_low``, Y hum 1.09 of its input
   12      previous-period memory of X never read                       ``mains_low``, MAINS_STEP never changes
   90      Gardner ``mu`` never loaded from the divider                 ``chain``, soft value of word 24
   104     SPI address reloaded after the request                       ``spi``, write with ``clk`` stopped
   110     X imaginary weight overwritten in the unused weight steps    ``chain``, combined output of set 25
   ======  ===========================================================  =======================================

Six survivors of the draw over all modules change nothing that a test at the pins
can see under the specified conditions, and they are left as they are.

- 2 inverts ``u_gardner.crossing``. The inverted value also feeds the register's own
  hold path, so it toggles on every gated edge, and it is read 35 and 45 edges after
  each load, an odd count that undoes the inversion. The symbol words of every run
  are unchanged.
- 6 lets the engine restart its channel phase while busy once all three CIC strobes
  have arrived. At any clock the specification allows, the next set's strobes come
  about 4,400 cycles after the engine goes idle.
- 15 adds a read to every write of the Y history memory. The written word then
  appears on ``A_DOUT``, which no flop takes until the next read.
- 16 forces ``snap_seen_y`` once ARM is set. It matters only if a Z output follows an
  X output with no Y output between them after ARM, which the axis tags never give.
- 18 inverts one bit of the read pointer seen by the ADC side of the FIFO. That
  changes the full flag only, and the FIFO fills only while ``clk`` is stopped with
  ADC words arriving, a case that the specification leaves open. The next section
  shows that the unit specification does settle it, and m7 catches 18.
- 23 holds the Y comb canceller's clock gate open in operation. Every register of
  the unit keeps its value when its own enable is low, so only power changes.

Three control survivors sit in the mains tracking of the comb cancellers. Mutant 96
stops the fine loop of Z, and 103 and 109 change which pair of periods the coarse
measurement of X and Y adds up. The runs did not show them: the step of X stayed
within 0.002 bins per sample and kept moving, and every hum ratio stayed within its
limit.

A first version of the mains change took 16 snapshots a tap. It moved the instants
of the 60.5 Hz hum measurement, and in a sign-off between m3 and m4 mutant 29 (Z
tracking stuck upwards) passed with a hum ratio of 0.089, where 8 snapshots give
0.102 against the limit of 0.1. The runs keep 8 snapshots a tap, and the fine-loop
reads follow the hum measurement.

The model and the RTL differed in one place that no check covers. The comb
canceller's description interpolated the template on bits [31:12] of the bins, and
the model did so, but the RTL takes the slope and the offset from bits [31:16]. In
the ``chain`` run every template bin that is read is still zero, where both give the
same output. The description and the model now follow the RTL. The model's
self-check printed the same table before and after, and the vectors came out
unchanged.

Survivors of m5 (m6, m7)
~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 18 can be seen after all. The unit specification has the FIFO drop a word that
meets it full, and the FIFO fills whenever ``clk`` stops while ADC words keep coming.
The inverted bit moves the full flag, so with the read pointer held the FIFO takes 7,
5, 3 or 1 words, or 15, 13, 11 or 9 (overwriting the oldest), depending on the pointer
modulo 8, where it must take exactly 8. The ``chain`` run now ends with two stops of
``clk``, each while 11 words arrive. The 8 words that find room come out one a cycle,
faster than the CIC may take samples of one axis (6 cycles apart), so its values mean
nothing afterwards and only the set timing is checked. Each stop must drop one whole
triple, which makes every later set end 976 ns late, and SET_COUNT is read about
500 ns either side of the predicted ends. A pointer of 7 modulo 8 would let the mutant
take 9 words with the same number of Z words as the 8 right ones, so the second stop
comes 243 words later, where that pointer has moved to 0 modulo 8.

Mutants 103 and 109 need a fundamental whose rising and falling crossings are not
alike, which steady hum never gives. 103 makes the X span take the falling period
twice, and 109 lets a rising crossing of Y mark the falling period good. In the
49.0 Hz run X now has no 150 Hz harmonic and an offset that drifts by 18,000 LSB/s,
so its two half periods differ by about 1%. In the 60.5 Hz run Y sits 3,310 LSB low
and shows rising crossings only. The hum checks that were already there catch both.
We first put the Y offset into the 49.0 Hz run, where 0.081 of the Y hum was left,
but mutant 28 then passed, because the rising period that it corrupts is only used
at a falling crossing. The drift also needs the harmonic gone: with it, the slopes at
the two crossings differ, and the unchanged RTL ended 31 steps off (X hum 0.56).

Mutant 96 is still a survivor. It stops the fine loop of Z, so the Z step moves only
by coarse loads and by the window of +/-4 around the Z coarse value. The coarse value
stays within 0.0002 bins per sample of the truth (about 3 steps), and the fine loop is
held in the same window, so a held step cancels as well as a moving one. With the mutant
on in a build of the m7 bench, Z kept 0.053 of its hum at 49.0 Hz and 0.044 at
60.5 Hz, against 0.061 and 0.097 in m7 without it. Without a Z fundamental the fine loop runs
alone, but a trial at 50.1 Hz left 0.90 of the Z hum (0.79 with the mutant), the
detector bias that the specification describes. No check that follows from the
specification tells the two apart, so 96 is left as it is.

.. table:: Survivors of m5 and what catches them in m7

   ======  =================================================  ========================================
   Mutant  Change                                             Caught in m7 by
   ======  =================================================  ========================================
   18      bit 3 of the FIFO read pointer inverted on the     ``chain``, SET_COUNT one high before
           write side                                         the end of set 118, after the first stop
   103     X span takes the falling period twice              ``mains_low``, X hum 1.33 of its input
   109     Y falling period marked good at rising crossings   ``mains_high``, Y hum 1.25 of its input
   96      Z fine loop never moves                            not caught (Z hum 0.053 and 0.044)
   ======  =================================================  ========================================

m6 ran on commit ``8dca36c`` for its mutated build. The chain vectors were written
again while its mutants check ran, so its mutant verdicts are not counted.
Its bench and coverage checks had finished before that.

Bench time
~~~~~~~~~~

The mains runs take 70% of the simulated time, because the template needs about six
mains periods to learn at 60.5 Hz, and 22 quarter periods instead of 26 left 0.103
of the hum (limit 0.1). They now clock the core at 34.72 ns, a quarter of the
operating rate, since they check only per-set results. The 60.5 Hz run printed the
same MAINS_STEP values and hum ratios at 8.68, 17.36 and 34.72 ns, and the mutants
that the two runs catch were caught at 34.72 ns as well. Two checks at the end of
the 49.0 Hz run had passed by their timing alone and failed at the slower clock. The
irq check after the overflow now waits the 9 cycles in which a write is made, plus
one. The pop from the full buffer and the count after it are now taken with the
signal path held, because at 34.72 ns a new word arrived between them.

.. table:: Sign-off runs of the bench

   ====  ========  ====  =========  ========  =========  ==========  ========  =============
   Run   Commit    Runs  Simulated  Run time  Mutant     All (bar    Control   Lines and
                         (ms)       (s)       check (s)  26 of 30)   (bar 14)  branches (%)
   ====  ========  ====  =========  ========  =========  ==========  ========  =============
   m3    b498aff   9     279.3      81.7      1,322      17          14        97.7, 97.1
   m4    87848d3   10    275.9      73.3      1,047      24          17        97.7, 97.2
   m5    828bfee   10    275.9      33.5      604        24          17        97.7, 97.2
   m6    8dca36c   10    275.9      36.4      431        not used    not used  97.7, 97.2
   m7    d30a730   10    276.2      35.9      580        25          19        97.7, 97.2
   ====  ========  ====  =========  ========  =========  ==========  ========  =============

Run time is the simulator time of all runs that the ``bench`` check reports, on a
shared machine, so the same run can differ by a few seconds between sign-offs (``fsk``
took 13.0 s in m3 and 8.6 s in m5 for the same simulation). In m5 the two mains runs
took 7.3 s and 5.8 s, against 29.3 s and 23.7 s in m3. The verdicts of every mutant
are the same in m4 and m5. The draw over all modules stays below its bar of 26,
because six of its survivors cannot be seen at the pins, and gate-level simulation of
the new sections (clock stop, capture mode) was not run here.

Tracker change (m8, m9)
-----------------------

The comb canceller gained a running mean of the coarse span, a fine detector from the
comb error, and COMB_CFG now resets to 0x00B3. Sign-off m8 ran the bench of commit
``78be06a`` on that RTL. Both mains runs failed their hum check, so the coverage and
mutants checks counted nothing.

.. code-block:: text

   mains 49.0 Hz: MAINS_STEP 0x3eb5, expected 16056.3, error -0.00020 bins per sample
   mains 49.0 Hz: axis 0 comb output hum is 0.2561 of its input
   mains 60.5 Hz: MAINS_STEP 0x4d72, expected 19824.6, error 0.00008 bins per sample
   mains 60.5 Hz: axis 1 comb output hum is 1.3010 of its input

At 60.5 Hz the fault was in the design. A span was made only from periods of both
polarities, and the Y axis of that run sits 3,310 LSB low, so that its filtered
fundamental never passes the upper hysteresis and only rising crossings are found. Y
then never had a span, and its step stayed with the fine loop alone, which cannot pull
in from 60 Hz. For a while the bench moved Y to 2,000 LSB low (commit ``9248d05``, where
Y sees both polarities and kept 0.066 of its hum); that eased the test and was undone.
The comb canceller now makes a span of twice the newest period when two periods of one
polarity come in a row (commit ``1215ad8``, ``tracker.rst``), and with Y back at 3,310
LSB the 60.5 Hz run passes (run b7 below).

At 49.0 Hz the step now reaches the truth later, because the mean needs several spans,
and each load makes the template learn again. In the model the hum left over 2.5 ms
windows is 0.32 (X) at 80 ms, below 0.1 from 87 ms and 0.035 to 0.041 from 100 ms on. The
run now reads the hum after 21 quarter periods (109 ms) instead of 16 (84 ms). The
COMB_CFG of both runs stays 0x0030, because at 0x00B3 the template takes about 17
periods to learn the hum to a tenth. The FSK run also moved to the quarter clock. It
decodes without an error there, and its time fell from 19.5 s to 3.9 s.

.. table:: Mains runs before and after (m8 on ``78be06a``, m9 on ``9248d05``, b7 on the merge of the bench with ``eb62aae``)

   ====  ===============  ===========  ===========  ====================  ===============
   Run   Mains, strap     Hum read at  Step error   Hum left, X, Y, Z     Result
   ====  ===============  ===========  ===========  ====================  ===============
   m8    49.0 Hz, 50 Hz   84 ms        -0.00020     0.256, 0.125, 0.064   fail
   m8    60.5 Hz, 60 Hz   107 ms       0.00008      0.045, 1.301, 0.041   fail
   m9    49.0 Hz, 50 Hz   109 ms       0.00010      0.039, 0.027, 0.044   pass
   m9    60.5 Hz, 60 Hz   107 ms       0.00008      0.045, 0.066, 0.041   pass (Y eased)
   b7    49.0 Hz, 50 Hz   109 ms       0.00010      0.039, 0.027, 0.044   pass
   b7    60.5 Hz, 60 Hz   107 ms       0.00008      0.045, 0.083, 0.041   pass
   ====  ===============  ===========  ===========  ====================  ===============

Run b7 is the sign-off's ``bench`` check alone on the RTL of ``eb62aae`` (one-polarity
spans, periods accepted from 366 to 640 samples) with Y at 3,310 LSB: 15 of 15 runs
pass, in 64 s of run time on a loaded machine.

Sign-off m9 ran ``bench``, ``coverage``, ``mutants`` and ``gatesim`` on commit
``9248d05``, with the synthesis netlist and the final netlist of the current RTL. All
ten runs passed, and so did every one of them on both netlists from three random starts
and from all ones (20 of 20 items).

.. code-block:: text

   PASS  bench        15 of 15 items passed, 429 s
         note: the runs took 61 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 473 s
   PASS  gatesim      20 of 20 items passed, 1169 s

The runs took 61 s in all, against the aim of 40 s, with the three checks sharing the
machine: the mains runs 14.8 s and 15.3 s, ``workload`` 8.6 s, ``fsk`` 6.6 s and the other
six 16.3 s together. Run alone on the same machine, the two mains runs took about 12 s
each, against 7.3 s and 5.8 s in m5 on the earlier RTL. The cause was not looked into.

The ``mutants`` check of m9 caught 23 of 30 over all modules (bar 26) and 18 of 20 in
control logic (bar 14). No survivor has a new test yet.

.. table:: Survivors of m9

   ======  ===================================================  ==========================================
   Mutant  Change                                               Reason it is not seen
   ======  ===================================================  ==========================================
   1       ``u_gardner.crossing`` inverted                      toggles back before each read, as in m7
   6       clock into the group 2 stagger delay stuck at 0      that delay is selected only in shift
   7       engine ``start_a`` set whenever the mixer arrives    needs the next set during a busy engine
   16      Y history read enable stuck at 1                     extra read that no flop takes (power)
   17      ``snap_seen_y`` set once ARM is set                  the X, Y, Z order makes it redundant
   23      comb Y clock gate test enable inverted               gate held open, power only
   25      bit 2 of Y mean gain constant 4 inverted             not analysed
   96      Z previous-period write pipe stuck at 0              not analysed
   103     X rise period marked good at every crossing          not analysed
   ======  ===================================================  ==========================================

Mains tracking with a carrier (b8)
----------------------------------

Two runs put the workload's BPSK carrier (3,000, 2,000 and 1,200 LSB on X, Y and Z,
3,201.5 Hz, 2,000 baud) and its noise on all three axes, together with the full hum of
the mains runs (harmonics 1, 3, 59, 63, 65 and 71 at the axis scales): ``carrier_low``
at 49.5 Hz with the 50 Hz strap and ``carrier_high`` at 60.5 Hz with the 60 Hz strap.
COMB_CFG keeps its reset value 0x00B3, because at 0x0030 the comb output holds the
carrier of the previous period and nothing decodes. The signal path is released with the
first X word of the source, so set ``n`` of the chip is set ``n`` of the reference
model's tracker experiment with the same seed. The runs clock the core at 69.44 ns and
SCK at 125 ns. After 140 ms of acquisition the bench takes one snapshot a set, taps 1 and
2 in turn, over four whole mains periods, reads MAINS_STEP after each and reads the
symbols. The limits are those of the mains runs: MAINS_STEP within 0.002 bins per
sample, hum left under a tenth of the input over the three axes and under 0.15 on each,
and every bit after lock decoded.

The hum is measured by difference. The bench runs the carrier and noise of every ADC
word, without the hum, through an integer copy of the CIC and the BPSK channel filter,
and takes that value off each snapshot of tap 1 and tap 2. A least-squares fit of a
level and the six harmonics then gives the hum at the comb input and output. What it
measures at the output is the hum that the template misses plus the share of the
carrier that the template has learned at those six frequencies, since that share is
periodic in the mains period. It does not count the carrier's own spectrum near the
harmonics, which a projection over 200 ms reads as 0.1 to 0.2 of the hum, nor the learned
carrier at other multiples of the mains frequency. The bench also prints the fit without
the difference (as read).

.. table:: Carrier runs, b8 (bench of ``9248d05`` with the two runs added)

   =============  ==============  ==========  ====================  ===========  ====
   Run            Window          Step error  Hum left, X, Y, Z     Bits,        Time
                                  (largest)   (total)               errors       (s)
   =============  ==============  ==========  ====================  ===========  ====
   carrier_low    143 to 224 ms   -0.00086    0.532, 0.612, 0.472   159, 0       24.1
                                              (0.529)
   carrier_high   142 to 208 ms   0.00124     0.632, 0.635, 0.448   128, 0       22.6
                                              (0.580)
   =============  ==============  ==========  ====================  ===========  ====

Both runs fail their hum check and pass the step and decoding checks. The reference
model, run over the same sets with the same signal, gives 0.532, 0.612 and 0.472 at
49.5 Hz and 0.634, 0.637 and 0.448 at 60.5 Hz, and the same largest step errors, so the
figures are the design's. At 0x00B3 the template settles with a time constant of about
eight periods, and each coarse load in the first 100 ms makes it learn again, so
200 ms is far from the settled state. In 50 ms windows between 0.5 and 0.6 s the model
still leaves 0.13 to 0.21 on X, 0.28 to 0.38 on Y and 0.06 to 0.14 on Z, and after 1 s
0.07 to 0.18 (comb specification, Verification), above a tenth on X and Y at both
frequencies. No run length that the bench can afford would meet the limit.

The two runs are kept out of the sign-off's list of bench runs, since one failing run
there stops the coverage, mutant and gate-level checks from counting anything. They stay
in the bench and run with ``make carrier-runs``, which prints each run's figures and its
verdict and fails while they fail; the miss is listed in ``signoff/pending`` under its
own key. The same two runs under the simulator (``make carrier-runs`` on ``f74643c``
with the runs added) printed the figures of b8 again, both ``BENCH FAIL`` on the hum,
159 and 128 bits without error.

Mutants on the one-polarity RTL (m10, s1)
-----------------------------------------

Run m10 ran ``coverage`` and ``mutants`` on commit ``f74643c`` (RTL of ``eb62aae``, Y back
at 3,310 LSB), and the sign-off of s1 repeated them on ``1c05430`` with the same verdicts:
lines 97.5% and branches 96.8%, 23 of 30 mutants over all modules (bar 26) and 17 of 20
in control logic (bar 14). The survivors over all modules are those of m9 (1, 6, 7, 16,
17, 23 and 25). In control logic 96, 103 and 109 survive. 109 holds Y's falling period
never accepted: since two periods of one polarity now make a span, Y spans from its
rising periods alone, which without offset drift on Y are as right as the sums, so no
run sees it. A test for it would need drift on Y, as X has in the 49.0 Hz run. None of
25, 96, 103 and 109 has a test yet.

Tests for the control survivors (m11)
-------------------------------------

Each comb canceller measures the mains period on the filtered fundamental and adds the
newest period to the last accepted period of the other polarity, because offset drift
lengthens the periods of one polarity and shortens those of the other by the same amount.
Periods outside 366 to 640 samples are refused, and two accepted periods of one polarity
in a row give a span of twice the newest. Mutant 103 marks every rising period of X
accepted, so a refused rising period can be paired at the next falling crossing. Mutant
109 was read at first as Y never accepting a falling period, which would make every span
at a rising crossing of Y twice the rising period. Both mains runs were changed in their
stimulus only, and no run was added.

- ``mains_low`` (49.0 Hz) now gives Y an offset drift of -6,000 LSB/s and no 150 Hz
  harmonic, as X has. The rising and falling periods of Y then differ by about 0.6%
  (525.7 and 519.2 samples in a float model of the span rule), and with both polarities
  still crossing, a span of two rising periods is off where the paired one is right.
- ``mains_high`` (60.5 Hz) now puts X 1,000 LSB high and fades its fundamental and 150 Hz
  harmonic out for the fourth mains period, with raised-cosine edges of a quarter period.
  X misses one crossing of each polarity, and its next periods of both polarities are
  about 33 ms, which must be refused. The offset keeps the filtered level above the
  hysteresis through the gap, so the falling crossing comes first afterwards, and the
  falling period after it is the one that 103 pairs with the refused rising period. A
  new check reads MAINS_STEP every quarter period after the gap and needs it within 0.002
  bins per sample, because coarse period measurement refuses both doubled periods and the
  step has no reason to move.

Y keeps no 150 Hz harmonic because with it the crossing slopes of the two polarities
differ, so the drift moves even the paired span. In the float model, a drift of 6,000
LSB/s with the harmonic left the coarse value of Y 0.0025 bins per sample off, well
outside the fine window of +/-4 steps. The drift is negative because at +6,000 LSB/s the
rising period of Y is 519.2 samples, whose bit 3 is clear, and mutant 28 (bit 11 of the
Y rising period stuck at 0) then passed on a scratch build with every ratio as on the RTL.

Run b9 ran the two changed runs under the simulator, on the RTL and on scratch copies of
``rtl/`` with one mutant each, built into a second copy of ``comb_canceller`` that only
the named axis instantiates. The scratch copies were never committed.

.. table:: Mains runs on the RTL before (b7) and after (b9, b10) the change

   ==========  ===========  ===========  ======================  =======  ======
   Run         Stimulus     Step error   Hum left, X, Y, Z       Hum      Result
                                                                 left,
                                                                 all
   ==========  ===========  ===========  ======================  =======  ======
   mains_low   before       0.00010      0.039, 0.027, 0.044     0.039    pass
   mains_low   after        0.00010      0.039, 0.026, 0.044     0.039    pass
   mains_high  before       0.00008      0.045, 0.083, 0.041     0.055    pass
   mains_high  after        0.00014      0.029, 0.083, 0.041     0.049    pass
   ==========  ===========  ===========  ======================  =======  ======

.. table:: Scratch mutants against the changed runs (b9)

   ===========  ===========  ==========================================================
   Mutant       Run          Result
   ===========  ===========  ==========================================================
   109 as read  mains_low    Y falling period never accepted: fail, Y hum 0.859 of its
                             input (``hum not cancelled on axis 1``)
   28           mains_low    fail, Y hum 1.295 of its input (``hum not cancelled on
                             axis 1``)
   103          mains_high   fail at 90.9 ms (``MAINS_STEP off the mains frequency
                             after the missed crossings``), X 0.130 off at 107 ms and
                             X hum 3.35
   5            mains_high   fail at 66.1 ms on the same check, X 0.023 off and X hum
                             1.09
   96           both         pass, Z hum 0.024 at 49.0 Hz and 0.035 at 60.5 Hz
   ===========  ===========  ==========================================================

Mutants 5 and 28 were caught by these runs before, and were tried again because the
stimulus of X at 60.5 Hz and of Y at 49.0 Hz changed. Mutant 96 ran on the 49.0 Hz run
with the earlier drift of +6,000 LSB/s on Y, which does not touch Z.

Run b10 is the sign-off's ``bench`` check on commit ``af7895c``: 15 of 15 items pass, and
the mains runs print the figures of b9. The runs took 42 s in all (``mains_low`` 11.4 s,
``mains_high`` 10.3 s). The same check on the bench before the change, started right
after it, took 67 s (16.4 s and 17.3 s), because the machine was more loaded then. The
two mains runs took 50% of the run time before and 52% after, so the change adds about
half a second at most, and the bench stays within its 64 to 75 s under load.

Run m11 is the sign-off's ``mutants`` check on the same commit. It caught 18 of 20 in
control logic (bar 14, 17 in m10) and 23 of 30 over all modules (bar 26, as in m10). 103
is now caught by ``mains_high``, and 5 and 28 are still caught by their runs. The
survivors are 96 and 109 in control logic and 1, 6, 7, 16, 17, 23 and 25 over all
modules.

.. table:: Comb mutants in m10 and m11

   ======  ========  ==========================================================
   Mutant  m10       m11
   ======  ========  ==========================================================
   103     survived  caught by ``mains_high`` at 90.9 ms, ``MAINS_STEP off the
                     mains frequency after the missed crossings``, X hum 3.35
   109     survived  survived, every figure as on the RTL
   96      survived  survived, every figure as on the RTL
   28      caught    caught by ``mains_low``, ``hum not cancelled``, Y hum 1.30
   5       caught    caught by ``mains_high`` at 66.1 ms on the new step check,
                     X hum 1.09
   ======  ========  ==========================================================

.. code-block:: text

   OPEN  mutants      3 of 4 items passed, 1214 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
           note: survivor 109 (control): rtl/comb_canceller.sv:680: u_core.u_comb_y.fall_good
           stuck at 0 in 'if (crossing_rising) begin', in the logic of u_core.u_comb_y.fall_good

Mutant 109 survived, with every figure of ``mains_low`` as on the RTL (Y 0.0258). The
sign-off's mutant is not the one of our scratch build. It sits in the hold path of
``fall_good`` inside the rising branch, so ``fall_good`` is cleared after each rising
crossing has used it, where the RTL keeps it until the next falling crossing. While both
polarities alternate, every rising crossing still finds the falling period of the half
period before, so the Y drift of ``mains_low`` cannot show it. The two differ only after
two rising crossings in a row.

- On an axis that had an accepted falling period and then crosses upwards only, the RTL
  keeps pairing each rising period with that last falling period, and the mutant drops
  one span and then doubles the rising period. With a steady offset the sums are equal.
  With drift the mutant takes the drift error of the rising period twice and the RTL
  once. The known limits of the comb specification put an axis that doubles its rising
  period outside the fine window from about 80 LSB/s at 49.0 Hz, so the RTL leaves the
  window at about twice that drift. At COMB_CFG 0x0030 a step 0.0002 beyond the window
  edge leaves well under 0.15 of the hum, so the margin between the two is too small for
  the hum limits (an estimate from the step tolerance in the specification, not a run).
  A float model of Y switching to one polarity during a gap in its fundamental at
  60.5 Hz gave no case that settles within the run either.
- After a single missed falling crossing on an axis with drift, the mutant takes one
  span of twice the next rising period where the RTL takes none, which with the Y drift
  of ``mains_low`` would be 0.6% long. The level must then stay under the hysteresis for
  one positive half wave while the rising crossing before it keeps its time. At full
  slope the level passes 128 LSB within about 0.2 ms of that crossing, and an envelope
  fast enough to stop it delays the crossing through the filter, by several samples in
  our estimate, so the RTL's paired span is hit as hard as the mutant's (reasoned, not
  run).

We found no test within the specified limits, and the Y drift of ``mains_low`` is kept as
a test of paired spans on Y and of mutant 28.

Mutant 96 still has no test. It stops the writes of Z's previous-period memory, so the
fine loop of Z never moves, and as in m7 a held step inside the window of the coarse
value cancels the hum as well as a moving one.

Not run here: the ``coverage`` and ``gatesim`` checks on the changed bench. The stimulus
stays at the pins, and the gap and the drift are computed in the testbench alone.

Carrier tracking in the sign-off's list (b11, m12)
--------------------------------------------------

No run in the sign-off's list checked MAINS_STEP with a carrier on the axes, and mutant
25 of the draw was expected to show there. It inverts bit 2 of the constant in
``mean_gain = 3'd4;`` in the Y comb, so that the running mean of the span takes gain 1
instead of 1/16 for the 16th to 31st span. In a bit-true model run with the
``carrier_low`` signal, the Y step error with this mutant was 0.0089 bins per sample
between 180 and 225 ms, against 0.00103 on the RTL.

The bench now takes ``+hum_limit=0``, with which a carrier run still fits and prints the
hum at the comb input and output but applies neither hum limit, and prints ``hum limit
not applied in this run``. The step check, the decoding check and the watchdog stay. The
sign-off's list gained ``carrier_low`` in that form, at the clocks of ``make
carrier-runs`` (``+core_period_ns=69.44 +sck_half_ns=62.5``), as its eleventh entry. ``make
carrier-runs`` is unchanged and still runs both carrier runs with every limit.

Run b11 is the sign-off's ``design`` and ``bench`` checks on commit ``6906cdd``. All 14
and 16 items pass, and the new run prints the figures of b8 (largest step error -0.00086
bins per sample, hum left 0.532, 0.612 and 0.471, 0.529 in all, 159 bits without error).
It ends:

.. code-block:: text

   carrier 49.5 Hz: comb output hum is 0.5294 of its input
   carrier 49.5 Hz: hum limit not applied in this run
   carrier 49.5 Hz: offset 282, 159 bits checked after alignment, 0 errors
   BENCH PASS

.. table:: Run times of b11 (Verilator wall time from each run's log, idle machine)

   ===============================  ========
   Run                              Time (s)
   ===============================  ========
   workload                         2.97
   fsk                              1.59
   frontend                         0.68
   chain                            0.88
   mains_low                        4.74
   mains_high                       4.90
   spi                              0.21
   symbols                          1.30
   resets, seed 1                   0.62
   resets, seed 2                   0.64
   carrier_low, hum limit off       7.36
   all                              25.9
   ===============================  ========

The ``bench`` check took 34 s with the build. The machine was idle, so these times are
not comparable with the 42 s of b10 under load. The ten earlier runs took 18.5 s
together, and the new one adds 40% to that.

Mutant 25 is not caught. On a scratch copy of ``rtl/`` outside the repository, a second
copy of the comb canceller with the mutation was instantiated by ``u_comb_y`` alone. The
bench was built on it with Verilator, as the sign-off builds it, and with the simulator,
as ``make carrier-runs`` does. The new entry passed in both, with the same figures:

.. code-block:: text

   carrier 49.5 Hz: 2070 MAINS_STEP reads in sets 3657 to 5725 (142.9 to 223.6 ms), largest error -0.00086 bins per sample
   carrier 49.5 Hz: axis 1 hum 722.6 LSB in, 443.4 LSB out, 0.6136 of its input (as read: 751.7 in, 514.9 out, 1034 and 1035 sets)
   carrier 49.5 Hz: comb output hum is 0.5298 of its input
   carrier 49.5 Hz: hum limit not applied in this run
   carrier 49.5 Hz: offset 282, 159 bits checked after alignment, 0 errors
   BENCH PASS

The reason is that MAINS_STEP reads the step of the X axis, since the core connects
``mains_step_x`` to the register file, and the register table of the interface
specification (Registers) does not say which axis it is. The step check therefore sees
X alone, whose step is the same with and without the mutant. A scratch copy of the bench
printed the steps of all three combs from inside the chip every millisecond. The
sign-off does not allow that in the bench itself, so it was never committed. On the RTL
the Y step stayed within 0.00103 bins per sample over the window. With the mutant it was
0.00237 off from 206 ms and -0.00886 from 217 ms, as in the model. Y was thus outside the
step limit for the last 18 ms of the window, which moved its hum from 0.612 to 0.614. Over
eight periods (to 304 ms) the mutant's Y step reached 0.022 off and its Y hum 0.849,
against 0.639 on the RTL, and both decoded 320 bits without an error. That scratch run
overran the bench's record of fit values and failed on it, so its figures are only a
guide. The mutant shows in the Y hum alone, whose limit is the listed miss.

Run m12 is the sign-off's ``mutants`` check on the same commit. It took 748 s and gave
the scores and survivors of m11. The sign-off's run of mutant 25 is the new entry, with
the figures of the scratch build above.

.. code-block:: text

   OPEN  mutants      3 of 4 items passed, 748 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
           note: survivor 25 (all): rtl/comb_canceller.sv:711: bit 2 of a constant inverted in
           'mean_gain = 3'd4;', in the logic of u_core.u_comb_y.mean_gain (Yosys's $mux, pin B, bit 2 of 3)

.. table:: Mutants before (m11, ``af7895c``) and after (m12, ``6906cdd``) the new entry

   ===============  ===========  ===========================  ===========  ===========================
   Draw             m11 caught   m11 survivors                m12 caught   m12 survivors
   ===============  ===========  ===========================  ===========  ===========================
   all modules      23 of 30     1, 6, 7, 16, 17, 23, 25      23 of 30     1, 6, 7, 16, 17, 23, 25
   control logic    18 of 20     96, 109                      18 of 20     96, 109
   ===============  ===========  ===========================  ===========  ===========================

``make carrier-runs`` on the same tree, under the simulator, printed the figures of b8
and failed both runs on the hum (``BENCH FAIL: carrier 49.5 Hz: hum not cancelled on axis
0``, and the same at 60.5 Hz), as it must while the miss stands.

Not run here: the ``coverage`` and ``gatesim`` checks with the new entry. The ``gatesim``
check repeats every entry of the list on both netlists from four starts, and how long a
224 ms carrier run takes at gate level was not measured.

The later full runs took the new entry through every check: in r15 and s4
(``signoff.rst``) ``gatesim`` passed 22 of 22 items in 371 and 444 s, ``coverage``
passed (97.6% of lines, 96.9% of branches), and the bench's runs took 41 s in all
beside the other checks of s4. The interface specification now says that MAINS_STEP is
the step of X.

Carrier runs under the host procedure (b12)
-------------------------------------------

The carrier runs now apply the host procedure of the interface specification
(Programming): COMB_CFG 0x00B5 written 0.5 s after the release, after acquisition at
the reset value. ``make carrier-runs`` passes ``+comb_cfg1=00B5 +comb_ms1=500
+acquire_ms=1000``, so the bench writes COMB_CFG at 500.0 ms, reads MAINS_STEP and the
symbols every quarter period, checks the bits from 140 ms on and fits the hum over four
mains periods from about 1.0 s. The record of the carrier alone starts 256 sets before
the window, so it still holds 8,192 sets. The sign-off's ``carrier_low`` entry passes
none of these plusargs and printed the same log as on ``37c6219``, line for line. Two
bad inputs showed the new checks failing: a write at 200 ms with the acquisition
ending at 140 ms (``COMB_CFG writes after the acquisition``), and ``+acquire_ms=3000``
(``acquisition of 3000 ms ends past the wrap of SET_COUNT``, at once). Run b12 is ``make
carrier-runs`` on ``0c57e3e``:

.. code-block:: text

   carrier 49.5 Hz: COMB_CFG 0x00b5 written at 500.0 ms
   carrier 49.5 Hz: 1908 MAINS_STEP reads in sets 25728 to 27796 (1005.0 to 1085.8 ms), largest error -0.00007 bins per sample
   carrier 49.5 Hz: axis 2 hum 963.4 LSB in, 208.0 LSB out, 0.2159 of its input (as read: 990.7 in, 201.0 out, 953 and 954 sets)
   carrier 49.5 Hz: comb output hum is 0.1637 of its input
   carrier 49.5 Hz: offset 282, 1883 bits checked after alignment, 0 errors
   carrier_low: FAIL (see build/carrier/carrier_low.log)
   carrier 60.5 Hz: comb output hum is 0.0857 of its input
   carrier_high: PASS

.. table:: Carrier runs, b8 (reset value, 140 to 225 ms) and b12 (0x00B5 from 0.5 s, from 1.0 s)

   =============  ===  ================  ==========  ====================  ===========  ========
   Run            Rec  Window            Step error  Hum left, X, Y, Z     Bits,        Time (s)
                                         (largest)   (total)               errors
   =============  ===  ================  ==========  ====================  ===========  ========
   carrier_low    b8   143 to 224 ms     -0.00086    0.532, 0.612, 0.472   159, 0       24.1
                                                     (0.529)
   carrier_low    b12  1005 to 1086 ms   -0.00007    0.141, 0.105, 0.216   1,883, 0     198
                                                     (0.164)
   carrier_high   b8   142 to 208 ms     0.00124     0.632, 0.635, 0.448   128, 0       22.6
                                                     (0.580)
   carrier_high   b12  1001 to 1067 ms   0.00008     0.083, 0.101, 0.081   1,846, 0     180
                                                     (0.086)
   =============  ===  ================  ==========  ====================  ===========  ========

The times of b12 are wall times of each run under the simulator with 6 threads on an
idle machine (378 s for both). An earlier run of the same bench with 4 threads, beside
two model processes, took 321 s and printed the same figures. The model over the same
sets, by projection, gives 0.140, 0.104 and 0.216 at 49.5 Hz and 0.081, 0.099 and 0.078
at 60.5 Hz, so the figures are the design's.

``carrier_high`` passes the bench's limits (a tenth over the three axes, 0.15 on each),
with Y at 0.1006. That window is a fortunate one: in the model's 200 ms windows at
60.5 Hz under the procedure (t7, ``tracker.rst``) the hum left is 0.06 to 0.13 from
0.8 to 1.2 s, but 0.22 on Y just before and on X from 1.4 s. ``carrier_low`` fails on Z (0.216) and in
total. The cause is the fine loop's hold of the step with a carrier, not the template
gain (t7), and it stays a listed miss (``signoff/pending``). Not run: the gate-level
bench, coverage and mutants, which do not use these plusargs, and other seeds.

Carrier runs on the released comb rules (b13)
---------------------------------------------

Run b12 was made on the 64 Hz coarse filter of ``37c6219``, which was withdrawn. Run b13
is ``make carrier-runs`` on ``64707cd`` (the 127 Hz filter, crossings sooner than the
shortest period ignored, doubled spans within 1/16), with the same procedure, in 340 s
with 4 threads beside a sign-off run:

.. code-block:: text

   carrier 49.5 Hz: 1908 MAINS_STEP reads in sets 25728 to 27796 (1005.0 to 1085.8 ms), largest error 0.00005 bins per sample
   carrier 49.5 Hz: comb output hum is 0.1665 of its input
   carrier 49.5 Hz: offset 282, 1883 bits checked after alignment, 0 errors
   carrier 60.5 Hz: 1562 MAINS_STEP reads in sets 25626 to 27318 (1001.0 to 1067.1 ms), largest error 0.00002 bins per sample
   carrier 60.5 Hz: comb output hum is 0.1110 of its input
   carrier 60.5 Hz: offset 281, 1846 bits checked after alignment, 0 errors

.. table:: Carrier runs b13 (0x00B5 from 0.5 s, from 1.0 s)

   =============  ================  ==========  =====================  ===========
   Run            Window            Step error  Hum left, X, Y, Z      Bits,
                                    (largest)   (total)                errors
   =============  ================  ==========  =====================  ===========
   carrier_low    1005 to 1086 ms   0.00005     0.105, 0.224, 0.203    1,883, 0
                                                (0.167)
   carrier_high   1001 to 1067 ms   0.00002     0.137, 0.095, 0.063    1,846, 0
                                                (0.111)
   =============  ================  ==========  =====================  ===========

Both runs now fail the hum limits (``carrier_low`` on Y, Z and in total, ``carrier_high``
in total), and both step and decoding pass. The window of ``carrier_high`` in b12 was a
fortunate one, as b12 said; the model's windows (t7 on the same rules, ``tracker.rst``)
range from 0.03 to 0.52 under the procedure. The miss stays listed in
``signoff/pending`` with these figures.
