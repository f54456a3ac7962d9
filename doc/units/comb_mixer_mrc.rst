Comb canceller, NCO mixer and MRC combiner
==========================================

These units take the three channel filter outputs to one complex baseband signal. Each
axis has its own ``comb_canceller`` (``u_comb_x``, ``u_comb_y``, ``u_comb_z``), which
subtracts a learned template of the mains hum. ``nco_mixer`` (``u_mixer``) turns the
three real signals into complex baseband, and after the image low-pass of the filter
engine ``mrc_combiner`` (``u_mrc``) adds the three axes with maximal-ratio weights. All
three work once per output set and are clock-gated for the rest of its 4,500 cycles.

Every SRAM pin is driven by a flop placed at the macro, and every ``A_DOUT`` goes
straight into a flop. The ports of ``comb_canceller`` and the history ports of
``mrc_combiner`` are registered at both ends, because those clusters are placed up to a
millimetre from the central logic. The SRAM wrappers ``sram_512x32`` and
``sram_256x32`` tie ``A_DLY`` to 1 and every ``A_BIST_*`` pin to 0, drive ``A_BM``
from ``write_mask``, and hold ``A_MEN``, ``A_REN`` and ``A_WEN`` at 0 while
``test_mode`` is 1.

Comb canceller
--------------

Template
~~~~~~~~

The template ``u_template`` holds one mains period in 512 phase bins. A bin is a
32-bit two's complement word in 16.16 format, so the integer part is in input LSBs and
the 16 fraction bits let small gains accumulate. A phase accumulator of 23 bits (9.14,
in bins) advances by the tracked step once per set. The step is ``mains_step``, in
2.14 format (1.0 = 0x4000), and is 1.0 at 50 Hz and 1.2 at 60 Hz.

For each set the integer phase ``k`` and the next bin ``k+1`` (mod 512) are read, and
``f`` = phase bits [13:6] is the fraction. With ``h0`` and ``h1`` the two bins and
``x`` the input sample:

- ``h = h0 + f (h1 - h0)``, computed on the integer parts of the bins (bits [31:16]),
- ``e = sat16(rnd(x - h))``, and the output is ``e`` (``x`` when CTRL.COMB_BYPASS is 1),
- ``h0 += mu e (1 - f)`` and ``h1 += mu e f``, with ``mu = 2^-n``, ``n = comb_cfg[3:0]``,
  saturated to 32 bits.

The template keeps learning while the bypass is set, so clearing the bypass needs no
new convergence. Each bin is updated once per period on average, so with the default
``n`` = 4 the template settles with a time constant of about 16 mains periods (0.32 s
at 50 Hz).

Previous-period memory
~~~~~~~~~~~~~~~~~~~~~~

``u_previous`` is a ring of 1,024 samples of ``x``, two per word. Sample ``n`` sits in
word ``n[9:1]``, bits [15:0] when ``n`` is even and [31:16] when odd, and is written
alone through ``write_mask``. A 10-bit pointer ``w`` counts sets. The ring covers every
mains frequency above 25 Hz.

Mains tracking
~~~~~~~~~~~~~~

The loop estimates the mains period ``P = 512 / step`` samples (10.8 format, from a
sequential divider, 18 cycles after each step change) and compares the input with the
input one estimated period earlier. The read position is ``{w, 8'b0} - P``, whose
integer part ``q`` picks the word and whose fraction ``a`` interpolates. The word holds
samples ``2j`` and ``2j+1`` with ``j = q[9:1]``. With ``lo`` and ``hi`` the two halves
the delayed input is ``x' = base + a (hi - lo)``, where ``base`` is ``lo`` for even
``q`` and ``hi`` for odd ``q``. For odd ``q`` this is a linear extrapolation by up to
one sample, whose error follows the curvature of the signal and is therefore in phase
with it, not with its slope.

If the true period is ``T``, the difference ``d = x - x'`` is about ``-(T - P) m'``,
where ``m'`` is the slope of the hum. The slope is taken as ``hi - lo`` of the word read
two sets earlier. The current word cannot be used, because its samples and their noise
are also in ``x'``, and that correlation pulled the loop about 0.03 Hz low. The template
slope cannot be used either, because a template that chases a hum 1% off frequency lags
it by 40 to 90 degrees per harmonic. The detector is the sign of ``d`` times the sign
of the slope, and a positive product means that the mains runs faster than the estimate.
The loop is sign-sign:

- ``step += 2^-(10 + g)`` bins per sample if the product is positive, the same
  subtracted if it is negative, no change if either factor is zero,
- ``g = comb_cfg[7:4]``, and ``g`` = 15 holds the loop,
- the step is then clamped to 0.9 to 1.1 (45 to 55 Hz) with ``mains60`` = 0 and to
  1.08 to 1.32 (54 to 66 Hz) with ``mains60`` = 1.

The loop register is 2.24 (26 bits) and ``mains_step`` is its top 16 bits, which also
drive the phase accumulator and the divider. It is a frequency loop, and the template
absorbs any phase offset. Since the detector is a sign, the loop slews at a fixed rate
rather than with a linear bandwidth. With ``g`` = 8 (the reset default) one set moves
the step by 2^-18 bins per sample, which is 4.9 Hz/s when every sign agrees. Alone it
would take about 0.2 s to pull in from 50 Hz to 49.5 Hz, so it is helped by the
coarse measurement below.

The detector assumes that the hum dominates the channel output. A strong tone that is
not a mains harmonic and keeps its phase for several samples adds a bias through its own
slope, while noise and modulated data only slow the loop down.

A change of ``mains60`` while running moves the step to the nearest edge of the new
range, and the loop pulls in from there.

Coarse period measurement
~~~~~~~~~~~~~~~~~~~~~~~~~

The fine detector above only sees the harmonics near 3 kHz that pass the channel
filter, so it pulls in only when the period is within about ``P / (4 k)`` samples of
the truth for harmonic ``k``. That is about 2 samples near 50 Hz, while 49.5 Hz is 5.2
samples away from the nominal start. We therefore measure the period coarsely on the
fundamental, taken from the CIC output of the same axis (``cic_valid``,
``cic_sample``) before the channel filter.

The CIC sample goes through two one-pole low-pass sections, ``s += x - s/32`` each, with
a corner of 127 Hz. The 150 Hz harmonic is left at 42 % and anything near 3 kHz at
0.2 %. A constant offset does not move the measured period, so there is no DC
blocker. Rising and falling zero crossings are found with a hysteresis of 128 LSB.
The crossing time gets an 8-bit fraction from ``-v0 / (v1 - v0)``, where ``v0`` and
``v1`` are the filter outputs either side of zero. A sample counter gives the integer
part. The period of each polarity is the time between two crossings of that polarity,
and it is accepted between 256 and 1,023 samples (25 to 100 Hz). The span is the sum
of the newest period and the last period of the other polarity (twice the newest one
until both exist). The coarse step is ``2^32 / span`` in 2.14, from a 16-step
sequential division that also makes the 8-step fraction, and it is clamped to the range
of ``mains60``. Crossings in the first 256 samples after reset are ignored, while the
filter settles. A new coarse value is thus ready every half period, about 30 cycles
after the CIC sample.

Each coarse value does two things:

- If it differs from the step by more than 32 (0.002 bins per sample, half the fine
  capture range), the step is loaded from it at the next step update.
- It sets a window of +/-4 (0.00024 bins per sample) around itself, to which the fine
  loop is clamped, inside the range clamp.

We added the window because the fine detector is biased on the signals we tried (by
about 0.0017 bins per sample with harmonics 59 to 71 alone), while the coarse value
stays within 0.0002 of the truth without a carrier. With ``g`` = 15 the coarse value
never loads the step. If the filtered fundamental stays below the hysteresis, no
crossing is seen and the fine loop runs alone within its range.

A strong data signal is the known weakness. The data spectrum of 2,000 baud BPSK at
3.2 kHz still has some density at 50 Hz, which the low-pass cannot separate. With a
3,000 LSB carrier next to a 4,600 LSB fundamental the coarse value wanders by about
+/-0.015 bins per sample, and the step follows it.

Per-set schedule
~~~~~~~~~~~~~~~~

Cycle 0 is the first cycle after the edge that samples ``channel_valid``. Each entry is
what a register holds during that cycle. A macro acts on the edge that ends a cycle in
which its port flops hold a command. One 17 x 9 multiplier serves the detector, the
interpolation and both updates.

.. table:: Comb canceller cycles per set

   =====  ==========================================  =====================================
   Cycle  Template port and datapath                  Previous port and tracking
   =====  ==========================================  =====================================
   0      input sample                                input sample
   1      read ``k``                                  read word ``q[9:1]``
   2      read ``k+1``                                write ``x`` at ``w`` (half word)
   3      ``h0`` in the read flop                     previous word in the read flop
   4      ``h1`` in the read flop, ``h0`` saved       ``hi - lo``, ``x - base``
   5      ``h1 - h0``, ``x - h0``                     product ``a (hi - lo)``
   6      product ``f (h1 - h0)``                     sign of ``d``
   7      ``e`` and the output (``comb_valid``)       step, phase and ``w`` updated
   8      product ``e (1 - f)``                       divider running
   9      write ``k``, product ``e f``
   10     write ``k+1``
   26                                                 new ``P``
   =====  ==========================================  =====================================

``comb_valid`` is high 8 cycles after ``channel_valid``. Bin ``k`` is read by the macro
at the edge that ends cycle 1 and written at the edge that ends cycle 9, 8 cycles later,
and the same holds for ``k+1``. The next access to a bin comes about 4,500 cycles later,
so there is no read-after-write hazard. Each set makes two template reads, two template
writes, one previous read and one half-word previous write.

Zero sweep
~~~~~~~~~~

In the first cycle after ``rst_n`` rises, the unit starts writing zeros to both
memories, one word per cycle at addresses 0 to 511, and ``clearing`` is 1 for those 512
cycles. The step is loaded with 1.0 or 1.2 (from ``mains60``) during the sweep, the
phase and ``w`` start at 0, and the divider then sets ``P``. The first set reaches the
canceller more than 4,500 cycles after a reset of the signal path, so the sweep always
ends first. A set that arrives during the sweep anyway is passed through unchanged.

Ports
~~~~~

.. table:: ``comb_canceller`` ports

   =================  ====  =====  ==============================================
   Port               Dir   Width  Meaning
   =================  ====  =====  ==============================================
   ``clk``            in    1      group clock of the axis
   ``rst_n``          in    1      signal-path reset
   ``scan_en``        in    1      clock gate test enable
   ``test_mode``      in    1      holds both memories idle
   ``mains60``        in    1      CTRL.MAINS60
   ``comb_bypass``    in    1      CTRL.COMB_BYPASS
   ``comb_cfg``       in    16     COMB_CFG ([3:0] template gain, [7:4] tracking gain)
   ``channel_valid``  in    1      channel filter sample strobe
   ``channel``        in    16     channel filter sample
   ``cic_valid``      in    1      CIC output strobe of the same axis
   ``cic_sample``     in    16     CIC output sample of the same axis
   ``comb_valid``     out   1      output strobe
   ``comb``           out   16     output sample ``e``
   ``mains_step``     out   16     tracked step, 2.14
   ``clearing``       out   1      zero sweep running
   =================  ====  =====  ==============================================

NCO mixer
---------

The carrier phase is a 24-bit accumulator. Once per set, after the three axes have
been mixed, it advances by ``carrier_step + carrier_adjust`` (mod 2^24), so a new
Costas correction acts from the next set on.

Sine and cosine come from one quarter-wave table of 256 entries of 15 bits,
``T[i] = round(32767 sin(2 pi (i + 0.5) / 1024))``, which is generated by
``rtl/gen/sine_table.py`` into ``rtl/sine_table.svh``. Phase bits [23:22] are the quadrant
and bits [21:14] the index, which is inverted in quadrants 1 and 3. The value is
negated in quadrants 2 and 3. The half-step offset makes the mirror exact. The cosine
uses the phase plus a quarter turn, and the mixer looks up ``-sin`` directly by
inverting the sign.

With ``c`` and ``s`` the signed table values for the set and ``e`` each comb output,
the outputs are

- ``I = rnd(e c, 15)`` and ``Q = rnd(-e s, 15)``,

which always fit 16 bits since ``|c|, |s| <= 32767``.

The six products share one multiplier. Its first stage forms radix-4 Booth partial
products and reduces them to carry-save form, and the second stage adds the two rows
with the rounding constant. The mixer starts once all three ``comb_valid`` bits have
been seen (they normally come together) and issues the products for X, Y and Z in turn.
``mix_valid`` is high 13 cycles after the last ``comb_valid``, when all six outputs have
been written. The outputs change one by one in the cycles before it.

.. table:: ``nco_mixer`` ports

   ==================  ====  =====  ============================================
   Port                Dir   Width  Meaning
   ==================  ====  =====  ============================================
   ``clk``             in    1      group clock
   ``rst_n``           in    1      signal-path reset
   ``scan_en``         in    1      clock gate test enable
   ``test_mode``       in    1      not used (the mixer has no memory)
   ``carrier_step``    in    24     CARRIER_STEP
   ``carrier_adjust``  in    24     Costas correction, signed
   ``comb_valid``      in    3      comb strobes (bit = axis)
   ``comb_x``          in    16     X comb output (also ``comb_y``, ``comb_z``)
   ``mix_valid``       out   1      output strobe
   ``mix_xi``          out   16     X in-phase (also ``mix_xq`` ... ``mix_zq``)
   ==================  ====  =====  ============================================

MRC combiner
------------

Covariance
~~~~~~~~~~

``u_history_x``, ``u_history_y`` and ``u_history_z`` each keep the last 256 samples of
their axis, with I in bits [31:16] and Q in [15:0]. An 8-bit pointer counts sets. For
each set the word at the pointer is read (the sample 256 sets old) and then the new
sample is written to the same word. Inputs are clipped to -32767 first, so that no sum
below can overflow.

Nine sliding sums over the last 256 samples form the 3x3 covariance:
the powers ``Pk = sum |xk|^2`` and the cross terms ``Cab = sum xa conj(xb)`` for the
pairs XY, XZ and YZ (real and imaginary part each). Each set adds the products of the
new sample and subtracts the same products of the old one, in 40-bit modulo
arithmetic. Because the old products are recomputed bit for bit from the stored sample,
the sums are exact and never drift. The zero sweep after reset clears the memories and
the sums together. Stale memory contents would otherwise be subtracted once and
corrupt the sums for ever.

The sums sit in a ring of nine 40-bit registers with its own clock gate. Each cycle
the ring rotates by one and the register leaving the head gets one product added or
subtracted, so four rotations of the ring apply the 36 products of a set, and the ring
returns to its order.

Reference axis and weights
~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference axis is chosen once per set, from the updated powers. The axis with the
largest power (the lower index on a tie) becomes the reference only if its power is
more than twice that of the present reference. The hysteresis keeps the common phase
of the output from jumping between two axes of similar strength, and it also bounds
every cross term by ``sqrt(2)`` times the reference power. After reset the reference
is X.

The weights are ``wk = conj(Ck,ref)``, so ``w_ref = P_ref`` and the combined signal
carries the phase of the reference axis. A shift ``sh = max(0, msb(P_ref) - 13)``
brings ``P_ref`` into [2^13, 2^14), and every weight is its sum shifted right by
``sh``, as a 16-bit signed value. The bound above keeps every weight inside 16 bits.

Combining and gain
~~~~~~~~~~~~~~~~~~

``y = sum wk xk`` is accumulated exactly in 36 bits and rounded to 16 bits with a
shift ``K`` (0 to 24), saturated. An automatic gain control sets ``K``. Its level is
``L += (|I| + |Q| - L) / 16`` per set. When ``L`` rises above 12,288, ``K`` grows by one
and ``L`` is halved. When it falls below 4,096, ``K`` shrinks by one and ``L`` is
doubled. So in steady state the average of ``|I| + |Q|`` of the combined signal lies
between 4,096 and 12,288, which leaves at least 8 dB of headroom to full scale for the
loops and decisions. ``K`` starts at 10.

Per-set schedule
~~~~~~~~~~~~~~~~

Cycle 0 is the first cycle after the edge that samples ``lowpass_valid``, and each entry
is what the registers hold during that cycle, as for the comb canceller.

.. table:: MRC combiner cycles per set

   ===========  ======================================================================
   Cycle        Registers
   ===========  ======================================================================
   0            new samples in the write data flops, read at the pointer
   1            write at the pointer
   1 to 36      operands of the 36 covariance products (new samples first)
   2            old samples in the read flops
   2 to 37      carry-save product, the ring rotating at the end of each cycle
   39           strongest axis and its power
   40           reference axis
   41           weight shift ``sh``
   41 to 49     ring rotating without adding, weights captured from its head
   51 to 62     operands of the 12 combining products
   53 to 64     combining accumulator (I up to 58, Q after)
   66           ``combined_i``
   67           ``combined_q`` and ``combined_valid``
   68 to 69     gain control level, then gain shift
   ===========  ======================================================================

``combined_valid`` is high 68 cycles after ``lowpass_valid``. Each history memory gets one read and one write per set. After reset all three
memories are swept to zero in 256 cycles, with ``clearing`` high. A set that arrives during the sweep is dropped, which
cannot happen in the chip because the first set comes more than 4,500 cycles after the
reset.

.. table:: ``mrc_combiner`` ports

   ===================  ====  =====  ==========================================
   Port                 Dir   Width  Meaning
   ===================  ====  =====  ==========================================
   ``clk``              in    1      group clock
   ``rst_n``            in    1      signal-path reset
   ``scan_en``          in    1      clock gate test enable
   ``test_mode``        in    1      holds the memories idle
   ``lowpass_valid``    in    1      image low-pass strobe
   ``lowpass_xi``       in    16     X in-phase (also ``lowpass_xq`` ... ``lowpass_zq``)
   ``combined_valid``   out   1      output strobe
   ``combined_i``       out   16     combined in-phase
   ``combined_q``       out   16     combined quadrature
   ``clearing``         out   1      zero sweep running
   ===================  ====  =====  ==========================================

Verification
------------

Each unit has a short testbench in ``tests/unit/comb/`` (``run.sh`` runs all three),
driven and checked by a Python script, with the SRAM behavioural models of the PDK.
The comb canceller gets a hum of five odd harmonics (3,000 LSB fundamental) with 30 LSB
of noise for 2 s on both inputs. For acquisition the CIC input carries a 4,600 LSB
fundamental, 1,500 LSB at the third harmonic and harmonics 59, 63, 65 and 71, and the
channel input only those four harmonics, both with 20 LSB of noise, for 0.3 s with
``COMB_CFG`` = 0x0030. Acquisition is the first set after which the step stays within
0.002 bins per sample of ``f / 50``, and rejection is taken on the four harmonics over
the last 0.1 s. The mixer and the combiner are compared bit for bit with a Python
computation of the algorithms above. The combiner is fed one BPSK signal on two axes at
different gains and phases, and on three axes with Y strongest, which makes it switch
its reference from X to Y.

.. table:: Unit testbench results

   ======================================  ===============================================
   Case                                    Result
   ======================================  ===============================================
   Comb, 50 Hz hum, default gains          46 dB harmonic rejection over the last 0.5 s
   Comb, 49.5 Hz, ``mains60`` = 0          acquired in 37.5 ms, then within 0.0003, 21 dB
   Comb, 50.5 Hz, ``mains60`` = 0          acquired in 34.6 ms, then within 0.0004, 26 dB
   Comb, 59.5 Hz, ``mains60`` = 1          acquired in 34.1 ms, then within 0.0005, 36 dB
   Comb, 60.5 Hz, ``mains60`` = 1          acquired in 33.9 ms, then within 0.0005, 24 dB
   Comb, 50.5 Hz with a BPSK carrier       not acquired, step within 0.016 of the truth
   Comb, zero sweep                        ``clearing`` high for 512 cycles
   Mixer, 2,000 sets, random steps         no mismatch against the Python computation
   MRC, X and Y at 0.3 and 2.1 rad         no mismatch, output phase 0.300 rad (X),
                                           SNR 21.9 dB against 20.7 dB for X alone
                                           and 22.0 dB for ideal MRC
   MRC, three axes, Y strongest            no mismatch, output phase 0.695 rad (Y 0.700)
   MRC, zero sweep                         ``clearing`` high for 256 cycles
   ======================================  ===============================================

A trial synthesis of each unit at the slow corner (1.08 V, 125 C) against the 8.68 ns
clock gave the figures below, with the SRAM macros counted as cells. These are
estimates before placement. The comb canceller has little margin, on the path through
the shared multiplier.

.. table:: Trial synthesis

   ==================  =======  =====  ===========================  ============
   Unit                Cells    Flops  Cells with inferred gating   Slack (ns)
   ==================  =======  =====  ===========================  ============
   ``comb_canceller``  6,229    825    not run                      0.09
   ``nco_mixer``       3,206    353    2,573                        0.16
   ``mrc_combiner``    6,732    1,009  5,603                        0.21
   ==================  =======  =====  ===========================  ============
