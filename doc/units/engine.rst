Decimation and filter engine
============================

Each axis has its own CIC decimator. Its outputs go into three 64-sample histories, and one shared engine
of ``ENGINE_SLICES`` multiply-accumulate slices runs the channel filter on all three axes (phase A). Later in
the same set it runs the image low-pass on the six mixer outputs (phase B), reading the low-pass history of each axis.
All units run on the core clock and are reset by the signal-path reset.

CIC decimator
-------------

The decimator is order 5 with R = 40 and M = 1, kept in textbook form with 43-bit registers that wrap
around. For every input x the five integrators are updated in turn, each from the value just updated::

    I1 += x;  I2 += I1;  I3 += I2;  I4 += I3;  I5 += I4        (mod 2^43)

After the input flagged ``sample_last`` (the 40th of the set) the comb runs with c0 = I5 and
ck = c(k-1) - dk, where dk is the c(k-1) of the previous set and is then replaced by it. All delays start
at zero. The output is sat16(rnd(c5, 27)), where rnd(v, s) = (v + 2^(s-1)) >>> s and sat16 clamps to
the 16-bit range. The gain is 40^5, about 2^26.6, so a full-scale input comes out at about 0.76 of full scale.

Samples of one axis arrive about 112 cycles apart, so we do the work one add per cycle on a single 43-bit
adder. A carry register holds the operand that flows down the chain, and the integrators and comb delays
each form a ring of five registers that rotates by one step per add. The ring head is always the register
being updated and the new value enters at the tail, so no read multiplexer is needed. Subtraction uses the
same adder with the head inverted and a carry in. The sequence, the carry register and each ring have
their own clock gate, so the unit only clocks during the dozen cycles of work per sample.

===========  ==========================================================
Cycle        Action
===========  ==========================================================
0            ``sample_valid``, the carry register takes the sample
1 to 5       integrator k takes carry + Ik, the carry register takes it
6 to 10      only after ``sample_last``, comb stage k takes carry - dk
11           rounding and saturation into ``cic_sample``
12           ``cic_valid`` is high for one cycle
===========  ==========================================================

Samples of one axis must therefore be at least 6 cycles apart, and 12 after the last sample of a set.

Engine program
--------------

The channel filter is a 64-tap FIR per axis that holds both the CIC droop compensation and the band-pass,
with one coefficient set for BPSK and one for FSK (``fsk``, sampled when phase A starts). The image
low-pass is a 16-tap FIR on each of the six mixer outputs (I and Q of X, Y and Z). In both phases::

    y = sat16(rnd(sum h[k] * x[k], 15))

with x[0] the newest sample and h in Q1.15. Coefficients come from the generated
``rtl/filter_coefficients.svh``, which the reference model reads in its JSON form.

The taps of every output are spread over all slices. Slice s takes taps s, s + S, s + 2S and so on,
where S = ``ENGINE_SLICES``, so one output takes ceil(64/S) cycles in phase A and ceil(16/S) in phase B.
A slice whose tap index runs past the end gets a zero coefficient. Outputs are issued back to back, X then
Y then Z in phase A, and XI, XQ, YI, YQ, ZI, ZQ in phase B.

==========  ===============  ================  ====================  ========================
S           Phase A issues   Phase B issues    Issue cycles per set  Busy span per set (est.)
==========  ===============  ================  ====================  ========================
3           3 x 22           6 x 6             102                   about 130
4           3 x 16           6 x 4             72                    about 100
5           3 x 13           6 x 4             63                    about 90
6           3 x 11           6 x 3             51                    about 80
==========  ===============  ================  ====================  ========================

The busy span adds the pipeline (five cycles per phase) and the wait between phases, in which the comb
canceller and the mixer produce the phase B inputs (about 25 cycles). The engine is therefore busy for about
130 of the 4,500 cycles of a set with three slices (134 measured) and clock-gated for the rest. The first
estimate of about 13,500 multiply-accumulates a set would mean a 4,500-tap filter per axis and about 72 kbit
of history per axis, which none of the listed memories can hold and flip-flops cannot afford. The slice
count is a sizing choice and not a throughput need, since a single slice would finish within the set.

Histories
---------

``filter_history`` holds one axis's 64 x 16-bit samples, newest at index 0. It shifts on ``sample_valid``
(the CIC strobe) through its own clock gate. There are three ``lowpass_history`` instances, one per axis
in that axis's clock group, each holding the axis's two mixer outputs (I and Q) with 16 samples each and
shifting on ``mix_valid``. Each history has S registered read ports that share one tap group j: port s
returns tap s + S·j (of stream ``tap_stream``, 0 for I and 1 for Q, in a low-pass history). The port
registers have a second clock gate that opens only on ``tap_read``. The engine reads one axis's low-pass
history at a time, raising that axis's bit of ``lowpass_read``, and selects its tap bus by the output
index.

Pipeline
--------

=====  ==================================================================================
Cycle  Stage
=====  ==================================================================================
t      sequencer issues output, tap group j and read enables
t+1    history port registers and coefficient registers hold x and h
t+2    slice stage 1: radix-4 Booth partial products compressed to carry save, registered
t+3    slice stage 2: one 3:2 stage and a 40-bit carry-propagate add into the accumulator
t+4    sum of the S accumulators plus the rounding constant 2^14, registered
t+5    saturation into the output register, strobe with the last output of the phase
=====  ==================================================================================

The first product of an output replaces the accumulator instead of adding to it, so outputs follow each
other without a gap. In stage 1 the eight Booth rows carry their sign extension as a constant row, and the
constant is chosen so that the rows sum to the product plus 2^33 as a positive integer below 2^34. The
carry-save pair is then registered in 33 bits plus one bit that says whether the 2^33 offset is still to
be removed, which stage 2 applies as a sign extension. The 40-bit accumulator cannot overflow, since the
largest sum is below 2^36.

Engine span
-----------

A counter starts at 1 in the first cycle that the engine leaves idle (the first issue of phase A) and
counts every cycle up to and including the cycle in which ``lowpass_valid`` is high. ``engine_span`` keeps
the largest such count since the signal-path reset and saturates at 65,535. A new phase A that starts
before phase B has run restarts the counter.

Ports
-----

``cic_decimator``

================  ===  =====  ====================================================
Port              Dir  Width  Meaning
================  ===  =====  ====================================================
clk, rst_n        in   1      core clock, signal-path reset
scan_en           in   1      scan enable of the clock gates
sample_valid      in   1      one-cycle strobe with ``sample``
sample            in   16     ADC word of this axis
sample_last       in   1      with ``sample_valid``, the 40th sample of the set
cic_valid         out  1      one-cycle strobe with ``cic_sample``
cic_sample        out  16     decimated sample, held until the next one
================  ===  =====  ====================================================

``filter_history`` (``lowpass_history`` has ``mix_valid``, ``mix_i`` and ``mix_q`` of its axis in place of
``sample_valid`` and ``sample``, and also ``tap_stream``)

================  ===  ========  ==================================================
Port              Dir  Width     Meaning
================  ===  ========  ==================================================
clk, rst_n        in   1         core clock, signal-path reset
scan_en           in   1         scan enable of the clock gates
sample_valid      in   1         shifts ``sample`` in at index 0
sample            in   16        new CIC sample
tap_read          in   1         loads the port registers
tap_group         in   5 (3)     tap group j
tap_stream        in   1         stream 0 (I) or 1 (Q), low-pass only
tap_data          out  S x 16    port s holds tap s + S·j
================  ===  ========  ==================================================

``filter_engine``

==================  ===  ========  =================================================
Port                Dir  Width     Meaning
==================  ===  ========  =================================================
clk, rst_n          in   1         core clock, signal-path reset
scan_en             in   1         scan enable of the clock gate
fsk                 in   1         coefficient set for phase A
cic_valid           in   3         CIC strobes, phase A starts once all three came
mix_valid           in   1         mixer strobe, phase B starts after it
history_read        out  3         ``tap_read`` of the X, Y and Z histories
history_group       out  5         ``tap_group`` of the three histories
history_x/y/z       in   S x 16    ``tap_data`` of the three histories
lowpass_read        out  3         ``tap_read`` of the X, Y and Z low-pass histories
lowpass_stream      out  3         output index 0 to 5 (XI, XQ, YI, YQ, ZI, ZQ), bit 0 is ``tap_stream``
lowpass_group       out  3         ``tap_group`` of the three low-pass histories
lowpass_x/y/z       in   S x 16    ``tap_data`` of the three low-pass histories
channel_valid       out  1         strobe after the Z output of phase A
channel_x/y/z       out  16        channel filter outputs
lowpass_valid       out  1         strobe after the ZQ output of phase B
lowpass_xi to _zq   out  16        image low-pass outputs
engine_span         out  16        longest span, see above
==================  ===  ========  =================================================

``mac_slice``

================  ===  =====  ====================================================
Port              Dir  Width  Meaning
================  ===  =====  ====================================================
clk, rst_n        in   1      engine clock, signal-path reset
sample            in   16     multiplicand
coefficient       in   16     multiplier, Booth encoded
first             in   1      with the operands, starts a new sum
accumulator       out  40     sum, two cycles after the last operands
================  ===  =====  ====================================================
