import math
import os
import sys

# one thread for numpy
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fde_model as model
import gen_cases

failures = []
checks = []


def report(name, passed, detail):
    checks.append(name)
    print("%-34s %s  %s" % (name, "PASS" if passed else "FAIL", detail))
    if not passed:
        failures.append(name)


def complex_array(values):
    return numpy.array([complex(r, i) for r, i in values])


def random_block(rng, sigma=2500):
    values = numpy.clip(numpy.round(rng.normal(0, sigma, (model.BLOCK_LENGTH, 2))), -8192, 8191).astype(int)
    return [(int(r), int(i)) for r, i in values]


# TABLES

def check_tables():
    atan = [round(2 ** 16 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(16)]
    gain = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(model.ROT_STEPS))
    uw_unit = all(abs(i) == 1 and abs(q) == 1 for i, q in model.UW)
    twiddle_error = 0.0
    for e, (real, imag) in enumerate(model.TWIDDLE):
        ideal = 16384 * numpy.exp(-2j * numpy.pi * e / 256)
        twiddle_error = max(twiddle_error, abs(real - ideal.real), abs(imag - ideal.imag))
    passed = (atan == model.ATAN_TABLE and round(2 ** 15 / gain) == model.ROT_GAIN and uw_unit
              and twiddle_error <= 0.5)
    return passed, "CORDIC gain %.6f, twiddle error %.3f LSB" % (gain, twiddle_error)


def check_pass_order():
    # every butterfly hits four banks, and every operand was written at least
    # 16 slots before the next pass reads it
    jobs = [model.FORWARD + model.INVERSE + model.FORWARD, model.FORWARD + model.INVERSE]
    conflicts = 0
    closest = 64
    for job in jobs:
        for before, after in zip(job, job[1:]):
            written = {}
            for t in range(64):
                positions = model.butterfly_positions(before, t)
                conflicts += len({model.bank_of(n) for n in positions}) != 4
                for n in positions:
                    written[n] = t
            for t in range(64):
                for n in model.butterfly_positions(after, t):
                    closest = min(closest, 64 + t - written[n])
    return conflicts == 0 and closest >= 16, "bank conflicts %d, closest read after write %d slots" % (
        conflicts, closest)


# ARITHMETIC

def check_forward_transform(table=model.TWIDDLE):
    rng = numpy.random.default_rng(11)
    errors = []
    for _ in range(8):
        block = random_block(rng)
        positions = model.transform(block, table=table)
        bins = complex_array([positions[model.digit_reverse(k)] for k in range(model.BLOCK_LENGTH)])
        errors.append(numpy.abs(bins - numpy.fft.fft(complex_array(block)) / 16))
    errors = numpy.concatenate(errors)
    rms = math.sqrt(numpy.mean(errors ** 2))
    return rms <= 1.5 and errors.max() <= 8, "against FFT / 16: rms %.2f, max %.2f LSB" % (rms, errors.max())


def check_round_trip():
    rng = numpy.random.default_rng(12)
    errors = []
    origin = []
    for _ in range(8):
        block = random_block(rng)
        back = model.transform(model.transform(block), inverse=True)
        error = numpy.abs(complex_array(back) - complex_array(block))
        errors.append(error[1:])
        origin.append(error[0])
    errors = numpy.concatenate(errors)
    rms = math.sqrt(numpy.mean(errors ** 2))

    # Rounding half up in every pass leaves a small DC bias in each spectrum,
    # and the inverse gathers it at sample 0, so that sample has its own bound.
    passed = rms <= 2.5 and errors.max() <= 8 and max(origin) <= 24
    return passed, "rms %.2f, max %.2f LSB, sample 0 max %.2f LSB" % (rms, errors.max(), max(origin))


def check_rot():
    rng = numpy.random.default_rng(13)
    excess = -1.0
    for _ in range(20000):
        x, y = (int(v) for v in rng.integers(-32768, 32768, 2))
        angle = int(rng.integers(0, model.TURN))
        ideal = complex(x, y) * numpy.exp(2j * numpy.pi * angle / model.TURN)
        if max(abs(ideal.real), abs(ideal.imag)) > 32760:
            continue
        error = abs(complex(*model.rot(x, y, angle)) - ideal)
        excess = max(excess, error - 3e-4 * abs(ideal))
    return excess <= 4, "error within 3e-4 |v| + %.2f LSB" % excess


def check_vec():
    rng = numpy.random.default_rng(14)
    worst = 0.0
    for _ in range(20000):
        magnitude = rng.uniform(2 ** 14, 2 ** 21)
        angle = rng.uniform(0, 2 * numpy.pi)
        x = int(magnitude * numpy.cos(angle))
        y = int(magnitude * numpy.sin(angle))
        ideal = (math.atan2(y, x) / (2 * math.pi) * model.TURN) % model.TURN
        worst = max(worst, abs((model.vec(x, y) - ideal + 32768) % model.TURN - 32768))
    return worst <= 4, "max error %.2f of 2^-16 turn for |v| >= 2^14" % worst


def check_weight():
    rng = numpy.random.default_rng(15)
    excess = -1.0
    for _ in range(20000):
        hr, hi = (int(v) for v in rng.integers(-8000, 8000, 2))
        noise = int(rng.integers(0, 200000))
        ideal = complex(hr, -hi) * 2 ** 24 / (hr * hr + hi * hi + noise)
        if max(abs(ideal.real), abs(ideal.imag)) > 32767:
            continue
        wr, wi = model.weight(hr, hi, noise)
        excess = max(excess, abs(wr - ideal.real) - abs(ideal.real) * 2 ** -14,
                     abs(wi - ideal.imag) - abs(ideal.imag) * 2 ** -14)
    unit = model.weight(1024, 0, 0) == (16384, 0)
    return excess <= 1 and unit, "error within 2^-14 |W| + %.2f LSB, unit channel %s" % (
        excess, "16384" if unit else "wrong")


# SOFT SYMBOLS

def check_high_snr():
    rng = numpy.random.default_rng(16)
    training = gen_cases.best_training(range(0, 12))
    references = {"A": gen_cases.reference_spectrum(training)}
    channel = numpy.zeros(gen_cases.MAX_DELAY + 1, dtype=complex)
    channel[[0, 4, 13]] = [0.95, 0.25j, 0.1]
    channel /= numpy.sqrt(numpy.sum(numpy.abs(channel) ** 2))

    plan = gen_cases.BurstPlan(3, 0x5C, 6, training, "A")
    lines = gen_cases.burst_samples(rng, plan, snr_db=40.0, channel=channel, offset=1.5e-4)
    case = gen_cases.Case("high_snr", lines, 6, snr_db=40.0)
    demodulator, bursts = gen_cases.run_case(case, references)
    snr, errors = gen_cases.soft_symbol_quality(demodulator, bursts)
    passed = errors == 0 and len(demodulator.blocks) == 6 and snr >= 30
    return passed, "40 dB, 3 taps, offset 1.5e-4: soft SNR %.1f dB, %d bit errors in %d symbols" % (
        snr, errors, 224 * len(demodulator.blocks))


# CASE FILES

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def west_sample(word):
    return model.WestSample(bool(word >> 39 & 1), bool(word >> 38 & 1), word >> 32 & 15, word >> 24 & 255,
                            model.signed(word >> 12, 12), model.signed(word, 12))


def complex_value(word):
    return model.signed(word, 16), model.signed(word >> 16, 16)


def run_case_files(name):
    prefix = os.path.join(gen_cases.CASE_DIRECTORY, name)
    west = [west_sample(word) for word in read_hex(prefix + "_west.hex")]
    reference = [complex_value(word) for word in read_hex(prefix + "_ref.hex")]
    config = read_hex(prefix + "_cfg.hex")
    east = read_hex(prefix + "_east.hex")

    # copy 1 holds A and is active first, copy 0 holds the second half
    copies = [reference[256:], reference[:256]]
    demodulator = model.demodulate(west, copies, config[0], lambda line: 1 if line < config[4] else 0)
    return demodulator, west, config, east


# case: data blocks sent per tag, tags that end with e_last (None: all), sticky STATUS
EXPECTED = {
    "workload": ({0x30: 16, 0x31: 16, 0x32: 16, 0x90: 16, 0x91: 16, 0x92: 16}, None, 0),
    "latency": ({0x20: 8, 0x21: 3, 0x22: 3}, None, 0),
    "first_block": ({0x11: 2, 0x6C: 2, 0xD5: 2, 0xF0: 2}, None, 0),
    "short_burst": ({0x40: 15, 0x41: 15, 0x50: 15, 0x51: 15}, None, 0),
    "backpressure": ({0x70: 4, 0x71: 4, 0xE0: 4, 0xE1: 4}, None, 0),
    "third_burst": ({0x1A: 4, 0x2A: 4}, None, model.STATUS_OVERFLOW | model.STATUS_STRAY),
    "back_to_back": ({0xB0: 3, 0xB1: 3, 0xB2: 3, 0xC0: 11}, None, 0),
    "malformed": ({0x41: 1, 0x61: 2, 0x62: 2, 0x43: 1}, {0x62, 0x43},
                  model.STATUS_STRAY | model.STATUS_MALFORMED),
    "registers": ({0x0A: 3, 0x0B: 3, 0x8A: 3, 0x8B: 3}, None, 0),
    "reset": ({0xA0: 2, 0xA1: 2, 0xA2: 2, 0xA3: 2}, None, 0),
    "uw_limit": ({0x50: 3, 0x51: 3, 0x52: 3, 0x53: 3, 0x54: 3, 0x55: 3}, None, 0),
}


def check_case(name):
    demodulator, west, config, east = run_case_files(name)
    words = [gen_cases.east_word(symbol) for symbol in demodulator.east]
    problems = []
    if words != east:
        mismatch = next((i for i, (a, b) in enumerate(zip(words, east)) if a != b), min(len(words), len(east)))
        problems.append("east differs from line %d" % mismatch)
    if config[1] != len(west) or config[2] != len(east):
        problems.append("line counts")
    if config[6:9] != [demodulator.bursts, len(demodulator.blocks), demodulator.status]:
        problems.append("counters")

    # structure against the case list
    blocks, ending, status = EXPECTED[name]
    sent = {}
    for line in range(0, len(east), model.DATA_LENGTH):
        sent[east[line] >> 16 & 255] = sent.get(east[line] >> 16 & 255, 0) + 1
    firsts = {word >> 16 & 255 for word in east if word >> 31 & 1}
    lasts = {word >> 16 & 255 for word in east if word >> 30 & 1}
    if sent != blocks or firsts != set(blocks) or lasts != (ending if ending is not None else set(blocks)):
        problems.append("blocks or flags")
    if demodulator.status != status:
        problems.append("status %d" % demodulator.status)
    if name == "registers" and not west[config[4]].first:
        problems.append("switch line is not a first sample")
    return not problems, "%d west, %d east lines%s" % (len(west), len(east),
                                                        ": " + ", ".join(problems) if problems else "")


def check_wrong_copy():
    # the bursts after the switch must depend on copy B
    demodulator, west, config, east = run_case_files("registers")
    prefix = os.path.join(gen_cases.CASE_DIRECTORY, "registers")
    reference = [complex_value(word) for word in read_hex(prefix + "_ref.hex")]
    stuck = model.demodulate(west, [reference[256:], reference[:256]], config[0], lambda line: 1)
    changed = sum(a.i != b.i or a.q != b.q for a, b in zip(stuck.east, demodulator.east))
    return changed > 1000, "%d of %d symbols change when copy A stays active" % (changed, len(east))


# UW TERMS AT THE SAMPLE LIMIT

def check_limit_terms():
    # (-2048, -2048) alone at UW symbol i gives +4096 in Cr where u[i] = -1-j
    # and in Ci where u[i] = -1+j
    sample = gen_cases.LIMIT_SAMPLE
    wrong = []
    for index, symbol in enumerate(model.UW):
        word = [sample if k == index else (0, 0) for k in range(model.UW_LENGTH)]
        cr, ci = model.uw_correlation(word)
        expected = (4096 if symbol == (-1, -1) else cr, 4096 if symbol == (-1, 1) else ci)
        if (cr, ci) != expected:
            wrong.append(index)
    return not wrong, "UW symbols with a wrong term: %s" % (wrong or "none")


def wrapped_uw_angle(samples):
    # the offset correlator with 13-bit terms, where -(sI + sQ) = 4096 wraps
    cr = sum(model.signed(si * ui + sq * uq, 13) for (si, sq), (ui, uq) in zip(samples, model.UW))
    ci = sum(model.signed(sq * ui - si * uq, 13) for (si, sq), (ui, uq) in zip(samples, model.UW))
    return model.vec(cr, ci)


def check_uw_limit(angle=wrapped_uw_angle):
    # every burst of the uw_limit case must change when the offset correlator
    # takes its angle from `angle` instead
    demodulator = run_case_files("uw_limit")[0]
    exact = model.uw_angle
    model.uw_angle = angle
    try:
        other = run_case_files("uw_limit")[0]
    finally:
        model.uw_angle = exact
    changed = {}
    for symbol, other_symbol in zip(demodulator.east, other.east):
        if (symbol.i, symbol.q) != (other_symbol.i, other_symbol.q):
            changed[symbol.tag] = changed.get(symbol.tag, 0) + 1
    tags = sorted({symbol.tag for symbol in demodulator.east})
    counts = ", ".join("%02x: %d" % (tag, changed.get(tag, 0)) for tag in tags)
    return sorted(changed) == tags, "changed symbols by tag (%s)" % counts


def main():
    report("tables", *check_tables())
    report("pass order", *check_pass_order())
    report("forward transform", *check_forward_transform())
    report("forward then inverse", *check_round_trip())
    report("ROT", *check_rot())
    report("VEC", *check_vec())
    report("weights", *check_weight())
    report("soft symbols at high SNR", *check_high_snr())

    # The same transform check on a conjugated twiddle table must fail.
    wrong = [(real, -imag) for real, imag in model.TWIDDLE]
    passed, detail = check_forward_transform(wrong)
    print("%-34s %s  %s" % ("forward transform, bad twiddles", "PASS" if passed else "FAIL", detail))
    report("bad twiddles are caught", not passed, "the line above must fail")

    for name in EXPECTED:
        if not os.path.exists(os.path.join(gen_cases.CASE_DIRECTORY, name + "_west.hex")):
            report("case " + name, False, "case files missing")
            continue
        report("case " + name, *check_case(name))
    report("registers case needs copy B", *check_wrong_copy())
    report("UW terms at the sample limit", *check_limit_terms())
    report("uw_limit needs 14-bit UW terms", *check_uw_limit())

    # With the exact angle in place of the wrapped one, nothing may change.
    passed, detail = check_uw_limit(model.uw_angle)
    print("%-34s %s  %s" % ("uw_limit, exact angle twice", "PASS" if passed else "FAIL", detail))
    report("unchanged bursts are caught", not passed, "the line above must fail")

    print("%d passed, %d failed" % (len(checks) - len(failures), len(failures)))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
