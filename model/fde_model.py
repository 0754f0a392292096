import math

# BURST FORMAT

UW_LENGTH = 32
BLOCK_LENGTH = 256
DATA_LENGTH = 224
TRAINING_END = 287                      # last sample of the training block

UW_I_BITS = 0x6A1F3C95
UW_Q_BITS = 0x33D258E7
UW = [(1 - 2 * ((UW_I_BITS >> i) & 1), 1 - 2 * ((UW_Q_BITS >> i) & 1)) for i in range(UW_LENGTH)]

# ARITHMETIC

ATAN_TABLE = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]
ROT_STEPS = 14
VEC_STEPS = 16
ROT_GAIN = 19898
ONE = (16384, 0)

TURN = 1 << 16
PHASE_MODULUS = 1 << 24


def sat(x, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(x, low), high)


def rnd(x, shift):
    if shift >= 1:
        return (x + (1 << (shift - 1))) >> shift
    return x << (-shift)


def fits(x, width):
    return -(1 << (width - 1)) <= x < (1 << (width - 1))


def signed(x, width):
    x &= (1 << width) - 1
    return x - (1 << width) if x >> (width - 1) else x


def rot(x, y, angle):
    q = ((angle + 0x2000) % TURN) >> 14
    r = ((angle + 0x2000) % (1 << 14)) - 0x2000

    # exact quarter turns
    if q == 1:
        x, y = -y, x
    elif q == 2:
        x, y = -x, -y
    elif q == 3:
        x, y = y, -x

    # CORDIC steps
    for i in range(ROT_STEPS):
        if r >= 0:
            x, y, r = x - (y >> i), y + (x >> i), r - ATAN_TABLE[i]
        else:
            x, y, r = x + (y >> i), y - (x >> i), r + ATAN_TABLE[i]
        assert fits(x, 19) and fits(y, 19)

    return sat(rnd(x * ROT_GAIN, 15), 16), sat(rnd(y * ROT_GAIN, 15), 16)


def vectoring(x, y):
    # angle and the final x, which is the magnitude times the CORDIC gain
    if x < 0:
        x, y, t = -x, -y, 0x8000
    else:
        t = 0

    for i in range(VEC_STEPS):
        if y >= 0:
            x, y, t = x + (y >> i), y - (x >> i), (t + ATAN_TABLE[i]) % TURN
        else:
            x, y, t = x - (y >> i), y + (x >> i), (t - ATAN_TABLE[i]) % TURN
        assert fits(x, 24) and fits(y, 24)

    return t, x


def vec(x, y):
    return vectoring(x, y)[0]


def mul(b, c):
    br, bi = b
    cr, ci = c
    assert fits(br, 18) and fits(bi, 18)
    return sat(rnd(br * cr - bi * ci, 15), 16), sat(rnd(br * ci + bi * cr, 15), 16)


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


TWIDDLE = [(round_half_away(16384 * math.cos(2 * math.pi * e / 256)),
            round_half_away(-16384 * math.sin(2 * math.pi * e / 256))) for e in range(256)]

# MEMORY LAYOUT


def digits(n):
    return [(n >> (2 * i)) & 3 for i in range(4)]


def from_digits(d):
    return d[0] + 4 * d[1] + 16 * d[2] + 64 * d[3]


def digit_reverse(n):
    return from_digits(digits(n)[::-1])


def bank_of(n):
    return sum(digits(n)) % 4


def bank_address(slot, n):
    d = digits(n)
    return (slot << 6) | (d[3] << 4) | (d[2] << 2) | d[1]


def input_buffer_location(context, buffer, j):
    memory = (j >> 7) & 1
    return memory, (context << 8) | (buffer << 7) | (((j >> 6) & 1) << 6) | (j & 63)


def coefficient_location(region, index, n):
    # Region 0 holds weights (index is the context), region 1 reference copies.
    bank = bank_of(n)
    d = digits(n)
    address = (region << 8) | (index << 7) | ((bank & 1) << 6) | (d[3] << 4) | (d[2] << 2) | d[1]
    return bank >> 1, address


class Memories:
    def __init__(self):
        self.banks = [[(0, 0)] * 256 for _ in range(4)]
        self.input_buffer = [[(0, 0)] * 512 for _ in range(2)]
        self.coefficients = [[(0, 0)] * 512 for _ in range(2)]

    def read_bank(self, slot, n):
        return self.banks[bank_of(n)][bank_address(slot, n)]

    def write_bank(self, slot, n, value):
        self.banks[bank_of(n)][bank_address(slot, n)] = value

    def write_input(self, context, buffer, j, value):
        memory, address = input_buffer_location(context, buffer, j)
        self.input_buffer[memory][address] = value

    def read_input(self, context, buffer, j):
        memory, address = input_buffer_location(context, buffer, j)
        return self.input_buffer[memory][address]

    def write_weight(self, context, n, value):
        memory, address = coefficient_location(0, context, n)
        self.coefficients[memory][address] = value

    def read_weight(self, context, n):
        memory, address = coefficient_location(0, context, n)
        return self.coefficients[memory][address]

    def write_reference(self, copy, bin_index, value):
        memory, address = coefficient_location(1, copy, bin_index)
        self.coefficients[memory][address] = value

    def read_reference(self, copy, n):
        # Position n holds bin digit_reverse(n) after three forward passes.
        memory, address = coefficient_location(1, copy, digit_reverse(n))
        return self.coefficients[memory][address]


# ENGINE

# pass: varied digit, then the digits of the issue slot from the most significant
PASSES = {
    ("forward", 0): (3, (2, 1, 0)),
    ("forward", 1): (2, (1, 3, 0)),
    ("forward", 2): (1, (0, 3, 2)),
    ("forward", 3): (0, (1, 3, 2)),
    ("inverse", 0): (0, (1, 3, 2)),
    ("inverse", 1): (1, (2, 3, 0)),
    ("inverse", 2): (2, (3, 1, 0)),
    ("inverse", 3): (3, (2, 1, 0)),
}

FORWARD = [("forward", p) for p in range(4)]
INVERSE = [("inverse", p) for p in range(4)]


def butterfly_positions(pass_name, t):
    varied, slot_digits = PASSES[pass_name]
    d = [0, 0, 0, 0]
    d[slot_digits[0]] = (t >> 4) & 3
    d[slot_digits[1]] = (t >> 2) & 3
    d[slot_digits[2]] = t & 3
    positions = []
    for k in range(4):
        d[varied] = k
        positions.append(from_digits(d))
    return positions


def butterfly(a, inverse):
    (a0r, a0i), (a1r, a1i), (a2r, a2i), (a3r, a3i) = a
    b0 = (a0r + a1r + a2r + a3r, a0i + a1i + a2i + a3i)
    b2 = (a0r - a1r + a2r - a3r, a0i - a1i + a2i - a3i)

    # b1 uses -j a1 and +j a3, b3 the opposite
    minus = (a0r + a1i - a2r - a3i, a0i - a1r - a2i + a3r)
    plus = (a0r - a1i - a2r + a3i, a0i + a1r - a2i - a3r)
    if inverse:
        return [b0, plus, b2, minus]
    return [b0, minus, b2, plus]


def twiddle(pass_name, n, k, table=TWIDDLE):
    direction, p = pass_name
    index = n if direction == "forward" else digit_reverse(n)
    r = index % (4 ** (3 - p))
    tr, ti = table[(k * r * 4 ** p) % 256]
    if direction == "inverse":
        return tr, -ti
    return tr, ti


def engine_pass(memories, slot, pass_name, read=None, multiplier=None, table=TWIDDLE, capture=None):
    inverse = pass_name[0] == "inverse"
    for t in range(64):
        positions = butterfly_positions(pass_name, t)

        # operands from the banks unless the pass has its own reader
        if read is None:
            operands = [memories.read_bank(slot, n) for n in positions]
        else:
            operands = [read(n) for n in positions]

        sums = butterfly(operands, inverse)
        for k, n in enumerate(positions):
            if capture is not None:
                capture[n] = sums[k]
            coefficient = twiddle(pass_name, n, k, table) if multiplier is None else multiplier(n)
            memories.write_bank(slot, n, mul(sums[k], coefficient))


def forward_transform(memories, slot, read, multiplier, table=TWIDDLE, capture=None):
    engine_pass(memories, slot, FORWARD[0], read=read, table=table)
    engine_pass(memories, slot, FORWARD[1], table=table)
    engine_pass(memories, slot, FORWARD[2], table=table)
    engine_pass(memories, slot, FORWARD[3], multiplier=multiplier, table=table, capture=capture)


def inverse_transform(memories, slot, table=TWIDDLE):
    for pass_name in INVERSE:
        engine_pass(memories, slot, pass_name, table=table)


def read_window(memories, slot):
    def read(n):
        return memories.read_bank(slot, n) if n < UW_LENGTH else (0, 0)
    return read


def read_block(memories, context, buffer):
    def read(n):
        return memories.read_input(context, buffer, n)
    return read


def training_job(memories, slot, context, buffer, copy):
    forward_transform(memories, slot, read_block(memories, context, buffer),
                      lambda n: memories.read_reference(copy, n))
    inverse_transform(memories, slot)
    forward_transform(memories, slot, read_window(memories, slot), lambda n: ONE)


def data_job(memories, slot, context, buffer):
    forward_transform(memories, slot, read_block(memories, context, buffer),
                      lambda n: memories.read_weight(context, n))
    inverse_transform(memories, slot)
    return [memories.read_bank(slot, n) for n in range(BLOCK_LENGTH)]


# Plain transforms on a scratch slot, for the generator and the checks.
def transform(samples, inverse=False, table=TWIDDLE):
    memories = Memories()
    for n, value in enumerate(samples):
        memories.write_bank(0, n, value)
    if inverse:
        inverse_transform(memories, 0, table)
    else:
        forward_transform(memories, 0, None, lambda n: ONE, table)
    return [memories.read_bank(0, n) for n in range(BLOCK_LENGTH)]


def training_spectrum(samples):
    # Y[K] at the multipliers of forward pass 3, indexed by bin
    memories = Memories()
    capture = {}
    forward_transform(memories, 0, lambda n: samples[n], lambda n: ONE, capture=capture)
    return [capture[digit_reverse(k)] for k in range(BLOCK_LENGTH)]


# WEIGHT UNIT

def weight(hr, hi, noise):
    d = min(hr * hr + hi * hi + noise, (1 << 32) - 1)
    if d == 0:
        return 0, 0
    e = 32 - d.bit_length()
    m = ((d << e) & 0xFFFFFFFF) >> 16
    rr = (1 << 31) // m
    return sat(rnd(hr * rr, 23 - e), 16), sat(rnd(-hi * rr, 23 - e), 16)


def weight_unit(memories, slot, context, noise):
    for n in range(BLOCK_LENGTH):
        hr, hi = memories.read_bank(slot, n)
        memories.write_weight(context, n, weight(hr, hi, noise))


# OFFSET ESTIMATOR

def uw_correlation(samples):
    cr = sum(si * ui + sq * uq for (si, sq), (ui, uq) in zip(samples, UW))
    ci = sum(sq * ui - si * uq for (si, sq), (ui, uq) in zip(samples, UW))
    return cr, ci


def uw_angle(samples):
    # theta_m from the raw samples of UW m
    return vec(*uw_correlation(samples))


def offset_estimate(theta, theta_before):
    # signed 16-bit step, kept modulo 2^24 for the phase accumulator
    return signed(theta - theta_before, 16) % PHASE_MODULUS


def phase_step(estimates, n):
    if n < 2 * BLOCK_LENGTH + 64:
        return estimates[1]
    return estimates[(n - 64) // BLOCK_LENGTH]


def store_sample(sample, phase):
    si, sq = sample
    return rot(4 * si, 4 * sq, (-(phase >> 8)) % TURN)


# PHASE TRACKER AND OUTPUT

def trailing_uw_angle(y):
    pr, pi = uw_correlation(y[DATA_LENGTH:])
    return vec(sat(pr, 22), sat(pi, 22))


def phase_tracker(y, theta_prev, llr=False):
    theta = trailing_uw_angle(y)
    delta = signed(theta - theta_prev, 16)
    if llr:
        gain, shift = llr_scale(y)
    symbols = []
    for i in range(DATA_LENGTH):
        psi = (((256 * theta_prev + delta * (i + 16) + 128) % PHASE_MODULUS) >> 8) % TURN
        zr, zi = rot(y[i][0], y[i][1], (-psi) % TURN)
        if llr:
            symbols.append((llr_value(zr, gain, shift), llr_value(zi, gain, shift)))
        else:
            symbols.append((sat(rnd(zr, 5), 8), sat(rnd(zi, 5), 8)))
    return symbols, theta


# NOISE ESTIMATE AND LLR

# round(2^5 * 496 / (K (32.5 + j))), K the gain of the 16 VEC steps
LLR_TABLE = [297, 288, 279, 272, 264, 257, 250, 244, 238, 232, 227, 222, 217, 212, 207, 203,
             199, 195, 191, 187, 184, 180, 177, 174, 171, 168, 165, 162, 159, 157, 154, 152]
RESIDUAL_FLOOR = 64
MAGNITUDE_BITS = 9
GAIN_BITS = 6
SHIFT_MIN = -2
LLR_LIMIT = 127


def bit_length_excess(value, bits):
    return max(value.bit_length() - bits, 0)


def uw_residual(y):
    # 64 times the energy left after fitting the UW's gain and phase, on the
    # UW samples rounded to the soft-symbol scale
    uw = [(rnd(yr, 5), rnd(yi, 5)) for yr, yi in y[DATA_LENGTH:]]
    pr, pi = uw_correlation(uw)
    energy = sum(yr * yr + yi * yi for yr, yi in uw)
    residual = 64 * energy - pr * pr - pi * pi
    assert 0 <= residual <= (1 << 32)
    return residual


def llr_scale(y):
    pr, pi = uw_correlation(y[DATA_LENGTH:])
    magnitude = vectoring(sat(pr, 22), sat(pi, 22))[1]
    residual = max(uw_residual(y), RESIDUAL_FLOOR)

    # reciprocal from the five bits below the leading one
    length = residual.bit_length()
    top = residual >> (length - 6)

    # magnitude and product each cut to their leading bits
    magnitude_shift = bit_length_excess(magnitude, MAGNITUDE_BITS)
    product = (magnitude >> magnitude_shift) * LLR_TABLE[top - 32]
    gain_shift = bit_length_excess(product, GAIN_BITS)

    # Below -2 the gain is at least 32 and every nonzero value saturates at
    # -2 as well.
    shift = length + 9 - magnitude_shift - gain_shift
    return product >> gain_shift, max(shift, SHIFT_MIN)


def llr_value(z, gain, shift):
    return min(max(rnd(z * gain, shift), -LLR_LIMIT), LLR_LIMIT)


# BURST HANDLING

STATUS_OVERFLOW = 1
STATUS_STRAY = 2
STATUS_MALFORMED = 4


class WestSample:
    def __init__(self, first, last, carrier, tag, i, q):
        self.first = first
        self.last = last
        self.carrier = carrier
        self.tag = tag
        self.i = i
        self.q = q


class EastSymbol:
    def __init__(self, first, last, carrier, tag, i, q):
        self.first = first
        self.last = last
        self.carrier = carrier
        self.tag = tag
        self.i = i
        self.q = q


class Burst:
    def __init__(self, carrier, tag, context, copy, line):
        self.carrier = carrier
        self.tag = tag
        self.context = context
        self.copy = copy
        self.line = line                # west line of the first sample
        self.count = 0                  # samples accepted so far
        self.uw = []                    # raw samples of the current UW
        self.training = []              # raw training samples before the replay
        self.theta = []                 # theta_m
        self.estimates = {}             # f_m
        self.phase = 0                  # phi of the last stored sample
        self.theta_prev = 0


def is_data_block_end(n):
    return n > TRAINING_END and (n - 32) % BLOCK_LENGTH == BLOCK_LENGTH - 1


class Demodulator:
    def __init__(self, copies, noise, llr=False):
        self.memories = Memories()
        for copy, bins in enumerate(copies):
            for k, value in enumerate(bins):
                self.memories.write_reference(copy, k, value)
        self.noise = noise
        self.llr = llr                  # LLR_CONTROL.enable
        self.open = {}                  # carrier -> Burst
        self.contexts = [None, None]
        self.slot = 0
        self.status = 0
        self.bursts = 0
        self.east = []
        self.blocks = []                # (first line of the burst, block number, symbols)

    def next_slot(self):
        slot = self.slot
        self.slot = (self.slot + 1) % 4
        return slot

    def open_burst(self, sample, ref_active, line):
        context = self.contexts.index(None)
        burst = Burst(sample.carrier, sample.tag, context, ref_active, line)
        self.contexts[context] = burst
        self.open[sample.carrier] = burst
        self.bursts += 1
        return burst

    def close_burst(self, burst):
        self.contexts[burst.context] = None
        del self.open[burst.carrier]

    def abort_burst(self, burst):
        self.status |= STATUS_MALFORMED
        self.close_burst(burst)

    def accept(self, sample, ref_active, line):
        # first samples, strays and overflow
        if sample.first:
            if sample.carrier in self.open:
                self.abort_burst(self.open[sample.carrier])
            elif len(self.open) == 2:
                self.status |= STATUS_OVERFLOW
                return
            burst = self.open_burst(sample, ref_active, line)
        elif sample.carrier in self.open:
            burst = self.open[sample.carrier]
        else:
            self.status |= STATUS_STRAY
            return

        # w_last anywhere but the end of a data block aborts
        n = burst.count
        if sample.last and not is_data_block_end(n):
            self.abort_burst(burst)
            return
        burst.count += 1
        self.burst_sample(burst, n, (sample.i, sample.q), sample.last)
        if sample.last:
            self.close_burst(burst)

    def burst_sample(self, burst, n, raw, last):
        # offset estimate at the end of each UW
        if n % BLOCK_LENGTH < UW_LENGTH:
            burst.uw.append(raw)
            if n % BLOCK_LENGTH == UW_LENGTH - 1:
                m = n // BLOCK_LENGTH
                burst.theta.append(uw_angle(burst.uw))
                if m >= 1:
                    burst.estimates[m] = offset_estimate(burst.theta[m], burst.theta[m - 1])
                burst.uw = []

        if n < UW_LENGTH:
            return

        # training block, stored raw and then replayed
        if n <= TRAINING_END:
            burst.training.append(raw)
            if n == TRAINING_END:
                self.replay(burst)
                self.run_training(burst)
            return

        burst.phase = (burst.phase + phase_step(burst.estimates, n - 1)) % PHASE_MODULUS
        j = (n - 32) % BLOCK_LENGTH
        block = (n - 32) // BLOCK_LENGTH
        self.memories.write_input(burst.context, block % 2, j, store_sample(raw, burst.phase))
        if is_data_block_end(n):
            self.run_data(burst, block, last)

    def replay(self, burst):
        phase = (32 * burst.estimates[1]) % PHASE_MODULUS
        for j, raw in enumerate(burst.training):
            if j > 0:
                phase = (phase + burst.estimates[1]) % PHASE_MODULUS
            self.memories.write_input(burst.context, 0, j, store_sample(raw, phase))
        burst.phase = phase
        burst.training = []

    def run_training(self, burst):
        slot = self.next_slot()
        training_job(self.memories, slot, burst.context, 0, burst.copy)
        weight_unit(self.memories, slot, burst.context, self.noise)

    def run_data(self, burst, block, last):
        slot = self.next_slot()
        y = data_job(self.memories, slot, burst.context, block % 2)
        symbols, burst.theta_prev = phase_tracker(y, burst.theta_prev, self.llr)
        self.blocks.append((burst.line, block, symbols))
        for i, (ei, eq) in enumerate(symbols):
            first = block == 1 and i == 0
            final = last and i == DATA_LENGTH - 1
            self.east.append(EastSymbol(first, final, burst.carrier, burst.tag, ei, eq))


def demodulate(west, copies, noise, ref_active, llr=False):
    # ref_active(line) gives CONTROL.ref_active when west line `line` is accepted
    demodulator = Demodulator(copies, noise, llr)
    for line, sample in enumerate(west):
        demodulator.accept(sample, ref_active(line), line)
    return demodulator
