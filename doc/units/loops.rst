Carrier, timing and decision loops
==================================

Three units follow the combiner: ``costas_loop`` recovers the carrier phase, ``gardner_timing``
recovers the symbol timing and ``symbol_decider`` turns on-time samples into symbol buffer words.
All three work on the combined baseband ``y = combined_i + j combined_q`` at 25.6 kS/s, one sample
per ``combined_valid`` strobe. Every unit runs a short burst after each strobe and is clock-gated for
the rest of the set.

Input level
-----------

The combiner's gain control keeps the average of ``|I| + |Q|`` between 4,096 and 12,288. For a locked
BPSK signal this is a symbol magnitude of about 4,500 to 13,600, and the gains and thresholds below
are chosen for that range. The loops also acquire up to 16,000, with the timing loop near its
stability limit there. ``combined_i`` and ``combined_q`` must be held between strobes, because the
decider reads them for nine cycles after the strobe.

Carrier loop
------------

The phase detector is ``e = sign(I) * Q``, which needs no multiplier and whose gain grows only
linearly with the amplitude (about ``A sin(phi)``). The PI filter works in carrier step units
(2^-24 of a cycle per sample):

* proportional part ``(e << 6) >> kp``
* integrator ``S += (e << 8) >> ki`` with 8 fraction bits, 32 bits, saturated
* ``carrier_adjust = sat24(proportional + (S >> 8))``

The correction reaches the sample again after about 12 samples (4 sets through the mixer and
combiner and the 7.5-sample group delay of the image low-pass). With the defaults the proportional
loop gain is about 0.05 radian per radian and sample at a magnitude of 8,000, so the delay costs about
0.6 radian of phase at the crossover. At 13,600 the loop still settles without cycle slips. Lowering
kp by one doubles the gain and should be avoided. ``carrier_offset`` is ``S[31:16]``, so one LSB is
0.39 Hz. The integrator moves with every phase error, so the figure is the mean of many
reads (30 Hz averages 76.8). At the reset value of COMB_CFG single reads move by up to about
25 LSB (10 Hz) either side of the offset once the comb cancellers' templates have learned
their share of the carrier, for example down to -148 for -50 Hz (-128.0) and up to 55 for
30 Hz, because that share moves the carrier's phase with the mains period and the integrator
follows it. The spread grows over the first few hundred milliseconds of a carrier, while the
templates learn. With CTRL.COMB_BYPASS set single reads move by 2 to 4 LSB. The host therefore
averages at least 32 reads taken 1 ms apart, which brings the figure within about 3 LSB (1.3 Hz)
of the offset. Reads spaced by a fraction of the mains period that divides it, such as 4 ms at
50 Hz, sample the same few phases of the movement and average it out more slowly.

The lock detector averages ``m = |I| - |Q|`` as ``L += (m - L) >> 7`` (128 samples, 5 ms). Lock is
asserted when ``L > T * 64`` and released when ``L < T * 32``, where ``T = lock_cfg[7:0]``.

In FSK mode ``e`` is forced to zero and the integrator is cleared, so ``carrier_adjust`` is 0, and
the lock detector reports whether an FSK signal is present. The combiner's gain control holds
``|I| + |Q|`` between 4,096 and 12,288 for noise as well as for a signal, so the measure must be one
that noise leaves at zero on average. From ECO 4 the timing loop forms it once per symbol from the
on-time interpolant ``on`` and those one and two symbols earlier (``prev``, ``prev2``):

``m = ((D1 - U1) + (U2 - D2)) >> 2``, with ``D1 = |on - prev|``, ``U1 = |on + prev|``,
``D2 = |on - prev2|`` and ``U2 = |on + prev2|``, each as ``|I| + |Q|``.

The tones lie at the carrier plus or minus half the symbol rate, so the phase turns by half a cycle
over one symbol and by a whole cycle over two, whatever bits are sent. For a clean FSK signal ``D1``
and ``U2`` are twice ``|on|`` while ``U1`` and ``D2`` are near zero, so ``m`` is about ``|I| + |Q|`` of
the on-time sample. For noise every difference is zero on average, whatever the gain. The
one-symbol term alone, averaged over 16 symbols, crossed the threshold on noise in the reference
model, which is why both lags are used. The detector averages ``m`` once per symbol as
``L += (m - L) >> 4`` (16 symbols, 8 ms at 2 kbaud) with the thresholds above. On noise alone (300
and 1,000 LSB rms at the ADC) the largest average in the model was 1,643, against 2,560. That
margin holds while the gain control keeps noise near the 7,200 where it settled in those runs, and
shrinks to about 1.1 at the top of its range (12,288). FSK has no carrier correction, so a carrier
offset ``df`` turns the phase by a further ``2 pi df / baud`` each symbol and the measure falls: at a
combiner level of 4,500 and 2 kbaud the lock did not settle at 200 Hz, and at 500 baud it failed at
50 Hz, while the decisions stayed right (design review W2). The lock is therefore specified only for
offsets up to about one thirteenth of the baud rate.

Timing loop
-----------

A 24-bit timing NCO, in which one symbol is 2^24, advances by ``(symbol_step << 8) + adjust`` on every
sample, clamped to the range 2^16 to 2^23 - 1. The step must stay below 0x8000 (12.8 kbaud) so that
at most one half-symbol crossing falls between two samples. Each change of phase bit 23 is a crossing.
It is an on-time crossing when the phase wraps and a mid crossing otherwise. The fractional
position ``mu = 1 - residual / step`` (14 fraction bits) is found by a 14-cycle restoring divider
on the residual, whose quotient bits are inverted. This is one LSB below the exact fraction only
when ``residual / step`` is a multiple of 2^-14.

The interpolant is formed one sample later from the four samples around the crossing by cubic
Lagrange interpolation. Instead of the samples we keep the newest sample ``x`` and its backward
differences ``d1``, ``d2`` and ``d3`` (17, 18 and 19 bits) for I and Q, updated on every sample. With
``t = mu - 2`` the position relative to the newest sample, the interpolant is
``x + t (d1 + (t + 1)/2 (d2 + (t + 2)/3 d3))``, saturated to 16 bits. The factors ``mu/3``,
``(mu - 1)/2`` and ``mu - 2`` are shared by I and Q, so seven products are needed per interpolant
(``mu/3`` once, then three for I and three for Q). Every product is truncated to 14 fraction bits.
One multiplier of 19 by 16 bits does them all, two Booth digits a cycle and five cycles a product.
An on-time interpolant with its detector, loop filter and divider takes about 65 cycles.

The detector differs by mode:

* BPSK: ``e = (mid_I (sgn I_on - sgn I_prev) + mid_Q (sgn Q_on - sgn Q_prev)) / 4``
* FSK: ``e = ((I_on - I_prev) mid_I + (Q_on - Q_prev) mid_Q) >> 16``

The sign form keeps the BPSK loop gain linear in the amplitude. The product form is needed for FSK,
where both components carry the tone phase. The PI filter is ``(e << 8) >> kp`` plus an integrator
``S += (e << 8) >> ki`` (8 fraction bits), once per symbol.

The timing lock detector averages a metric per symbol as ``L += (m - L) >> 3``, with
``D = |on - prev|`` and ``U = |on + prev|`` (both as ``|I| + |Q|``):

* BPSK: ``m = |on| - |mid|``, updated only on symbols with a phase reversal (``D > U``), because
  without a reversal the mid sample carries no timing information
* FSK: ``m = D - U``, updated on every symbol (with tones at the carrier plus or minus half the
  symbol rate the phase turns by half a cycle over each symbol)

Lock is asserted when ``L > T * 64`` and released when ``L < T * 32``, with ``T = lock_cfg[15:8]``.
From ECO 4 the chip's timing lock is this lock AND the carrier lock, because the average also rises
on noise and, in BPSK, holds through silence, since it moves only on reversals. The decider, STATUS
and the status pin all take the combined bit.

After a BPSK carrier stops, both locks fall within 20 ms at the chip's pins, at the reset value
of COMB_CFG and at every value of the Programming procedure (interface specification). The comb
cancellers mute their outputs a few milliseconds after the stop, which keeps their learned share
of the carrier out of the loops (comb canceller specification, Stop flush), and the
carrier lock then falls as its average decays. In FSK that average spans 16 symbols, so the lock
falls about 21 symbols after the stop (10.5 ms at 2,000 baud in the chip testbench), which is
longer than 20 ms at lower rates. In the reference model, with the tones half the baud rate
either side of the carrier, the lock fell 20.4 to 21.6 ms after the stop in five draws of nine
at 1,600 baud and 21.6 to 45 ms in every draw at 1,200 baud and below (design review, Review of
ECO 5, Z6).

Decisions
---------

On each ``symbol_valid`` the decider writes one word:

=======  ======================================================================
Bits     Content
=======  ======================================================================
15       decided bit
14       ``carrier_lock``
13       ``timing_lock``
12:0     soft value, saturated at 8,191
=======  ======================================================================

In BPSK mode the bit is 1 when the sign of ``symbol_i`` differs from that of the previous symbol, and
the soft value is the smaller of the two magnitudes divided by 4. In FSK mode the decider forms
``d = (I[n-1] Q[n] - Q[n-1] I[n]) >> 12`` on every sample and sums it between symbol strobes. Both
products are accumulated together by a serial Booth multiplier in eight cycles after the strobe. The
terms enter the sum two samples late, which matches the delay of the interpolator, so the sum covers
one symbol. The bit is 1 for a positive sum (upper tone) and the soft value is ``|sum| >> 4``.

Defaults
--------

=============  ======  ===============================================
Field          Value   Meaning
=============  ======  ===============================================
LOOP_GAINS     0x7332  Costas kp 2, ki 3, Gardner kp 3, ki 7
LOCK_CFG       0x2028  carrier threshold 40 (2,560), timing 32 (2,048)
=============  ======  ===============================================

Acquisition
-----------

The closed-loop testbench models the mixer correction, a 4-sample delay and a 16-tap low-pass, with
noise at 7% of the amplitude per component and a symbol rate 100 ppm off. Times are until the lock
output stays asserted.

==========================================  ===============  =============  ======
Case                                        Carrier lock     Timing lock    Errors
==========================================  ===============  =============  ======
BPSK, 8,000, +30 Hz, offset 0.37 symbol     3.7 ms           3 symbols      0
BPSK, 4,500, -50 Hz, offset 0.9 symbol      12.0 ms          18 symbols     0
BPSK, 13,600, +50 Hz, offset 0.6 symbol     2.5 ms           9 symbols      0
FSK, 8,000, +30 Hz                          14.2 ms          2 symbols      0
FSK, 4,500, -30 Hz                          34.2 ms          35 symbols     0
==========================================  ===============  =============  ======

These times are for the loops alone, from a signal at the combiner's output. At the chip's pins
the carrier also passes the front end, the comb cancellers and the combiner, whose weights and
gain settle over its 256-sample history. With every register at its reset value, BPSK at 2,000
baud with 1,500 to 6,500 LSB on the strongest axis and up to 50 Hz of carrier offset brings
both locks within 8 to 15 ms of the carrier's start at the pins.

In FSK the timing lock waits for the carrier lock, so both come with the presence measure. At
the pins, FSK at 2,000 baud with 1,500 to 6,500 LSB on the strongest axis, up to 30 Hz of
carrier offset, a symbol rate within 100 ppm, 20 to 220 LSB of noise, with or without hum,
and COMB_CFG at 0x00B3 or 0x00D5 brought both locks 6 to 12 ms after the carrier's start in
14 draws of 16, and at 34.3 ms (2,987 LSB, 20.5 Hz below) and 46.8 ms (6,077 LSB, 26.5 Hz
above) in the other two.

Ports
-----

Every unit has ``clk``, ``rst_n`` (the signal-path reset), ``scan_en``, ``test_mode`` and ``fsk``.

.. table:: ``costas_loop``

   ====================  ===  =====  ========================================
   Port                  Dir  Width  Meaning
   ====================  ===  =====  ========================================
   ``loop_gains``        in   16     [3:0] kp shift, [7:4] ki shift
   ``lock_cfg``          in   16     [7:0] carrier lock threshold
   ``combined_valid``    in   1      sample strobe
   ``combined_i/q``      in   16     combined baseband
   ``presence_valid``    in   1      FSK presence measure strobe
   ``presence_measure``  in   18     FSK presence measure ``m``
   ``carrier_adjust``    out  24     signed step correction for the mixer
   ``carrier_lock``      out  1      carrier lock (signal presence in FSK)
   ``carrier_offset``    out  16     integrator bits 31:16
   ====================  ===  =====  ========================================

.. table:: ``gardner_timing``

   ====================  ===  =====  ========================================
   Port                  Dir  Width  Meaning
   ====================  ===  =====  ========================================
   ``symbol_step``       in   16     baud / 25,600 * 2^16
   ``loop_gains``        in   16     [11:8] kp shift, [15:12] ki shift
   ``lock_cfg``          in   16     [15:8] timing lock threshold
   ``combined_valid``    in   1      sample strobe
   ``combined_i/q``      in   16     combined baseband
   ``symbol_valid``      out  1      on-time strobe, one cycle
   ``symbol_i/q``        out  16     on-time interpolant
   ``timing_lock``       out  1      timing detector's lock, before the AND with the carrier lock
   ``presence_valid``    out  1      FSK presence measure strobe, one cycle per symbol
   ``presence_measure``  out  18     FSK presence measure ``m``
   ====================  ===  =====  ========================================

.. table:: ``symbol_decider``

   ====================  ===  =====  ========================================
   Port                  Dir  Width  Meaning
   ====================  ===  =====  ========================================
   ``combined_valid``    in   1      sample strobe
   ``combined_i/q``      in   16     combined baseband, held between strobes
   ``symbol_valid``      in   1      on-time strobe
   ``symbol_i/q``        in   16     on-time sample (``symbol_q`` is not used)
   ``carrier_lock``      in   1      copied into bit 14
   ``timing_lock``       in   1      copied into bit 13
   ``word_valid``        out  1      word strobe, one cycle
   ``word``              out  16     symbol buffer word
   ====================  ===  =====  ========================================
