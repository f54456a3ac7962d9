#!/usr/bin/env python3
"""Reference model of the touladi signal path.

The front end is bit-true: the sample router (start on the first X word, count of 40
triples per set), the three CICs and the channel filter give exactly the words that the
RTL must give at cic_x/y/z and channel_x/y/z. The image low-pass uses the engine's
arithmetic and is bit-true for the inputs it is given. The comb canceller, with its
coarse period measurement, is bit-true against the unit bench when the CIC sample of a
set comes before its channel sample. The mixer, the MRC combiner, the Costas loop and
the symbol decider follow their unit descriptions step by step with the same word
widths, but they have not been compared with the RTL.
The Gardner loop is behavioural: its NCO, detectors and lock metric follow the
description, but the cubic interpolant is computed in floating point and rounded.
Everything after the channel filter is there to show that the algorithm decodes the
workload, and it is not a cycle or bit reference.
"""

import json
import math
import pathlib
import sys

import numpy as np

MODEL_DIR = pathlib.Path(__file__).resolve().parent
COEFFICIENTS = json.loads((MODEL_DIR / "filter_coefficients.json").read_text())["tables"]

OUTPUT_RATE = 25600
DECIMATION = 40
CIC_ORDER = 5
CIC_BITS = 43
CIC_SHIFT = 27

# Register defaults
DEFAULT_CARRIER_STEP = 0x200000
DEFAULT_SYMBOL_STEP = 0x1400
DEFAULT_COMB_CFG = 0x00B3
DEFAULT_LOOP_GAINS = 0x7332
DEFAULT_LOCK_CFG = 0x2028


def sat16(value):
    return max(-32768, min(32767, value))


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sign(value):
    return (value > 0) - (value < 0)


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


# Sample router and CIC

class SampleRouter:
    """Axis tags from the frame bits, start on the first X word, set count."""

    def __init__(self):
        self.tag = None
        self.running = False
        self.count = 0

    def route(self, frame, data):
        if frame:
            self.tag = 0
        elif self.tag is None or self.tag == 2:
            self.tag = None
            return None
        else:
            self.tag += 1
        if not self.running and self.tag != 0:
            return None
        self.running = True
        last = self.count == DECIMATION - 1
        if self.tag == 2:
            self.count = 0 if last else self.count + 1
        return self.tag, data, last


class Cic:
    def __init__(self):
        self.integrators = [0] * CIC_ORDER
        self.delays = [0] * CIC_ORDER

    def push(self, sample, last):
        value = sample
        for stage in range(CIC_ORDER):
            self.integrators[stage] = wrap(self.integrators[stage] + value, CIC_BITS)
            value = self.integrators[stage]
        if not last:
            return None

        for stage in range(CIC_ORDER):
            difference = wrap(value - self.delays[stage], CIC_BITS)
            self.delays[stage] = value
            value = difference
        return sat16(rnd(value, CIC_SHIFT))


class Fir:
    """History of 16-bit samples, newest at index 0, Q1.15 taps, 40-bit accumulate."""

    def __init__(self, taps):
        self.history = [0] * taps

    def push(self, sample, coefficients):
        self.history = [sample] + self.history[:-1]
        total = 0
        for coefficient, value in zip(coefficients, self.history):
            total += coefficient * value
        return sat16(rnd(wrap(total, 40), 15))


def adc_triples(words, frames=None):
    """Split an ADC word stream into (frame, data) pairs, frame set on every third word."""
    if frames is None:
        frames = [index % 3 == 0 for index in range(len(words))]
    return list(zip(frames, [int(word) for word in words]))


def front_end(words, fsk=False, frames=None):
    """Bit-true CIC and channel filter outputs, one row of (x, y, z) per set."""
    router = SampleRouter()
    cics = [Cic() for _ in range(3)]
    filters = [Fir(64) for _ in range(3)]
    coefficients = COEFFICIENTS["CHANNEL_FSK" if fsk else "CHANNEL_BPSK"]
    cic_rows = []
    channel_rows = []
    pending = [None, None, None]
    for frame, data in adc_triples(words, frames):
        routed = router.route(frame, data)
        if routed is None:
            continue
        axis, sample, last = routed
        output = cics[axis].push(sample, last)
        if output is not None:
            pending[axis] = output
        if axis == 2 and last:
            cic_rows.append(tuple(pending))
            channel_rows.append(tuple(filters[k].push(pending[k], coefficients) for k in range(3)))
    return np.array(cic_rows, dtype=np.int64), np.array(channel_rows, dtype=np.int64)


def front_end_direct(words, fsk=False):
    """Same front end written as numpy cumulative sums and a convolution, for cross-checks."""
    samples = np.asarray(words, dtype=np.int64)
    sets = len(samples) // (3 * DECIMATION)
    samples = samples[:sets * 3 * DECIMATION].reshape(-1, 3)
    coefficients = np.array(COEFFICIENTS["CHANNEL_FSK" if fsk else "CHANNEL_BPSK"], dtype=np.int64)
    half = 1 << (CIC_BITS - 1)
    mask = (1 << CIC_BITS) - 1
    cic_columns = []
    channel_columns = []
    for axis in range(3):

        # int64 wraps modulo 2^64, which is a multiple of 2^43
        value = samples[:, axis]
        for _ in range(CIC_ORDER):
            value = np.cumsum(value)
        value = value[DECIMATION - 1::DECIMATION]
        for _ in range(CIC_ORDER):
            value = np.diff(value, prepend=0)
        value = ((value + half) & mask) - half
        cic = np.clip((value + (1 << (CIC_SHIFT - 1))) >> CIC_SHIFT, -32768, 32767)

        total = np.convolve(cic, coefficients)[:sets]
        channel = np.clip((total + (1 << 14)) >> 15, -32768, 32767)
        cic_columns.append(cic)
        channel_columns.append(channel)
    return np.stack(cic_columns, axis=1), np.stack(channel_columns, axis=1)


# Comb canceller

STEP_50HZ = 16777216
STEP_60HZ = 20132659
STEP_LIMITS = {False: (15099494, 18454938), True: (18119393, 22145925)}
HYSTERESIS = 128
PERIOD_SHORTEST = 366
PERIOD_LONGEST = 640
HANDOVER = 32
WINDOW = 4
MEAN_SHIFT = 6
FINE_LOOPS = ("release", "eco1")

# ECO 1 fine loop
PHASE_BITS = 33
LOOP_SUM_BITS = 26
LOOP_WINDOW = 16
LOOP_FASTEST = 11
LOOP_TEMPLATE_SHIFT = 3


def signed(value, bits):
    return wrap(value, bits)


def fraction_divide(numerator, divisor, count):
    """Restoring division as the sequential divider does it, count quotient bits."""
    quotient = 0
    for _ in range(count):
        numerator <<= 1
        quotient <<= 1
        if numerator >= divisor:
            numerator -= divisor
            quotient |= 1
    return quotient


def clamp_step(step, floor, ceiling):
    """The RTL's clamp: a step above the ceiling takes the ceiling, and only otherwise one below
    the floor takes the floor, which matters when an old window lies outside a new range."""
    if step > ceiling:
        return ceiling
    if step < floor:
        return floor
    return step


class CombCanceller:
    """One axis, set by set, as rtl/comb_canceller.sv computes it.

    The CIC sample of a set must be given with push_cic before the channel sample of the
    same set is given with push, as the filter engine delivers them. The coarse result
    then acts on the step update of that set.
    """

    def __init__(self, mains60=False, comb_cfg=DEFAULT_COMB_CFG, bypass=False, fine_loop="release"):
        if fine_loop not in FINE_LOOPS:
            raise ValueError(f"fine loop {fine_loop!r} is not one of {', '.join(FINE_LOOPS)}")
        self.template = [0] * 512
        self.previous = [0] * 1024
        self.mains60 = mains60
        self.bypass = bypass
        self.fine_loop = fine_loop
        self.configure(comb_cfg)
        self.step = STEP_60HZ if mains60 else STEP_50HZ
        self.phase = 0
        self.loop_sum = 0
        self.last_term = 0
        self.wrapped = False
        self.last_bin = None
        self.last_high = 0
        self.pointer = 0
        self.period = self.divide()
        self.delayed = [0, 0]
        self.last_error = 0

        # Coarse measurement
        self.first_sum = 0
        self.second_sum = 0
        self.level = 0
        self.below = False
        self.above = False
        self.count = 0
        self.settled = False
        self.stamp = {True: None, False: None}
        self.last_period = {True: None, False: None}
        self.alone = {True: False, False: False}
        self.previous_period = {True: 0, False: 0}
        self.mean_span = 0
        self.mean_count = 0
        self.coarse = 0
        self.window = None
        self.load = False

    def configure(self, comb_cfg):
        """New COMB_CFG, taken between two sets as the unit's own copy takes it."""
        self.mu_shift = comb_cfg & 0xF
        self.track_shift = (comb_cfg >> 4) & 0xF
        # ECO 1 loop shifts, tracking shifts below 11 taken as 11. Below a template gain shift
        # of 3 the template keeps fewer periods of lag, so for each step of n the integral path
        # is doubled and the proportional path halved.
        tracking = max(self.track_shift, LOOP_FASTEST)
        boost = LOOP_TEMPLATE_SHIFT - min(self.mu_shift, LOOP_TEMPLATE_SHIFT)
        self.integral_shift = 2 * tracking - 15 - boost
        self.proportional_shift = tracking - 15 + boost

    @property
    def mains_step(self):
        return self.step >> 10

    def divide(self):
        return (1 << 31) // self.mains_step

    def limits(self):
        low, high = STEP_LIMITS[self.mains60]
        # The integrating loop needs the wider window, and the per-set steps of tracking shifts
        # below 11 keep the released one, over which they would otherwise wander
        window = LOOP_WINDOW if self.fine_loop == "eco1" and self.track_shift >= LOOP_FASTEST else WINDOW
        if self.window is not None:
            low = max(low, (self.window - window) << 10)
            high = min(high, ((self.window + window) << 10) | 0x3FF)
        return low, high

    def push_cic(self, sample):
        # Two one-pole low-pass sections
        first_level = self.first_sum >> 5
        self.first_sum = signed(self.first_sum + sample - first_level, 22)
        self.second_sum = signed(self.second_sum + first_level - self.level, 22)
        level_prev = self.level
        self.level = self.second_sum >> 5
        level = self.level

        # Crossings with hysteresis
        rise = self.below and level > 0
        fall = self.above and level < 0
        count = self.count
        settled = self.settled
        self.count = (count + 1) & 0xFFFF
        if count & 0x100:
            self.settled = True
        if level < -HYSTERESIS:
            self.below = True
        elif rise:
            self.below = False
        if level > HYSTERESIS:
            self.above = True
        elif fall:
            self.above = False
        if not settled or not (rise or fall):
            return
        if rise:
            fraction = fraction_divide(-level_prev, level - level_prev, 8)
        else:
            fraction = fraction_divide(level_prev, level_prev - level, 8)
        self.crossing(rise, ((((count - 1) & 0xFFFF) << 8) | fraction))

    def crossing(self, rising, time):
        stamp = self.stamp[rising]
        elapsed = (time - stamp) & 0xFFFFFF if stamp is not None else 0
        if stamp is not None and elapsed < PERIOD_SHORTEST << 8:
            return
        good = stamp is not None and PERIOD_SHORTEST << 8 <= elapsed < (PERIOD_LONGEST + 1) << 8
        self.stamp[rising] = time
        other = self.last_period[not rising]
        previous = self.previous_period[rising]
        self.previous_period[rising] = elapsed
        self.last_period[rising] = elapsed if good else None
        self.last_period[not rising] = None

        # Both polarities, or twice the newest period once a second one comes alone and
        # within 1/16 of the one before it
        alone = self.alone[rising]
        self.alone[rising] = good and other is None
        agree = abs(elapsed - previous) < previous >> 4
        if not good or (other is None and not (alone and agree)):
            return
        span = elapsed + (elapsed if other is None else other)

        # Running mean of the span, gain 1/2^k for the values 2^k to 2^(k+1) - 1
        self.mean_count = min(self.mean_count + 1, 1 << MEAN_SHIFT)
        gain = self.mean_count.bit_length() - 1
        self.mean_span += ((span << MEAN_SHIFT) - self.mean_span) >> gain
        low, high = STEP_LIMITS[self.mains60]
        divisor = self.mean_span >> MEAN_SHIFT
        self.coarse = max(low >> 10, min(high >> 10, fraction_divide(1 << 16, divisor, 16)))
        self.window = self.coarse
        self.load = abs(self.coarse - self.mains_step) > HANDOVER and self.track_shift != 15

    def push(self, sample):
        if self.fine_loop == "eco1":
            return self.push_eco1(sample)
        k0 = self.phase >> 14
        k1 = (k0 + 1) & 511
        fraction = (self.phase >> 6) & 0xFF
        h0 = self.template[k0]
        h1 = self.template[k1]

        # Interpolated template on the integer parts of the bins
        t0 = h0 >> 16
        t1 = h1 >> 16
        estimate = (t0 << 8) + fraction * (t1 - t0)
        error = sat16(rnd((sample << 8) - estimate, 8))
        output = sample if self.bypass else error

        # Delayed input one estimated period back
        position = ((self.pointer << 8) - self.period) & ((1 << 18) - 1)
        index = position >> 8
        alpha = position & 0xFF
        low = self.previous[index & ~1]
        high = self.previous[index | 1]
        base = low if index % 2 == 0 else high
        delayed = ((base << 8) + alpha * (high - low)) >> 8
        self.previous[self.pointer] = sample

        # Sign-sign tracking: error of the previous set times the delayed slope around it
        product = sign(self.last_error) * sign(delayed - self.delayed[1])
        self.delayed = [delayed, self.delayed[0]]
        self.last_error = error
        step = self.step
        if self.track_shift != 15:
            step += product << (14 - self.track_shift)
        low_limit, high_limit = self.limits()
        step = clamp_step(step, low_limit, high_limit)
        if self.load:
            step = self.coarse << 10
            self.load = False

        # Template update
        weight0 = (error * (256 - fraction)) << 8
        weight1 = (error * fraction) << 8
        self.template[k0] = max(-(1 << 31), min((1 << 31) - 1, h0 + (weight0 >> self.mu_shift)))
        self.template[k1] = max(-(1 << 31), min((1 << 31) - 1, h1 + (weight1 >> self.mu_shift)))

        self.phase = (self.phase + self.mains_step) & ((1 << 23) - 1)
        self.step = step
        self.pointer = (self.pointer + 1) & 1023
        self.period = self.divide()
        return output

    def detector_slope(self, k0, t0, t1):
        # Bin k0 was written by the last set with a share of the error that the present error
        # still carries, so its value from before that write is taken.
        if k0 == self.last_bin:
            t0 = self.last_high
        return t1 - t0

    def integral(self, total):
        shift = self.integral_shift
        return (total + (1 << (shift - 1))) >> shift if shift > 0 else total << -shift

    def proportional(self, total):
        shift = self.proportional_shift
        return total >> shift if shift >= 0 else total << -shift

    def push_eco1(self, sample):
        k0 = self.phase >> 24
        k1 = (k0 + 1) & 511
        fraction = (self.phase >> 16) & 0xFF
        h0 = self.template[k0]
        h1 = self.template[k1]

        # Interpolated template on the integer parts of the bins
        t0 = h0 >> 16
        t1 = h1 >> 16
        estimate = (t0 << 8) + fraction * (t1 - t0)
        error = sat16(rnd((sample << 8) - estimate, 8))
        output = sample if self.bypass else error
        self.previous[self.pointer] = sample
        slope = self.detector_slope(k0, t0, t1)
        self.last_bin = k1
        self.last_high = t1

        # Step and phase moved once a period by the sum of the period that has just ended
        step = self.step
        correction = 0
        if self.track_shift < LOOP_FASTEST:
            # Tracking shifts below 11 move the step every set by the sign of the last term,
            # by 2^-(10+g) bins per sample, as the released sign-sign loop does
            step += sign(self.last_term) << (14 - self.track_shift)
        if self.wrapped:
            if LOOP_FASTEST <= self.track_shift != 15:
                step += self.integral(self.loop_sum)
                correction = self.proportional(self.loop_sum)
            self.loop_sum = 0
        low_limit, high_limit = self.limits()
        step = clamp_step(step, low_limit, high_limit)
        if self.load:
            step = self.coarse << 10
            self.load = False

        # Template update
        weight0 = (error * (256 - fraction)) << 8
        weight1 = (error * fraction) << 8
        self.template[k0] = max(-(1 << 31), min((1 << 31) - 1, h0 + (weight0 >> self.mu_shift)))
        self.template[k1] = max(-(1 << 31), min((1 << 31) - 1, h1 + (weight1 >> self.mu_shift)))

        # A period ends when the bin index passes from 511 to 0
        phase = (self.phase + self.step + correction) & ((1 << PHASE_BITS) - 1)
        self.wrapped = bool(self.phase >> (PHASE_BITS - 1)) and not phase >> (PHASE_BITS - 1)
        self.phase = phase
        self.step = step
        self.pointer = (self.pointer + 1) & 1023

        # Detector term, added after the step update of the same set
        term = error if slope > 0 else -error if slope < 0 else 0
        self.loop_sum = wrap(self.loop_sum + term, LOOP_SUM_BITS)
        self.last_term = term
        return output


# NCO mixer

SINE_TABLE = [round(32767 * math.sin(2 * math.pi * (index + 0.5) / 1024)) for index in range(256)]


def sine(phase):
    quadrant = (phase >> 22) & 3
    index = (phase >> 14) & 0xFF
    if quadrant & 1:
        index = 255 - index
    value = SINE_TABLE[index]
    return -value if quadrant & 2 else value


class NcoMixer:
    def __init__(self, carrier_step=DEFAULT_CARRIER_STEP):
        self.phase = 0
        self.carrier_step = carrier_step

    def mix(self, samples, adjust):
        cosine = sine((self.phase + (1 << 22)) & 0xFFFFFF)
        sine_value = sine(self.phase)
        outputs = []
        for sample in samples:
            outputs.append((rnd(sample * cosine, 15), rnd(-sample * sine_value, 15)))
        self.phase = (self.phase + self.carrier_step + adjust) & 0xFFFFFF
        return outputs


# MRC combiner

class MrcCombiner:
    def __init__(self):
        self.history = [[(0, 0)] * 256 for _ in range(3)]
        self.pointer = 0
        self.powers = [0, 0, 0]
        self.cross = {(0, 1): (0, 0), (0, 2): (0, 0), (1, 2): (0, 0)}
        self.reference = 0
        self.shift = 10
        self.level = 0

    @staticmethod
    def products(samples):
        powers = [i * i + q * q for i, q in samples]
        cross = {}
        for a, b in ((0, 1), (0, 2), (1, 2)):
            (ai, aq), (bi, bq) = samples[a], samples[b]
            cross[(a, b)] = (ai * bi + aq * bq, aq * bi - ai * bq)
        return powers, cross

    def cross_term(self, a, b):
        """Sum of x_a conj(x_b) as (real, imaginary)."""
        if a == b:
            return self.powers[a], 0
        if a < b:
            return self.cross[(a, b)]
        real, imaginary = self.cross[(b, a)]
        return real, -imaginary

    def push(self, samples):
        samples = [(max(-32767, i), max(-32767, q)) for i, q in samples]
        old = [self.history[k][self.pointer] for k in range(3)]
        for k in range(3):
            self.history[k][self.pointer] = samples[k]
        self.pointer = (self.pointer + 1) & 255

        # Sliding covariance
        new_powers, new_cross = self.products(samples)
        old_powers, old_cross = self.products(old)
        for k in range(3):
            self.powers[k] += new_powers[k] - old_powers[k]
        for pair in self.cross:
            self.cross[pair] = (self.cross[pair][0] + new_cross[pair][0] - old_cross[pair][0],
                                self.cross[pair][1] + new_cross[pair][1] - old_cross[pair][1])

        # Reference with hysteresis
        strongest = max(range(3), key=lambda k: (self.powers[k], -k))
        if self.powers[strongest] > 2 * self.powers[self.reference]:
            self.reference = strongest

        # Weights w_k = conj(C_k,ref)
        shift = max(0, self.powers[self.reference].bit_length() - 1 - 13)
        weights = []
        for k in range(3):
            real, imaginary = self.cross_term(k, self.reference)
            weights.append((real >> shift, -imaginary >> shift))

        # Combine
        total_i = 0
        total_q = 0
        for (weight_i, weight_q), (sample_i, sample_q) in zip(weights, samples):
            total_i += weight_i * sample_i - weight_q * sample_q
            total_q += weight_i * sample_q + weight_q * sample_i
        output_i = sat16(rnd(total_i, self.shift))
        output_q = sat16(rnd(total_q, self.shift))

        # Gain control
        self.level += (abs(output_i) + abs(output_q) - self.level) >> 4
        if self.level > 12288 and self.shift < 24:
            self.shift += 1
            self.level >>= 1
        elif self.level < 4096 and self.shift > 0:
            self.shift -= 1
            self.level <<= 1
        return output_i, output_q


# Loops and decisions

def saturate(value, bits):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, value))


def magnitude(value):
    return abs(value[0]) + abs(value[1])


class LockDetector:
    def __init__(self, threshold, shift):
        self.threshold = threshold
        self.shift = shift
        self.level = 0
        self.lock = False

    def push(self, metric):
        self.level += (metric - self.level) >> self.shift
        if self.level > self.threshold * 64:
            self.lock = True
        elif self.level < self.threshold * 32:
            self.lock = False
        return self.lock


class CostasLoop:
    def __init__(self, loop_gains=DEFAULT_LOOP_GAINS, lock_cfg=DEFAULT_LOCK_CFG, fsk=False):
        self.kp_shift = loop_gains & 0xF
        self.ki_shift = (loop_gains >> 4) & 0xF
        self.fsk = fsk
        self.integrator = 0
        self.detector = LockDetector(lock_cfg & 0xFF, 7)

    @property
    def lock(self):
        return self.detector.lock

    @property
    def carrier_offset(self):
        return (self.integrator >> 16) & 0xFFFF

    def push(self, i, q):
        if self.fsk:
            self.integrator = 0
            self.detector.push(abs(i) + abs(q))
            return 0

        error = sign(i) * q
        proportional = (error << 6) >> self.kp_shift
        self.integrator = saturate(self.integrator + ((error << 8) >> self.ki_shift), 32)
        self.detector.push(abs(i) - abs(q))
        return saturate(proportional + (self.integrator >> 8), 24)


def cubic(points, mu):
    """Cubic Lagrange interpolation between points[1] and points[2]."""
    ym1, y0, y1, y2 = points
    c1 = -ym1 / 3 - y0 / 2 + y1 - y2 / 6
    c2 = ym1 / 2 - y0 + y1 / 2
    c3 = -ym1 / 6 + y0 / 2 - y1 / 2 + y2 / 6
    return ((c3 * mu + c2) * mu + c1) * mu + y0


class GardnerTiming:
    def __init__(self, symbol_step=DEFAULT_SYMBOL_STEP, loop_gains=DEFAULT_LOOP_GAINS,
                 lock_cfg=DEFAULT_LOCK_CFG, fsk=False):
        self.step = symbol_step << 8
        self.kp_shift = (loop_gains >> 8) & 0xF
        self.ki_shift = (loop_gains >> 12) & 0xF
        self.fsk = fsk
        self.window = [(0, 0)] * 4
        self.phase = 0
        self.adjust = 0
        self.integrator = 0
        self.pending = None
        self.middle = (0, 0)
        self.previous = (0, 0)
        self.detector = LockDetector((lock_cfg >> 8) & 0xFF, 3)

    @property
    def lock(self):
        return self.detector.lock

    def push(self, sample):
        """Takes one combined sample and returns the on-time interpolant or None."""
        self.window = self.window[1:] + [sample]
        symbol = None

        # Interpolate one sample after the crossing
        if self.pending is not None:
            on_time, mu = self.pending
            self.pending = None
            value = tuple(int(round(cubic([point[part] for point in self.window], mu))) for part in (0, 1))
            if on_time:
                symbol = value
                self.update(value)
            else:
                self.middle = value

        # Timing NCO
        step = max(1 << 16, min((1 << 23) - 1, self.step + self.adjust))
        start = self.phase
        self.phase = (self.phase + step) & 0xFFFFFF
        if (start ^ self.phase) >> 23:
            residual = self.phase & 0x7FFFFF
            mu = ((step - residual) << 14) // step / (1 << 14)
            self.pending = (self.phase < start, mu)
        return symbol

    def update(self, symbol):
        previous = self.previous
        middle = self.middle
        if self.fsk:
            error = ((symbol[0] - previous[0]) * middle[0] + (symbol[1] - previous[1]) * middle[1]) >> 16
        else:
            error = (middle[0] * (sign(symbol[0]) - sign(previous[0]))
                     + middle[1] * (sign(symbol[1]) - sign(previous[1]))) // 4
        self.integrator = saturate(self.integrator + ((error << 8) >> self.ki_shift), 32)
        self.adjust = ((error << 8) >> self.kp_shift) + (self.integrator >> 8)

        difference = magnitude((symbol[0] - previous[0], symbol[1] - previous[1]))
        total = magnitude((symbol[0] + previous[0], symbol[1] + previous[1]))
        if self.fsk:
            self.detector.push(difference - total)
        elif difference > total:
            self.detector.push(magnitude(symbol) - magnitude(middle))
        self.previous = symbol


class SymbolDecider:
    def __init__(self, fsk=False):
        self.fsk = fsk
        self.previous = (0, 0)
        self.last_symbol = 0
        self.delayed = [0, 0]
        self.total = 0

    def sample(self, combined):
        """FSK discriminator, entering the sum two samples late."""
        term = (self.previous[0] * combined[1] - self.previous[1] * combined[0]) >> 12
        self.previous = combined
        self.total += self.delayed[0]
        self.delayed = [self.delayed[1], term]

    def decide(self, symbol, carrier_lock, timing_lock):
        if self.fsk:
            bit = int(self.total > 0)
            soft = min(8191, abs(self.total) >> 4)
            self.total = 0
        else:
            bit = int((symbol[0] < 0) != (self.last_symbol < 0))
            soft = min(8191, min(abs(symbol[0]), abs(self.last_symbol)) >> 2)
            self.last_symbol = symbol[0]
        return (bit << 15) | (int(carrier_lock) << 14) | (int(timing_lock) << 13) | soft


class Receiver:
    """Whole signal path, one output set at a time."""

    def __init__(self, fsk=False, mains60=False, comb_cfg=DEFAULT_COMB_CFG, comb_bypass=False,
                 carrier_step=DEFAULT_CARRIER_STEP, symbol_step=DEFAULT_SYMBOL_STEP,
                 loop_gains=DEFAULT_LOOP_GAINS, lock_cfg=DEFAULT_LOCK_CFG, fine_loop="release"):
        self.combs = [CombCanceller(mains60, comb_cfg, comb_bypass, fine_loop) for _ in range(3)]
        self.mixer = NcoMixer(carrier_step)
        self.lowpass = [Fir(16) for _ in range(6)]
        self.mrc = MrcCombiner()
        self.costas = CostasLoop(loop_gains, lock_cfg, fsk)
        self.gardner = GardnerTiming(symbol_step, loop_gains, lock_cfg, fsk)
        self.decider = SymbolDecider(fsk)
        self.adjust = 0

    def configure(self, comb_cfg):
        for comb_unit in self.combs:
            comb_unit.configure(comb_cfg)

    def push(self, channel, cic=None):
        if cic is not None:
            for k in range(3):
                self.combs[k].push_cic(int(cic[k]))
        comb = [self.combs[k].push(int(channel[k])) for k in range(3)]
        mixed = self.mixer.mix(comb, self.adjust)
        flat = [value for pair in mixed for value in pair]
        taps = COEFFICIENTS["IMAGE_LOWPASS"]
        filtered = [self.lowpass[n].push(flat[n], taps) for n in range(6)]
        combined = self.mrc.push([(filtered[2 * k], filtered[2 * k + 1]) for k in range(3)])

        self.adjust = self.costas.push(*combined)
        self.decider.sample(combined)
        symbol = self.gardner.push(combined)
        word = None
        if symbol is not None:
            word = self.decider.decide(symbol, self.costas.lock, self.gardner.lock)
        return {
            "comb": comb,
            "mains_step": [comb_unit.mains_step for comb_unit in self.combs],
            "combined": combined,
            "adjust": self.adjust,
            "carrier_lock": self.costas.lock,
            "timing_lock": self.gardner.lock,
            "word": word,
        }


def run(words, fsk=False, **options):
    cic, channel = front_end(words, fsk)
    receiver = Receiver(fsk=fsk, **options)
    trace = [receiver.push(row, cic_row) for row, cic_row in zip(channel, cic)]
    return cic, channel, trace, receiver


# Checks

def compare_bits(trace, bits, settled=False):
    """Decided bits against the sent ones, counted as the testbench counts them.

    The count starts four words after the first word with both lock bits, or with
    settled=True four words after the last word without them.
    """
    words = [(index, entry["word"]) for index, entry in enumerate(trace) if entry["word"] is not None]
    decided = [(word >> 15) & 1 for _, word in words]
    locked = [bool((word >> 14) & 1 and (word >> 13) & 1) for _, word in words]
    result = {"symbols": len(words), "lock_symbol": None, "lock_ms": None, "checked": 0,
              "errors": None, "lock_lost": None, "alignments": 0}
    if True not in locked:
        return result
    first = locked.index(True)
    if settled:
        first = len(locked) - locked[::-1].index(False) if False in locked else 0
        if first >= len(locked):
            return result
    result["lock_symbol"] = first
    result["lock_ms"] = words[first][0] / OUTPUT_RATE * 1e3
    start = first + 4
    if start + 16 > len(decided):
        return result

    matches = []
    for offset in range(-start, len(bits) - start - 15):
        if all(decided[k] == bits[k + offset] for k in range(start, start + 16)):
            matches.append(offset)
    result["alignments"] = len(matches)
    if len(matches) != 1:
        return result
    checked = [k for k in range(start, len(decided)) if k + matches[0] < len(bits)]
    result["checked"] = len(checked)
    result["errors"] = sum(decided[k] != bits[k + matches[0]] for k in checked)
    result["lock_lost"] = sum(not locked[k] for k in checked)
    return result


def settled_ms(flags):
    """Time from which a lock flag stays asserted to the end, or None."""
    flags = list(flags)
    if not flags or not flags[-1]:
        return None
    index = len(flags)
    while index > 0 and flags[index - 1]:
        index -= 1
    return index / OUTPUT_RATE * 1e3


def main():
    sys.dont_write_bytecode = True
    import workload

    output = MODEL_DIR.parent / "build" / "model"
    output.mkdir(parents=True, exist_ok=True)
    lines = []

    # Front end against the direct computation
    for fsk in (False, True):
        words, _ = workload.workload(0.03, fsk=fsk)
        cic, channel = front_end(words, fsk)
        direct_cic, direct_channel = front_end_direct(words, fsk)
        same = np.array_equal(cic, direct_cic) and np.array_equal(channel, direct_channel)
        lines.append(f"front end {'fsk' if fsk else 'bpsk'}: {len(cic)} sets, "
                     f"{'equal to' if same else 'DIFFERENT from'} the direct computation")
        if not same:
            raise SystemExit("\n".join(lines))

    # Start on the first X word
    words, _ = workload.workload(0.005)
    frames = [False, False] + [index % 3 == 0 for index in range(len(words))]
    late_cic, late_channel = front_end([7, -7] + list(words), frames=frames)
    cic, channel = front_end(words)
    same = np.array_equal(late_cic, cic) and np.array_equal(late_channel, channel)
    lines.append(f"router: two words before the first X word {'ignored' if same else 'NOT ignored'}")
    if not same:
        raise SystemExit("\n".join(lines))

    # Workload runs
    reduced = tuple(size / 2 if harmonic > 10 else size
                    for harmonic, size in zip(workload.MAINS_HARMONIC, workload.MAINS_AMPLITUDE))
    cases = [
        ("bpsk", False, 0.03, {}),
        ("fsk", True, 0.03, {}),
        ("bpsk, in-band hum / 2", False, 0.03, {"mains_amplitude": reduced}),
        ("fsk, in-band hum / 2", True, 0.03, {"mains_amplitude": reduced}),
        ("bpsk, 60 ms", False, 0.06, {}),
        ("bpsk, 60 ms, settled", False, 0.06, {}),
    ]
    lines.append("")
    lines.append(f"{'case':24} {'carrier':>8} {'timing':>8} {'both':>8} {'checked':>8} {'errors':>7} {'lost':>5}")
    for name, fsk, duration, settings in cases:
        words, bits = workload.workload(duration, fsk=fsk, **settings)
        _, _, trace, _ = run(words, fsk=fsk)
        result = compare_bits(trace, bits, settled="settled" in name)
        carrier = settled_ms(entry["carrier_lock"] for entry in trace)
        timing = settled_ms(entry["timing_lock"] for entry in trace)

        def show(value, digits=1):
            return "-" if value is None else f"{value:.{digits}f}"

        lines.append(f"{name:24} {show(carrier):>8} {show(timing):>8} {show(result['lock_ms']):>8} "
                     f"{result['checked']:>8} {show(result['errors'], 0):>7} {show(result['lock_lost'], 0):>5}")

    text = "\n".join(lines) + "\n"
    (output / "workload.txt").write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
