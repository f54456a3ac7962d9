Interface
=========

touladi takes three interleaved coil channels from an outside ADC, decides
BPSK or FSK symbols on chip and keeps them in a 512-word buffer until a host
reads them over SPI. The host also sets the receiver up through a small
register map, and a level interrupt and three status pins tell it when to
look. This page gives what is seen at the pins and registers, and is the
reference for the testbench.

Pins
----

Inputs are sampled by ``sg13g2_IOPadIn`` cells and outputs are driven by
``sg13g2_IOPadOut16mA`` cells into a board load of 10 pF. Inputs are expected
with a 1.0 ns transition.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 6 64

   * - Port
     - Dir
     - Width
     - Side
     - Function
   * - ``adc_data``
     - in
     - 16
     - W
     - ADC word, two's complement, sampled on the rising edge of ``adc_clk``
   * - ``adc_frame``
     - in
     - 1
     - W
     - high with the X word of each X, Y, Z triple
   * - ``adc_clk``
     - in
     - 1
     - W
     - forwarded ADC clock, 3.072 MHz
   * - ``spi_sck``
     - in
     - 1
     - S
     - SPI clock, mode 0, at most 20 MHz, runs only inside a frame
   * - ``spi_cs_n``
     - in
     - 1
     - S
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - 1
     - S
     - SPI data in, sampled on the rising edge of ``spi_sck``
   * - ``spi_miso``
     - out
     - 1
     - S
     - SPI data out, changes after the falling edge, 0 outside the read data phase
   * - ``strap_mains60``
     - in
     - 1
     - S
     - static strap, reset value of CTRL.MAINS60
   * - ``strap_fsk``
     - in
     - 1
     - S
     - static strap, reset value of CTRL.FSK
   * - ``stat_carrier_lock``
     - out
     - 1
     - S
     - level, equal to STATUS.CARRIER_LOCK
   * - ``stat_timing_lock``
     - out
     - 1
     - S
     - level, equal to STATUS.TIMING_LOCK
   * - ``stat_data_ready``
     - out
     - 1
     - S
     - level, equal to STATUS.DATA_READY
   * - ``irq``
     - out
     - 1
     - S
     - level, high while any unmasked flag of IRQ_FLAGS is set
   * - ``rst_n``
     - in
     - 1
     - S
     - chip reset, active low, asynchronous
   * - ``clk``
     - in
     - 1
     - N
     - core clock, 115.2 MHz in operation, 40 MHz in the test modes
   * - ``test_mode``
     - in
     - 1
     - N
     - 0 in operation, 1 for scan shift and capture
   * - ``scan_en``
     - in
     - 1
     - N
     - scan shift enable, 0 in operation
   * - ``scan_in``
     - in
     - 6
     - N
     - scan chain inputs
   * - ``scan_out``
     - out
     - 6
     - E
     - scan chain outputs, low in operation

``adc_clk`` and ``spi_sck`` are asynchronous to ``clk``. The status pins and
``irq`` are driven from flip-flops on ``clk``, so they never glitch, and the
host may sample them at any time.

ADC port
--------

One ADC word is taken on every rising edge of ``adc_clk``. Words come in the
order X, Y, Z, and ``adc_frame`` is high with every X word. A frame bit on a
word that should be Y or Z, or a fourth word without a frame bit, is a framing
error. It sets IRQ_FLAGS bit 4, and the axis order restarts at X with the word
that carries the frame bit. ``adc_data`` and ``adc_frame`` must be valid
between 130 ns after one rising edge of ``adc_clk`` and the next rising edge.

SPI frames
----------

The SPI port is a mode 0 slave (clock idle low, data sampled on the rising
edge and changed on the falling edge), MSB first. Every frame starts with an
8-bit header: bit 7 is 1 for a read and 0 for a write, and bits 6 to 0 hold
the register address.

A write frame has 24 clocks: the header and 16 data bits on ``spi_mosi``. The
write is made at the 24th rising edge.

A read frame has 32 clocks: the header, 8 turnaround clocks and 16 data bits.
The read is made at the 8th rising edge. During the turnaround ``spi_miso``
stays 0 while the chip fetches the word. The falling edge after the 16th
rising edge launches data bit 15, and the falling edges after rising edges 17
to 31 launch bits 14 to 0, so the host samples the data on rising edges 17 to
32. ``spi_mosi`` is not used after the header of a read frame.

.. list-table:: Read frame
   :header-rows: 1

   * - Rising edges
     - ``spi_mosi``
     - ``spi_miso``
   * - 1 to 8
     - 1, A6 ... A0
     - 0
   * - 9 to 16
     - don't care
     - 0
   * - 17 to 32
     - don't care
     - D15 ... D0, one bit per clock

For example, a read of SYM_COUNT is the header 0x85 followed by 24 more
clocks, and a write of 0x0003 to IRQ_MASK is the 24-bit word 0x040003.

The request reaches the core through a two-flop synchroniser and is answered
within 9 core cycles (78 ns). The answer must be back by the 15th rising edge,
which leaves 7 SCK periods (350 ns at 20 MHz), so any SCK rate up to 20 MHz
works. The SPI port needs the core clock, and the host makes no access while
it is stopped. A frame made then, read or write, may return 0x0000 or an
earlier answer, and may be carried out, or lost, when the clock restarts.

.. list-table:: SPI timing
   :header-rows: 1

   * - Rule
     - Value
   * - ``spi_sck`` period
     - at least 50 ns
   * - ``spi_mosi`` change after the rising edge that took the previous bit
     - 0 ns to 20 ns
   * - ``spi_cs_n`` falling (``spi_sck`` low) to the first rising edge
     - at least 30 ns, timed as recovery of the frame logic
   * - last falling edge of ``spi_sck`` to ``spi_cs_n`` rising
     - 0 ns or more
   * - ``spi_cs_n`` high between frames
     - at least 50 ns
   * - ``spi_miso`` launched by a falling edge, valid before the next rising edge
     - at least 10 ns (host setup and board), so the chip has 15 ns at 20 MHz
   * - first frame after ``rst_n`` rises
     - no earlier than 200 ns

Registers
---------

Every register is 16 bits wide. Bits that a field does not cover read 0 and
ignore writes. The register file is reset by ``rst_n`` only and not by the
signal-path reset.

Access types: RW is read and write, RO is read only (writes are ignored), RW1C
bits are cleared by writing 1 and keep their value when 0 is written.

.. list-table::
   :header-rows: 1
   :widths: 7 18 8 10 57

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x7D01
     - [15:0] chip identity
   * - 0x01
     - CTRL
     - RW
     - straps
     - [0] DSP_RESET, 1 holds the signal path in reset (reset 0).
       [1] FSK, 1 selects FSK decisions and the FSK filter (reset ``strap_fsk``).
       [2] MAINS60, 1 tracks 60 Hz mains, 0 tracks 50 Hz (reset ``strap_mains60``).
       [3] COMB_BYPASS, 1 passes the channel filter output around the comb canceller (reset 0)
   * - 0x02
     - STATUS
     - RO
     - 0
     - [0] CARRIER_LOCK. [1] TIMING_LOCK. [2] DATA_READY.
       [3] CLEARING, the signal-path memories are being swept to zero.
       [4] DSP_IN_RESET, CTRL.DSP_RESET holds the signal path in reset.
       [5] MAINS_LOCK_X, [6] MAINS_LOCK_Y, [7] MAINS_LOCK_Z (from ECO 3),
       the mains loop of that axis holds the mains
   * - 0x03
     - IRQ_FLAGS
     - RW1C
     - 0
     - [0] DATA_READY rose. [1] symbol overflow. [2] carrier lock lost.
       [3] timing lock lost. [4] ADC framing error
   * - 0x04
     - IRQ_MASK
     - RW
     - 0
     - [4:0] enables, one per flag of IRQ_FLAGS
   * - 0x05
     - SYM_COUNT
     - RO
     - 0
     - [9:0] symbol words waiting (0 to 512)
   * - 0x06
     - SYM_DATA
     - RO
     - 0
     - [15:0] oldest symbol word, which a read removes from the buffer
   * - 0x07
     - SYM_LEVEL
     - RW
     - 0x0001
     - [9:0] DATA_READY is 1 while SYM_COUNT >= max(SYM_LEVEL, 1)
   * - 0x08
     - CARRIER_STEP_HI
     - RW
     - 0x0020
     - [7:0] carrier step bits 23 to 16
   * - 0x09
     - CARRIER_STEP_LO
     - RW
     - 0x0000
     - [15:0] carrier step bits 15 to 0. The step is f_c / 25,600 x 2^24,
       so the reset value 0x200000 is 3.2 kHz
   * - 0x0A
     - SYMBOL_STEP
     - RW
     - 0x1400
     - [15:0] timing step, baud / 25,600 x 2^16 (0x1400 is 2,000 baud)
   * - 0x0B
     - LOOP_GAINS
     - RW
     - 0x7332
     - [3:0] Costas kp shift. [7:4] Costas ki shift. [11:8] Gardner kp shift.
       [15:12] Gardner ki shift
   * - 0x0C
     - COMB_CFG
     - RW
     - 0x00B3
     - [3:0] template gain shift, the gain is 2^-n. [7:4] tracking gain shift
       (from ECO 1, 11 to 14 set the integrating fine loop, with gains
       normalized for n below 3, and 0 to 10 step the loop every set; from
       ECO 3, 11 to 14 set the highest gear of the loop, g - 10).
       [9:8] MAINS_AXIS (from ECO 2), the axis that MAINS_STEP shows: 0 X,
       1 Y, 2 Z, and 3 Z as well. Its reset value is 0, and only ``rst_n``
       clears it
   * - 0x0D
     - LOCK_CFG
     - RW
     - 0x2028
     - [7:0] carrier lock threshold. [15:8] timing lock threshold
   * - 0x0E
     - MAINS_STEP
     - RO
     - signal path
     - [15:0] tracked template step of the axis that COMB_CFG.MAINS_AXIS
       selects, in bins per sample, 2.14 fixed point (1.0 is 0x4000). It
       reads 0 while the signal path is in reset
   * - 0x0F
     - SET_COUNT
     - RO
     - 0
     - [15:0] output sets since the signal path left reset, wraps at 2^16
   * - 0x10
     - SNAP_CTRL
     - RW
     - 0
     - [1:0] tap: 0 CIC output, 1 channel filter output, 2 comb canceller
       output, 3 combined I and Q. [8] ARM, write 1 to capture the next set,
       reads 1 until the capture is done, writing 0 cancels it
   * - 0x11
     - SNAP_X
     - RO
     - 0
     - [15:0] captured X value (I for tap 3)
   * - 0x12
     - SNAP_Y
     - RO
     - 0
     - [15:0] captured Y value (Q for tap 3)
   * - 0x13
     - SNAP_Z
     - RO
     - 0
     - [15:0] captured Z value (0 for tap 3)
   * - 0x14
     - SNAP_SET
     - RO
     - 0
     - [15:0] number of the captured set, counted as SET_COUNT counts it
   * - 0x15
     - CARRIER_OFFSET
     - RO
     - signal path
     - [15:0] Costas loop integrator, top 16 bits
   * - 0x16
     - ENGINE_SPAN
     - RO
     - 0
     - [15:0] longest busy span of the filter engine, in core cycles, of any
       set since the signal path left reset
   * - 0x17 to 0x7F
     - reserved
     - RO
     - 0
     - read 0, writes are ignored

Every comb canceller tracks its own step, and MAINS_AXIS only selects the one
that MAINS_STEP shows. It acts on the next access, while the gain fields of
COMB_CFG take effect from the next set. The cancellers take the gain fields as
levels, so a write that repeats their present values leaves the loops as they
are. To read Y while tracking at 0x00D5, for example, the host writes 0x01D5,
reads MAINS_STEP and writes 0x00D5 again.

Sets are numbered from 1 after the signal path leaves reset. SET_COUNT steps
when the CIC output of a set's Z axis appears, and every later stage of the
same set finishes within that set's 4,500 cycles, so SNAP_SET of a capture at
any tap equals the SET_COUNT value read just after that set's CIC output.

A capture at taps 0 and 2, whose three axes can arrive in different cycles,
finishes on the Z value and only when the X and Y values of the same set were
taken after ARM was written. If ARM is written in the middle of a set, that
set is skipped and the next one is captured whole.

SNAP_X, SNAP_Y, SNAP_Z and SNAP_SET change together, in the cycle in which a
capture finishes, and hold the last finished record until the next one. A
cancel (ARM written 0) or a new ARM before the Z value therefore leaves the
last whole record readable. At tap 2 an axis whose comb canceller is in a stop
flush reads 0.

Symbol words
------------

One 16-bit word is stored per decided symbol.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [15]
     - decided bit. BPSK is differentially coded, so 1 is a phase reversal.
       In FSK, 1 is the upper tone
   * - [14]
     - carrier lock when the symbol was decided
   * - [13]
     - timing lock when the symbol was decided
   * - [12:0]
     - soft value, the magnitude of the decision statistic, saturated

The buffer holds 512 words. A word decided while it is full is dropped and
sets IRQ_FLAGS bit 1.

The host can take bits 14 and 13 as the validity of each decision. From ECO 4 the
carrier lock reports a signal in both modes (in FSK from a measure that noise leaves
at zero), and the timing lock is asserted only while the carrier lock is (carrier,
timing and decision loops specification). After a carrier stops at the pins, both locks fall
within 20 ms and stay down while nothing is received, at the reset value of COMB_CFG and at
every value of the Programming procedure, so a word decided later carries neither bit. In the
reference model without hum this held for every one of 220 stops of weak BPSK and FSK carriers
of 1,500 to 4,500 LSB under either strap at 0x00B3, 0x00B5 and 0x00D5, of 200 stops drawn from
800 to 12,000 LSB, of 136 stronger BPSK and FSK stops, of 36 stops of a carrier on one axis
alone and of 48 linear fade-outs over 32 to 400 ms (comb canceller specification, Stop
flush). In FSK the lock falls about 21 symbols after the stop, 10.5 ms at 2,000 baud, and
more than 20 ms at 1,600 baud and below (same specification, Timing loop). The comb
cancellers mute their outputs from a few milliseconds after a carrier stops until they have
relearned or cleared their templates, about 50 to 110 ms in all. A carrier that starts within
that time at less than three quarters of the last one's level therefore locks only after
it. A carrier that fades to about a third within 20 ms, or an in-band tone that ends, mutes
them for about one and a half mains periods, or two and a half on an axis whose MAINS_LOCK bit
is set, and the locks fall and come back after it.
Known limits are FSK whose tones sit on mains harmonics under strong hum, with the locks
falling up to about 41 ms after the stop at 50 Hz and the reset value of COMB_CFG, or coming
back under 60 Hz hum at template gain 2^-5, a carrier of about 9,500 LSB or more under strong
hum, whose pull on the mains loop leaves a hum residue that can bring the locks back, a
fade-out under strong hum whose flush leaves the input's noise in the template, and a carrier
that stops before the mains loops have settled on the hum after reset, when the in-band hum
can hold or bring back the locks by itself (comb canceller specification, Known limits of the
stop flush).

Interrupt and status pins
-------------------------

A flag of IRQ_FLAGS is set by its event and stays set until the host writes 1
to it. The events are DATA_READY going from 0 to 1, a dropped symbol word, a
fall of the carrier lock or of the timing lock, and an ADC framing error.
``irq`` is the OR of IRQ_FLAGS AND IRQ_MASK and follows a change of either
register one core cycle later. A usual service routine reads IRQ_FLAGS, reads
SYM_COUNT and that many SYM_DATA words, and then writes the flags it has seen
back to IRQ_FLAGS.

Note that putting the signal path into reset drops both locks, so it sets
flags 2 and 3 if the loops were locked.

The three status pins carry STATUS bits 0 to 2. DATA_READY follows a change of
SYM_COUNT or SYM_LEVEL one core cycle later.

Straps
------

``strap_fsk`` and ``strap_mains60`` must be static while the chip runs. Each
passes through a two-flop synchroniser, and CTRL.FSK and CTRL.MAINS60 follow
the synchronised levels from reset until the first host write to CTRL. After
that write the bits hold what the host wrote, until the next reset.

Programming
-----------

The mains hum canceller of each axis acquires at the reset value of COMB_CFG
(0x00B3, template gain 2^-3, tracking shift 11). Its template then settles with a
time constant of about eight mains periods, and it also learns a share of a strong
carrier, which falls with the square root of the template gain. For tracking, the
host lowers the template gain with one write:

.. table:: COMB_CFG from acquisition to tracking

   ==============================  ========  ===================================
   Time after the signal path      COMB_CFG  Template gain, tracking shift
   leaves reset
   ==============================  ========  ===================================
   0 (reset value)                 0x00B3    2^-3, 11
   0.5 s                           0x00B5    2^-5, 11
   ==============================  ========  ===================================

The write takes effect from the next set. The template keeps its contents, since
the gain only scales the updates. COMB_CFG is not reset by the signal-path reset, so
the host writes 0x00B3 again before it releases a signal-path reset, and before a
change of CTRL.MAINS60, because a new acquisition at 2^-5 would take four times as
long.

With the step of the template held at the mains frequency, this leaves at most
0.098 of the hum at the comb output on every axis, in every 200 ms window from
0.4 s on, and at most 0.077 from 1 s, with the workload's carrier (reference model
with an exact step, run t7). The fine mains tracking of the present design does not hold the step that closely
while a carrier is received. The hum left is then 0.10 to 0.31 rms over windows
from 1 s to 4 s, up to 0.52 in single windows, about what the reset value leaves
(run t7, and ``make carrier-runs``, run b13), so the hum limit with a carrier is
not met (comb canceller specification, Known limits). Decoding is not affected by
the write.

From ECO 1 the tracking shift also sets the bandwidth of the integrating fine loop
(comb canceller specification, ECO 1: integrating fine loop), and the host lowers it in
a second write:

.. table:: COMB_CFG from acquisition to tracking, from ECO 1

   ==============================  ========  ===================================
   Time after the signal path      COMB_CFG  Template gain, tracking shift
   leaves reset
   ==============================  ========  ===================================
   0 (reset value)                 0x00B3    2^-3, 11
   0.5 s                           0x00C5    2^-5, 12
   1.0 s                           0x00D5    2^-5, 13
   ==============================  ========  ===================================

With the workload's carrier the reference model then leaves at most 0.151 of the hum
on any axis in any 200 ms window from 1 s, and under a tenth in every window from
2.02 s (49.5 Hz) and 1.19 s (60.5 Hz), run t10. The host writes 0x00B3 again before
it releases a signal-path reset or changes CTRL.MAINS60, as above.

The procedure assumes a mains frequency that drifts slowly. Already at 0.002 Hz/s the
model leaves 0.073 to 0.089 rms (comb canceller specification, Known limits of ECO 1).
After a change of the mains frequency the host writes 0x00B3 again and repeats the
procedure. Every value of the procedure has MAINS_AXIS 0, so each write also selects X.

A jump of 0.05 Hz shows why the procedure is repeated. It moves the true step by about
16 LSB of MAINS_STEP, less than the 32 LSB at which the coarse measurement reloads the
step, and at 0x00D5 the loop takes seconds to bring the step over. The reference model
ran the jump at 2 s with the workload carrier, once with the procedure left at 0x00D5 and
once with it written again from 2.2 s (0x00B3 at 2.2 s, 0x00C5 at 2.7 s and 0x00D5 at
3.2 s), with ``model/eco2_experiment.py --duration 6.0`` and the same script with
``--schedule 0x00B3@0,0x00C5@0.5,0x00D5@1.0`` (runs t15 and t16, which gave the same
figures). Before the jump every axis read 16220
at 49.5 Hz and 19824 at 60.5 Hz. The new steps are 16236.5 at 49.55 Hz and 19808.3 at
60.45 Hz.

.. table:: Mains jump of 0.05 Hz at 2 s with the workload carrier (model, 6 s, runs t15 and t16)

   ================  =======  =============  =============  ================  ===================  =============
   Jump              Written  MAINS_STEP     MAINS_STEP     Steps within      Hum out/in in the    Every window
                     again    X, Y, Z at     X, Y, Z at     2 LSB of the new  last window,         under a tenth
                              2.19 s         2.69 s         one from          X, Y, Z              from
   ================  =======  =============  =============  ================  ===================  =============
   49.5 to 49.55 Hz  no       16221, 16220,  16222, 16220,  4.75, never,      0.170, 0.949, 0.175  never
                              16221          16221          5.01 s
   49.5 to 49.55 Hz  yes      16221, 16220,  16236, 16236,  2.52, 2.61,       0.074, 0.067, 0.040  3.63 s
                              16221          16236          2.54 s
   60.5 to 60.45 Hz  no       19823, 19823,  19823, 19824,  4.68, 4.76,       0.136, 0.186, 0.138  never
                              19823          19823          4.73 s
   60.5 to 60.45 Hz  yes      19823, 19823,  19807, 19808,  2.51, 2.56,       0.042, 0.043, 0.019  2.98 s
                              19823          19807          2.51 s
   ================  =======  =============  =============  ================  ===================  =============

The last window is 5.65 to 5.85 s at 49.55 Hz and 5.76 to 5.95 s at 60.45 Hz, and
"never" means not within the 6 s. Written again, the procedure brought every step to
within 2 LSB of the new one 0.5 to 0.6 s after the jump, and from 1.6 s (49.55 Hz) and
1.0 s (60.45 Hz) after it every window was under a tenth, at most 0.099. Before that, at
49.55 Hz, the write of 0x00D5 at 3.2 s left 0.123 on X and 0.114 on Y for 0.4 s, as on Y
after the first pass of the procedure. Left at 0x00D5, the loop moved the steps by 2 to
6 LSB in the first 1.2 s, and no window was under a tenth on every axis within the 6 s.
From 140 ms on, the receiver made 102 and 107 bit errors in 11,717 decisions with the
procedure written again, against 320 and 413 without.

With MAINS_AXIS the host reads the step of every axis, as in the example under
Registers. While the mains frequency holds and COMB_CFG is at 0x00D5, each step stays
within 1 LSB and the three agree within 1 LSB in the model. A host that knows the mains
frequency f can compare each step with 512 f / 25,600 bins per sample and with the limit
of 0.002 bin per sample (33 LSB) that the chip testbench applies. After the procedure
has been written again, it can check that the three steps have moved to one value before
it writes 0x00C5, which they had 0.5 s after 0x00B3 in the runs above.

A host cannot reload or pull in a step. No register writes the step, the coarse
measurement reloads it only beyond 32 LSB, and the gains of COMB_CFG are common to the
three axes, so the procedure restarts every axis even when one is off. A jump of 0.05 Hz
stays inside the testbench's 0.002, so the steps do not reveal it to a host that does
not know the new frequency. The only sign is then the slow common move of the three
steps, 2 to 6 LSB in the first 1.2 s above, and no run has used it to start the
procedure. After a jump of 1 Hz, writing the procedure again did not help (run t12).

From ECO 3 the loop of each axis moves through its own gears (comb canceller
specification, ECO 3: normalized loop with gears, lock and restarts), so a new host
writes COMB_CFG once, 0x00D5, at any time after reset, and does not write it again after
a change of the mains frequency, a change of CTRL.MAINS60 or a signal-path reset. The
tracking shift sets the highest gear. STATUS.MAINS_LOCK_X, _Y and _Z tell the host
which axes hold the mains.

A MAINS_LOCK bit sets once the loop of its axis has averaged a lag below 1/4 bin for 16
mains periods in a row (0.3 s at 50 Hz) while the coarse measurement of that axis gives a
value in the range of CTRL.MAINS60. It clears when that lag reaches 1 bin, when the coarse
measurement reloads the step, when the step has stayed on a limit of its window for 4
periods (tracking shifts 11 to 15), when the coarse value lies outside the range, when a
period brings no usable hum, and on any restart (a change of CTRL.MAINS60, a signal-path
reset or ``rst_n``). The lag is measured only within the detector's range of about 2 bins,
and a larger lag can read as a small one of either sign. After a larger error, such as a
jump of the mains beyond the window, the bit therefore clears only when the step has stayed
on a limit of its window for 4 periods (tracking shifts 11 to 15) or when the coarse
measurement reloads the step. The coarse mean starts again, and reloads the step, after 12
spans in a row that lie more than 0.39 % off it on one side. A span comes at each crossing of
the filtered fundamental, two a period where it crosses zero both ways and one where it
crosses one way only, so the bit clears at the latest about 7 mains periods after the jump
on the first kind of axis and about 13 on the second (about 200 ms at 63 Hz). After the hum
stops, the bit clears once the template has decayed below the floor of usable hum (a slope
sum of 4,096 in a period), or earlier on a lag of 1 bin. The template falls by
``1 - 2^-n`` a period, so from the workload's hum this takes at most about 35 periods at
template gain 2^-3 (0.7 s at 50 Hz) and 150 at 2^-5 (3 s). At 0x0030 the template holds
only the last period's noise, and the bit then clears on the first lag of 1 bin that the
noise gives, or at once if that noise lies below the floor. With a tracking shift of 15 the lag no longer moves the bit, but the
other events still clear it. It reads 0 while the signal path is in reset. An axis whose
fundamental is too weak for the coarse measurement never shows lock. A bit that stays 0 for
more than two seconds while hum is present means that the axis does not hold the mains (for
example, a strap for the wrong mains frequency), and the host may then check CTRL.MAINS60.

A host of release 1.2 that writes its procedure (0x00B3, then 0x00C5 and 0x00D5) still
works, because each value caps the gear at the one that it used to set, and a write into a
locked loop moves it to that gear at once. At a constant 49.5 Hz it then settles later than
with release 1.2 (2.42 s against 2.02 s in the reference model), and the same holds after
the procedure is written again following a jump (comb canceller specification, Figures of
ECO 3).

Without a carrier, for bring-up and tests, 0x0030 (template gain 1, tracking shift 3)
acquires fastest, as in release 1.0. Tracking shifts below 11 move the step every set
with the released window, and the hum left is under a tenth from 104 ms on every axis
whose filtered fundamental crosses zero at least one way (comb canceller specification,
ECO 1: integrating fine loop, and Known limits of ECO 3). At template gain 1 the comb output holds
the carrier of the last period as well, so 0x0030 is not used while a carrier is
received.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A symbol word is written and the host pops SYM_DATA in the same core
       cycle
     - The pop uses the memory port in that cycle and the word waits one
       cycle in a holding register, so both complete. The pop returns the
       oldest word and never the one being written.
   * - The host pops SYM_DATA while the buffer is empty, in the same cycle
       as a symbol write or not
     - The read returns 0x0000 and nothing is removed. A word written in the
       same cycle is stored and can be read by the next frame.
   * - A symbol word is written while the buffer holds 512 words
     - The word is dropped and IRQ_FLAGS bit 1 is set. A pop in the same
       cycle frees a place first, and the word is then stored.
   * - An event sets an IRQ_FLAGS bit in the cycle in which the host writes 1
       to it
     - The set wins, so the flag stays 1.
   * - A capture finishes in the cycle in which the host writes SNAP_CTRL
     - The host wins for SNAP_CTRL, so ARM takes the written value. The
       captured values and SNAP_SET are still updated.
   * - A host write to an RO register (STATUS, SYM_COUNT, SET_COUNT, SNAP_*,
       and the others)
     - The write is ignored, and the hardware value stands.
   * - A host write to CTRL in the cycle in which a strap level would be
       taken
     - The host wins, and the straps are no longer followed.
   * - A write to a reserved address (0x17 to 0x7F) or to an RO register
     - Ignored. A write to SYM_DATA removes no word.
   * - A read of a reserved address
     - Returns 0x0000.
   * - A read frame cut short before its 8th rising edge, or a write frame
       before its 24th
     - Nothing happens.
   * - A read frame cut short after its 8th rising edge
     - The read was made. A word of SYM_DATA has left the buffer and is
       lost. For every other register nothing changes.
   * - A read frame cut short during its data phase
     - The host has the bits clocked so far. Nothing else happens.
   * - More rising edges than the frame needs (over 24 for a write, over 32
       for a read)
     - Ignored. ``spi_miso`` stays 0.
   * - ``spi_cs_n`` rises 0 ns after the last falling edge and the next frame
       starts 50 ns later
     - Both frames complete. The request of the first is held in flops that
       only ``rst_n`` clears, so raising ``spi_cs_n`` never erases it.
   * - Two requests in the core at once
     - Cannot happen. Requests are at least 450 ns apart at 20 MHz (the
       shortest case is a write at the 24th edge followed by a read at the
       8th edge of the next frame) and the core answers within 78 ns.
   * - A write of COMB_CFG that changes MAINS_AXIS, and a read of MAINS_STEP
       in the next frame
     - The read shows the step of the newly selected axis, because the write
       has been made before the read's request reaches the core. A read in
       any earlier frame shows the old axis.
   * - A read in the first core cycles after a reset ends
     - Cannot happen over SPI (below). The first read after each reset gets
       the values of the table below.

Every access passes the same stages in the core. Edge 1 is the first core
edge after the rising edge of ``spi_sck`` that toggles the request. The
two-flop synchroniser passes the toggle at edge 2 (edge 3 if its first flop
resolves late), edge 3 copies the address, the read flag and the write data,
and edge 4 makes a write or loads the selected register into the answer
pipeline. The word then waits four cycles, and the acknowledge toggles at
edge 8 (9 at most, 78 ns). A write of COMB_CFG therefore changes MAINS_AXIS
within 5 core cycles (43 ns) of the 24th rising edge of its frame. A read of
MAINS_STEP takes the step at its own edge 4, through the MAINS_AXIS that
stands after edge 3, so at least two core cycles after the 8th rising edge of
its frame. That edge comes at least 450 ns (51 core cycles) after the 24th
edge of the write frame, which leaves at least 48 core cycles between the
change and the read. The same holds for any two accesses in consecutive
frames, since the first is acknowledged before the request of the second is
taken.

A request needs a frame of its own, so no read reaches the register file in
the first core cycles after a reset ends.

.. list-table:: First read after each reset
   :header-rows: 1
   :widths: 18 40 42

   * - Reset
     - Earliest read in the core
     - COMB_CFG and MAINS_STEP
   * - ``rst_n``
     - 580 ns after ``rst_n`` rises (a frame that starts 200 ns after it,
       read at its 8th rising edge), over 60 core cycles after the register
       file has left reset, which it does 2 or 3 core cycles after ``rst_n``
     - COMB_CFG 0x00B3 (MAINS_AXIS 0). MAINS_STEP shows X at the nominal
       step, 0x4000 with ``strap_mains60`` low and 0x4CCC with it high
   * - Signal-path reset
     - 47 core cycles after the reset ends, when the write that clears
       CTRL.DSP_RESET came in the frame before
     - COMB_CFG as last written. MAINS_STEP shows the selected axis at the
       nominal step of CTRL.MAINS60
   * - SPI frame reset
     - 380 ns after ``spi_cs_n`` falls (30 ns and 7 SCK periods)
     - Unchanged, because the register file and the comb cancellers do not
       see this reset

MAINS_STEP reads 0 while the signal path is in reset and in the first two core
cycles after it ends. The step register is reset to 0, and the zero sweep loads
the nominal step at the end of its first cycle and again in each of its 512
cycles, so every read during the sweep returns the nominal step. Only after the
sweep does tracking move it. At ``rst_n`` the signal path leaves reset one core
cycle after the register file.

Resets
------

Chip reset
~~~~~~~~~~

``rst_n`` low resets the whole chip and must stay low for at least 1.3 us,
which is four periods of ``adc_clk``. Each clock domain releases its own copy
of the reset on its own clock. Nothing is accepted while ``rst_n`` is low: ADC
words are not taken, and an SPI frame is ignored, including the rest of any
frame that is still open when ``rst_n`` rises. The SPI frame logic stays in
reset until ``spi_cs_n`` has been high once after ``rst_n`` rose. The first
frame may start 200 ns after ``rst_n`` rises, and it reads and writes the
registers normally.

After ``rst_n`` the nine signal-path memories (comb templates, previous-period
memories and MRC histories) are swept to zero, one word per core cycle for 512
cycles (4.4 us), before the first set is processed. From ECO 1 the previous-period
memories are idle and are not swept, so the sweep clears the other six in the same
512 cycles. STATUS.CLEARING is 1 during the sweep. The symbol buffer is never swept.

Signal-path reset
~~~~~~~~~~~~~~~~~

Writing 1 to CTRL.DSP_RESET holds the signal path in reset: sample routing,
CICs, filter engine, comb cancellers, mixer, MRC combiner, Costas and Gardner
loops and symbol decision. The reset takes effect within two core cycles of
the write that sets the bit and ends within two core cycles of the write that
clears it. STATUS.DSP_IN_RESET is 1 while the bit is set, and SET_COUNT reads
0.

The signal-path reset leaves alive the ADC capture, the ADC FIFO (its
pointers are cleared by ``rst_n`` only), the symbol buffer with its pointers
and count, the SPI port and every register. Symbols decided before the reset
stay in the buffer and can be read during and after it. ADC words keep
arriving and are read out of the FIFO and discarded while the reset is held.
After release the signal-path memories are swept to zero as after ``rst_n``,
with STATUS.CLEARING high, and processing restarts at the next X word that the
sample router takes from the ADC FIFO. The capture can have taken that word up to
two ADC periods (650 ns) before the release takes effect.

Any length of one core cycle or more resets the signal path completely,
because every flop of the signal path has an asynchronous reset and the
memories are swept after release. Over SPI the shortest reset is a write of 1
followed by a write of 0 in the next frame, about 1.25 us at 20 MHz.

SPI frame reset
~~~~~~~~~~~~~~~

The SPI frame logic (bit counter, shift registers and ``spi_miso``) is held in
reset while ``spi_cs_n`` is high, and is released by the falling edge of
``spi_cs_n`` while ``spi_sck`` is low. The last request, its address, read
flag and write data are held in flops that only ``rst_n`` clears, and the
register file answers it whether or not the frame is still open.

Test modes
----------

``test_mode`` and ``scan_en`` select the mode: both 0 in operation, both 1
for scan shift, and ``test_mode`` 1 with ``scan_en`` 0 for capture. In the
test modes ``clk`` runs at 40 MHz and also clocks the ADC and SPI logic, every
flop has its reset straight from ``rst_n``, and the memories are disabled.

The flops form six chains, two in each of three clock groups. In shift, group
1 is clocked 3.9 ns to 9.3 ns after group 0 and group 2 twice as late, while
in capture and in operation the three groups are clocked together.

.. list-table::
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Clock group
   * - 0, 1
     - ``scan_in[0]``, ``scan_in[1]``
     - ``scan_out[0]``, ``scan_out[1]``
     - 0
   * - 2, 3
     - ``scan_in[2]``, ``scan_in[3]``
     - ``scan_out[2]``, ``scan_out[3]``
     - 1
   * - 4, 5
     - ``scan_in[4]``, ``scan_in[5]``
     - ``scan_out[4]``, ``scan_out[5]``
     - 2

Scan inputs are taken with a 10 ns input delay and scan outputs are given
with an 8.75 ns output delay, both against the rising edge of ``clk``. Every
scan output leaves from a tail flop on the timing of group 0.

``test_mode`` and ``scan_en`` change only while ``clk`` is low, at least 35 ns
after its last rising edge, because the delayed copies of that edge stay in
the stagger lines for up to about 32 ns at the slow corner. The change must
also leave the ``scan_en`` tree 10 ns to settle before the next rising edge.
To make room for this, the tester holds ``clk`` low for one extra period
around each change, so the two rising edges on either side of it are 50 ns
apart and the change falls between 35 ns and 40 ns after the first.
