ECO 1
=====

Fine loop in the model (t9 to t14)
----------------------------------

With the workload carrier in the channel the sign-sign fine loop leaves 0.10 to 0.31 of
the hum (up to 0.52 in single 200 ms windows) under the host procedure, while the same
procedure with the template at the true step stays under a tenth from 0.4 s (run t7).
We designed an integrating fine loop in the reference model as an option,
``CombCanceller(..., fine_loop="eco1")`` and ``Receiver(..., fine_loop="eco1")``. The
release rules stay the default, so the release vectors and figures do not move.
``tracker_experiment.py --eco1`` runs the new loop, and ``eco1_experiment.py`` adds the
earlier attempts (``--attempt``), the comb unit cases on the model (``--units``), a run of
zero bits, a mains frequency jump and a measurement of the detector (``--detector``). The
rules that were kept are in the comb specification, section "ECO 1: integrating fine loop".

All runs are on the model of ``73bd8f9`` with the changes of this record, 4 s of the
workload signal unless stated, hum figures over 200 ms windows of whole periods. The
columns "from 1 s" take every window that starts at 0.99 s or later (14 windows at
49.5 Hz, 15 at 60.5 Hz). Every run decoded all 7,716 bits from 140 ms on without an error
and without a loss of lock, except the runs of t12.

Detector (t9)
~~~~~~~~~~~~~

The first attempt is the candidate of the known limit. Each set adds the comb error ``e``,
or its negative, to a sum, by the sign of the template's own slope ``t1 - t0`` at the read
phase. The template holds the hum with little carrier, so the slope is a clean reference,
and the error is the quantity the comb minimizes. The sum runs over one template period
(until the bin index passes from 511 to 0). It then moves the step by a rounded-down
``S >> (2g - 12)`` (integral path, 2.24) and the phase by ``S << (12 - g)`` (proportional
path, 9.24), and the phase accumulator is widened to 9.24 and driven by all 26 bits of the
step.

We sized the shifts from the detector gain. A template that lags the hum by ``u`` bins
leaves ``e = u H'``, so the sum grows by ``N E|H'|`` per bin of lag, with ``N`` sets per
period. With the template at the true step (``--detector``, 2.5 s, periods of the last
two thirds) the model gives:

.. table:: Detector sum per period at the true step (reference model, t9)

   =====  ========  ==========  ==============  =====================  =====================
   Mains  COMB_CFG  Axis        Gain per bin    With carrier, slope    With carrier, slope
                                of lag          as read: mean, sd      before the last
                                                (bins)                 write: mean, sd (bins)
   =====  ========  ==========  ==============  =====================  =====================
   49.5   0x00F3    X, Y, Z     4.2, 2.6, 3.3   -0.11, -0.14, -0.02;   -0.01, -0.02, 0.00;
                                x 10^5          0.21, 0.19, 0.11       0.21, 0.19, 0.11
   49.5   0x00F5    X, Y, Z     3.6, 2.2, 2.9   -0.03, -0.06, -0.02;   +0.01, -0.01, -0.01;
                                x 10^5          0.25, 0.23, 0.12       0.25, 0.23, 0.12
   60.5   0x00F3    X, Y, Z     3.4, 2.1, 2.7   -0.05, -0.08, -0.01;   0.00, -0.01, 0.00;
                                x 10^5          0.19, 0.17, 0.10       0.19, 0.17, 0.10
   60.5   0x00F5    X, Y, Z     3.0, 1.8, 2.3   -0.01, -0.02, -0.01;   0.00, +0.01, 0.00;
                                x 10^5          0.21, 0.20, 0.11       0.21, 0.20, 0.11
   =====  ========  ==========  ==============  =====================  =====================

The carrier gives about 0.2 bin rms of apparent lag per period on X and Y. With the
proportional gain ``Kp`` and the integral gain ``K`` (fractions of the measured lag
removed per period) a second-order loop model put the shifts of t9 at ``Kp`` = 0.05 and
``K`` = 0.013 on X at ``g`` = 11. The commands::

    python3 model/eco1_experiment.py --detector --duration 2.5
    python3 model/eco1_experiment.py --attempt t9 --duration 4.0 --schedule "0x00B3@0,0x00B5@0.5" --hum-windows 200 --split --eco1

t9 halved the hum on X and Z but not on Y, and never met a tenth at 60.5 Hz (table below).
Three causes showed in the traces and in the measurement above:

- The slope is biased. The set before has written a share of its own error into bin
  ``k``, and the present error still carries the carrier of one sample earlier (45 degrees
  of the 3.2 kHz carrier away), so the sum reads -0.14 bin at ``n`` = 3 and -0.06 at
  ``n`` = 5 on Y where the template is aligned. The loop settles that far off.
- The rounded-down integral update settles where the mean sum is half an LSB of the
  shifted value, which is 0.02 to 0.04 bin at the shifts of tracking.
- The coarse window of +/-4 is narrower than the coarse value's own wander on Y. Over
  4 s from 0.3 s the coarse value of Y is more than 4 LSB of ``mains_step`` off for 8 %
  (49.5 Hz) and 20 % (60.5 Hz) of the time, and up to 32 and 16 LSB off. The window then
  holds the step up to 1.5 x 10^-4 off the mains, which left 0.22 to 0.33 on Y from 2.8 s
  at 60.5 Hz.

Loop for pull-in (t10)
~~~~~~~~~~~~~~~~~~~~~~

t10 takes the slope of bin ``k`` from before the last set's write whenever this set's
``k`` is the last set's ``k+1`` (the integer part read by the last set is kept for that),
rounds the integral update to nearest and widens the window to +/-16 LSB. The detector
measurement above shows the bias gone to within its spread. A scratch copy with only the
slope and the rounding changed still left 0.32 on Y at 60.5 Hz from the window, and one
with the window at 16 and the t9 shifts showed the next limit: early on the coarse value
of Y moves by up to 32 LSB between spans, the window pushes the step up to 1 x 10^-3 off,
and at ``Kp`` = 0.05 the template lag ``slip / (2^-n + Kp)`` is then several bins, where
the detector has no useful sign. The step came back at about 1.5 x 10^-5 a period, and
Y at 49.5 Hz kept 0.74 to 1.15 of its hum from 0.4 to 1.6 s.

t10 therefore keeps the lag inside the detector's range for a slip of 0.5 bin a period
during acquisition: the shifts are ``2g - 13`` and ``14 - g`` (``Kp`` = 0.20 and
``K`` = 0.025 on X at ``g`` = 11, ``n`` = 3), and each step of ``g`` quarters ``K`` and
halves ``Kp``, so the damping stays near one. Such a loop is too noisy for tracking, so
the host lowers the bandwidth with ``g`` as it lowers the template gain::

    python3 model/eco1_experiment.py --attempt t10 --duration 4.0 --schedule "0x00B3@0,0x00B5@0.5" --hum-windows 200 --split --eco1
    python3 model/eco1_experiment.py --attempt t10 --duration 4.0 --schedule "0x00A3@0,0x00C5@0.5" --hum-windows 200 --split --eco1
    python3 model/eco1_experiment.py --attempt t10 --duration 4.0 --schedule "0x00A3@0,0x00D5@0.5" --hum-windows 200 --split --eco1
    python3 model/eco1_experiment.py --attempt t10 --duration 4.0 --schedule "0x00A3@0,0x00C5@1.0" --hum-windows 200 --split --eco1
    python3 model/eco1_experiment.py --attempt t10 --duration 4.0 --schedule "0x00A3@0,0x00B5@0.5,0x00C5@1.0" --hum-windows 200 --split --eco1

The first was run as written, and also on a scratch copy with the same rules, with the
same figures. The other four were run on that scratch copy, and the last two are the same
runs as those of the chosen design below with ``g`` one higher. A change to the slowest loop at
0.5 s leaves the residual of acquisition to a loop that needs 130 to 230 periods, and a
change at 1.0 s, after the coarse mean has reached its gain of 1/64, does best. The two
changes, first the template gain and then the loop, gave the lowest largest windows.

Integral path a quarter as strong (t11)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the change to the slow loop the hum of t10 rises for about a second (0.14 to 0.22
at 1.0 to 2.0 s at 49.5 Hz). The loop model puts the frequency noise of the fast loop at
about 5 x 10^-5 rms at ``g`` = 10, which the slow loop inherits. t11 kept ``Kp`` and made
``K`` four times smaller (shifts ``2g - 13`` and ``15 - g``, damping about 1.6), which
cuts that noise to about 1.3 x 10^-5::

    python3 model/eco1_experiment.py --attempt t11 --duration 4.0 --schedule "0x00B3@0,0x00D5@1.0" --hum-windows 200 --split --eco1
    python3 model/eco1_experiment.py --attempt t11 --duration 4.0 --schedule "0x00B3@0,0x00C5@1.0" --hum-windows 200 --split --eco1

(Both run on a scratch copy with these rules.) It failed: the weaker integral path had not
pulled Y in by 1 s (0.25 to 0.64 at 0.4 to 1.0 s at 49.5 Hz), and the slow loop never
caught up with 0x00D5 (0.21 on Y at 3.6 s).

Chosen design
~~~~~~~~~~~~~

The rules of t10 go ahead, with the COMB_CFG field moved by one so that the reset value
0x00B3 is the acquisition setting: shifts ``2g - 15`` and ``15 - g``, tracking shifts below
11 taken as 11. The procedure is 0x00B3 from reset, 0x00C5 at 0.5 s and 0x00D5 at 1.0 s::

    python3 model/tracker_experiment.py --duration 4.0 --schedule "0x00B3@0,0x00C5@0.5,0x00D5@1.0" --hum-windows 200 --split --eco1
    python3 model/tracker_experiment.py --duration 4.0 --schedule "0x00B3@0,0x00D5@1.0" --hum-windows 200 --split --eco1
    python3 model/tracker_experiment.py --duration 4.0 --schedule "0x00B3@0,0x00B5@0.5" --hum-windows 200 --split --eco1

These give the same figures as the t10 runs with ``g`` one lower.

.. table:: Hum left with the workload carrier, 200 ms windows (reference model)

   ================================  =====  =====================  =====================  ==========
   Loop, COMB_CFG                    Mains  RMS from 1 s,          Largest from 1 s,      Every
                                            X, Y, Z                X, Y, Z                window
                                                                                          under 0.1
                                                                                          from
   ================================  =====  =====================  =====================  ==========
   Release, 0x00B5 at 0.5 s (t7)     49.5   0.157, 0.146, 0.101    0.306, 0.267, 0.172    never
   Release, 0x00B5 at 0.5 s (t7)     60.5   0.174, 0.310, 0.111    0.296, 0.518, 0.199    never
   t9, 0x00B5 at 0.5 s               49.5   0.078, 0.094, 0.038    0.155, 0.146, 0.056    3.64 s
   t9, 0x00B5 at 0.5 s               60.5   0.062, 0.182, 0.033    0.114, 0.332, 0.063    never
   t10, 0x00B5 at 0.5 s              49.5   0.089, 0.135, 0.038    0.145, 0.281, 0.078    2.83 s
   t10, 0x00B5 at 0.5 s              60.5   0.058, 0.066, 0.036    0.101, 0.106, 0.071    never
   t10, 0x00A3, 0x00C5 at 0.5 s      49.5   0.091, 0.093, 0.036    0.217, 0.231, 0.089    2.02 s
   t10, 0x00A3, 0x00C5 at 0.5 s      60.5   0.048, 0.084, 0.029    0.076, 0.230, 0.061    1.39 s
   t10, 0x00A3, 0x00D5 at 0.5 s      49.5   0.248, 0.358, 0.090    0.509, 0.589, 0.184    3.64 s
   t10, 0x00A3, 0x00D5 at 0.5 s      60.5   0.043, 0.194, 0.040    0.067, 0.368, 0.087    2.98 s
   t11, 0x00B3, 0x00D5 at 1.0 s      49.5   0.109, 0.424, 0.074    0.224, 0.609, 0.120    never
   t11, 0x00B3, 0x00D5 at 1.0 s      60.5   0.079, 0.113, 0.108    0.129, 0.174, 0.169    2.98 s
   t11, 0x00B3, 0x00C5 at 1.0 s      49.5   0.093, 0.158, 0.035    0.210, 0.328, 0.066    2.42 s
   t11, 0x00B3, 0x00C5 at 1.0 s      60.5   0.059, 0.074, 0.053    0.114, 0.150, 0.116    2.78 s
   ECO 1, 0x00B5 at 0.5 s            49.5   0.106, 0.099, 0.043    0.162, 0.158, 0.088    never
   ECO 1, 0x00B5 at 0.5 s            60.5   0.063, 0.072, 0.034    0.097, 0.129, 0.058    3.17 s
   ECO 1, 0x00D5 at 1.0 s            49.5   0.099, 0.103, 0.043    0.216, 0.178, 0.100    2.02 s
   ECO 1, 0x00D5 at 1.0 s            60.5   0.055, 0.062, 0.030    0.096, 0.110, 0.057    1.19 s
   ECO 1, 0x00C5 at 0.5 s, 0x00D5    49.5   0.077, 0.092, 0.029    0.144, 0.151, 0.049    2.02 s
   at 1.0 s (procedure)
   ECO 1, 0x00C5 at 0.5 s, 0x00D5    60.5   0.049, 0.065, 0.029    0.076, 0.133, 0.057    1.19 s
   at 1.0 s (procedure)
   ================================  =====  =====================  =====================  ==========

Under the procedure the hum left is about half of the release's, and every window is
under a tenth from 2.02 s (49.5 Hz) and 1.19 s (60.5 Hz), against never for the release.
The windows above a tenth come at 1.0 to 2.0 s at 49.5 Hz (at most 0.144 on X and 0.151
on Y), after the change to the slow loop. The learned carrier is at most 0.07, 0.08 and
0.04 from 1 s, and the step error over the last 200 ms at most 1 x 10^-5 (49.5 Hz) and
4 x 10^-5 (60.5 Hz), the latter being the 2.14 resolution of ``mains_step``. So the hum
limit of a tenth is met in the model after 2 s, not from 0.4 s as with an exact step.

Without the carrier (``--no-carrier --eco1``, ``--cfg 0x00B3`` for 1 s and the procedure
for 4 s) the hum left over the last 200 ms is 0.008, 0.008 and 0.008 at 49.5 Hz and
0.007, 0.007 and 0.008 at 60.5 Hz with the reset value (release 0.008 to 0.009), and
0.001 to 0.002 under the procedure, where every window is under a tenth from 0.40 s.

Comb unit cases on the model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``python3 model/eco1_experiment.py --units`` runs the stimuli and limits of the comb unit
bench with the model's ECO 1 comb in place of the RTL. In t10 each case ran at the
bench's own COMB_CFG, and the acquisition cases used 0x0030, whose tracking shift of 3
is taken as 11. The rules and the default COMB_CFG values of that command changed in t13.

.. table:: Comb unit cases on the model (ECO 1 against release 1.0)

   ===========  =====================================  ===============================
   Case         ECO 1                                  Release (unit bench)
   ===========  =====================================  ===============================
   cancel50     68.8 dB                                71 dB
   acquire495   50.4 ms, 0.00001, 40.0 dB              50.4 ms, 0.0003, 60 dB
   acquire505   44.5 ms, 0.00011, 33.4 dB              44.5 ms, 0.0003, 50 dB
   acquire595   42.5 ms, 0.00006, 39.5 dB              34.1 ms, 0.0003, 54 dB
   acquire605   42.1 ms, 0.00008, 30.5 dB              42.1 ms, 0.0003, 50 dB
   offset605    53.6 ms, 0.00059, 15.8 dB, fails       passes
   missed605    53.6 ms, 0.00059, 15.8 dB, fails       passes
   carrier505   206.7 ms, 0.00054, 18.0 dB, fails      197 ms, 0.0012, 17 dB, fails
   carrier605   107.4 ms, 0.00047, 17.5 dB, fails      99 ms, 0.0009, 34 dB
   stale495     0.00001 from 1.4 to 1.5 s              0.0004
   stale605     0.00014 from 1.4 to 1.5 s              0.0011
   third495     65.9 ms, 0.00001, 60.1 dB              65.9 ms, 0.0003, 58 dB
   third605     54.1 ms, 0.00010, 39.4 dB              54.1 ms, 0.0003, 61 dB
   third455     70.9 ms, 0.00009, 37.7 dB              70.9 ms, 0.0004, 42 dB
   ===========  =====================================  ===============================

Acquisition times are those of the coarse loads (acquire595 is 8 ms later, where the
release's fast sign-sign loop got there before the load). The step is held closer
in every case, but the rejection over the last 0.1 s of the 0.3 s cases is lower, because
at template gain 1 (``n`` = 0) the loop at ``g`` = 11 needs about 16 periods to pull in
after the load, where the sign-sign loop at ``g`` = 3 moved 2 LSB a set. offset605 and
missed605 fail at 15.8 dB against the limit of 20 dB, and carrier605 now fails at 17.5 dB.
Taking tracking shifts below 10 as 10 instead (a scratch run) gave 35 to 45 dB in the
acquisition cases but 11.7 and 14.6 dB in the carrier cases, so we kept 11. At the reset
value (``--units --unit-cfg 0x00B3``) the 0.3 s cases reach only 7.6 to 10.3 dB, since the
template itself needs about 8 periods.

The bench's mains runs (49.0 Hz with a drifting offset on X, 60.5 Hz with Y on one
polarity) were not reproduced in the model. Their check that the step changes in at least
3 of 16 consecutive sets cannot pass with ECO 1, which moves the step once a period.

Zero bits and a frequency jump (t12)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    python3 model/eco1_experiment.py --zero-run --duration 4.0
    python3 model/eco1_experiment.py --jump --duration 6.0
    python3 model/eco1_experiment.py --jump --duration 6.0 --schedule "0x00B3@0,0x00C5@0.5,0x00D5@1.0,0x00B3@2.2,0x00C5@2.7,0x00D5@3.2"

The zero run sends data bits of zero from 1.5 to 2.5 s, so the carrier keeps one phase for
a second. The hum left during the run was at most 0.108 at 49.5 Hz (Y at 1.6 to 1.8 s,
0.151 in the same window without the zero bits) and 0.071 at 60.5 Hz, and the step error
did not move (1 x 10^-5 and 4 x 10^-5), so the steady carrier did not pull the loop. Every window is under a tenth from 1.82 s (49.5 Hz) and
2.78 s (60.5 Hz, one window of 0.102 on Y right after the run). At 60.5 Hz the receiver
made 1,494 bit errors; with the release comb the same signal gave 1,709 errors and 1,171
losses of lock, so these come from the symbol loops without transitions, not from the
comb.

A jump of the mains frequency by 1 Hz at 2 s (49.5 to 50.5 Hz, and 60.5 to 59.5 Hz) was
not followed: the hum left stayed at 0.93 to 1.04 in every window up to 6 s on every axis,
and the step was still 8 x 10^-4 off at 5.8 s. The coarse mean follows at its gain of
1/64, and once its window is near the mains again the slow loop at 0x00D5 cannot pull in
from the window's edge. Writing the procedure again from 2.2 s did not help (0.93 to 1.04
up to 6 s). The receiver lost lock after the jump (471 to 623 bit errors). This is the
known limit of the mean, and a restart of its gain schedule would be needed.

Not run: other seeds and carrier levels, a drifting mains frequency, FSK, the bench's
mains runs in the model, the RTL and its testbenches, and synthesis.

Gains at template gain 1 (t13)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run t13 is on the model of ``1200872`` with the changes of this record. The comb unit
cases at 0x0030 (``n`` = 0, ``g`` taken as 11) missed their 20 dB in offset605, missed605
and carrier605. A trace of offset605 with the rules of t10 shows why. The coarse load at
54 ms leaves the step 1 x 10^-3 off, a slip of 0.43 bin a period, and the detector then
reads 0.31 bin of lag, which is the slip of one period less the phase step of the
proportional path. The slip falls by only 6 % a period::

      time (ms)   slip (bin/period)   loop_sum   lag read (bins)   hum out/in in the period
        66.6         +0.430           +141069        +0.432             0.475
        83.1         +0.402           +101117        +0.310             0.285
       149.3         +0.319            +95857        +0.294             0.230
       215.4         +0.249            +77074        +0.236             0.176
       298.1         +0.182            +55881        +0.171

At ``n`` = 0 the template is rewritten every period and keeps no lag of its own, so the
sum for a given step error is 2^n times smaller than at ``n`` = 3. The integral gain is
then 0.065 a period on the bench's hum, and the proportional path, which has no stored
lag to remove, only returns its phase step as lag in the next period. In carrier605 the
template holds the last period's carrier, its slope follows the carrier (the detector gain
read from the template is 6.0 x 10^5 a bin, against 3.3 x 10^5 with hum alone), and the
step drifts by up to 0.19 bin a period while the sums average to about zero.

Three rules for ``n`` = 0 were tried on a scratch copy of the model with the bench's
stimuli (the first two at ``g`` = 10, which the bench would then have to write):

.. table:: Comb unit cases at template gain 1 (reference model, scratch rules)

   =====================================  ========  =========  ==================  ===========
   Rule                                   COMB_CFG  offset605  carrier505,         Other
                                                                carrier605          cases
   =====================================  ========  =========  ==================  ===========
   t10 rules (tracking shifts below 11    0x0030    15.8 dB    18.0, 17.5 dB       30.5 to
   act as 11)                                                                       60.1 dB
   Same formula down to ``g`` = 10        0x00A0    35.2 dB    11.7, 14.6 dB       37.2 to
                                                                                    59.3 dB
   Integral path down to ``g`` = 10,      0x00A0    42.4 dB    11.7, 14.6 dB       39.3 to
   proportional path as at 11                                                       58.3 dB
   Normalized by ``n`` (chosen)           0x00B0    59.0 dB    11.1, 14.8 dB       38.0 to
                                                                                    57.6 dB
   =====================================  ========  =========  ==================  ===========

The same formula at ``g`` = 10 doubles the proportional gain too. A loop model in which
the lag is the mean slip of this and the last period, less this period's phase step,
gives it a root of -0.59 and instability at 1.6 times the bench's in-band hum, which the
workload's X hum already comes near. Normalizing by ``n`` gives roots of 0.47 in
magnitude and a margin of 4.6 times the bench's hum (2.8 times the workload's on X). No
rule passed the carrier cases at ``n`` = 0, and faster loops did worse there. The
carrier cases pass at ``n`` = 1 or 2 (22.6 and 23.7 dB at 0x00B1, 25.6 and 28.6 dB at
0x00B2, normalized rule), but no host setting with a carrier uses those, so they run at
the reset value.

The rule that goes ahead: with ``d = 3 - min(n, 3)`` the integral shift is
``2g' - 15 - d`` (4 to 13) and the correction is ``(loop_sum * 16) >>> (g' - 11 + d)``,
rounded down. At ``n`` >= 3 nothing changes, so the workload procedure is unchanged. The
comb specification (section "ECO 1: integrating fine loop") and the interface
specification (0x00B0 for acquisition without a carrier) give it. The commands::

    python3 model/eco1_experiment.py --units
    python3 model/eco1_experiment.py --units --unit-cfg bench
    python3 model/tracker_experiment.py --duration 4.0 --schedule "0x00B3@0,0x00C5@0.5,0x00D5@1.0" --hum-windows 200 --split --eco1

``--units`` now runs each case at its COMB_CFG from ECO 1 (0x00B3 for cancel50 and the
two carrier cases, 0x00B0 for the rest), and ``--unit-cfg bench`` at the bench's own
values, where 0x0030 now acts as 0x00B0.

.. table:: Comb unit cases on the model: release 1.0, ECO 1 with the t10 rules, ECO 1 (t13)

   ===========  ====================  ==================  ==================  ==================
   Case         Limits                Release, 0x0030     ECO 1 t10, 0x0030   ECO 1 t13
   ===========  ====================  ==================  ==================  ==================
   cancel50     40 dB                 71.2 dB             68.8 dB             68.8 dB (0x00B3)
   acquire495   1,280 sets, 0.001,    50.4 ms, 0.00025,   50.4 ms, 0.00001,   50.4 ms, 0.00011,
                20 dB                 60.3 dB             40.0 dB             38.0 dB (0x00B0)
   acquire505   as above              44.5 ms, 0.00030,   44.5 ms, 0.00011,   44.5 ms, 0.00005,
                                      50.0 dB             33.4 dB             43.6 dB (0x00B0)
   acquire595   as above              34.1 ms, 0.00030,   42.5 ms, 0.00006,   42.5 ms, 0.00006,
                                      54.0 dB             39.5 dB             57.6 dB (0x00B0)
   acquire605   as above              42.1 ms, 0.00028,   42.1 ms, 0.00008,   42.1 ms, 0.00004,
                                      50.1 dB             30.5 dB             43.1 dB (0x00B0)
   offset605    2,048 sets, 0.001,    53.6 ms, 0.00045,   53.6 ms, 0.00059,   53.6 ms, 0.00004,
                20 dB                 45.1 dB             15.8 dB             59.0 dB (0x00B0)
   missed605    as offset605          53.6 ms, 0.00045,   53.6 ms, 0.00059,   53.6 ms, 0.00004,
                                      53.3 dB             15.8 dB             59.0 dB (0x00B0)
   carrier505   0.002, 20 dB          196.9 ms, 0.00115,  206.7 ms, 0.00054,  206.7 ms, 0.00044,
                                      17.2 dB             18.0 dB             18.7 dB (0x00B3)
   carrier605   0.002, 20 dB          99.1 ms, 0.00088,   107.4 ms, 0.00047,  107.4 ms, 0.00016,
                                      33.6 dB             17.5 dB             25.9 dB (0x00B3)
   stale495     0.002                 0.00042             0.00001             0.00001 (0x00B0)
   stale605     0.002                 0.00106             0.00014             0.00014 (0x00B0)
   third495     2,048 sets, 0.001,    65.9 ms, 0.00025,   65.9 ms, 0.00001,   65.9 ms, 0.00001,
                20 dB                 57.8 dB             60.1 dB             47.9 dB (0x00B0)
   third605     as third495           54.1 ms, 0.00028,   54.1 ms, 0.00010,   54.1 ms, 0.00004,
                                      61.1 dB             39.4 dB             49.1 dB (0x00B0)
   third455     as third495           70.9 ms, 0.00039,   70.9 ms, 0.00009,   70.9 ms, 0.00003,
                                      41.5 dB             37.7 dB             49.6 dB (0x00B0)
   ===========  ====================  ==================  ==================  ==================

The release column is the release model on the bench's stimuli (the same figures as the
unit testbench's table, to its rounding). Two cases still fail in the model. carrier505
gives 18.7 dB, the listed miss of the release (17.2 dB). acquire495 acquires at set 1,290,
10 sets after its limit of 1,280, in the release model as well. Its acquisition is the
first coarse load, which the fine loop does not change. The unit testbench's table gives
the same 50.4 ms without marking a miss. The figures with hum alone at 0x00B0 are 38 to
59 dB, and the step is held closer than in the release in every case.

The workload procedure gives the figures of t10 again (rms from 1 s 0.077, 0.092, 0.029
and 0.049, 0.065, 0.029, largest 0.151, every window under a tenth from 2.02 s and
1.19 s, 7,716 bits without error). The tests/cases vectors were generated again into a
scratch folder and are byte-identical, and the model's self-check table is unchanged.

Per-set steps below tracking shift 11 (t14)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patched testbench's mains runs acquire at 0x0030 with hum alone and specify a tenth
of the hum from 104 ms. With the t13 rule they left 0.272 (49.0 Hz, X 0.340) and 0.165
(60.5 Hz) at 108 to 110 ms, because the loop at ``n`` = 0 undershoots for about five
periods after the coarse load, and with the t10 rule 0.074 and 0.106. Both rules pass
when read at about 170 ms, so the miss is the speed of acquisition, which the released
per-set steps give and one update a period does not. Tracking shifts below 11 therefore
move the step every set by ``2^-(10+g)`` bins per sample, by the sign of the last detector
term (the template-slope term of the integrating loop), with the released window of
+/-4. They add no integral or phase correction. At ``n`` = 0 the template is the last
period itself, so the template's slope is nearly the delayed input's slope that the
released rule used. Settings of 11 and above are unchanged, and the procedure's figures
of t10 came out again to the digit (every window under a tenth from 2,020 ms and
1,190 ms)::

    python3 model/eco1_experiment.py --units --unit-cfg bench
    python3 model/tracker_experiment.py --duration 4.0 --schedule "0x00B3@0,0x00C5@0.5,0x00D5@1.0" --hum-windows 200 --eco1

A first try kept the window of +/-16 for the per-set steps. The steps at ``g`` = 3 (2 LSB
of ``mains_step`` a set) then wandered over it, 0.00103 to 0.00144 off after 200 ms
against the cases' 0.001, as the release's reasoning for its window predicted.

.. table:: Comb unit cases on the model at the bench's own COMB_CFG (t14)

   ===========  =====================  ==============================
   Case         Release, 0x0030        ECO 1 t14, 0x0030
   ===========  =====================  ==============================
   cancel50     71.2 dB                68.8 dB (0x00B3)
   acquire495   50.4 ms, 0.00025       50.4 ms, 0.00025, 46.6 dB
   acquire505   44.5 ms, 0.00030       44.5 ms, 0.00030, 54.1 dB
   acquire595   34.1 ms, 0.00030       42.5 ms, 0.00030, 53.2 dB
   acquire605   42.1 ms, 0.00028       42.1 ms, 0.00028, 55.4 dB
   offset605    53.6 ms, 0.00045       53.6 ms, 0.00045, 39.9 dB
   missed605    53.6 ms, 0.00045       53.6 ms, 0.00045, 44.9 dB
   carrier505   0.00115, 17.2 dB       0.00115, 18.8 dB
   carrier605   0.00088, 33.6 dB       0.00088, 28.1 dB
   stale495     0.00042                0.00042
   stale605     0.00106                0.00106
   third495     65.9 ms, 0.00025       65.9 ms, 0.00025, 48.7 dB
   third605     54.1 ms, 0.00028       54.1 ms, 0.00028, 49.1 dB
   third455     70.9 ms, 0.00039       70.9 ms, 0.00039, 46.6 dB
   ===========  =====================  ==============================

The step errors equal the release's, and the rejection is 40 to 55 dB where the release
had 41 to 61 dB. carrier505 (18.8 dB) and acquire495 (set 1,290) miss as in the release.
The RTL of the patch gave the same figures with no set differing from the model in any
case (comb unit bench on a copy with the RTL patch and the model switched to ECO 1).

Frequency jump, release against ECO 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

t12 ran the 1 Hz jump only with ECO 1. The release loop with the released procedure
(0x00B3, 0x00B5 at 0.5 s) and ECO 1 with its procedure were run on the same signal::

    python3 model/eco1_experiment.py --jump --release --duration 6.0 --schedule "0x00B3@0,0x00B5@0.5"
    python3 model/eco1_experiment.py --jump --duration 6.0

.. table:: Mains jump of 1 Hz at 2 s (reference model, 6 s)

   ==================  ==============  =====================  ===========  ==============  =============
   Loop                Jump            Hum out/in at the      Step error   Bit errors      Decisions
                                       end (X, Y, Z)          at the end   from 140 ms     while unlocked
   ==================  ==============  =====================  ===========  ==============  =============
   Release             49.5 to 50.5    0.332, 0.613, 0.149    0.00011      386 of 11,717   1,840
   Release             60.5 to 59.5    0.207, 0.187, 0.194    0.00012      413 of 11,716   2,077
   ECO 1               49.5 to 50.5    1.010, 1.031, 0.995    0.00078      537 of 11,717   2,763
   ECO 1               60.5 to 59.5    1.008, 0.989, 0.993    0.00080      623 of 11,716   3,133
   ==================  ==============  =====================  ===========  ==============  =============

(The last window is 5.78 to 5.98 s at 50.5 Hz and 5.61 to 5.81 s at 59.5 Hz.) In both
the coarse mean follows the jump with a time constant of about 0.7 s (largest step
error 0.020 just after the jump, 0.011 to 0.012 in the window from 2.42 s), and it
reloads the step while they are more than 32 LSB apart. The release window of +/-4 then
drags the step along, and the hum left falls from about 4.4 s on, to 0.15 to 0.61 at
the end. ECO 1 lets the step sit up
to 16 LSB off inside its window, where the slip of about 0.4 bin a period leaves a lag
beyond the detector's range at 0x00D5, so nothing pulls it in. Neither meets a tenth
after the jump within 4 s. Both lose lock, ECO 1 for longer.

Y at 49.5 Hz
~~~~~~~~~~~~

Under the procedure every window is under a tenth only from 2.02 s at 49.5 Hz, because
of Y from 1.0 to 2.0 s (0.124 to 0.151, of which 0.084 to 0.132 is missed hum and the
rest the learned carrier, 0.05 to 0.08) and of X at 1.0 to 1.2 s and 1.8 to 2.0 s
(0.144 and 0.118). A per-period trace of Y shows the chain. Y's coarse value moved late,
so at 0.30 s its step still sat at the window's edge, 0.50 bin a period off. The loop at
0x00B3 brought that to 0.07 by 0.5 s, and the template lag built up meanwhile drove the
loop at 0x00C5 past zero (slip from -0.067 at 0.50 s through 0 at 0.85 s to +0.017 at
1.03 s). The write of 0x00D5 at 1.0 s catches that overshoot. At 0x00D5 a slip of 0.015
bin a period leaves a lag of about 0.18 bin, and the loop removes it with a time constant
of about 0.5 s (slip 0.016 at 1.1 s, 0.010 at 1.35 s, 0.005 at 1.8 s, 0.001 at 2.04 s).

One change was tried, 0x00D5 written at 1.5 s instead of 1.0 s, so that the loop at
0x00C5 settles the overshoot first::

    python3 model/tracker_experiment.py --duration 4.0 --schedule "0x00B3@0,0x00C5@0.5,0x00D5@1.5" --hum-windows 200 --split --eco1

At 49.5 Hz the rms from 1 s became 0.073, 0.070 and 0.032 (largest 0.143, 0.134, 0.067)
and at 60.5 Hz 0.050, 0.064 and 0.030 (largest 0.081, 0.109, 0.057). Y is better, but
the windows at 1.0 to 1.2 s (0.143, 0.134) and X at 1.8 to 2.0 s (0.107) stay over a
tenth, so every window is under a tenth from 2.02 s and 1.19 s as before, and Z at
49.5 Hz got worse. The procedure was kept. The cause is the late coarse value of Y
together with the learned carrier of 0.05 to 0.08 at ``n`` = 5, which leaves little room
for any missed hum.

Not run in t13: the RTL and its unit testbench with the new COMB_CFG values, other
seeds, a hum stronger than the bench's at ``n`` = 0, the decoding at ``n`` = 1 or 2, and
synthesis.

Review of the loop
------------------

One reviewer who had no part in the loop read the requirements and the changed comb
specification and worked cases through it by hand, with short scripts of the rules and
scratch runs of the reference model. It found ten faults, E1 to E10 in the design review
(``doc/design_review.rst``, Review of the ECO 1 fine loop). The text faults E5 to E10 are
fixed in the specification, and the model's clamp now takes the RTL's order (E10). E1 (a
drifting mains at 0x00D5), E2 (a jump of 0.05 Hz that neither reloads nor pulls in), E3
(loop gain that follows the in-band hum) and E4 (a repeated bin below 50 Hz) need a
change of the loop beyond this ECO and are known limits of ECO 1.

RTL and test patch (b14, m13)
-----------------------------

``eco/eco1.patch`` was run on a copy of the release sources with the patch applied. In the
comb unit bench every case gives no set that differs from the model's ECO 1 loop. Two
cases fail as they do in the release (acquire495 at set 1,290 against 1,280, carrier505 at
18.8 dB against 20 dB). The new cases with the workload carrier under the host procedure
pass on the patch and fail on the release loop:

.. table:: New comb unit cases, hum left in every 200 ms window from the specified time

   ============  ===========  ======  =============  ============
   Case          Mains        From    Release 1.0    ECO 1
   ============  ===========  ======  =============  ============
   procedure495  49.5 Hz      2.02 s  0.167 (fail)   0.075 (pass)
   procedure605  60.5 Hz      1.19 s  0.113 (fail)   0.060 (pass)
   reset605      60.5 Hz      1 s     45.1 dB        45.7 dB
   ============  ===========  ======  =============  ============

reset605 (hum alone at the reset value, at least 30 dB) fails with the loop held
(0.1 to 17.2 dB). The top-level bench's mains runs keep the release's check of the
per-set steps at 0x0030 and add a check of the integrating loop at 0x00B3: a rise of the
mains by 0.03 Hz must be followed within 2 LSB of ``MAINS_STEP`` in 11 periods. The patch
passed it by -1.2 and -1.5 LSB, and a held loop failed it by -10.2 and -7.5 LSB.

Carrier runs on the copy (b14, ``make eco1-carrier-runs``: 0x00B3, 0x00C5 at 0.5 s, 0x00D5
at 1.0 s, hum read from 2.1 s):

.. table:: Hum left with the workload carrier, release 1.0 (b13) and ECO 1 (b14)

   ===============  ======================  ======================  ===========
   Run              Release 1.0, from 1 s   ECO 1, from 2.1 s       Bit errors
   ===============  ======================  ======================  ===========
   carrier_low      0.105, 0.224, 0.203     0.038, 0.036, 0.015     0 of 4,076
   carrier_high     0.137, 0.095, 0.063     0.052, 0.038, 0.022     0 of 4,049
   ===============  ======================  ======================  ===========

Read from 1.0 s instead, ECO 1 leaves 0.131/0.127/0.040 and 0.080/0.152/0.061, which is
why the interface specification gives the time from which the tenth holds. The sign-off
list's ``carrier_low`` (1 s of signal inside the bench's time) therefore keeps its hum
limit off, and mutant 25 (the Y mean's gain for spans 16 to 31) still survives.

The sign-off's bench, coverage and mutants ran on the patched copy (m13, ``signoff run
signoff/touladi_eco1.toml --only lock,design,bench,coverage,mutants`` on commit
``a2c7cff`` with the RTL of that commit)::

    PASS  bench        16 of 16 items passed, 62 s
            note: the runs took 50 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 72 s
    FAIL  mutants      3 of 4 items passed, 599 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

Lines 97.6 % and branches 97.0 %. The survivors are the release's seven (1, 6, 7, 16, 17,
23, 25), with no new one, and the control mutants are 20 of 20 (release 19 of 20: the
held Z fine loop, 96, is now caught). The bench took 50 s against the 40 s aim, because
each mains run adds 0.2 to 0.25 s of simulated time for the new check.

Layout of the ECO (e1 to e3)
----------------------------

The ECO stage (``flow/eco1.mk``) was first built on a scratch patch (a register added to
the step path of each comb canceller), run e1: 149 registers changed and 60 new, 4,451
cells added and 2,103 removed, no start cell moved, 16 clock leaf buffers added, router
DRC 0, antenna 0, chains 2,051 to 2,131 (3.8 %), and the sign-off passed placement,
routing and equivalence. Frozen failed on the added leaf buffers, which the except list
did not name, and timing on three endpoints at -0.305 ns.

On the real patch (e2, the stage of ``45aa1bb`` on the RTL of ``a2c7cff``) the difference
took 311 changed registers, 216 new and 621 removed, a copied cone of 10,053 cells, and
12,401 cells added against 8,850 removed, with 32 leaf buffers. Two things fail there:

- The six chains are 1,917 to 2,110 flops (9.1 % apart against 5 %), because the removed
  registers leave the comb cancellers' chains short and new flops only join their own
  group.
- Functional setup at the slow corner is -9.2 ns after repair, on 291 endpoints
  (``loop_sum``, ``step``, ``phase`` and ``wrapped`` of the three axes, and the shared
  multiplier's ``product``, whose cone the changed multiplicand select copies whole). The
  worst path runs from ``template_read`` through the slope subtraction, its sign and the
  26-bit sum, 34 cells and 16 ns, with slews up to 3 ns on loads of 0.2 pF: the copied
  cells were placed at the mean of their neighbours and legalised far off with every start
  cell held, and they carry none of the sizing and buffering that the release's flow gave
  the cones they replace. Hold, the shift and capture modes and the fast corner pass.

The RTL now takes the slope's sign a cycle early (the bins hold from cycle 4), which is
bit-true to the model in every comb unit case and shortens the ``loop_sum`` path by the
subtraction.

Run e3 (the stage of this record's commit) places the new cells with the placer, with every
start cell held (``global_placement -incremental`` at a density of 0.75 after the start at
the mean of the neighbours), runs ``repair_design`` with the release's ECO margins before
the setup repair of the copied cones, moves 198 flops between the two chains of each clock
group (66 a group, each flop whose successor reads it directly, into the slot that adds
the least wire), follows inverter pairs of the repair on scan paths when a removed register
is unlinked, and lets a leaf buffer that clocked only removed registers take new flops. The
``[frozen]`` except list is generated from the run (``scripts/eco1_except.py``: 3,826
patterns for the 8,881 removed cells, 51 for the 222 new flops, and the new leaf buffers,
none of them matching a kept start cell). Two trials after reading the worst path made it
worse and were dropped: ``repair_timing -remap`` (-0.92 ns) and an area per period of 60
(-1.05 ns).

.. table:: ECO 1 on the release's routed database, before and after e3

   ===========================================  =====================  =========================
   Figure                                       Release 1.0 (s7)       ECO 1 (e3)
   ===========================================  =====================  =========================
   Registers changed, new, removed              n/a                    311, 222, 621
   Cells added, removed, resized, moved         n/a                    11,374, 8,881, 0, 0
   Copied cone cells                            n/a                    9,653
   New clock leaf buffers                       n/a                    23
   Nets rerouted (edit, sign-off count)         n/a                    13,173, 23,818
   Setup WNS, func slow (sign-off extraction)   +1.020 ns              -0.067 ns (1 endpoint)
   Setup WNS, shift and capture slow            above +1.0 ns          +1.493 ns
   Hold WNS, all modes and corners              +0.117 ns              +0.107 ns
   Router DRC, antenna                          0, 0                   0, 0
   Utilization (layout tool's design area)      57.3 % of free area    48 % (2,043,519 um2)
   Chain lengths                                2,051 to 2,111         1,985 to 2,044 (2.9 %)
   Skew in a group, func slow                   0.20 ns                0.19 to 0.27 ns
   Hum with the carrier, per axis               0.063 to 0.224 (b13)   0.015 to 0.052 (b14)
   ===========================================  =====================  =========================

The sign-off on e3 (``signoff run signoff/touladi_eco1.toml --only
frozen,placement,routing,equiv,slack,clocks,electrical``) passed placement, equivalence,
electrical, frozen, clocks and routing, and failed slack on one endpoint::

    func slow setup  -0.067 ns  u_core.u_comb_y.settings[4] -> u_core.u_comb_y.phase[16]

The layout tool's own extraction reads that corner at -0.551 ns on 30 endpoints, all in
the Y comb canceller (``settings`` to ``step``, ``phase`` and ``wrapped``), where the
release's two extractions agreed within 0.05 ns. The worst path is now 45 cells of logic
with loads up to 0.126 pF, and the leaf clock of its launch flops arrives about 0.6 ns
late. The layout utilization above is the layout tool's figure, not the project's
utilization check. Not run on e3: the rest of the sign-off (bench on the netlist, decks,
power, drop, timing model), the goals, the project's checks other than the chain order,
``make signoff`` and the release run.
