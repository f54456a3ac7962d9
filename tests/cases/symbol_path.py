"""Gardner loop, FSK decisions and lock bits of the chain vectors, bit for bit (FSK only)."""


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, value))


def booth(value, code):
    if code in (1, 2):
        return value
    if code == 3:
        return 2 * value
    if code == 4:
        return -2 * value
    if code in (5, 6):
        return -value
    return 0


def interpolator_product(operand, multiplier):
    """Two radix-4 digits a step, shifted right by 4, 4, 4 and then 2."""
    bits = multiplier & 0xFFFF
    windows = ((bits & 0xF) << 1, (bits >> 3) & 0x1F, (bits >> 7) & 0x1F, (bits >> 11) & 0x1F)
    product = 0
    for step, digits in enumerate(windows):
        row_low = wrap(booth(operand, digits & 7), 20)
        row_high = wrap(booth(operand, digits >> 2), 20)
        partial = wrap(product + row_low + 4 * row_high, 24)
        product = wrap(partial >> (2 if step == 3 else 4), 22)
    return product


def discriminator_product(previous, current):
    """previous_i * q - previous_q * i, one radix-4 digit of each a step."""
    extended = [(value & 0xFFFF) << 1 for value in current]
    product = 0
    for step in range(1, 9):
        code_i = (extended[0] >> (2 * (step - 1))) & 7
        code_q = (extended[1] >> (2 * (step - 1))) & 7
        rows = wrap(wrap(booth(previous[0], code_q), 18) - wrap(booth(previous[1], code_i), 18), 19)
        partial = wrap(product + (4 * rows if step == 8 else rows), 22)
        product = wrap(partial >> 2, 21) if step < 7 else wrap(partial, 21)
    return product


class SymbolPath:
    def __init__(self, symbol_step, loop_gains, lock_cfg):
        self.symbol_step = symbol_step
        self.kp = (loop_gains >> 8) & 0xF
        self.ki = (loop_gains >> 12) & 0xF
        self.timing_threshold = (lock_cfg >> 8) & 0xFF
        self.carrier_threshold = lock_cfg & 0xFF

        # Gardner loop
        self.step = 0
        self.phase = 0
        self.sample = (0, 0)
        self.first = (0, 0)
        self.second = (0, 0)
        self.third = (0, 0)
        self.pending = False
        self.pending_on_time = False
        self.mu = 0
        self.interp = [0, 0]
        self.mid = [0, 0]
        self.symbol = [0, 0]
        self.timing_error = 0
        self.integrator = 0
        self.adjust = 0
        self.average = 0
        self.timing_lock = False

        # FSK discriminator and carrier lock
        self.previous = (0, 0)
        self.early = 0
        self.late = 0
        self.sum = 0
        self.carrier_average = 0
        self.carrier_lock = False

    def clamped_step(self):
        return max(0x010000, min(0x7FFFFF, (self.symbol_step << 8) + self.adjust))

    def divide(self):
        remainder = (self.phase & 0x7FFFFF) << 1
        for _ in range(14):
            trial = wrap(remainder - self.step, 24)
            if trial >= 0:
                remainder = (trial & 0x7FFFFF) << 1
                self.mu = (self.mu << 1) & 0x3FFF
            else:
                remainder = (remainder & 0x7FFFFF) << 1
                self.mu = ((self.mu << 1) | 1) & 0x3FFF

    def interpolate(self):
        """Cubic interpolant at mu, in backward-difference form."""
        mu_third = (interpolator_product(self.mu, 21845) >> 2) & 0x1FFF
        second_factor = wrap(0xC000 | self.mu, 16) >> 1
        third_factor = wrap(0x8000 | self.mu, 16)
        result = []
        for part in (0, 1):
            product = interpolator_product(self.third[part], mu_third)
            product = interpolator_product(wrap(product + self.second[part], 19), second_factor)
            product = interpolator_product(wrap(product + self.first[part], 19), third_factor)
            result.append(saturate(wrap(self.sample[part] + product, 22), 16))
        return result

    def on_time(self, result):
        self.interp = result
        delta = [wrap(self.interp[k] - self.symbol[k], 17) for k in (0, 1)]
        total = [wrap(self.interp[k] + self.symbol[k], 17) for k in (0, 1)]

        # FSK timing error from the symbol difference and the mid interpolant
        error = wrap(interpolator_product(delta[0], self.mid[0]), 20)
        self.timing_error = wrap((error + interpolator_product(delta[1], self.mid[1])) >> 2, 20)

        # Lock average
        metric = wrap(abs(delta[0]) + abs(delta[1]) - abs(total[0]) - abs(total[1]), 20)
        metric = wrap(metric - self.average, 20)
        self.average = wrap(self.average + (metric >> 3), 20)
        if self.average > (self.timing_threshold << 6):
            self.timing_lock = True
        elif self.average < (self.timing_threshold << 5):
            self.timing_lock = False

    def loop_filter(self):
        shifted = wrap(self.timing_error << 8, 28)
        self.integrator = saturate(self.integrator + (shifted >> self.ki), 32)
        self.adjust = saturate((self.integrator >> 8) + (shifted >> self.kp), 24)
        self.symbol = list(self.interp)

    def decide(self):
        sign = self.sum < 0
        size = abs(self.sum)
        word = (1 << 15) if (not sign and self.sum != 0) else 0
        word |= (1 << 14) if self.carrier_lock else 0
        word |= (1 << 13) if self.timing_lock else 0
        word |= 0x1FFF if (size >> 4) > 8191 else (size >> 4) & 0x1FFF
        self.sum = 0
        return word

    def push(self, i, q):
        """One combined sample. Returns the symbol word that it completes, or None."""

        # Carrier lock average (Costas, with the correction held in FSK)
        step_value = wrap((abs(i) + abs(q) - self.carrier_average) >> 7, 19)
        self.carrier_average = wrap(self.carrier_average + step_value, 19)
        if self.carrier_average > (self.carrier_threshold << 6):
            self.carrier_lock = True
        elif self.carrier_average < (self.carrier_threshold << 5):
            self.carrier_lock = False

        # Discriminator, summed two samples late
        product = discriminator_product(self.previous, (i, q))
        self.sum = saturate(self.sum + self.late, 24)
        self.late = self.early
        self.early = product
        self.previous = (i, q)

        # Timing NCO and differences; the step register follows the adjust one edge late
        first = (i - self.sample[0], q - self.sample[1])
        second = (first[0] - self.first[0], first[1] - self.first[1])
        third = (second[0] - self.second[0], second[1] - self.second[1])
        self.sample, self.first, self.second, self.third = (i, q), first, second, third
        phase_next = (self.phase + self.step) & 0xFFFFFF
        crossing = (phase_next >> 23) != (self.phase >> 23)
        crossing_on_time = not (phase_next >> 23)
        self.phase = phase_next
        self.step = self.clamped_step()

        symbol_due = False
        if self.pending:
            self.pending = False
            result = self.interpolate()
            if self.pending_on_time:
                self.on_time(result)
                symbol_due = True
            else:
                self.mid = result
                self.interp[0] = result[0]
            if crossing:
                self.divide()
                self.pending = True
                self.pending_on_time = crossing_on_time
        elif crossing:
            self.divide()
            self.pending = True
            self.pending_on_time = crossing_on_time
        if not symbol_due:
            return None
        self.loop_filter()
        self.step = self.clamped_step()
        return self.decide()
