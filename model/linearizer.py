import argparse
import collections
import contextlib
import math
import sys

SAMPLES = 2048
TABLE_ENTRIES = 12
ZERO_EXPONENT = -2048
MISSING_EXPONENT = 14
DETERMINANT_EXPONENT_FLOOR = -21


# rounding and saturation

def rnd(p, s):
    if s < 0:
        raise ValueError("negative shift")
    if s == 0:
        return p
    half = 1 << (s - 1)
    if p >= 0:
        return (p + half) >> s
    return -((-p + half) >> s)


def sat(v, bits):
    return clamp(v, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def clamp(v, lo, hi):
    return lo if v < lo else hi if v > hi else v


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# quarter-wave table

def quarter_wave():
    return [math.floor(2048 * math.sin(2 * math.pi * i / 256) + 0.5) for i in range(64)]


QUARTER_WAVE = [
    0, 50, 100, 151, 201, 251, 301, 350,
    400, 449, 498, 546, 595, 642, 690, 737,
    784, 830, 876, 921, 965, 1009, 1053, 1096,
    1138, 1179, 1220, 1260, 1299, 1338, 1375, 1412,
    1448, 1483, 1517, 1551, 1583, 1615, 1645, 1674,
    1703, 1730, 1757, 1782, 1806, 1829, 1851, 1872,
    1892, 1911, 1928, 1945, 1960, 1974, 1987, 1998,
    2009, 2018, 2026, 2033, 2038, 2042, 2046, 2047,
]


def sine(phase):
    phase &= 0xFF
    quadrant = phase >> 6
    index = phase & 0x3F
    if quadrant == 0:
        return QUARTER_WAVE[index]
    if quadrant == 1:
        return 2047 if index == 0 else QUARTER_WAVE[64 - index]
    if quadrant == 2:
        return -QUARTER_WAVE[index]
    return -2047 if index == 0 else -QUARTER_WAVE[64 - index]


def cosine(phase):
    return sine((phase + 64) & 0xFF)


# corrector

def corrector_terms(u, v):
    square = sat(rnd(u * u, 19), 12)
    cube = sat(rnd(square * u, 15), 12)
    cross = sat(rnd(u * v, 19), 12)
    return (square, cube, cross)


def correct_sample(u, v, previous_terms, taps):
    terms = corrector_terms(u, v)
    products = []
    for term in range(3):
        products.append(sat(rnd(taps[2 * term] * terms[term], 11), 16))
        products.append(sat(rnd(taps[2 * term + 1] * previous_terms[term], 11), 16))
    return sat(u - sum(products), 16), terms


def correct_stream(own, neighbor, taps, previous_terms=(0, 0, 0)):
    outputs = []
    terms = tuple(previous_terms)
    for u, v in zip(own, neighbor):
        y, terms = correct_sample(u, v, terms, taps)
        outputs.append(y)
    return outputs


# stream and capture words

def pack_word(earlier, later):
    return to_unsigned(earlier, 16) | to_unsigned(later, 16) << 16


def unpack_word(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def stream_words(samples):
    return [pack_word(samples[2 * k], samples[2 * k + 1]) for k in range(len(samples) // 2)]


def capture_words(own, neighbor):
    words = []
    for k in range(len(own) // 2):
        words.append(pack_word(own[2 * k], own[2 * k + 1])
                     | pack_word(neighbor[2 * k], neighbor[2 * k + 1]) << 32)
    return words


# quadrature accumulators

def accumulate(samples, frequency):
    in_phase = 0
    quadrature = 0
    for n, s in enumerate(samples[:SAMPLES]):
        phase = (frequency * n) & 0xFF
        in_phase += s * cosine(phase)
        quadrature -= s * sine(phase)
    return in_phase, quadrature


# block floating point

FloatValue = collections.namedtuple("FloatValue", "x y e")
ZERO = FloatValue(0, 0, ZERO_EXPONENT)

operation_counts = collections.Counter()


def _count(name):
    operation_counts[name] += 1


@contextlib.contextmanager
def counting_operations():
    operation_counts.clear()
    yield operation_counts


def norm(a, b, e0):
    if a == 0 and b == 0:
        return ZERO
    shift = max(abs(a).bit_length(), abs(b).bit_length()) - 15
    if shift <= 0:
        return FloatValue(a << -shift, b << -shift, e0 + shift)
    return FloatValue(sat(rnd(a, shift), 16), sat(rnd(b, shift), 16), e0 + shift)


def b12(x):
    return sat(rnd(x, 4), 12)


def cmul(a, b):
    _count("cmul")
    bx, by = b12(b.x), b12(b.y)
    return norm(a.x * bx - a.y * by, a.x * by + a.y * bx, a.e + b.e + 4)


def cmulc(a, b):
    _count("cmulc")
    bx, by = b12(b.x), b12(b.y)
    return norm(a.x * bx + a.y * by, a.y * bx - a.x * by, a.e + b.e + 4)


def mag2(a):
    _count("mag2")
    return norm(a.x * b12(a.x) + a.y * b12(a.y), 0, 2 * a.e + 4)


def scale(a, r, n):
    _count("scale")
    rx = b12(r.x)
    return norm(a.x * rx, a.y * rx, a.e + r.e + 4 + n)


def real(a):
    _count("real")
    return norm(a.x, 0, a.e)


def rot(a, f):
    _count("rot")
    return norm(a.x * cosine(f) - a.y * sine(f), 0, a.e - 11)


def _aligned_sum(a, b, sign):
    exponent = max(a.e, b.e)
    first = rnd(a.x << 15, min(exponent - a.e, 32))
    second = rnd(b.x << 15, min(exponent - b.e, 32))
    return norm(first + sign * second, 0, exponent - 15)


def fadd(a, b):
    _count("fadd")
    return _aligned_sum(a, b, 1)


def fsub(a, b):
    _count("fsub")
    return _aligned_sum(a, b, -1)


RECIP_SEED = [(2 * (1 << 20) + 33 + 2 * i) // (2 * (33 + 2 * i)) for i in range(16)]


def recip(d):
    _count("recip")
    if not (d.y == 0 and 1 << 14 <= d.x < 1 << 15):
        raise ValueError("recip needs a normalized positive real value")
    r = RECIP_SEED[(d.x >> 10) & 0xF]
    for _ in range(2):
        t = d.x * b12(r)
        u = sat(rnd((1 << 26) - t, 15), 12)
        r = clamp(rnd(r * u, 10), 0, 32767)
    return norm(r, 0, -(29 + d.e))


def _to_fixed(x, shift):
    if shift >= 0:
        return x << shift
    return rnd(x, -shift)


def tapfix(h):
    _count("tapfix")
    if h.x == 0:
        return 0
    return sat(_to_fixed(h.x, h.e + 15), 16)


def resfix(r):
    _count("resfix")
    if r.x == 0:
        return 0
    return clamp(_to_fixed(r.x, r.e + 30), 0, 32767)


def to_real(value):
    return complex(value.x, value.y) * 2.0 ** value.e if value.x or value.y else 0j


# phasor table

PhasorEntry = collections.namedtuple("PhasorEntry", "frequency stream role term a b c")


def make_phasor(frequency, stream=0, role=0, term=0, a=0, b=0, c=0):
    return (frequency & 0xFF) | (stream & 1) << 8 | (role & 1) << 9 | (term & 3) << 10 \
        | (a & 0xF) << 12 | (b & 0xF) << 16 | (c & 0xF) << 20


def decode_phasor(word):
    return PhasorEntry(word & 0xFF, word >> 8 & 1, word >> 9 & 1, word >> 10 & 3,
                       word >> 12 & 0xF, word >> 16 & 0xF, word >> 20 & 0xF)


# solve program

def solve(phasors, phasor_table):
    entries = [decode_phasor(word) for word in phasor_table]
    sum_real = [ZERO] * 3
    sum_rotated = [ZERO] * 3
    sum_square = [ZERO] * 3
    count = [0] * 3
    cosine_sum = [0] * 3
    flag = [0] * 3

    # distortion ratios
    for d, entry in enumerate(entries):
        if entry.role != 1 or entry.term == 3:
            continue
        t = entry.term
        order = 3 if t == 1 else 2
        refs = (entry.a, entry.b, entry.c)[:order]
        if any(ref > 11 or entries[ref].role != 0 or phasors[ref].e < MISSING_EXPONENT for ref in refs):
            flag[t] = 1
            continue
        product = cmul(phasors[refs[0]], phasors[refs[1]])
        if order == 3:
            product = cmul(product, phasors[refs[2]])
        inverse = recip(mag2(product))
        ratio = scale(cmulc(phasors[d], product), inverse, 37 * (order - 1))
        sum_real[t] = fadd(sum_real[t], real(ratio))
        sum_rotated[t] = fadd(sum_rotated[t], rot(ratio, entry.frequency))
        sum_square[t] = fadd(sum_square[t], mag2(ratio))
        count[t] += 1
        cosine_sum[t] += cosine(entry.frequency)

    # two-tap fit per term
    taps = [0] * 6
    total = ZERO
    for t in range(3):
        if flag[t] or count[t] == 0:
            continue
        count_value = norm(count[t], 0, 0)
        cosine_value = norm(cosine_sum[t], 0, -11)
        determinant = fsub(norm(count[t] * count[t], 0, 0), mag2(cosine_value))
        if determinant.x <= 0 or determinant.e <= DETERMINANT_EXPONENT_FLOOR:
            flag[t] = 1
            continue
        inverse = recip(determinant)
        h0 = scale(fsub(scale(sum_real[t], count_value, 0), scale(sum_rotated[t], cosine_value, 0)), inverse, 0)
        h1 = scale(fsub(scale(sum_rotated[t], count_value, 0), scale(sum_real[t], cosine_value, 0)), inverse, 0)
        taps[2 * t] = tapfix(h0)
        taps[2 * t + 1] = tapfix(h1)
        remainder = fsub(fsub(sum_square[t], scale(sum_real[t], h0, 0)), scale(sum_rotated[t], h1, 0))
        total = fadd(total, remainder)

    return taps, resfix(total), flag


# kernel entry

def pack_entry(taps, residual, tag):
    entry = 0
    for i, tap in enumerate(taps):
        entry |= to_unsigned(tap, 16) << (16 * i)
    return entry | to_unsigned(residual, 16) << 96 | to_unsigned(tag, 16) << 112


def unpack_entry(entry):
    return {
        "taps": [to_signed(entry >> (16 * i), 16) for i in range(6)],
        "residual": entry >> 96 & 0xFFFF,
        "tag": entry >> 112 & 0xFFFF,
        "low": entry & (1 << 64) - 1,
        "high": entry >> 64 & (1 << 64) - 1,
    }


# calibration

def calibrate(own, neighbor, phasor_table, tag=0):
    if len(own) < SAMPLES or len(neighbor) < SAMPLES or len(phasor_table) != TABLE_ENTRIES:
        raise ValueError("calibrate needs 2048 samples per stream and 12 table entries")
    streams = (own, neighbor)
    raw = []
    for word in phasor_table:
        entry = decode_phasor(word)
        raw.append(accumulate(streams[entry.stream], entry.frequency))
    phasors = [norm(i, q, 0) for i, q in raw]
    taps, residual, flag = solve(phasors, phasor_table)
    return {
        "taps": taps,
        "residual": residual,
        "term_error": flag,
        "entry": pack_entry(taps, residual, tag),
        "phasors": phasors,
        "raw": raw,
    }


# test bursts

def tone_burst(tones, length=SAMPLES, distortion=None):
    """Make own and neighbor sample lists from tones with planted distortion.

    Each tone is (frequency, amplitude, phase) or (frequency, amplitude, phase,
    stream), where frequency is the 8-bit word f, amplitude a fraction of full
    scale, phase in radians and stream 0 (own, the default) or 1 (neighbor).
    With x[n] and v[n] the sums of the own and neighbor tones,

        x[n] = sum A cos(2 pi f n / 256 + phase)

    and the terms s2 = x^2, s3 = x^3 and sx = x v, the streams are

        own[n]      = SAT16(RNDF(2^15 (x[n] + d[n])))
        neighbor[n] = SAT16(RNDF(2^15 v[n]))
        d[n] = (h0 s2[n] + h1 s2[n-1] + h2 s3[n] + h3 s3[n-1]
                + h4 sx[n] + h5 sx[n-1]) / 2^15

    where h0 to h5 are the six taps of distortion (Q1.15 integers, in kernel
    order, None for none), the n-1 terms at n = 0 come from the same formula
    at n = -1, and RNDF rounds to nearest with ties away from zero. The
    calibration of such a burst returns h0 to h5 approximately, so the
    corrector removes the planted distortion.
    """
    taps = list(distortion) if distortion else [0] * 6

    def signal(stream, n):
        return sum(tone[1] * math.cos(2 * math.pi * tone[0] * n / 256 + tone[2])
                   for tone in tones if (tone[3] if len(tone) > 3 else 0) == stream)

    def terms(n):
        x = signal(0, n)
        return x, (x * x, x * x * x, x * signal(1, n))

    def round_away(value):
        return int(math.copysign(math.floor(abs(value) + 0.5), value))

    own = []
    neighbor = []
    _, previous = terms(-1)
    for n in range(length):
        x, current = terms(n)
        d = sum(taps[2 * i] * current[i] + taps[2 * i + 1] * previous[i] for i in range(3)) / 32768
        own.append(sat(round_away(32768 * (x + d)), 16))
        neighbor.append(sat(round_away(32768 * signal(1, n)), 16))
        previous = current
    return own, neighbor


DEFAULT_TONES = (
    (6, 0.35, 0.3, 0),
    (28, 0.35, 1.1, 0),
    (39, 0.35, -0.7, 1),
    (75, 0.35, 2.0, 1),
)

DEFAULT_TABLE = [
    make_phasor(6),
    make_phasor(28),
    make_phasor(39, stream=1),
    make_phasor(75, stream=1),
    make_phasor(12, role=1, term=0, a=0, b=0),
    make_phasor(56, role=1, term=0, a=1, b=1),
    make_phasor(18, role=1, term=1, a=0, b=0, c=0),
    make_phasor(84, role=1, term=1, a=1, b=1, c=1),
    make_phasor(45, role=1, term=2, a=0, b=2),
    make_phasor(81, role=1, term=2, a=0, b=3),
    make_phasor(67, role=1, term=2, a=1, b=2),
    make_phasor(103, role=1, term=2, a=1, b=3),
]

DEFAULT_TAPS = [655, -328, 328, 131, -492, 262]


# self-test

def recip_error_bits():
    worst = 0.0
    for x in range(1 << 14, 1 << 15):
        value = recip(FloatValue(x, 0, -14))
        worst = max(worst, abs(to_real(value).real * x * 2.0 ** -14 - 1))
    return -math.log2(worst)


def selftest():
    print("quarter-wave table: T[0]=%d T[63]=%d SIN(64)=%d COS(0)=%d"
          % (QUARTER_WAVE[0], QUARTER_WAVE[63], sine(64), cosine(0)))
    print("reciprocal: worst relative error 2^-%.2f over the mantissa range" % recip_error_bits())

    own, neighbor = tone_burst(DEFAULT_TONES, SAMPLES, DEFAULT_TAPS)
    with counting_operations() as counts:
        result = calibrate(own, neighbor, DEFAULT_TABLE, tag=0x1234)
        operations = dict(counts)
    errors = [tap - planted for tap, planted in zip(result["taps"], DEFAULT_TAPS)]
    print("planted taps:   %s" % DEFAULT_TAPS)
    print("recovered taps: %s (error %s LSB)" % (result["taps"], errors))
    print("residual %d, term error %s, entry 0x%032x"
          % (result["residual"], result["term_error"], result["entry"]))
    print("solver operations: %d (%s)"
          % (sum(operations.values()), ", ".join("%s %d" % item for item in sorted(operations.items()))))

    corrected = correct_stream(own, neighbor, result["taps"])
    clean, _ = tone_burst(DEFAULT_TONES, SAMPLES, None)
    before = max(abs(a - b) for a, b in zip(own, clean))
    after = max(abs(a - b) for a, b in zip(corrected, clean))
    print("distortion peak: %d LSB before correction, %d LSB after" % (before, after))

    tolerance = [6, 6, 10, 10, 6, 6]
    passed = all(abs(e) <= t for e, t in zip(errors, tolerance)) and result["term_error"] == [0, 0, 0]
    print("selftest %s" % ("passed" if passed else "FAILED"))
    return 0 if passed else 1


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.linearizer")
    parser.add_argument("--selftest", action="store_true", help="run a calibration of the default burst")
    arguments = parser.parse_args(argv)
    if arguments.selftest:
        return selftest()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
