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
millimetre from the central logic. Each comb canceller also keeps its own copy of
COMB_CFG, taken on every edge of its gated clock, so a write takes effect from the
next set. The SRAM wrappers ``sram_512x32`` and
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
``n`` = 3 the template settles with a time constant of about 8 mains periods (0.16 s
at 50 Hz).

Previous-period memory
~~~~~~~~~~~~~~~~~~~~~~

``u_previous`` is a ring of 1,024 samples of ``x``, two per word. Sample ``n`` sits in
word ``n[9:1]``, bits [15:0] when ``n`` is even and [31:16] when odd, and is written
alone through ``write_mask``. A 10-bit pointer ``w`` counts sets. The ring covers every
mains frequency above 25 Hz. From ECO 1 the memory is idle, and from ECO 4 it keeps the
error of each bin for the stop flush (Stop flush).

Mains tracking
~~~~~~~~~~~~~~

The step comes from two places. A coarse measurement of the mains period on the
fundamental, taken before the channel filter, loads the step and keeps it inside a
narrow window around the measured value. Inside that window a sign-sign fine loop trims
the step from the harmonics near 3 kHz, which are the ones that the comb must cancel.

For the fine loop the unit estimates the mains period ``P = 512 / step`` samples (10.8
format, from a sequential divider, 18 cycles after each step change) and reads the input
one estimated period earlier. The read position is ``{w, 8'b0} - P``, whose integer part
``q`` picks the word and whose fraction ``a`` interpolates. The word holds samples
``2j`` and ``2j+1`` with ``j = q[9:1]``. With ``lo`` and ``hi`` the two halves the
delayed input is ``x' = floor(base + a (hi - lo))``, an 18-bit integer, where ``base``
is ``lo`` for even ``q`` and ``hi`` for odd ``q``. For odd ``q`` this is a linear
extrapolation by up to one sample.

The detector is the sign of the comb error ``e`` of the previous set times the sign of
``x'(n) - x'(n-2)``, the slope of the delayed input centred on that previous set. When
the step is too small, the template phase falls behind the hum, ``e`` takes the sign of
the hum's slope and the product is positive. The loop is sign-sign:

- ``step += 2^-(10 + g)`` bins per sample if the product is positive, the same
  subtracted if it is negative, no change if either factor is zero,
- ``g = comb_cfg[7:4]``, and ``g`` = 15 holds the loop,
- the step is then clamped to 0.9 to 1.1 (45 to 55 Hz) with ``mains60`` = 0 or 1.08
  to 1.32 (54 to 66 Hz) with ``mains60`` = 1, narrowed to the window of the coarse
  measurement once it has one.

Three properties of this detector matter. The error is the quantity that the canceller
minimizes, so the loop settles where the hum left at the output is smallest. The slope
comes from the input one period (about 40 symbols) back, so a data signal in the current
input cannot correlate with it. And the slope is centred on the sample of the error, so
every in-band harmonic pulls the same way. The previous loop multiplied the sign of
``x - x'`` by ``hi - lo`` of the word read two sets earlier, whose midpoint lies 1.5 to
3.5 samples before the delayed sample. At the in-band harmonics (41 to 50 degrees a
sample) that is 62 to 175 degrees of phase, so near the true step the sign product was
mostly negative and the loop sat on an edge of the window. That was its bias of about
0.0017 bins per sample with harmonics alone.

The loop register is 2.24 (26 bits) and ``mains_step`` is its top 16 bits, which also
drive the phase accumulator and the divider. With ``g`` = 11 (the reset default) one set
moves the step by 2^-21 bins per sample, and with ``g`` = 3 by 2^-13, which is 2 LSB of
``mains_step``. The template follows slow phase changes, so the loop only has to hold
the frequency.

The clamp is exact: the floor is the larger of the range's low end and the window's,
the ceiling the smaller of the two high ends (the window's with all 10 low bits set), a
step above the ceiling takes the ceiling, and only otherwise a step below the floor
takes the floor. Until the first coarse value after reset there is no window. A change
of ``mains60`` while running keeps the old window, which then lies outside the new
range. These rules then put the step on one of the four bounds, possibly outside the new
range, until the next coarse value, clamped to the new range, loads it. The spans are
measured on the mains itself whatever ``mains60`` says, so that value comes at most half
a period after the change.

How close the step must be follows from the template update. A step error ``eps``
slips harmonic ``k`` by ``phi = 2 pi k eps / step`` radians per period, and with a
template gain of ``2^-n`` the hum left is ``|(1 - z) / (1 - (1 - 2^-n) z)|`` with
``z = exp(-j phi)``, about ``2^n phi`` for small ``phi``. For a tenth at harmonic 71 the
step must therefore be within 0.00022 bins per sample with ``n`` = 0, within 0.000028
with ``n`` = 3 and within 0.000014 with ``n`` = 4, a quarter of one LSB of
``mains_step``. The fine loop dithers the 2.24 register across that LSB, so the mean
step seen by the phase accumulator is finer. With hum alone and ``n`` = 4, ``g`` = 8
the model still leaves 0.09 of the hum at 49.5 and 60.5 Hz with a mean step error below
0.000005. Driving the phase accumulator from all 26 bits (tried in the model) left the
same 0.09, and the cause of that floor was not found. With ``n`` = 3 and ``g`` = 11, the
reset value, the model leaves 0.008, which is why the reset value was moved there.

ECO 1: integrating fine loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ECO 1 this loop replaces the sign-sign rule of the section above. It measures how far
the template lags the hum over one template period and then moves the step (integral
path) and the phase (proportional path) once. The phase accumulator is widened to 9.24 and
driven by all 26 bits of the step, so the step needs no dither. The previous-period memory,
the delayed input and the divider ``P`` are no longer used by the loop. Tracking shifts
below 11, which only serve acquisition with hum alone (0x0030), keep a sign-sign rule that
moves the step every set, with the same detector term in place of the delayed input's
slope, and the released window of +/-4.

The detector takes the template's own slope at the read phase, ``t1 - t0`` of the two
bins read for the interpolation (integer parts). The template holds the hum with little
carrier, so its slope is a clean reference, while the error ``e`` is the quantity that the
canceller minimizes. When the step is too small the template lags, ``e`` takes the sign of
the slope and the sum grows. Bin ``k`` was usually written by the set before, with a share
of that set's error, and the present error still carries the carrier of one sample
earlier. That correlation biased the sum by up to 0.14 bin of lag at ``n`` = 3 (run t9),
so bin ``k`` enters the slope with the value that the set before read, whenever this
set's ``k`` is that set's ``k+1``.

.. table:: Registers of the fine loop (each axis)

   =================  =====  ========================  =============  ==================================
   Register           Width  Format                    Reset          Meaning
   =================  =====  ========================  =============  ==================================
   ``phase``          33     9.24 bins, unsigned       0              template phase (was 23 bits, 9.14)
   ``step``           26     2.24 bins per sample      as before      loop register, ``mains_step`` =
                                                                      ``step[25:10]``
   ``loop_sum``       26     two's complement, LSB     0              detector sum of the period
                             of ``e``
   ``wrapped``        1      flag                      0              the last phase update passed
                                                                      from bin 511 to bin 0
   ``previous_high``  16     two's complement, LSB     0              integer part of bin ``k+1`` as
                             of the input                             read by the set before
   ``follows``        1      flag                      0              this set's ``k`` is the set
                                                                      before's ``k+1``
   ``term_negative``  1      flag                      0              the last detector term was
                                                                      negative
   ``term_nonzero``   1      flag                      0              the last detector term was not 0
   ``window_centre``  16     2.14, as ``mains_step``   0              the last coarse value, which the
                                                                      window is taken around (was
                                                                      ``window_low`` and
                                                                      ``window_high``)
   ``window_valid``   1      flag                      0              a coarse value has come since
                                                                      reset (as released)
   =================  =====  ========================  =============  ==================================

The zero sweep loads the step with 1.0 or 1.2 and clears ``phase`` as before. The bins are
read at ``k = phase[32:24]`` with the fraction ``f = phase[23:16]``, and the template
datapath is otherwise unchanged. For each set, with ``g' = max(g, 11)`` and
``d = 3 - min(n, 3)``:

- Cycle 1: ``follows = (phase[32:24] == bin + 1)``, mod 512, with ``bin`` still holding the
  set before's ``k``.
- Cycle 3 (edge ending the ``pipe[2]`` cycle): ``previous_high = template_read[31:16]``,
  which still holds the set before's bin ``k+1`` as it was read.
- Cycle 7 (the step update of the schedule below). If ``g`` is below 11 and
  ``term_nonzero`` is 1, ``step_moved = step - 2^(14-g)`` if ``term_negative`` is 1 and
  ``step + 2^(14-g)`` otherwise (2^-(10+g) bins per sample, in LSBs of the 26-bit
  register), with no phase correction. Otherwise, if ``wrapped`` is 1 and ``g`` is 11 to
  14, ``step_moved = step + ((loop_sum + 2^(a-1)) >>> a)`` with ``a = 2 g' - 15 - d`` (4 to 13),
  and ``correction = (loop_sum * 16) >>> (g' - 11 + d)`` (an arithmetic right shift by 0
  to 6, rounded down, 30 bits signed).
  Otherwise ``step_moved = step`` and ``correction = 0``. ``step_moved`` goes through the
  clamp and the coarse load exactly as before. The window is ``window_centre`` +/-16 for
  ``g`` of 11 and above and +/-4 below, taken with the ``g`` of the present set. The clamp
  keeps the released order for both loops. A step above the ceiling takes the ceiling, and
  otherwise a step below the floor takes the floor. The order matters after a change of
  ``mains60``, when the old window lies outside the new range, and the reference model
  follows it.
  In the same edge ``phase <= phase + step + correction`` modulo 2^33, where ``step`` is
  the register before this update, zero-extended, and ``correction`` is sign-extended.
  ``wrapped <= phase[32] & ~phase_next[32]``, and if ``wrapped`` was 1, ``loop_sum <= 0``.
- Cycle 8: ``slope = t1 - (follows ? previous_high : t0)`` (17 bits signed) from
  ``template_read[31:16]`` and ``bin_low_saved[31:16]``, which hold this set's bins until
  cycle 9, and ``loop_sum <= loop_sum + e`` if ``slope`` > 0, ``loop_sum - e`` if
  ``slope`` < 0, unchanged if 0, with ``e`` from the ``error`` register. In the same edge
  ``term_nonzero = (slope != 0) & (e != 0)`` and ``term_negative = (slope < 0) ^ (e < 0)``,
  whatever ``g`` is. The bins, ``follows`` and ``previous_high`` already hold their values
  from cycle 4, so the RTL takes the signs of ``slope`` into two flags (``slope_up``,
  ``slope_down``) at the edge that ends cycle 5 and adds only the error in cycle 8, which
  gives the same result and keeps the subtraction out of the adder's cycle.
- Every coarse value passes through state ``COARSE_LOAD``, whether or not it loads the
  step. There ``window_centre`` takes the coarse value and ``window_valid`` is set. The
  window applies only while ``window_valid`` is 1, so until the first coarse value after
  reset the step is clamped to the range alone, as in the release.

``loop_sum`` cannot overflow, because a period has at most 570 sets and ``|e|`` is at most
32,768, which gives at most 18,677,760. A lap at the floor of the range has 569 sets, and
a negative correction right after a wrap can add one. The rounding is the same as
``(loop_sum >>> a) + loop_sum[a-1]``. Rounding down would settle the loop where the mean
sum is half an LSB of the shifted value. At 0x00D5 (``a`` = 11) that is 1,024, or 0.0024
bin of lag on X at 49.5 Hz and 0.0057 on Y at 60.5 Hz. The multiplier is not used.

COMB_CFG[7:4] keeps the name tracking shift. From ECO 1, from 11 to 14 it sets both paths
of the integrating loop: the integral shift is ``2g - 15`` and the proportional gain
``2^(15-g)``, so a step of ``g`` quarters the integral gain and halves the proportional
gain, which keeps the damping. Values 0 to 10 select the sign-sign steps of every set
(``g'`` is then 11, which only matters for the unused shifts), and 15 holds the loop
(``loop_sum`` is still cleared every period, and the coarse value does not load the step,
as before). Below a template gain shift ``n`` of 3
each step of ``n`` doubles the integral gain and halves the proportional gain (``d``
above). At ``n`` = 3 and above the gains are those of ``g`` alone.

The gains follow from the detector. A lag of ``u`` bins adds ``N E|t1 - t0|`` per bin to
the sum of a period of ``N`` sets. With the workload hum at 49.5 Hz this detector gain is
4.2 x 10^5 on X, 2.6 x 10^5 on Y and 3.3 x 10^5 on Z at a template gain shift of 3, and
3.6, 2.2 and 2.9 x 10^5 at a shift of 5 (run t9). It is about 20 % less at 60.5 Hz. The
workload carrier adds about 0.2 bin rms of apparent lag per period on X and Y and 0.1 on
Z. As fractions of the lag removed per period this gives, on X at 49.5 Hz:

.. table:: Loop gains on X at 49.5 Hz with the workload hum

   ======================  =====  =============  ============  ===========  =======
   COMB_CFG                ``a``  Detector gain  Proportional  Integral     Damping
                                  (per bin)      (phase)       (step, x N)
   ======================  =====  =============  ============  ===========  =======
   0x00B3 (acquisition)    7      4.2 x 10^5     0.40          0.10         0.8
   0x00C5                  9      3.6 x 10^5     0.17          0.022        0.7
   0x00D5 (tracking)       11     3.6 x 10^5     0.086         0.0054       0.8
   ======================  =====  =============  ============  ===========  =======

The gains scale with the in-band hum, since the detector is linear in it. At 0x00B3 the
loop stays stable up to about five times the workload's in-band hum, and a weaker hum
gives a slower loop (Known limits of ECO 1 below).

The template gain sets how much lag a step error leaves. With ``n`` = 3 the template
remembers about eight periods, so a slip of ``x`` bins a period builds a lag of about
``8x`` before the template catches up. With ``n`` = 0 the template is rewritten every
period, so the lag is only the slip of the last period, and the sum is about 2^n times
smaller for the same step error. Without ``d`` the unit bench's acquisition cases at
0x0030 pulled in at 6 % a period after the coarse load (offset605, 0.43 bin a period at
67 ms, 0.18 at 298 ms) and ended at 15.8 dB (run t13). The proportional path, on the other
hand, has no stored lag to remove at ``n`` = 0. Its phase step comes back as lag in the
next period, and at ``g`` = 10 with the same formula it gives a ringing root near -0.6
and instability at 1.6 times the bench's hum. With ``d`` the gains at 0x00B0 on the
bench's hum are 0.52 (integral) and 0.04 (proportional). A loop model in which the lag is
the mean slip of this and the last period, less this period's phase step, puts the roots
at 0.47 in magnitude and keeps the loop stable up to 4.6 times the bench's in-band hum
(2.8 times the workload's on X). In the model the slip after the load falls from 0.43 to
0.03 bin a period in two periods, with an undershoot to -0.09 that is gone five periods
later. That undershoot still left 0.17 to 0.27 of the hum at 108 to 110 ms in the
testbench's mains runs at 0x0030, against the tenth from 104 ms that the verification
section below specifies, and the rule without ``d`` left 0.11 at 60.5 Hz (RTL runs of the
patched testbench). So tracking shifts below 11 keep the released per-set sign-sign steps
and window (run t14), and ``d`` serves only settings such as 0x00B0. The acquisition setting keeps the lag within the detector's range
(about 2 bins) for a step 1 x 10^-3 off, which the wider window allows. The window is
+/-16 because the coarse value of Y wanders more than +/-4 with the workload carrier, up
to 16 LSB at 60.5 Hz and 32 LSB early at 49.5 Hz (run t9), and a window that misses the
mains holds the step off it.

With the procedure of the interface specification from ECO 1 (0x00B3, then 0x00C5 at
0.5 s and 0x00D5 at 1.0 s) the model leaves, over the 200 ms windows from 1 s to 4 s, an
rms of 0.077, 0.092 and 0.029 (X, Y, Z) at 49.5 Hz and 0.049, 0.065 and 0.029 at 60.5 Hz,
at most 0.151 in one window, and every window is under a tenth from 2.02 s and 1.19 s
(run t10, against 0.10 to 0.31 and never for the release, run t7). These figures hold for
a constant mains frequency, and a drift is a known limit below. ``mains_step`` stays
within 1 x 10^-5 (49.5 Hz) and 4 x 10^-5 (60.5 Hz) of the true step, which is what
cutting the step to the 16 bits of ``mains_step`` leaves at those frequencies (its LSB is
6.1 x 10^-5). Every bit from 140 ms on is decoded. With hum alone the reset value leaves 0.008 as before, and
the procedure 0.001 to 0.002. A second of zero bits does not move the step (run t12).

The comb unit cases run at their released COMB_CFG (0x0030, cancel50 at 0x00B3), so the
cases of hum alone and the two carrier cases run the per-set steps. At ``n`` = 0 the
template holds the whole carrier of the last period, so the detector's slope follows the
carrier rather than the hum, and no integrating setting tried there reached 20 dB with
the bench's carrier (11 to 18 dB, run t13). In the model every case meets its limits
except two (run t14). carrier505 gives 18.8 dB against its limit of 20 dB, a miss that
the release has too (17.2 dB). acquire495 acquires at set 1,290 against a limit of
1,280, at the first coarse load, as the release does.

The new registers are 10 more bits of ``phase``, ``loop_sum`` (26), ``wrapped`` (1),
``previous_high`` (16), ``follows`` (1), the two term flags, the two slope flags and
``window_centre`` (16), 74 flops per axis, and ``window_low`` and ``window_high`` (32) go. What only the released
sign-sign detector used is removed too: the divider for ``P``, the read position and write pointer of the
previous-period memory, its port registers and read register, the delayed input and its
slope flags, and the multiplier's step for the delayed interpolation (cycle 5 of the
schedule). The previous-period memory stays in place, idle, with its enable, write enable,
address, data and mask held at 0, so the zero sweep now clears only the template. In
synthesis of the patched RTL (run y2) this is 405 flops and 556 cells fewer over the three
axes.

Known limits of ECO 1
^^^^^^^^^^^^^^^^^^^^^

ECO 1 meets the hum limit with the workload carrier at a constant mains frequency, which
is what it was made for. The cases below need a change of the loop itself and are left
for a later change, and no testbench run covers any of them. The first four were worked
through in the design review of ECO 1 (design review, Review of the ECO 1 fine loop) with
the reference model, in short runs that are not kept. The hum left is measured as in the
tracker experiment, in 200 ms windows (100 ms for the hum level), and is given for X, Y
and Z.

- A drifting mains frequency. The integral path can only follow a drift from a standing
  template lag, and at 0x00D5 that lag is large. With the host procedure and a ramp
  starting at 1.5 s from 49.5 Hz, the rms from 2.5 s to 4.8 s was 0.055, 0.050 and
  0.030 without drift, 0.073, 0.089 and 0.082 at 0.002 Hz/s (0.141 in the worst window),
  0.167, 0.245 and 0.172 at 0.005 Hz/s and 0.280, 0.486 and 0.364 at 0.01 Hz/s. At
  0.005 Hz/s the lag works out at 0.19 bin on X and 0.32 bin on Y, and the release loop
  leaves 0.128, 0.214 and 0.052, so ECO 1 does worse there on X and Z. At 60.5 Hz and
  0.005 Hz/s the figures are about the same (0.160, 0.240 and 0.175). Keeping every
  window under a tenth needs a drift below about 0.003 Hz/s on X and 0.0018 Hz/s on Y.
  Stopping the procedure at 0x00C5 leaves 0.072, 0.095 and 0.038 at 0.005 Hz/s. A later
  change could give the tracking setting more integral gain (or a second integrator),
  against a drift rate that the comb is specified to follow.
- A small jump of the mains frequency. A jump of 0.05 Hz (about 16 LSB of
  ``mains_step``) after the procedure has reached 0x00D5 is below the load threshold of
  32 LSB, so the step is not loaded, and the window of +/-16 lets it stay about 16 LSB
  off. The tracking loop at 0x00D5 only pulls in from about 6 to 7 LSB, so every error
  from there to 32 LSB stays. From 49.5 to 49.55 Hz at 2 s the hum left was 0.74 to
  1.32 on every axis for 2.4 s, and Y still 0.95 at 3.85 s after the jump. From 60.5 to
  60.45 Hz it was about 1.0 for 2.6 s and 0.14 to 0.19 at 3.9 s after. The release loop
  is back to 0.4 or less within about 2 s of the 49.55 Hz jump. A jump of 0.02 Hz
  (6.6 LSB) is pulled in, with X under a tenth about 1.2 s later. From ECO 2 the host
  reads the Y and Z steps through COMB_CFG.MAINS_AXIS, and writing the procedure again
  from 0.2 s after a jump of 0.05 Hz brought every step within 2 LSB of the new one 0.5
  to 0.6 s after the jump and every window under a tenth from 1.6 s (49.55 Hz) and
  1.0 s (60.45 Hz) after it, in the model (runs t15 and t16, interface specification,
  Programming). A host that does not know the new frequency still cannot tell such a
  jump from the steps. A later change could make the load threshold follow the window
  and the tracking shift (about 6 LSB for ``g`` of 12 and above), or add a lock flag
  per axis, so that the host can restart the procedure.
- The in-band hum level. The detector is linear in the hum, so both gains scale with
  it, and neither the requirements nor the interface specification bound it. Without
  the carrier at 0x00B3, harmonics 59 to 71 at three times the workload's level left
  0.002 on every axis, but at six times X stayed at 0.65 from 0.6 s to 1.4 s with its
  step 10 LSB off. At 0x00B0 and 3.5 times the level X was at 0.05 to 0.10 with its step
  on the window's edge, against 0.004 at the workload's level. A weaker hum slows the
  loop in proportion and tightens the drift limit above. At a quarter of the workload's
  hum, Y keeps a tenth only below about 0.0005 Hz/s. A later change could normalize the
  sum by the template's slope magnitudes. A second register would sum ``|t1 - t0|`` over
  the period, and ``loop_sum`` would be shifted right by that register's leading-one
  position before both paths.
- Mains below 50 Hz with the 50 Hz strap. The step is then below 1.0, so in a share
  1 - step of the sets ``k`` is the set before's ``k``, and both bins were last written
  by that set. ``follows`` is 0 there, so the slope keeps the correlation with the
  carrier that the rule removes for ``k+1``. At the true step with the loop held
  (workload carrier, ``n`` = 3, 12 s) this biased the sum by -0.016 bin of lag on X and
  -0.020 on Y at 45.5 Hz (9 % of the sets), by -0.011 and -0.012 at 47 Hz, and by -0.002
  at 49.5 Hz. At 45.5 Hz and ``n`` = 5 it was -0.004. A lag of 0.02 bin leaves about
  0.017 of the hum at harmonic 71. A later change could keep the set before's ``t0`` as
  well as its ``t1``, and take that set's ``t1 - t0`` as the slope when ``k`` has not
  moved.
- A jump of the mains frequency of 1 Hz (runs t12 and t13). The coarse mean follows it
  with a time constant of about 0.7 s and loads the step while it is more than 32 LSB
  off, but then the step can sit up to 16 LSB off inside the window, where the lag at
  0x00D5 is beyond the detector's range. The hum left stays at 0.93 to 1.04 on every
  axis up to 6 s, and the step is still 8 x 10^-4 off at 5.8 s. Writing the procedure
  again from 2.2 s does not help. The release loop, whose window of +/-4 drags the step
  along with the coarse value, gets within 1.1 x 10^-4 by 5.8 s and leaves 0.15 to 0.61
  of the hum there. This is the case of the small jump above, with a restart of the
  mean's gain schedule needed as well (Known limits).

ECO 3: normalized loop with gears, lock and restarts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ECO 3 the integrating loop of ECO 1 measures the template's lag in bins rather than in
units of the hum, moves through five gears of its own instead of waiting for the host's
procedure, adds a second integrator that learns a drift of the mains frequency, and tells the
host per axis whether it holds the mains. The coarse measurement starts its mean again after a
jump, and a change of ``mains60`` starts the acquisition again. The detector, its sum
``loop_sum``, the phase accumulator and the tracking shifts below 11 are those of ECO 1, and
so is the window except in gear 0.

The detector sum of a period is ``u S`` for a lag of ``u`` bins, where ``S`` is the sum of
``|t1 - t0|`` over the period, so dividing by ``S`` removes the in-band hum level from both
paths (Known limits of ECO 1). This holds for lags up to about 1 bin and the sum follows
the lag within the detector's range of about 2 bins. The in-band harmonics near the carrier
repeat every 5 to 21 bins (8 at 3.2 kHz), so a larger lag folds back and can read as a
small lag of either sign. After a 1 Hz jump, for example, the template falls about 8 bins
further behind each period. Such an error is found by the window limit (``pinned``, 4
periods) or by the coarse measurement, which reloads the step within about seven periods,
and not by the lag. We sum ``|slope|`` next to ``loop_sum`` and divide by a
power of two close to ``S``, which keeps the gain within -25 % and +12.5 % of the exact
quotient and needs no divider.

Registers
^^^^^^^^^

.. table:: Registers added by ECO 3 (each axis)

   =================  =====  ========================  =====  =========================================
   Register           Width  Format                    Reset  Meaning
   =================  =====  ========================  =====  =========================================
   ``slope_sum``      26     unsigned, input LSB       0      sum of ``|slope|`` of the detector over
                                                              the period, cleared with ``loop_sum``
   ``lag``            17     signed, 2.14 bins         0      normalized lag of the last period
   ``rate``           28     signed, 2^-16 LSB of      0      second integrator, added to the step
                             ``step`` per period              once a period
   ``lag_average``    17     signed, 2.14 bins         0      lag averaged over about four periods
   ``gear``           3      0 to 4                    0      gear of the loop
   ``dwell``          4      0 to 12                   0      quiet periods in the present gear
   ``strain``         2      0 to 3                    0      periods with the average lag at 1/4 bin
                                                              or more (clears at the fourth)
   ``pinned``         2      0 to 3                    0      periods with the step on a limit
                                                              (clears at the fourth)
   ``lock_count``     5      0 to 16                   0      quiet periods towards lock
   ``lock``           1      flag                      0      the loop holds the mains (``mains_lock``)
   ``outside``        1      flag                      0      the last coarse value was clamped to the
                                                              range
   ``mains60_seen``   1      flag                      0      ``mains60`` as at the last step update
   ``tracking_seen``  4      as COMB_CFG[7:4]          0      tracking shift as at the last step
                                                              update
   ``primed``         1      flag                      0      a step update has run since reset
   ``far_count``      3      0 to 7                    0      spans in a row far from the mean
                                                              (clears at the eighth)
   ``far_high``       1      flag                      0      those spans are above the mean
   =================  =====  ========================  =====  =========================================

Three more flags serve the RTL's schedule: ``normalizing`` while the lag is being computed,
``lag_valid`` for a lag that is not invalid, and ``template_limited``, which holds from
cycle 7 whether the set's template writes take ``min(n, 3)``. ``mains60_seen`` and
``tracking_seen`` only take their inputs at the first step update after reset (a flag
``primed``, reset 0, sets there), so that this update never counts as a change.
``slope_sum`` cannot overflow, because a period has at most 572 sets and ``|slope|`` is at
most 65,535, which gives at most 37,486,020 (the model saturates it at 2^26 - 1 all the
same).

Normalized lag
^^^^^^^^^^^^^^

With ``S = slope_sum`` and ``L = loop_sum`` of a period that has ended:

- If ``S`` is below 4,096 the period has no usable hum and the lag is invalid.
- Otherwise ``p`` is the position of the leading one of ``S`` (12 to 25), and
  ``r = (L << 14) >>> p`` (40 bits, rounded down).
- If bit ``p - 1`` of ``S`` is set, ``lag = (r >>> 1) + (r >>> 4)``, otherwise
  ``lag = r - (r >>> 2)``. The result is saturated to +/-65,535 (just under 4 bins).

For example, ``S`` = 300,000 has its leading one at bit 18 and bit 17 clear, so a sum
``L`` = 30,000 (0.1 bin) gives ``r`` = 1,875 and ``lag`` = 1,407, which is 0.086 bin.

Gears
^^^^^

.. table:: Gains of the five gears

   ====  ============  ============  ===============  ==============  ============
   Gear  Proportional  Integral      Second integral  Template shift  Host setting
         shift ``q``   shift ``i``   shift ``s``                      it resembles
   ====  ============  ============  ===============  ==============  ============
   0     0             2             none             min(n, 3)       pull-in
   1     1             4             none             min(n, 3)       0x00B3
   2     2             5             7                n               0x00C5
   3     3             7             9                n               0x00D5
   4     4             9             11               n               0x00E5
   ====  ============  ============  ===============  ==============  ============

The proportional term is ``correction = (lag << 9) >>> q`` in LSBs of the phase, the
integral term ``rnd(lag, i)`` in LSBs of ``step``, and the second integral adds ``(lag <<
11) >>> s`` to ``rate``. ``rnd(lag, i)`` is ``(lag + 2^(i-1)) >>> i``, and every other shift
is arithmetic and rounds down. In fractions of the lag this is a proportional gain of 1/2,
1/4, 1/8, 1/16 and 1/32 of the lag per period, an integral gain of 1/8, 1/32, 1/64, 1/256
and 1/1,024 (step change times the 512 sets of a period), and a second integral gain of
1/8,192, 1/32,768 and 1/131,072 in gears 2 to 4. Without the template's memory gears 0 and 1
would be damped at about 0.6 and gears 2 to 4 at about 0.4. With the template's memory
included (2^-3 in gears 0 and 1, 2^-5 above), gear 0 is damped at about 0.83, gear 1 has two
real roots (0.75 and 0.875 a period), and gears 2 to 4 are damped at about 0.57, 0.74 and
0.70, with slow roots near 0.99 from the second integrator. The template shift is ``min(n,
3)`` in gears 0 and 1 only while COMB_CFG allows a gear above 1, so that a host that writes
0x00D5 once gets the template of 0x00B3 while the loop acquires.

COMB_CFG[7:4] sets the highest gear: a tracking shift ``g`` of 11 to 14 allows gears up to
``g - 10``. Shifts 0 to 10 keep the per-set steps of ECO 1 and allow gear 0 only, and 15
holds the loop and the lock detector (Lock detector, below).

Update rules
^^^^^^^^^^^^

Rules 1 to 3 and 5 act at the step update (cycle 7) of a set whose ``wrapped`` flag is set,
and rules 4, 6, 7 and 8 at the step update of every set. The highest gear is ``g - 10`` for
a tracking shift ``g`` of 11 to 14 and 0 for every other ``g``, and ``G`` is the smaller of
``gear`` and the highest gear, as the registers stand before the update. The template shift
of the set is taken from the same ``G``: ``min(n, 3)`` when ``G`` is 0 or 1 and the highest
gear is above 1, ``n`` otherwise.

1. If ``g`` is 11 to 14 and the lag is valid:
   ``rate`` takes the second integral of gear ``G`` (if it has one), saturated to 28 bits.
   ``step_moved = step + rnd(lag, i) + (rate >>> 16)`` with the new ``rate`` and ``i`` of
   gear ``G``, and ``correction`` is the proportional term, sign-extended to 33 bits.
2. ``loop_sum`` and ``slope_sum`` are cleared, as in ECO 1.
3. If ``g`` is not 15, the lock detector runs (next section).
4. The step is clamped as in ECO 1, with a window of +/-32 instead of +/-16 when ``G`` is 0
   and ``g`` is 11 or more. A clamped step clears ``rate``.
5. If ``g`` is 11 or more (15 included), the window is valid and the clamped step lies on
   or beyond either limit, ``pinned`` counts up, and otherwise it clears. At 4 the loop
   loses lock (below). Tracking shifts below 11 skip this rule, because their per-set steps
   sit on the window of +/-4 in normal tracking.
6. A pending coarse load loads the step as in ECO 1, at the next set as before, and the loop
   loses lock.
7. If the tracking shift differs from ``tracking_seen``, ``tracking_seen`` takes it, and if
   ``lock`` is set ``gear`` takes ``g - 10`` (0 for ``g`` below 11 and for 15) and ``dwell``
   clears. A host of release 1.2 that writes 0x00C5 and then 0x00D5 into a locked loop
   therefore gets the gear at once, as its write used to set the gains. This step is
   checked at every step update.
8. If ``mains60`` differs from ``mains60_seen``, the acquisition restarts: ``mains60_seen``
   takes ``mains60``, the step takes 1.0 or 1.2 from the new ``mains60``, ``correction`` is
   0, the loop loses lock, the window becomes invalid, ``outside`` and ``far_count`` clear,
   a pending coarse load is dropped and the mean starts its gain schedule again. This step
   is checked at every step update, whether or not ``wrapped`` is set.

Losing lock clears ``rate``, ``pinned``, ``lock``, ``lock_count``, ``gear``, ``dwell``,
``strain`` and ``lag_average``. In cycle 8 ``slope_sum`` takes ``|slope|`` in the same edge
that ``loop_sum`` takes the term.

The phase update is that of ECO 1, but a period now ends only when the phase passes forward
from its last quarter (bins 384 to 511) into its first half, ``wrapped <= phase[32] &
phase[31] & ~phase_next[32] & ~behind``. A negative correction larger than the step, right
after a wrap, can carry the phase back over bin 0. That sets a flag ``behind`` (``~phase[32]
& ~phase[31] & phase_next[32]``), and the forward pass that follows clears it and ends no
period. In ECO 1 such a pass ended a period of two sets, whose sum was then taken as a
period's (design review, Review of ECO 3, row V9). ``behind`` resets to 0 and clears during
the zero sweep.

Lock detector
^^^^^^^^^^^^^

If the lag is invalid, ``lag_average``, ``lock``, ``lock_count``, ``gear``, ``dwell`` and
``strain`` clear. Otherwise ``lag_average += (lag - lag_average) >>> 2``, and with
``a = |lag_average|``:

- If ``a`` is 1 bin (16,384) or more, ``lock``, ``lock_count``, ``gear``, ``rate``,
  ``dwell`` and ``strain`` clear, and nothing else happens. ``lag_average`` and ``pinned``
  keep their values here.
- ``lock``: if ``outside`` is set or the window is not valid, ``lock`` and ``lock_count``
  clear, so that an axis whose coarse measurement sees no fundamental never shows lock.
  Otherwise, if ``a`` is
  below 1/4 bin, ``lock_count`` counts up to 16 and ``lock`` sets when it reaches 16, and if
  ``a`` is 1/4 bin or more ``lock_count`` clears while ``lock`` keeps its value.
- If ``a`` is 1/2 bin or more, ``gear`` goes to 0 and ``dwell`` and ``strain`` clear.
- Otherwise, if ``a`` is 1/4 bin or more, ``dwell`` clears and ``strain`` counts up. At 4
  ``strain`` clears and ``gear`` goes down by one, to 0 at the lowest.
- Otherwise ``strain`` clears, and if ``gear`` is below ``g - 10``, ``dwell`` counts up and
  at 12 clears and moves ``gear`` up by one. If ``gear`` is not below ``g - 10``, ``dwell``
  clears and ``gear`` takes ``min(gear, g - 10)`` (0 for ``g`` below 11).

So the lock flag sets after 16 quiet periods (about 0.3 s) with a coarse value in the range,
stays through a lag of up to 1 bin, and clears on a lag of 1 bin, a coarse load, a step held
on a limit for 4 periods (tracking shifts 11 to 15), a coarse value outside the range, a
period without hum or a restart. With a tracking shift of 15 the lock detector itself holds,
but rules 5, 6 and 8 still clear the flag. It is a status bit, and nothing else in the chip
reads it.

``lag_average`` rounds down, so under a steady positive lag it settles up to 3 LSB (0.0002
bin) below it, while a negative lag is reached exactly. The thresholds of 1/4, 1/2 and 1 bin
therefore act up to 0.0002 bin later for a positive lag. This is far below the detector's
noise of about 0.2 bin a period, so it is left as it is.

Coarse restarts
^^^^^^^^^^^^^^^

Each span, before it enters the mean, is compared with the mean ``m`` (the mean register
shifted right by 6, in the span's format) when the mean holds at least one span. It is far
above if it exceeds ``m + (m >> 8)`` and far below if it is under ``m - (m >> 8)``, about
0.39 %. A far span counts ``far_count`` up if ``far_count`` is not 0 and it lies on the same
side as the last (``far_high``), and otherwise sets ``far_count`` to 1 and ``far_high`` to
its side. A span that is not far clears ``far_count``. When ``far_count`` would reach 12,
the mean's gain schedule starts again (this span enters with gain 1) and ``far_count``
clears, so ``far_count`` needs 4 bits.

The smallest jump that must restart the mean is 1 Hz at 60.5 Hz, which moves the span by
1.63 %. The worst single-span error with the workload carrier is Y's at 60.5 Hz, about
0.77 % rms (Coarse period measurement), so such a span is far with a probability of about
0.95 and twelve in a row come with about 0.54 at each try. Without a jump a span is far on
a given side with about 0.31, and twelve in a row with about 8 x 10^-7, less still because
the jitter of one crossing enters two successive spans with opposite signs. A first design
with eight spans at 0.8 % missed the 1 Hz jump on Y at 60.5 Hz in three of five draws
(design review, Review of ECO 3, row V2).

Every coarse value also sets ``outside`` when the quotient ``2^32 / m`` lay outside the
range of ``mains60`` before its clamp, and clears it otherwise.

Figures of ECO 3
^^^^^^^^^^^^^^^^

The model ran every case at 49.5 Hz with the 50 Hz strap and at 60.5 Hz with the 60 Hz
strap, with the workload carrier, noise and hum, and COMB_CFG written once to 0x00D5 at
reset (``model/eco3_experiment.py``, 7 s, one draw of noise and bits, run t19). The same
cases ran on the ECO 1 loop
under its procedure (run t20). The hum left is measured in 200 ms windows of whole periods
against the mains phase itself, so a drifting frequency is followed, and a window that holds
a jump, a strap change or a reset is left out. A case is settled from the first window after
the event from which every window of the next second is under a tenth on every axis. Both
loops leave single windows a little over a tenth now and then at a constant frequency, so
the windows over a tenth after that point are counted apart.

.. table:: ECO 3 against ECO 1 with the workload carrier (model, runs t19 and t20)

   ===============================  ============================  ==================
   Case                             ECO 3, settled after          ECO 1, settled
                                    (later windows over 0.1)      after
   ===============================  ============================  ==================
   Constant, 49.5 Hz                2.42 s (none)                 2.02 s (1, 0.103)
   Constant, 60.5 Hz                1.19 s (none)                 1.19 s (none)
   Jump +0.02 / -0.02 Hz, 49.5      1.23 s / 1.23 s (2, 0.115)    2.24 s / 2.65 s
   Jump +0.05 / -0.05 Hz, 49.5      1.84 s / 1.03 s               not / not
   Jump +1 / -1 Hz, 49.5            1.01 s (1, 0.106) / 0.85 s    not / not
                                    (1, 0.104)
   Jump +0.02 / -0.02 Hz, 60.5      2.16 s (1, 0.102) / 1.57 s    2.16 s / 2.36 s
   Jump +0.05 / -0.05 Hz, 60.5      0.78 s / 0.58 s (1, 0.114)    not / not
   Jump +1 / -1 Hz, 60.5            1.54 s / 2.61 s               not / not
   Jump at 0.3 s, +0.05 / -1 Hz     1.52 s / 1.96 s               1.52 s / not
   (49.5)
   Jump at 0.3 s, +0.05 / -1 Hz     1.48 s / 2.52 s (1, 0.105)    0.89 s / not
   (60.5)
   Procedure again after a          1.84 s / 0.58 s (1, 0.102)    1.63 s / 0.98 s
   0.05 Hz jump, 49.5 / 60.5
   Strap corrected at 1.5 s         0.92 s / 1.67 s               2.14 s / 1.67 s
   Signal-path reset at 2.5 s       1.14 s / 0.87 s               2.75 s / 2.66 s
   ===============================  ============================  ==================

Times count from reset for the constant rows and from the event otherwise, and "not" means
not settled within the 5 s after the event. The jumps come at 2 s unless stated, and the
strap, reset and procedure rows give 49.5 Hz and then 60.5 Hz. A host of release 1.2 that
writes its procedure gets 2.42 s and 1.19 s at a constant frequency, as the table's first
rows, and 1.84 s and 0.58 s when it writes the procedure again after a 0.05 Hz jump, where
release 1.2 gave 2.02 s and 1.19 s, and 1.63 s and 0.98 s. At a constant frequency every
axis locked 0.40 to 0.87 s after reset. With no hum at all on Z, or no fundamental on Z,
MAINS_LOCK_Z never set while X and Y locked as usual. Without the fundamental the fine loop
alone left up to 0.86 (49.5 Hz) and 0.77 (60.5 Hz) of the hum.

Ramps of the mains frequency ran for 14 s from reset, and from 2 s when the loop has
settled in gear 3 (run t22). The ECO 1 loop settled in none of them at 0.003, 0.005 or
0.01 Hz/s.

.. table:: Ramps with ECO 3 (model, 14 s, run t22)

   ===========  ==========================  ==========================
   Rate (Hz/s)  From reset: settled after   From 2 s: settled after
                49.5 up, down / 60.5 up,    the ramp starts, same
                down                        order
   ===========  ==========================  ==========================
   0.01         6.86 (6 later, 0.140),      6.08 (3, 0.183), 6.29 /
                6.87 / 7.14, 6.35           4.54, 4.94
   0.005        3.84 (2, 0.149), 4.24       5.07 (3, 0.121), 4.67
                (4, 0.133) / 4.36 (1,       (5, 0.153) / 2.96, 3.16
                0.101), 3.77
   0.003        2.63, 3.43 (3, 0.123) /     4.87 (2, 0.104), 2.85
                4.16, 1.98                  (4, 0.120) / 2.17, 2.36
   ===========  ==========================  ==========================

At 60.5 Hz every ramp settled with no later window over a tenth. At 49.5 Hz the late
windows reached 0.10 to 0.18 in most ramps, from the steps of rate and phase that the
carrier's noise leaves when the loop hunts between gears 2 and 3 (design review, Review of
ECO 3, row V12).

At four times the workload's in-band hum every jump settled within 0.18 s to 1.91 s and a
constant frequency from 0.40 s, with no later window over a tenth, and a ramp of 0.01 Hz/s
down at 60.5 Hz settled from 4.96 s, while one up at 49.5 Hz did not within the 7 s run
(run t21). At a quarter of the in-band hum no case settled, with either
loop (0.52 to 1.3 in single windows). The carrier's share that the template learns (up to
0.08 of the workload's hum at ``n`` = 5, Known limits) is then about 0.3 of the hum, and the
detector's noise of about 0.2 bin a period grows fourfold. Even with the step held exact the
template alone leaves 0.13 to 0.23 there (design review, Review of ECO 3, row V14).

Over five draws of noise and bits at a constant frequency (5 s, run t23), the worst window
from 1 s was 0.105 to 0.144 with ECO 3 and 0.098 to 0.153 with ECO 1 at 49.5 Hz, and 0.065
to 0.099 against 0.077 to 0.111 at 60.5 Hz, and no lock bit fell once it had set.

Known limits of ECO 3
^^^^^^^^^^^^^^^^^^^^^

- Drift: a ramp of 0.01 Hz/s settles 6.4 to 7.1 s after reset and 4.5 to 6.3 s after it
  starts in tracking, against a target of a tenth once settled, and at 49.5 Hz single windows
  of up to 0.18 come later. The second integrator learns a drift only in gears 2 to 4, and
  learning it faster put the detector's noise into the step at a constant frequency (designs
  A and B, runs t17 and t18).
- A jump of 0.05 Hz up at 49.5 Hz settles after 1.84 s, against 1.6 s, and a jump of
  0.02 Hz up at 60.5 Hz after 2.16 s. Every other jump of 0.02 and 0.05 Hz settles within
  1.6 s, and every jump of 1 Hz within 3 s.
- At a constant 49.5 Hz the hum settles at 2.42 s against ECO 1's 2.02 s, for a host of
  release 1.2 too, and the procedure written again after a 0.05 Hz jump settles at 1.84 s
  against release 1.2's 1.63 s. The comb unit case procedure495 reads 0.124 from 2.02 s
  against its limit of 0.1 (ECO 1: 0.075).
- A quarter of the workload's in-band hum settles in no case, with either loop.
- An axis whose offset is larger than its filtered fundamental never crosses zero past the
  128 LSB hysteresis, so its coarse measurement gets no value, its step stays where reset
  put it and most of its hum stays (0.5 to 1.4 of it from 104 to 116 ms at 0x0030). The
  hum figure with hum alone covers only axes that cross zero at least one way.

Timing in the RTL
^^^^^^^^^^^^^^^^^

``loop_sum`` and ``slope_sum`` are final after cycle 8 of the set in which ``wrapped`` rises,
and the lag is needed at cycle 7 of the next set, about 4,500 cycles later. The normalization
therefore runs in the cycles after cycle 8 of that set, with the clock gate held open while
it runs (``normalizing``): while ``slope_sum[25:15]`` is not zero both sums shift right by one
bit, which takes ``p - 14`` cycles (0 to 11), and one more cycle forms ``lag``, so it is done
by cycle 20. The lag, the gear and ``rate`` then hold until the next step update, so the
learned rate and the integral term are registered in cycle 6 (``rate_loop``, 28 bits, and
``integral_early``, 17 bits). Cycle 7 then only adds them to the step, clamps, compares and
clears ``rate`` on a clamp. In the first layout with all of it in cycle 7, the path from
``settings`` through the gear's shifts, the rate, the step sum and the clamp back to ``rate``
missed the clock by 0.54 ns (runs/eco3.rst). No path runs over more than one clock cycle and
no timing exception is added.

Stop flush
~~~~~~~~~~

The template learns a share of the carrier as well as the hum, about ``sqrt(2^-n / 2)`` of it
in rms (0.26 at ``n`` = 3, 0.13 at ``n`` = 5), because the carrier does not repeat with the
mains period. When the carrier stops, the comb output is the template's replay of that share, a
BPSK-like or FSK-like signal that repeats every mains period and decays over ``2^n`` periods.
The combiner's gain control lifts it to the normal level, and without a flush the carrier and
timing locks stay up on it for hundreds of milliseconds. With ECO 3 and no hum on an axis the
loop stays in gears 0 and 1, so a host that writes 0x00D5 keeps the template at 2^-3 and the
larger replay. The stop flush came with ECO 4, ECO 5 made it clear the whole replay on every
axis and catch fade-outs and carriers near mains harmonics, ECO 6 made it clear a replay
that its check cannot tell from noise, as a weak carrier's or one read at 60 Hz, and ECO 7
let a live carrier that fades to a third through its arm without a flush or a longer mute.

Each canceller watches the level of its error ``e`` (the value that it outputs unless
bypassed) with two running averages. When the fast one falls below half the slow one, the
error has dropped suddenly. That happens when a carrier stops, but also when a live carrier
fades to a third or an in-band tone ends while the carrier goes on. The drop therefore arms
the canceller: its output is muted at once, so that the locks fall within a few of their
detectors' time constants, and the slow level is held. A flush, which relearns the template,
follows only when the error is shown to be a replay.

A carrier that sits near mains harmonics is learned by the template in large part, as FSK
with tones 1 kHz either side of 3.2 kHz is at 50 Hz (harmonics 44 and 84). The error of such
a carrier does not drop when it stops, since the template then plays back about as much as it
cancelled before. Each canceller therefore also follows the level of its input sample over
about 64 sets, and an output level over three times the input's (``stale``) arms it as a drop
does. A template that holds the hum at the wrong phase, as during pull-in or after a jump of
the mains, gives at most twice the input's level, so only a template that plays back something
that has left the input reaches three times.

Each canceller also follows the input level over about 512 sets (``input_slow``), held during
an arm and a flush as the slow error level is, and an input level under half of it arms the
canceller too. Without hum the input falls to the noise when a carrier stops, so every axis
that carried a share of it arms within a few milliseconds, also where the template has
learned so much of the carrier that the error falls by less than half and the output never
reaches three times the input (FSK near mains harmonics at 1,500 to 2,000 LSB). Under strong hum the input
level hardly moves, and the error's drop arms the canceller as before. While the input is
under half its held level, no signal has come back, so a fast error level above three
quarters of the held slow one ends neither an arm nor a flush. The replay itself can stand at
that level when the template has learned much of the carrier.

What tells a stop apart is that its error is the template's replay and repeats every mains
period, while a live carrier brings new data every period. Each canceller keeps the error of
every set in its previous-period memory at the set's bin ``k`` and reads it back one period
later as ``p``. Two averages over about 64 sets follow ``|e + p|`` and ``|e - p|``. A replay
makes ``|e - p|`` small against ``|e + p|``, and independent data makes them about equal, so
the flush starts while the canceller is armed and ``8 differ < 3 agree``. Each kept word
carries a period bit that toggles at every period end, and a pair whose bit equals the
present one is left out of both averages. At 60 Hz the bins step by 1.2, so about a fifth of
the words were not written in the period before and are older.

The check is not taken on an axis without a mains lock while its input level lies between a
quarter and a half of its held level. A live carrier that fades to a third leaves a template
that still holds much of the stronger carrier, of the order of what is left at the input, so
its error can repeat that of the period before for a few milliseconds, as a replay does. A
flush would then mute the carrier for four periods on every axis, since the others join it.
Without a lock the arm's clearing lap (below) removes such a template anyway. A carrier well
above the noise that stops takes the input level under a quarter of the held one, so its
replay still starts the flush and the other axes join it.

The arm lasts until the bin enters the third quarter past the arming bin for the second time,
about one and a half periods, because the first period after a stop still pairs the replay
with the last live period. On an axis whose MAINS_LOCK bit is set it lasts until the third
time, about two and a half periods: under hum a carrier that fades out over tens of
milliseconds arms the canceller while it is still there, and a shorter arm can run out
before its replay shows. Without a lock the shorter arm keeps the mute that hum pull-in can
arm from outlasting one and a half periods, and an arm that runs out clears the template
anyway (below). A flush therefore starts 22 to 28 ms after a stop, with the output muted
from 2 to 5 ms after it. A
fast level that comes back above three quarters of the held slow level, while the output is
not stale and the input not under half its held level, ends the arm at once, as a short dip
does.

An arm that runs out without a replay unmutes the output and takes both fast levels as the
slow ones, so that the lower level of a carrier that has only faded does not arm again, if
the axis's MAINS_LOCK bit is set or its input has come back above half its held level. On an
axis without a mains lock whose input is still down, the arm starts a flush of one clearing
lap instead: for one period the template is written 0, and the axis then goes on as after
any flush. While the input level stays at a quarter of its held level or more, the lap passes
the input sample to the output, which is what the error becomes once the template's bins are
0, and under a quarter it mutes the output. A live carrier that has faded to a third is
therefore muted for the arm alone, about one and a half periods, and its output then carries
no part of the template learned at its old level, while the output of a stopped carrier stays
muted until its template is clear. The replay check misses two kinds of replay. A weak
carrier's replay is not far above the noise at the canceller's input (1,500 to 4,000 LSB at
the pins leave about one to three times the noise at template gain 2^-5), so ``|e - p|`` is
mostly noise, and at 60 Hz the word kept a period earlier lies at another fraction of the bins,
so the replay of tones near 2.2 and 4.2 kHz does not repeat set for set. Both can bring the
locks back after the arm, and without a mains lock the template holds no hum worth keeping, so
the canceller clears it rather than tell them apart. The lap is the axis's own: it does not
start a flush on the other axes, and the template is not relearned at gain 1.

A flush on any axis starts one on the other two at their next set (``flush_any``, the OR of
the three ``flushing`` flags, which leave out a single clearing lap), because the carrier has
stopped on all of them, and an axis that carried a tenth of the strongest one may never drop
by half while its own replay still brings the locks back. A flush so taken ends, as one
started on the axis does, when the fast level comes back above three quarters of the held
slow level while the output is not stale and the input not under half its held level, so
that an axis that still carries a live signal, as when an in-band tone ends under a live
carrier, is not muted. An axis takes a flush from the others once, and again only after every
flush has ended (``joined``).

The flush mutes the output for four laps, each ending when the bin comes back into the first
half past the bin that started it, after passing the third quarter, so about four mains
periods. Over them the template learns at gain 1. A single lap is not enough: once the loop has
moved the fraction ``f`` off zero, a lap at gain 1 leaves about a quarter of an in-band replay
in the interpolated template, two laps about a tenth and four 2 to 7 % (a float model of the
interpolated update at 50 and 60 Hz). On an axis whose MAINS_LOCK bit is clear when the flush
starts, the template holds no hum worth keeping, and the first lap writes 0 to both bins of
every set instead, which removes the replay exactly, so the three later laps relearn only the
input. On a locked axis clearing would throw the hum away, and the in-band hum that the later
laps leave would bring the locks back as a replay does.

While the canceller of the combiner's reference axis mutes, the combiner's gain control
holds (its ``hold`` input is the three ``muted`` flags, Combining and gain). Otherwise the
shift runs down over the mute and lifts what the weaker axes still carry, and the first sets
after it saturate and throw the carrier loop's integrator far enough off that its lock
detector rose on the noise alone in about one stop in a hundred. A hold on every set of zeros
would act after reset too, while the filters fill, and there it delayed the workload run's
first lock from 7.7 to 12.7 ms.

The hum learns slowly by comparison, so the template's acquisition and the mains loop's
convergence seldom trip the level detector. With hum alone, gear-0 pull-in at template gain
1 can trip it, and the hum residue that it leaves repeats as a replay does, so such a flush
still starts. It only mutes a hum residue for four periods and relearns the template.

.. table:: Registers of the stop flush (each axis)

   ====================  =====  ===================  =====  =============================================
   Register              Width  Format               Reset  Meaning
   ====================  =====  ===================  =====  =============================================
   ``error_size``        16     unsigned, input LSB  0      ``|e|`` of the set
   ``fast_move``         20     signed, 9 fraction   0      ``((|e| << 9) - fast_level) >>> 6``
   ``slow_move``         17     signed, 9 fraction   0      ``((|e| << 9) - slow_level) >>> 9``
   ``fast_level``        25     unsigned, 16.9       0      ``|e|`` averaged over about 64 sets
   ``input_size``        16     unsigned, input LSB  0      ``|x|`` of the set's input sample
   ``input_move``        20     signed, 9 fraction   0      ``((|x| << 9) - input_level) >>> 6``
   ``input_level``       25     unsigned, 16.9       0      ``|x|`` averaged over about 64 sets
   ``input_slow_move``   17     signed, 9 fraction   0      ``((|x| << 9) - input_slow) >>> 9``
   ``input_slow``        25     unsigned, 16.9       0      ``|x|`` averaged over about 512 sets, held
                                                            during an arm and a flush
   ``slow_level``        25     unsigned, 16.9       0      ``|e|`` averaged over about 512 sets, held
                                                            during an arm and a flush
   ``slow_limit``        25     unsigned, 16.9       0      three quarters of ``slow_level``
   ``flushing``          1      flag                 0      a flush runs
   ``flush_bin``         9      bin                  0      bin ``k`` of the set that started the flush
   ``flush_half``        1      flag                 0      the bin has passed 256 to 383 bins beyond
                                                            ``flush_bin``
   ``flush_lap``         2      count                0      laps of the flush that are over
   ``flush_clears``      1      flag                 0      MAINS_LOCK was clear when the flush started,
                                                            so its first lap writes 0
   ``flush_single``      1      flag                 0      the flush is the single clearing lap of an
                                                            arm that ran out
   ``joined``            1      flag                 0      this axis has flushed since ``flush_any``
                                                            was last 0
   ``previous_enable``,  11     port                 0      command to ``u_previous``
   ``previous_write``,
   ``previous_address``
   ``kept``              16     signed, input LSB    0      ``p``, bits [15:0] of the word read
   ``kept_period``       1      flag                 0      period bit of the word read, bit 16
   ``period``            1      flag                 0      toggled at every period end
   ``agree_size``        17     unsigned, input LSB  0      ``|e + p|``
   ``differ_size``       17     unsigned, input LSB  0      ``|e - p|``
   ``pair_taken``        1      flag                 0      ``kept_period`` differs from ``period``
   ``agree_move``        18     signed, 6 fraction   0      ``((|e + p| << 6) - agree) >>> 6``
   ``differ_move``       18     signed, 6 fraction   0      ``((|e - p| << 6) - differ) >>> 6``
   ``agree``             23     unsigned, 17.6       0      ``|e + p|`` averaged over about 64 pairs
   ``differ``            23     unsigned, 17.6       0      ``|e - p|`` averaged over about 64 pairs
   ``armed``             1      flag                 0      a level drop has armed the flush
   ``arm_bin``           9      bin                  0      bin ``k`` of the arming set
   ``arm_half``          1      flag                 0      the bin is 256 to 383 bins beyond ``arm_bin``
   ``arm_count``         2      count                0      times that quarter has been entered
   ``muted``             1      flag                 0      the output register reads as 0
   ====================  =====  ===================  =====  =============================================

All are cleared by ``rst_n``, the signal-path reset. The replay check adds 158 flops per axis,
the rules of ECO 5 (input level, join, four laps, clearing) another 64, and those of ECO 6
(slow input level, single lap, arm count) another 44. ECO 7 adds no flop. ``|e +
p|`` of two 16-bit words is at most 65,536, so 17 integer bits hold both averages. The word
written to ``u_previous`` is ``{period, e}`` in bits [16:0], with the mask at 0x0001FFFF, and
the zero sweep after reset writes zeros to every word again. In each set (a cycle here is the
one in which the logic works, and the register holds the result from the next):

- Cycle 0: ``u_previous`` takes a read of word ``k``, next to the template's first read.
- Cycle 1, while flushing: with ``d = k - flush_bin`` (mod 512), ``flush_half`` sets when
  ``d`` is 256 to 383, and clears when it is set and ``d`` is below 256. Each such return
  counts a lap in ``flush_lap``, and the fourth, or the first with ``flush_single`` set, ends
  the flush and clears ``slow_level`` and ``input_slow``, so that the lower error of the fresh
  template cannot start another one.
- Cycle 2: ``kept`` and ``kept_period`` from the macro's output.
- Cycle 6: the output is the sample under COMB_BYPASS or in a lap with ``flush_single`` set
  while ``4 input_level`` is at least ``input_slow``, 0 while armed or otherwise flushing, and
  ``e`` otherwise.
  The step update of a set whose ``wrapped`` flag is set toggles ``period``.
- Cycle 7: ``u_previous`` takes a write of ``{period, e}`` at ``k``, straight from the two
  flops, which hold until the next set. ``agree_size``, ``differ_size`` and ``pair_taken``
  are formed.
- Cycles 7 to 9: ``error_size`` and ``input_size``, then ``fast_move``, ``slow_move``,
  ``input_move`` and ``input_slow_move``, then the four levels (``slow_level`` and
  ``input_slow`` only when neither armed nor flushing). ``agree_move`` and ``differ_move``
  follow in cycle 8 and ``agree`` and ``differ`` in cycle 9, the last only when
  ``pair_taken`` is set.
- Cycles 8 and 9: the template writes use shift 0 while flushing and the usual shift
  otherwise, and write 0 while flushing with ``flush_clears`` set and ``flush_lap`` at 0.
- Cycle 10: ``slow_limit`` is updated, ``stale`` is ``fast_level > 3 input_level`` and the
  input is down when ``2 input_level < input_slow``. A new signal has come when
  ``fast_level > slow_limit`` while neither ``stale`` holds nor the input is down. If not
  flushing, an arm ends on a new signal, or when ``d = k - arm_bin`` (mod 512) enters 256 to
  383 with ``arm_count`` at 2, or at 1 while the lock flag is clear, counting up at each
  entry. An arm that so runs out starts a
  flush with the next set with ``flush_single`` set if the lock flag is clear and the input
  is down, and otherwise ``slow_level`` takes ``fast_level`` and ``input_slow`` takes
  ``input_level``. A drop (``2 fast_level < slow_level``, the input down, or ``stale``) arms a
  canceller that was not armed at the start of the cycle (``arm_bin`` takes ``k`` and
  ``arm_count`` 0). If it is still or newly armed and ``8 differ < 3 agree``, and the lock
  flag is set, the input is not down or ``4 input_level < input_slow``, the arm clears
  and a flush starts with the next set (``flush_bin`` takes ``k``, ``flush_clears`` the
  inverse of the lock flag and ``flush_single`` 0). If not flushing, not ``joined`` and
  ``flush_any`` is set, a flush starts the same way. Any start sets ``joined``, which
  otherwise keeps its value while flushing or ``flush_any`` is set and clears when both are
  0. If flushing and a new signal has come, the flush ends at once, with ``slow_level`` kept.
  The ``flushing`` port is the flush flag with ``flush_single`` clear.

The mains loop of ECO 3 runs on the unmuted ``e`` with its rules unchanged, and the snapshot
tap 2 reads the muted output. The template, error and loop paths are those of ECO 3. The replay
check puts at most two carry chains in series in a cycle: the sum and its magnitude in cycle 7,
and the threshold's add and compare in cycle 10, with no multiplier (``3 agree`` is ``(agree <<
1) + agree``, and ``3 input_level`` the same). ``flush_any`` is the OR of the three
``flushing`` flops, which change in cycles 1 and 10. The three cancellers run their sets in the
same cycles, so each reads the others' flags in cycle 10 as they stand after cycle 1, and a
flush that starts on one axis starts on the others with their next set. The next access to a
word of ``u_previous`` comes at least one set later, so there is no read-after-write hazard,
also at 50 Hz where two sets can fall in one bin.

.. table:: Stop flush results (runs t33, b37 and b38)

   ======================================================  ============================================
   Case                                                    Result
   ======================================================  ============================================
   Chip testbench ``carrier_stop``, nine stops, words      all nine pass: both locks fall 6.70 to
   with a lock bit from 20 ms after the stop               13.04 ms after the stop (in the fade for
                                                           case 4), no word with a lock bit
   Chip testbench live fade (``carrier_stop`` suite), a    X and Z muted 7.5 to 37.5 ms and Y 7.0 to
   4,642 LSB carrier stepped to 0.34, tap 2 every half     34.5 ms after the step (limits 34 ms a mute,
   millisecond                                             ended by 45 ms), both locks back at 38.63
                                                           ms (ECO 6 copy: muted to 57.5 ms, fails)
   Model, weak carriers without hum: BPSK and FSK of       none of 220 brings a lock back, the last
   1,500 to 4,500 LSB, 50 and 60 Hz, 0x00B3, 0x00B5 and    lock falls 17.4 ms after the stop
   0x00D5, 20 draws of each of 11 kinds
   Model, 200 drawn stops without hum: BPSK or FSK, 800    none of 200, the last lock falls 18.3 ms
   to 12,000 LSB, either strap, 0x00B3 to 0x00D5           after the stop
   Model, BPSK stops of 4,000 to 12,000 LSB after 30 or    none of 96, both locks fall 7.4 to 11.6 ms
   100 ms, FSK stops of 3,448 to 6,215 LSB                 after the stop; none of 40, 10.1 to 15.1 ms
   Model, the testbench's FSK (tones near the 44th and     none of 16, carrier lock falls 5.8 to 14.1
   84th harmonics of 50 Hz), 4,906 and 6,215 LSB           ms
   Model, linear fade-outs of 3,836 LSB over 32 to 400 ms  none of 48; the locks fall in the fade
   Model, noise alone, 150 ms after a start                none of 4 locks
   Model, live 4,000 LSB carrier stepped to 0.33, 0.25     muted 30 to 32 ms at 0.33 and 0.25, the
   and 0.15 without hum                                    template cleared in the lap that follows,
                                                           both locks up from 50 ms after the step;
                                                           muted 50 ms at 0.15
   Model, live BPSK carrier of 4,500 to 6,000 LSB stepped  no flush; the last axis unmuted 34.9 to 41.7
   to 0.30 to 0.36 of it 60 to 100 ms after the locks,     ms after the step at 50 Hz and 30.6 to 38.2
   without hum, either strap, 48 draws                     ms at 60 Hz, both locks back 33.0 to 46.1 ms
                                                           after it (ECO 6: 54.9 to 63.2 and 47.3 to
                                                           56.7 ms, and four draws flushed four laps)
   Model, keyed 40 ms on and 40 ms off                     muted 264 to 267 ms of 400, both locks up
                                                           0.77 to 0.85 of the on-time
   Unit ``weak045`` and ``weak605`` (a 150 LSB FSK and a   1.01 and 1.00 (limit 1.2)
   400 LSB BPSK carrier at 60 Hz over 20 LSB of noise),
   output 120 to 260 ms after the stop over the noise
   Unit ``clear045``, ``fadeout050``, ``join045``,         1.12, 1.00, 1.10 and 1.09 (limit 2.0)
   ``harmonic045``, the same figure
   Unit ``fade000``, ``fade020``, ``tone505`` under hum    one mute of 1,267 sets each, about two and a
   (0x00D5, locked), longest mute                          half periods
   Unit ``live033`` (a 3,000 LSB BPSK carrier faded to     one mute, 4.5 to 33.8 ms after the fade
   0.33 over 20 LSB of noise, no hum)                      (limit 37 ms), the input carried through the
                                                           lap (ECO 6 copy: 4.5 to 53.3 ms)
   ======================================================  ============================================

The chip testbench's run is ``+test=carrier_stop``. Its first four cases are a 4,000 LSB
carrier watched 150 ms, 9,483 LSB, FSK at 6,215 LSB and a 32 ms fade-out, cases 5 and 6 an
800 LSB carrier on X alone and on Z alone, so that this axis has to start its own flush, and
cases 7 to 9 weak carriers with 300 LSB of noise, watched 150 ms: BPSK at 3,937 LSB and
0x00B5, FSK at 2,122 LSB and 0x00B5, and FSK at 2,132 LSB at 60 Hz and the reset value.
The model rows come from ``python3 model/eco5_experiment.py`` (groups ``weak``, ``sweep``,
``bpsk``, ``fsk``, ``benchfsk``, ``fade``, ``noise``, ``live`` and ``keyed``): the strongest
axis at the level given and the other two at 0.1 to 0.9 of it with phases up to 60 degrees
apart, drawn for each seed, 300 LSB of Gaussian noise on every axis, no hum, watched 150 ms
after the carrier has gone. Each rule of ECO 6 was left out once in the weak group: without
the clearing lap 41 of 220 stops brought the locks back, and without the input level 43.
Without the longer arm under a lock, and with the clearing lap shared with the other axes,
none did, but the first is needed under hum (below) and the second mutes a live carrier that
faded to a third 107 to 120 ms.

With the workload's hum from 2 s (its in-band harmonics on every axis at the axis scales),
four draws each at 50, 49.5 and 60 Hz and at 0x00B3, 0x00C5 and 0x00D5, 5 of 180 stops brought
the locks back: three at 9,483 LSB (the pull on the mains loop below) and two fade-outs at
49.5 Hz, where the locks came back 130 to 147 ms after the stop, after the flush. With the
shorter arm 14 did. With the carrier on one axis alone none of 36 stops without hum and none
of 48 at 1,500 and 4,000 LSB with hum from 2 s brought a lock back, and 7 of 24 at 9,483 LSB
with hum did. FSK on the reset CARRIER_STEP under the workload's hum, 1,500 to 3,448 LSB,
passed at 50 Hz with 0x00C5 and 0x00D5 and at 60 Hz with 0x00B3, failed in 3 of 24 stops at
60 Hz with 0x00C5 and 0x00D5, and failed in all 12 at 50 Hz with 0x00B3 (below).

Known limits of the stop flush:

- A fade to a third within about 20 ms, or an in-band signal that ends, mutes the axes for
  one and a half periods, or two and a half with a mains lock. A fade that takes an axis's
  input under a quarter of its held level is treated as a stop: without a lock its clearing
  lap mutes one period more and its replay check can start a flush. A live 4,000 LSB carrier
  stepped to 0.15 without hum was muted 50 ms. A step to a tenth or less leaves the
  template's replay above the live carrier, so all axes flush (design review Y3, not run
  again). The noise only adds to the faded input, so a fade to a third keeps every axis
  above a quarter of its held level, and a fade to a quarter or less is where the two
  paths part.
- FSK whose tones sit on mains harmonics, as at the reset CARRIER_STEP with 50 Hz mains, is
  learned by the template in large part. Under strong hum the hum holds the input level, so
  an axis whose error falls by less than half neither arms nor goes stale, and it mutes only
  when another axis's flush reaches it: with the workload's hum at 50 Hz and 0x00B3 the locks
  fell 22 to 41 ms after the stop in all 12 stops of 1,500 to 3,448 LSB (within 17 ms at
  0x00C5 and 0x00D5). Under 60 Hz hum at template gain 2^-5 the replay can be too weak for
  the replay check on a locked axis, whose arm that runs out keeps the template, and the locks
  came back in 3 of 24 stops at 1,500 LSB (design review Z1 and Z2).
- A carrier of about 9,500 LSB or more under strong hum pulls the mains loop while it lasts,
  and the hum residue that the pull leaves after the flush can bring the locks back (3 of 36
  stops with the workload's hum from 2 s, 7 of 24 on one axis alone, design review Z5).
- A flush at gain 1 on an axis with a mains lock leaves one period of the input's noise in
  the template, and with strong hum at 49.5 Hz the locks came back 130 to 147 ms after two
  of 12 fade-outs over 32 ms, after their flush.
- A fade-out whose first flush starts while its tail is still there relearns the tail at gain
  1, and the replay of the tail can bring the carrier lock back for a few tens of
  milliseconds (design review Z7, one exponential fade of 72 under ECO 5, not run again).
- A carrier keyed 40 ms on and 40 ms off at full level flushes every axis at each gap: muted
  264 to 267 ms of 400 ms, both locks up 0.77 to 0.85 of the on-time.
- A burst that starts during an arm or a flush at less than three quarters of the last one's
  level is muted until the flush ends, four laps after it started: a burst at half the level
  80 ms after a 30 ms burst stopped locked 27 to 41 ms after its start. A burst at full level
  ends the flush and locks in 8 to 10 ms.
- On an axis with hum whose mains loop is not locked, as during acquisition or with a
  tracking shift of 15, a flush clears the hum estimate, and the three later laps relearn it
  at gain 1, which leaves part of the in-band hum for some periods (not measured).
- Until the mains loops have settled on the hum after reset, about 2 s, the in-band hum
  reaches the loops, and a carrier that stops in that time can leave the locks up or bring
  them back on the hum alone. With 0.15 or all of the workload's hum from reset, every one of
  96 stops 31 ms after reset did so, as with the comb cancellers bypassed (runs t30 and t32).
- A bin that a large forward phase correction skips during a flush keeps its old value.
- In the comb unit cases with hum alone, pull-in in gear 0 arms and can flush (cancel50
  72.1 dB).

Coarse period measurement
~~~~~~~~~~~~~~~~~~~~~~~~~

The fine detector only sees the harmonics near 3 kHz, so it pulls in only when the
period is within about ``P / (4 k)`` samples of the truth for harmonic ``k``, about 2
samples near 50 Hz, while 49.5 Hz is 5.2 samples away from the nominal start. We
therefore measure the period coarsely on the fundamental, taken from the CIC output of
the same axis (``cic_valid``, ``cic_sample``) before the channel filter.

The CIC sample goes through two one-pole low-pass sections, ``s += x - s/32`` each, with
a corner of 127 Hz. The output of a section is its sum shifted right by 5 bits (rounded
down), and the first section's output is the second one's input. The 150 Hz harmonic is
left at 42 % and anything near 3 kHz at 0.2 %. A constant offset does not move the
measured period, so there is no DC blocker. Rising and falling zero crossings are found
with a hysteresis of 128 LSB: a rising crossing is armed once the filter output has been
below -128 and is found at the first sample above zero after that, and a falling one
likewise from above +128 at the first sample below zero. A sample of exactly zero is
not beyond zero. Every crossing found disarms its polarity, also one in the first 256
samples and one that the rules below ignore. The crossing time gets an 8-bit fraction
from ``-v0 / (v1 - v0)``, where ``v0`` and ``v1`` are the filter outputs either side of
zero, so the fraction is below one. A 16-bit sample counter gives the integer part.
Crossings in the first 256 samples after reset are not passed on at all while the filter
settles, so they start no period and are not a last taken crossing.

The period of each polarity is the time between two taken crossings of that polarity,
and it is accepted if its integer part is 366 to 640 samples (40 to 70 Hz), both
included. Times are 16.8 counts of samples, and a period is the difference of two of them
modulo 2^24, whose integer part is compared. That takes every mains frequency of both ranges (45 to 66 Hz) and refuses both
twice and half the period of any of them, so a missed crossing gives a refused period,
not a doubled one. A crossing whose time since the last taken crossing of its polarity
has an integer part below 366 is ignored. It starts no period, retires no period of the
other polarity and changes no row. On an axis with one polarity the crossings lie near
the top of the wave, where a third harmonic can make two humps with a dip between them,
and a dip below the hysteresis would otherwise give a second crossing 100 to 150 samples
after the first and split the period.

The span is the sum of the newest period and the last period of the other polarity, if
that period was accepted and ended after the previous taken crossing of the newest
polarity, because a period of one polarity alone is off by any offset drift (1.1 % in
the bench's 49.0 Hz run, where such a span loaded the step of X and its template had to
be learned again). Every taken crossing of one polarity retires the other polarity's
period, so a period of the other polarity is paired once at most. An offset close to the
fundamental's amplitude can keep one polarity from ever passing the hysteresis, as in the
bench's 60.5 Hz run, where Y peaks about 30 LSB above zero. An accepted period that finds
no period of the other polarity to pair with is therefore kept as alone, and the next
accepted period of the same polarity, if it also finds none, gives a span of twice
itself, provided that the two periods differ by less than 1/16 of the earlier one. The
comparison is made on the 16.8 periods, with 1/16 of the earlier one rounded down. A
period that fails it still becomes the earlier period for the next one and keeps the
row. A refused period ends the row of its own polarity, and a crossing of the other
polarity does not end it. For example, after an accepted falling period F1 and then
accepted rising periods R1, R2, R3 and R4 with no falling crossing between them, the span
at R1 is R1 + F1, R2 gives no span, and R3 and R4 each give twice themselves. The check
of 1/16 answers a flat-topped wave where noise at times moves a crossing to the second
hump. Two such crossings in a row give a refused period one hump long, an accepted period
of the right length and then one a hump short, whose double would be far off. A
fundamental with both polarities has the other polarity's period within the same period,
so it takes the doubled branch only after a refused or missed period of the other
polarity, where twice the newest is still right.

Each span goes into a running mean, ``m += (span - m) 2^-k``, with ``k`` = 0 for the
first span, 1 for the second and third, 2 for the fourth to seventh, and so on up to
``k`` = 6 from the 64th span on. The mean has 6 more fraction bits than the span (11.14
in samples, 25 bits), and the divider uses its top 19 bits. The coarse step is
``2^32 / m`` in 2.14, from a 16-step sequential division that also makes the 8-step
fraction, and it is clamped to the range of ``mains60``. A new coarse value is ready
every half period (every period on an axis with one polarity), about 31 cycles after the
CIC sample.

Each coarse value does two things:

- If it differs from the step by more than 32 (0.002 bins per sample, half the fine
  capture range), the step is loaded from it at the next step update.
- It sets a window of +/-4 (0.00024 bins per sample) around itself, to which the fine
  loop is clamped, inside the range clamp.

With ``g`` = 15 the coarse value never loads the step, but the step is still clamped to
the window. If the filtered fundamental stays below the hysteresis, no crossing is seen
and the fine loop runs alone within its range.

The mean is needed because a data signal jitters every crossing. BPSK at 2,000 baud on
a 3.2 kHz carrier has spectral sidelobes at 50 Hz that the low-pass cannot separate. A
crossing of a fundamental of amplitude ``A`` (at the filter output) moves by
``sigma / (2 pi f A)`` for a disturbance of rms ``sigma``. One span adds four crossings,
so its error is about twice the jitter of one crossing. The table gives these figures
for the workload carrier (3,000, 2,000 and 1,200 LSB on X, Y and Z) with the workload
hum, from ``python3 model/tracker_experiment.py --jitter`` (1 s, step errors over the
last half). The predicted jitter uses the fundamental alone; on Y the 150 Hz harmonic
flattens the crossings and the measured jitter is higher.

.. table:: Crossing jitter and coarse step error with the workload carrier

   ====  =====  ===========  ============  ==========  ==========  ===========  ===========
   Axis  Mains  Carrier at   Fundamental   Jitter,     Jitter,     Step error,  Step error,
                the filter   at the        predicted   measured    one span     mean
                (rms LSB)    filter (LSB)  (samples)   (samples)   (rms)        (rms)
   ====  =====  ===========  ============  ==========  ==========  ===========  ===========
   X     49.5   97           3,985         2.01        1.77        0.0036       0.00014
   Y     49.5   63           2,404         2.17        3.34        0.0062       0.00015
   Z     49.5   38           3,195         0.98        0.64        0.0014       0.00004
   X     60.5   97           3,749         1.75        1.58        0.0040       0.00012
   Y     60.5   63           2,250         1.90        3.28        0.0093       0.00020
   Z     60.5   38           3,012         0.85        0.65        0.0021       0.00006
   ====  =====  ===========  ============  ==========  ==========  ===========  ===========

The error of the mean is set mostly by the newest crossings times the gain, so the floor
of 1/64 cuts the step error by 26 to 46 times, to at most 0.0002 rms. At that floor the
mean follows a change of the mains frequency with a time constant of 64 half periods
(0.65 s at 49.5 Hz).

The window of +/-4 is just over the largest rms error of the mean (0.0002), so the fine
loop can reach the true step. It is kept that narrow for two reasons. With ``g`` = 3 the
loop moves 2 LSB a set and wanders over any wider window, and with template gain 1
(``n`` = 0) the template is the previous period itself, carrier included, which pulls
the detector. With a window of +/-32 the model gave step errors up to 0.0024 bins per
sample, and at 60.5 Hz with the carrier and ``n`` = 0 a mean step error of -0.0008 and
up to 0.33 of the hum left (1 s runs of ``tracker_experiment.py``).

Known limits
~~~~~~~~~~~~

Three weaknesses remain with a strong carrier in the channel.

- The hum left with the workload carrier has two parts, which the model's tracker
  experiment separates (``--split``) by running a copy of each template on the hum
  alone and on the carrier and noise alone, at the same phase and gain. The template
  learns a share of the carrier, periodic in the mains period like the hum, since its
  bins average the input at each mains phase over about ``2^(n+1)`` periods. That share
  falls with the square root of the template gain, from at most 0.14 at the reset value
  to 0.08 at ``n`` = 5 in 200 ms windows from 1 to 3.8 s (run t7). The larger part is
  hum that the template misses because the step is not held. With the carrier in the
  error the sign-sign detector moves the step almost at random, and the step stays up
  to one LSB of ``mains_step`` (61 x 10^-6 bins per sample) off for hundreds of
  milliseconds. That leaves up to 0.3 in single windows at ``n`` = 3 and up to 0.5 at
  ``n`` = 5 on the released comb rules, and up to 0.5 at ``n`` = 6 with ``g`` = 14, for
  every tracking shift tried from 9 to 14 (run t7). So until ECO 1 no value or sequence of
  COMB_CFG meets a tenth on every axis.
  With the template at the true step (``--exact-step``) the host procedure of the
  interface specification (Programming), 0x00B5 from 0.5 s, meets it from 0.4 s (at
  most 0.098, and 0.077 from 1 s), while the reset value alone still leaves up to 0.14.
  What the release lacks is a fine loop that holds the mean step within about
  3.5 x 10^-6 bins per sample (a seventeenth of an LSB) over the template's memory of
  32 periods while a carrier is received, for example a detector that sums its products over a period before it
  moves the step and the phase, with the phase accumulator driven by the whole step
  register. ECO 1 adds such a loop (ECO 1: integrating fine loop), and with its
  procedure every window is under a tenth from 2.02 s (49.5 Hz) and 1.19 s (60.5 Hz) at
  a constant mains frequency.
- Until the mean has a few spans the step can still be loaded 0.002 to 0.01 off, and
  each load disturbs the template for about a period. In the model the step stays within
  0.002 from 69 ms (49.5 Hz) and 136 ms (60.5 Hz) with the reset value.
- A long run of zero bits is an unmodulated carrier, because the BPSK is differential.
  The comb error and the delayed input then both hold the carrier at a fixed phase one
  period apart, and the fine detector gets a steady bias. A review model with ``n`` = 4
  and ``g`` = 8 pinned the step on the window's edge within 0.1 s of such a run and left
  most of the hum after 0.4 s. No run of the model or the testbench covers this case.

Three more follow from the span rule and the mean, found by working cases through a float
model of the rule (not the bit-true model), and no testbench run covers them.

- On an axis with one polarity, each span carries the whole error of an offset drift,
  which the sum of both polarities cancels, and near the edge of that regime the
  crossing slope is a quarter of its value without offset. At 49.0 Hz a drift of 200
  LSB/s left the coarse value about 0.0004 off, outside the window of +/-4, so the fine
  loop cannot reach the truth and 0.5 to 0.65 of the hum is left. Up to about 80 LSB/s
  the coarse value stays inside the window.
- On such an axis the crossing jitter from a carrier grows as the slope falls, and the
  doubled spans add to it, so with the workload carrier the coarse value can wander by
  several times the window.
- The mean never starts again. After a jump of the mains frequency of 1 Hz, or a change
  of ``mains60``, the coarse value reaches the window only after 2 to 4 s, and a ramp of
  the mains frequency faster than about 0.02 Hz/s leaves the mean behind by more than
  the window. Restarting the gain schedule on a change of ``mains60`` and after a run of
  spans far from the mean would answer both.

A second review of the span rule, again with a float model of the rule, found four more
cases that the rule gets wrong. The first two (an extra crossing, and a period of the
other polarity that was never retired) are fixed by the rules above, and the unit
testbench covers them. The other two are not covered by a testbench run and remain.

- Fixed: an extra crossing split a period. On an axis with one polarity a flat-topped
  wave puts two humps at the top of the filtered fundamental, and a dip between them
  below the hysteresis re-armed the detector for a second crossing, so every period
  was split into one of about 100 samples, refused, and one of about 417. With no span
  of that polarity ever taken, the coarse value was never set. The bit-true model
  (``python3 model/crossing_experiment.py``, 1 s, 180 harmonic phases) showed it from a
  third harmonic of 0.4 of the fundamental at 49.5 Hz and 0.5 at 60.5 Hz, in a narrow
  band of phases, and the unit cases ``third495`` (0.36) and ``third605`` (0.50) never
  acquired, 0.110 and 0.079 off after 1 s. A crossing sooner than the shortest period
  is now ignored, and both cases acquire in 66 and 54 ms. Where the two humps are
  nearly equal, noise still decides on which of them a crossing is taken, which moves
  it by the spacing of the humps. Near 45 Hz, where the humps lie far apart, two such
  moves in a row gave a doubled span of a period a hump short, 0.05 to 0.09 off with
  200 to 300 LSB of noise at the input; spans are now doubled only from two periods
  within 1/16, which left at most 0.013 there at one phase of 180, and the unit case
  ``third455`` moves two crossings in a row every ten periods (0.032 off without the
  check). In the model one phase of 180 at a ratio of 0.3 and 49.5 Hz with 20 LSB of
  noise is still 0.0070 off at times.
- Fixed: the period of the other polarity in a sum was never retired. Once an axis
  stopped crossing one way, every later span was a sum with the last period of that
  polarity, so its error and the mains frequency of its time stayed in the mean. In the
  unit cases ``stale495`` and ``stale605``, where the offset drifts for 300 ms until
  only rising crossings are left and then holds, the step was 0.0079 and 0.0113 off
  after 1.5 s with the old rule and drifting further away, and is 0.0004 and 0.0011 off
  with the pairing rule above and still closing. What is left is the spans taken during
  the drift, because the drift moves the two polarities' crossings by different amounts
  where their slopes differ, and the mean forgets them at its gain of 1/64.
- On an axis with both polarities, one refused period of the other polarity makes a
  doubled span, which carries the offset drift error that the sum cancels (about 0.011
  as a first span in the 49.0 Hz case).
- On an axis with one polarity and strong crossing jitter, the check of 1/16 refuses
  some good doubled spans, and since it is taken against the earlier period it refuses
  long ones more often than short ones. A float model of the rule with 5 to 8 samples of
  jitter rms gave step errors of 2.6 to 13.9 x 10^-4 rms with a bias of up to 6 x 10^-4,
  against 1.5 to 3.6 x 10^-4 without the check, and two crossings moved together by just
  under 1/16 get in on one side. A period that alternates between two lengths every
  period gives no doubled span at all, so that axis gets no coarse value. With 5 to 8
  samples of jitter, 1 to 4 % of the crossings at 66 Hz (387.9 samples) also come less
  than 366 samples after the last, which leaves the step low by about 10^-3. Taking the
  sum of the two periods and checking it against the mean instead was tried in the
  bit-true model and left the flat-top case near 45 Hz 0.10 to 0.13 off, because the
  mean can settle on the first wrong spans. The bit-true model with the unshaped
  3,000 LSB carrier gave worst errors of 0.006 to 0.036 with the check and 0.006 to
  0.038 without it, so in that regime the check is no worse.
- The crossing times are taken from a 16-bit sample counter that wraps every 2.56 s. If
  one polarity stops crossing for longer and then comes back, its first period is
  measured modulo 65,536 samples and can fall inside the accepted range or below 366,
  where the crossing is then ignored. A review worked a 60 Hz case where a polarity
  came back after 153 periods and two spans of 1,024 samples instead of 853 loaded the
  step 0.0074 off. Such a return is rare and the mean forgets it, so this is not changed.
- On an axis with one polarity and the workload carrier the coarse value is also biased,
  by 0.0001 to 0.0007 over 2 s at 60.5 Hz, so the window can miss the true step.
  Where the fundamental peaks only 40 LSB above zero, the carrier (about 97 LSB rms at
  the filter output for 3,000 LSB at the input) is larger than that margin. The detector
  then misses crossings and takes crossings of the other polarity at nearly every
  harmonic phase, and the coarse value was 0.006 to 0.018 off with a third harmonic of
  0.1 and up to 0.095 off with 0.5 (``crossing_experiment.py --carrier 3000``).

Per-set schedule
~~~~~~~~~~~~~~~~

Cycle 0 is the first cycle after the edge that samples ``channel_valid``. Each entry is
what a register holds during that cycle. A macro acts on the edge that ends a cycle in
which its port flops hold a command. One 17 x 9 multiplier serves the detector, the
interpolation and both updates (from ECO 1 the interpolation and both updates only).

.. table:: Comb canceller cycles per set

   =====  ==========================================  =====================================
   Cycle  Template port and datapath                  Previous port and tracking
   =====  ==========================================  =====================================
   0      input sample                                input sample
   1      read ``k``                                  read word ``q[9:1]``
   2      read ``k+1``                                write ``x`` at ``w`` (half word)
   3      ``h0`` in the read flop                     previous word in the read flop
   4      ``h1`` in the read flop, ``h0`` saved       ``hi - lo``
   5      ``h1 - h0``, ``x - h0``                     product ``a (hi - lo)``
   6      product ``f (h1 - h0)``                     ``x'`` saved, sign of its slope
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

The right-hand column is the release's. From ECO 1 the previous-period memory is not
accessed, so each set makes only the two template reads and writes. The previous read
and write of cycles 1 to 3, ``hi - lo`` in cycle 4, the product ``a (hi - lo)`` in
cycle 5, ``x'`` and its slope in cycle 6, ``w`` in cycle 7, the divider from cycle 8 and
the new ``P`` in cycle 26 are gone. The fine loop of ECO 1 takes ``follows`` in cycle 1,
``previous_high`` in cycle 3, the step and phase in cycle 7 and the detector
sum in cycle 8 (ECO 1: integrating fine loop). From ECO 4 the previous port reads word
``k`` in cycle 1, the word is in the read flop in cycle 3 and ``{period, e}`` is written
at ``k`` in cycle 8 (Stop flush).

Zero sweep
~~~~~~~~~~

In the first cycle after ``rst_n`` rises, the unit starts writing zeros to both
memories, one word per cycle at addresses 0 to 511, and ``clearing`` is 1 for those 512
cycles. The step is loaded with 1.0 or 1.2 (from ``mains60``) during the sweep, the
phase and ``w`` start at 0, and the divider then sets ``P``. The first set reaches the
canceller more than 4,500 cycles after a reset of the signal path, so the sweep always
ends first. A set that arrives during the sweep anyway is passed through unchanged.

From ECO 1 the sweep writes the template only, in the same 512 cycles. The
previous-period memory stays idle and is not swept, and there is no ``w`` or ``P``. From
ECO 4 both memories are swept again, because the stop flush reads back every word of the
previous-period memory.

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
   ``flush_any``      in    1      a shared stop flush runs on some axis (OR of
                                   the three ``flushing``)
   ``comb_valid``     out   1      output strobe
   ``comb``           out   16     output sample ``e``
   ``mains_step``     out   16     tracked step, 2.14
   ``mains_lock``     out   1      MAINS_LOCK bit of the axis
   ``flushing``       out   1      a stop flush that the other axes join runs on
                                   this axis (not the single clearing lap)
   ``muted``          out   1      the output reads as 0 (armed or flushing)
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
loops and decisions. ``K`` starts at 10. From ECO 5 a set that comes while the
comb canceller of the reference axis mutes leaves ``L`` and ``K`` as they are (Stop flush).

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
   ``hold``             in    3      the comb cancellers' ``muted`` flags, X in bit 0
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
``COMB_CFG`` = 0x0030. Two more cases add an unshaped 3,000 LSB BPSK carrier at
3,201.5 Hz and 2,000 baud to both inputs for 1.2 s. Two last cases run the acquisition
signal for 1.5 s with an offset on the CIC input that drifts for 300 ms, until the
filtered fundamental peaks 40 LSB above zero, and then holds, and the step must be
within 0.002 from 1.4 to 1.5 s. Two more run 1 s of a flat-topped fundamental with the
same offset, a third harmonic of 0.36 of it at 49.5 Hz and of 0.50 at 60.5 Hz, at the
harmonic phase (in 1 degree steps) where the model's detector finds the most crossings.
The detector must find at least one and a half crossings a period there, and the step
must acquire within 80 ms and stay within 0.001. A third one does the same at 45.5 Hz
with 0.60 of it and a dip of 150 LSB ahead of the first hump's crossing in two periods
in a row, every ten periods, which must give one period refused as long and one a hump
short for each pair. Acquisition is the first set after
which the step stays within 0.002 bins per sample of ``f / 50``, and rejection is taken
by projection on the four harmonics over the last 0.1 s, or 0.8 s with the carrier. With
the carrier that projection also counts the carrier's spectrum near the harmonics (about
0.06 of their level over 0.8 s), so those two rejection figures are pessimistic.
Every comb case is also compared set by set, output and step, with the comb canceller of
the reference model, with the CIC sample given 60 cycles ahead of the channel sample as
the filter engine does. The mixer and the combiner are compared bit for bit with a
Python computation of the algorithms above. The combiner is fed one BPSK signal on two axes at
different gains and phases, and on three axes with Y strongest, which makes it switch
its reference from X to Y.

Four comb cases cover the stop flush with hum, the hum of the loop cases at 50.5 Hz and a
BPSK carrier from 0.25 s. In ``stop505`` the 3,000 LSB carrier stops at 0.65 s, and the
output must be muted within 5 ms and hold under a twentieth of the carrier from 5 to 145 ms
after the stop. In ``fade000`` and ``fade020`` it falls to 0.33 at 0.65 s, in one step or
along a 20 ms ramp, and goes on, and in ``tone505`` a 4,000 LSB tone at 3,350 Hz over a
1,500 LSB carrier ends at 0.65 s. Each of these three may mute the output (16 zero sets in
a row or more) once in the 300 ms that follow, for less than 1.75 periods and 256 sets
after the end of the fall, so an arm may run out but no flush may start.

Five more run without hum, over 20 LSB of noise, with the carrier gone at 0.45 s, and judge
the output from 120 to 260 ms after it, which must stay under twice the noise. ``clear045``
stops a 9,500 LSB BPSK carrier, ``fadeout050`` fades a 3,836 LSB one out over 50 ms, and
``harmonic045`` stops a 6,215 LSB FSK carrier at 3,201.5 Hz, whose output must also be muted
within 5 ms. In ``join045`` a 300 LSB carrier stops and the bench raises the other axes'
flush 15 ms later, which must start a flush of four laps at once, and in ``live045`` the same
comes while a 3,000 LSB carrier goes on, which must leave the output unmuted. The combiner's
``mrc_mute`` case mutes all three axes for 600 sets with the hold raised, and no set after it
may saturate.

.. table:: Unit testbench results

   ======================================  ===============================================
   Case                                    Result
   ======================================  ===============================================
   Comb, 50 Hz hum, reset gains (0x00B3)   74 dB harmonic rejection over the last 0.5 s
   Comb, 49.5 Hz, ``mains60`` = 0          acquired in 50.4 ms, then within 0.0003, 60 dB
   Comb, 50.5 Hz, ``mains60`` = 0          acquired in 44.5 ms, then within 0.0003, 50 dB
   Comb, 59.5 Hz, ``mains60`` = 1          acquired in 34.1 ms, then within 0.0003, 54 dB
   Comb, 60.5 Hz, ``mains60`` = 1          acquired in 42.1 ms, then within 0.0003, 50 dB
   Comb, 50.5 Hz with a BPSK carrier       acquired in 197 ms, then within 0.0012, 17 dB,
                                           a miss (limit 20 dB)
   Comb, 60.5 Hz with a BPSK carrier       acquired in 99 ms, then within 0.0009, 34 dB
   Comb, 49.5 Hz, offset drift to one      within 0.0004 from 1.4 to 1.5 s
   polarity (``stale495``)
   Comb, 60.5 Hz, offset drift to one      within 0.0011 from 1.4 to 1.5 s
   polarity (``stale605``)
   Comb, 49.5 Hz, flat top, one polarity   90 crossings in 44.5 periods, acquired in
   (``third495``)                          65.9 ms, then within 0.0003, 58 dB
   Comb, 60.5 Hz, flat top, one polarity   110 crossings in 54.5 periods, acquired in
   (``third605``)                          54.1 ms, then within 0.0003, 61 dB
   Comb, 45.5 Hz, flat top, crossings      4 long and 4 short periods, acquired in
   moved in pairs (``third455``)           70.9 ms, then within 0.0004, 42 dB
   Comb, 50.5 Hz, 3,000 LSB BPSK stops     muted from 3.0 ms, 0.009 of the carrier from
   at 0.65 s, 0x00B3 (``stop505``)         5 to 145 ms (limit 0.05, 0.167 without the
                                           flush)
   Comb, 0x00D5, carrier faded to 0.33     one muted run of 760 sets (limits 1,143 and
   in one step or over 20 ms               1,655), 1,013 sets with the level drop alone
   (``fade000``, ``fade020``)
   Comb, 0x00D5, 4,000 LSB tone at         one muted run of 760 sets (limit 1,143),
   3,350 Hz ends over a 1,500 LSB carrier  1,012 with the level drop alone
   (``tone505``)
   Comb, no hum, ``clear045``,             1.12, 1.11 and 1.09 of the noise from 120 to
   ``fadeout050``, ``harmonic045``         260 ms (limit 2.0; the ECO 4 model 4.33, 9.07
                                           and 46.07), ``harmonic045`` muted from 2.0 ms
   Comb, no hum, ``join045``,              a flush of 2,347 sets from the join; no mute
   ``live045``
   Comb, every case against the model      no set differs
   Comb, zero sweep                        ``clearing`` high for 512 cycles
   Mixer, 2,000 sets, random steps         no mismatch against the Python computation
   MRC, X and Y at 0.3 and 2.1 rad         no mismatch, output phase 0.300 rad (X),
                                           SNR 21.9 dB against 20.7 dB for X alone
                                           and 22.0 dB for ideal MRC
   MRC, three axes, Y strongest            no mismatch, output phase 0.695 rad (Y 0.700)
   MRC, mute of 600 sets (``mrc_mute``)    no mismatch, none of the 64 sets after it
                                           saturated (22 on the ECO 4 RTL)
   MRC, zero sweep                         ``clearing`` high for 256 cycles
   ======================================  ===============================================

The mains tracking with the workload signal is run on the reference model by
``python3 model/tracker_experiment.py`` (1 s, one ``--cfg`` at a time). It takes the
workload's carrier on all three axes (3,000, 2,000 and 1,200 LSB), its hum with harmonics
1, 3, 59, 63, 65 and 71 at the axis scales, and its noise, through the bit-true front
end. The step error is taken over the last 200 ms. The hum left is the root of the summed
harmonic powers at the comb output over those at its input, over whole mains periods in
the same 200 ms, after the channel output of the same carrier and noise without hum has
been taken off both. Without that, the carrier's own spectrum near the harmonics reads
as 0.1 to 0.2 of the hum. What is left still counts the share of the carrier that the
template learned (Known limits). The decisions are counted as the testbench counts them,
from the last loss of lock. Before the change the step never stayed within 0.002 in these
runs (largest errors 0.009, 0.017 and 0.004 on X, Y and Z at 49.5 Hz).

.. table:: Mains tracking with the workload carrier (reference model, 1 s)

   =========================  ========  ==========  ==================  ==================  ============
   Mains, strap               COMB_CFG  Within      Step error, X, Y,   Hum left, X, Y, Z   Bits, errors
                                        0.002 from  Z (largest)
   =========================  ========  ==========  ==================  ==================  ============
   49.5 Hz, ``mains60`` = 0   0x0030    306 ms      0.0004, 0.0004,     0.177, 0.177,       not locked
                                                    0.0004              0.076
   60.5 Hz, ``mains60`` = 1   0x0030    177 ms      0.0005, 0.0007,     0.145, 0.130,       not locked
                                                    0.0004              0.079
   49.5 Hz, ``mains60`` = 0   0x00B3    69 ms       0.0001, 0.0001,     0.110, 0.183,       1,872, 0
                                                    0.0001              0.073
   60.5 Hz, ``mains60`` = 1   0x00B3    136 ms      0.0000, 0.0002,     0.115, 0.101,       1,824, 0
                                                    0.0000              0.080
   49.5 Hz, ``mains60`` = 0   0x0084    69 ms       0.0002, 0.0003,     0.123, 0.363,       1,890, 0
                                                    0.0003              0.116
   60.5 Hz, ``mains60`` = 1   0x0084    136 ms      0.0002, 0.0003,     0.092, 0.113,       1,724, 0
                                                    0.0003              0.155
   =========================  ========  ==========  ==================  ==================  ============

Acquisition with hum alone. The first span needs a period of each polarity (or two of
one), and the first crossings are taken 256 samples after the signal path starts, so the
first coarse value comes about two periods after the start (2.6 to 3.6 periods on an
axis with one polarity) and loads the step. The
template, learned until then at the wrong step, needs about two more periods at template
gain 1 (``COMB_CFG`` 0x0030). In the model, with the testbench's hum (49.0 Hz with a
drifting offset on X, and 60.5 Hz with Y offset so far that it crosses upwards only) and
eight start phases of the mains, the hum left over 6 ms, all axes together, was 0.057
to 0.161 at 84 ms and at most 0.053 from 100 ms at 49.0 Hz, and 0.107 to 0.212 at 84 ms,
at most 0.088 at 100 ms and at most 0.062 from 104 ms at 60.5 Hz. The worst single axis
was 0.169 at 100 ms and at most 0.113 from 104 ms, on the axis with one polarity. The
hum left is therefore specified under a tenth of its input over the three axes, and
under 0.15 on each axis, from 104 ms after the signal path starts, at 0x0030 with hum
alone at either strap, on every axis whose filtered fundamental crosses zero past the
128 LSB hysteresis at least one way (an axis that never crosses is a known limit of
ECO 3). Before spans needed both polarities the first coarse value
came about half a period earlier, and the testbench's 49.0 Hz run measured at 84 ms.

With template gain 1 the comb output holds the carrier of the previous period as well as
the present one, so the receiver cannot decode at 0x0030. With hum alone
(``--no-carrier``) the hum left is at most 0.003 with 0x0030, 0.009 with 0x00B3 and
0.095 with 0x0084, against 0.029 to 0.093 and 0.40 to 0.94 before the change.

Stopping the fine loop of Z (``--hold-z``, coarse loads still working) leaves Z on the
coarse value. With hum alone and 0x00B3 the hum left on Z then rises from 0.009 to 0.033
at 49.5 Hz and from 0.008 to 0.50 at 60.5 Hz, and with the carrier from 0.073 to 0.188
and from 0.080 to 0.140, so the fine loop carries weight.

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

The running mean and the new fine detector were measured in the chip synthesis
(``make synth``) before and after the change. Each comb canceller went from 6,331 cells
and 829 flops to 6,721 cells and 847 flops, 4,830 um2 more. The mean adds 33 flops and
the detector's registers 38, and the detector of the previous loop gave up 53. The latest
path of both syntheses is in the clock and reset unit.
