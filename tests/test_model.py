import contextlib
import math
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import linearizer as lin  # noqa: E402
from model.linearizer import FloatValue, ZERO  # noqa: E402


def expect_raises(error, function, *arguments):
    try:
        function(*arguments)
    except error:
        return
    raise AssertionError("%s not raised" % error.__name__)


@contextlib.contextmanager
def replaced_rnd(function):
    saved = lin.rnd
    lin.rnd = function
    try:
        yield
    finally:
        lin.rnd = saved


def bursts(taps, tones=lin.DEFAULT_TONES):
    return lin.tone_burst(tones, lin.SAMPLES, taps)


# cube taps carry the quarter-wave spurs of the fundamentals at 3f
TOLERANCE = [6, 6, 10, 10, 6, 6]


def assert_taps_near(taps, planted, terms=range(3)):
    for i in [2 * t + k for t in terms for k in range(2)]:
        assert abs(taps[i] - planted[i]) <= TOLERANCE[i], (taps, planted)


# rounding and saturation

def test_rnd_ties_away_from_zero():
    assert lin.rnd(3, 1) == 2
    assert lin.rnd(-3, 1) == -2
    assert lin.rnd(1, 1) == 1
    assert lin.rnd(-1, 1) == -1
    assert lin.rnd(2, 2) == 1
    assert lin.rnd(-2, 2) == -1
    assert lin.rnd(6, 2) == 2
    assert lin.rnd(-6, 2) == -2


def test_rnd_off_ties():
    assert lin.rnd(5, 2) == 1
    assert lin.rnd(-5, 2) == -1
    assert lin.rnd(7, 2) == 2
    assert lin.rnd(-7, 2) == -2
    assert lin.rnd(-1, 2) == 0
    assert lin.rnd(0, 9) == 0
    assert lin.rnd(-12345, 0) == -12345
    expect_raises(ValueError, lin.rnd, 5, -1)


def test_rnd_matches_hardware_form():
    for s in range(1, 8):
        for p in range(-700, 700):
            assert lin.rnd(p, s) == (p + (1 << (s - 1)) - (p < 0)) >> s


def test_saturation_at_both_ends():
    assert lin.sat(32767, 16) == 32767
    assert lin.sat(32768, 16) == 32767
    assert lin.sat(-32768, 16) == -32768
    assert lin.sat(-32769, 16) == -32768
    assert lin.sat(2048, 12) == 2047
    assert lin.sat(-2049, 12) == -2048
    assert lin.sat(-5, 12) == -5
    assert lin.clamp(40000, 0, 32767) == 32767
    assert lin.clamp(-1, 0, 32767) == 0
    assert lin.clamp(17, 0, 32767) == 17


# quarter-wave table

def test_quarter_wave_endpoints():
    table = lin.quarter_wave()
    assert table == lin.QUARTER_WAVE
    assert len(table) == 64
    assert table[0] == 0
    assert table[1] == 50
    assert table[16] == 784
    assert table[32] == 1448
    assert table[63] == 2047
    assert lin.sine(0) == 0
    assert lin.sine(64) == 2047
    assert lin.sine(65) == 2047
    assert lin.sine(128) == 0
    assert lin.sine(129) == -50
    assert lin.sine(192) == -2047
    assert lin.sine(255) == -50
    assert lin.cosine(0) == 2047
    assert lin.cosine(64) == 0
    assert lin.cosine(128) == -2047


def test_quarter_wave_symmetry():
    for phase in range(256):
        assert lin.sine(phase) == -lin.sine(phase + 128)
        assert lin.sine(64 - phase) == lin.sine(64 + phase)
        assert lin.cosine(phase) == lin.sine(phase + 64)
        assert -2047 <= lin.sine(phase) <= 2047


# accumulators

def test_accumulate_full_scale():
    assert lin.accumulate([-32768] * 2048, 0) == (-32768 * 2047 * 2048, 0)
    alternating = [32767, -32768] * 1024
    assert lin.accumulate(alternating, 128) == (1024 * 2047 * 65535, 0)
    assert abs(-32768 * 2047 * 2048) < 2 ** 39


def test_accumulate_quadrature_sign():
    samples = [lin.sine(5 * n & 0xFF) for n in range(2048)]
    in_phase, quadrature = lin.accumulate(samples, 5)
    assert in_phase == 0
    assert quadrature == -sum(lin.sine(5 * n & 0xFF) ** 2 for n in range(2048))


# corrector

def test_corrector_terms_full_scale():
    assert lin.corrector_terms(-32768, -32768) == (2047, -2047, 2047)
    assert lin.corrector_terms(32767, -32768) == (2047, 2047, -2048)
    assert lin.corrector_terms(32767, 32767) == (2047, 2047, 2047)
    assert lin.corrector_terms(0, -32768) == (0, 0, 0)


def test_corrector_terms_ties():
    assert lin.corrector_terms(512, 0) == (1, 0, 0)
    assert lin.corrector_terms(-512, 512) == (1, 0, -1)
    assert lin.corrector_terms(16384, 0) == (512, 256, 0)


def test_correct_sample_known():
    taps = [2048, 0, 0, 0, 0, 0]
    y, terms = lin.correct_sample(16384, 0, (0, 0, 0), taps)
    assert terms == (512, 256, 0)
    assert y == 16384 - 512
    assert lin.correct_sample(1234, -999, (7, 8, 9), [0] * 6)[0] == 1234


def test_correct_sample_saturation():
    y, _ = lin.correct_sample(32767, 32767, (2047, 2047, 2047), [-32768] * 6)
    assert y == 32767
    taps = [32767, 32767, -32768, -32768, 32767, 32767]
    y, _ = lin.correct_sample(-32768, -32768, (2047, -2047, 2047), taps)
    assert y == -32768
    y, _ = lin.correct_sample(32767, -32768, (0, 0, 0), [0, 0, 0, 0, -32768, 0])
    assert y == 0


def test_correct_stream_lane_history():
    taps = [0, 2048, 0, 0, 0, 0]
    own = [16384, 0, 0, 16384]
    outputs = lin.correct_stream(own, [0] * 4, taps, previous_terms=(1024, 0, 0))
    assert outputs == [16384 - 1024, -512, 0, 16384]


def test_correct_stream_removes_planted_distortion():
    own, neighbor = bursts(lin.DEFAULT_TAPS)
    clean, _ = bursts(None)
    previous = lin.corrector_terms(clean[0], neighbor[0])
    for n in range(1, lin.SAMPLES):
        terms = lin.corrector_terms(clean[n], neighbor[n])
        products = 0
        for t in range(3):
            products += lin.sat(lin.rnd(lin.DEFAULT_TAPS[2 * t] * terms[t], 11), 16)
            products += lin.sat(lin.rnd(lin.DEFAULT_TAPS[2 * t + 1] * previous[t], 11), 16)
        assert abs(own[n] - products - clean[n]) <= 2
        previous = terms


# block floating point

def test_norm_zero_and_small():
    assert lin.norm(0, 0, 7) == (0, 0, -2048)
    assert lin.norm(1, 0, 0) == (16384, 0, -14)
    assert lin.norm(-1, 0, 0) == (-16384, 0, -14)
    assert lin.norm(0, 1, 5) == (0, 16384, -9)
    assert lin.norm(3, -5, 2) == (12288, -20480, -10)


def test_norm_powers_of_two():
    assert lin.norm(-(1 << 14), 0, 0) == (-16384, 0, 0)
    assert lin.norm(-(1 << 15), 0, 0) == (-16384, 0, 1)
    for k in range(0, 40):
        assert lin.norm(-(1 << k), 0, 0) == (-16384, 0, k - 14)


def test_norm_wide_values():
    assert lin.norm(-(1 << 39), 0, 0) == (-16384, 0, 25)
    assert lin.norm((1 << 39) - 1, 0, 0) == (32767, 0, 24)
    assert lin.norm(123456789012, -98765432109, 3) == (29434, -23548, 25)
    assert lin.norm(65535, 0, 0) == (32767, 0, 1)
    assert lin.norm(-65535, 0, 0) == (-32768, 0, 1)


def test_b12():
    assert lin.b12(32767) == 2047
    assert lin.b12(-32768) == -2048
    assert lin.b12(24) == 2
    assert lin.b12(-24) == -2
    assert lin.b12(16384) == 1024


def test_complex_products():
    one = FloatValue(16384, 0, -14)
    j = FloatValue(0, 16384, -14)
    assert lin.cmul(one, j) == (0, 16384, -14)
    assert lin.cmul(j, j) == (-16384, 0, -14)
    assert lin.cmulc(j, j) == (16384, 0, -14)
    assert lin.cmulc(one, j) == (0, -16384, -14)
    assert lin.mag2(FloatValue(16384, 16384, 0)) == (16384, 0, 15)
    assert lin.cmul(ZERO, j) == ZERO


def test_scale_real_rot():
    value = FloatValue(16384, -16384, 0)
    assert lin.scale(value, FloatValue(24576, 0, -15), 2) == (24576, -24576, 1)
    assert lin.real(FloatValue(20000, 30000, 5)) == (20000, 0, 5)
    assert lin.real(FloatValue(1000, 30000, 5)) == (32000, 0, 0)
    assert lin.rot(FloatValue(16384, 0, 0), 0) == (32752, 0, -1)
    assert lin.rot(FloatValue(16384, 0, 0), 64) == ZERO
    assert lin.rot(FloatValue(0, 16384, 0), 64) == (-32752, 0, -1)


def test_fadd_fsub():
    half = FloatValue(16384, 0, 0)
    assert lin.fadd(half, half) == (16384, 0, 1)
    assert lin.fadd(FloatValue(16385, 0, 0), half) == (16385, 0, 1)
    assert lin.fadd(FloatValue(-16385, 0, 0), FloatValue(-16384, 0, 0)) == (-16385, 0, 1)
    assert lin.fsub(half, half) == ZERO
    assert lin.fsub(half, FloatValue(24576, 0, -1)) == (16384, 0, -2)
    assert lin.fadd(ZERO, FloatValue(20000, 0, 3)) == (20000, 0, 3)
    assert lin.fsub(FloatValue(20000, 0, 3), ZERO) == (20000, 0, 3)
    assert lin.fadd(ZERO, ZERO) == ZERO


def test_fadd_alignment_limit():
    big = FloatValue(16384, 0, 40)
    assert lin.fadd(big, FloatValue(-32768, 0, 9)) == (32767, 0, 39)
    assert lin.fadd(big, FloatValue(-32768, 0, 8)) == big
    assert lin.fadd(big, FloatValue(-32768, 0, -300)) == big


def test_recip_known():
    assert lin.RECIP_SEED[0] == 31775
    assert lin.RECIP_SEED[1] == 29959
    assert lin.RECIP_SEED[15] == 16644
    assert lin.recip(FloatValue(16384, 0, -14)) == (32767, 0, -15)
    assert lin.recip(FloatValue(32767, 0, 0)) == (16384, 0, -29)
    expect_raises(ValueError, lin.recip, FloatValue(-16384, 0, 0))
    expect_raises(ValueError, lin.recip, ZERO)


def test_recip_accuracy_over_mantissa_range():
    squares = 0.0
    worst = 0.0
    for x in range(1 << 14, 1 << 15):
        value = lin.recip(FloatValue(x, 0, 3))
        error = value.x * 2.0 ** value.e * x * 2.0 ** 3 - 1
        worst = max(worst, abs(error))
        squares += error * error
    assert worst < 2 ** -9.95
    assert math.sqrt(squares / (1 << 14)) < 2 ** -11.25


def test_tapfix_resfix():
    assert lin.tapfix(FloatValue(16384, 0, -15)) == 16384
    assert lin.tapfix(FloatValue(16384, 0, -14)) == 32767
    assert lin.tapfix(FloatValue(-16384, 0, -14)) == -32768
    assert lin.tapfix(FloatValue(16385, 0, -16)) == 8193
    assert lin.tapfix(FloatValue(-16385, 0, -16)) == -8193
    assert lin.tapfix(FloatValue(20000, 0, -40)) == 0
    assert lin.tapfix(ZERO) == 0
    assert lin.resfix(FloatValue(16384, 0, -30)) == 16384
    assert lin.resfix(FloatValue(16385, 0, -31)) == 8193
    assert lin.resfix(FloatValue(-16384, 0, -30)) == 0
    assert lin.resfix(FloatValue(16384, 0, -28)) == 32767
    assert lin.resfix(ZERO) == 0


# kernel entry and words

def test_entry_layout():
    entry = lin.pack_entry([1, -1, 2, -2, 3, -3], 100, 0xBEEF)
    assert entry == 0xBEEF_0064_FFFD_0003_FFFE_0002_FFFF_0001
    fields = lin.unpack_entry(entry)
    assert fields["taps"] == [1, -1, 2, -2, 3, -3]
    assert fields["residual"] == 100
    assert fields["tag"] == 0xBEEF
    assert fields["low"] == 0xFFFE_0002_FFFF_0001
    assert fields["high"] == 0xBEEF_0064_FFFD_0003


def test_words():
    assert lin.pack_word(-1, 2) == 0x0002_FFFF
    assert lin.unpack_word(0x8000_7FFF) == (32767, -32768)
    words = lin.capture_words([1, 2, 3, 4], [-1, -2, -3, -4])
    assert words == [0xFFFE_FFFF_0002_0001, 0xFFFC_FFFD_0004_0003]


def test_phasor_fields():
    word = lin.make_phasor(135, stream=1, role=1, term=2, a=3, b=11, c=15)
    assert word == 0xFB3_B87
    assert lin.decode_phasor(word) == (135, 1, 1, 2, 3, 11, 15)


# calibration

def test_calibration_recovers_default_taps():
    own, neighbor = bursts(lin.DEFAULT_TAPS)
    result = lin.calibrate(own, neighbor, lin.DEFAULT_TABLE, tag=0x0A5C)
    assert result["term_error"] == [0, 0, 0]
    assert_taps_near(result["taps"], lin.DEFAULT_TAPS)
    assert result["residual"] < 2048
    assert result["entry"] == lin.pack_entry(result["taps"], result["residual"], 0x0A5C)
    assert len(result["phasors"]) == 12 and len(result["raw"]) == 12
    assert result["phasors"][0] == lin.norm(*result["raw"][0], 0)


def test_calibration_recovers_other_taps():
    planted = [-820, 410, -250, -180, 600, -300]
    own, neighbor = bursts(planted)
    result = lin.calibrate(own, neighbor, lin.DEFAULT_TABLE)
    assert result["term_error"] == [0, 0, 0]
    assert_taps_near(result["taps"], planted)


def test_calibration_of_clean_tones():
    own, neighbor = bursts(None)
    result = lin.calibrate(own, neighbor, lin.DEFAULT_TABLE)
    assert result["term_error"] == [0, 0, 0]
    assert_taps_near(result["taps"], [0] * 6)
    assert max(abs(tap) for tap in result["taps"][0:2] + result["taps"][4:6]) <= 2
    assert lin.correct_stream(own, neighbor, [0] * 6) == own


def test_divisor_floor_with_zero_neighbor():
    own, _ = bursts(lin.DEFAULT_TAPS[:4] + [0, 0])
    result = lin.calibrate(own, [0] * lin.SAMPLES, lin.DEFAULT_TABLE)
    assert result["term_error"] == [0, 0, 1]
    assert result["taps"][4:] == [0, 0]
    assert_taps_near(result["taps"], lin.DEFAULT_TAPS, terms=(0, 1))
    assert result["phasors"][2] == ZERO


def test_divisor_floor_with_weak_neighbor():
    tones = [tone for tone in lin.DEFAULT_TONES if tone[3] == 0]
    tones += [(39, 2 ** -9, 0.0, 1), (75, 2 ** -9, 1.0, 1)]
    own, neighbor = bursts(None, tones)
    result = lin.calibrate(own, neighbor, lin.DEFAULT_TABLE)
    assert result["phasors"][2].e < lin.MISSING_EXPONENT
    assert result["term_error"] == [0, 0, 1]
    assert result["taps"][4:] == [0, 0]


def test_determinant_floor():
    table = [lin.make_phasor(64), lin.make_phasor(128, role=1, term=0, a=0, b=0)]
    table += [lin.make_phasor(0, term=3)] * 10
    own, neighbor = lin.tone_burst([(64, 0.4, 0.5)], lin.SAMPLES, [700, 0, 0, 0, 0, 0])
    result = lin.calibrate(own, neighbor, table)
    assert result["phasors"][1] != ZERO
    assert result["term_error"] == [1, 0, 0]
    assert result["taps"] == [0] * 6
    count = lin.norm(1, 0, 0)
    determinant = lin.fsub(lin.norm(1, 0, 0), lin.mag2(lin.norm(lin.cosine(128), 0, -11)))
    assert determinant == (16384, 0, -24)
    assert count == (16384, 0, -14)


def test_bad_references_set_flag():
    table = list(lin.DEFAULT_TABLE)
    table[6] = lin.make_phasor(18, role=1, term=1, a=0, b=0, c=12)
    table[4] = lin.make_phasor(12, role=1, term=0, a=0, b=5)
    own, neighbor = bursts(lin.DEFAULT_TAPS)
    result = lin.calibrate(own, neighbor, table)
    assert result["term_error"] == [1, 1, 0]
    assert result["taps"][:4] == [0, 0, 0, 0]


def test_term_without_entries_has_no_flag():
    table = list(lin.DEFAULT_TABLE)
    table[6] = lin.make_phasor(18, role=1, term=3)
    table[7] = lin.make_phasor(84, role=0, term=1)
    own, neighbor = bursts(lin.DEFAULT_TAPS)
    result = lin.calibrate(own, neighbor, table)
    assert result["term_error"] == [0, 0, 0]
    assert result["taps"][2:4] == [0, 0]


def test_solver_operation_count():
    own, neighbor = bursts(lin.DEFAULT_TAPS)
    with lin.counting_operations() as counts:
        lin.calibrate(own, neighbor, lin.DEFAULT_TABLE)
        assert sum(counts.values()) == 145
        assert counts["recip"] == 11


# wrong rounding must be caught

def known_answer_checks():
    assert lin.corrector_terms(512, 0) == (1, 0, 0)
    assert lin.corrector_terms(-512, 512) == (1, 0, -1)
    assert lin.fadd(FloatValue(-16385, 0, 0), FloatValue(-16384, 0, 0)) == (-16385, 0, 1)
    assert lin.tapfix(FloatValue(-16385, 0, -16)) == -8193


def test_known_answers():
    known_answer_checks()


def test_wrong_rounding_is_caught():
    def ties_toward_zero(p, s):
        if s == 0:
            return p
        magnitude = (abs(p) + (1 << (s - 1)) - 1) >> s
        return magnitude if p >= 0 else -magnitude

    def truncate(p, s):
        return p >> s

    for wrong in (ties_toward_zero, truncate):
        with replaced_rnd(wrong):
            try:
                known_answer_checks()
            except AssertionError:
                continue
        raise AssertionError("%s passed the known-answer checks" % wrong.__name__)
    known_answer_checks()


if __name__ == "__main__":
    tests = [(name, item) for name, item in sorted(globals().items()) if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print("PASS %s" % name)
        except Exception:
            failed += 1
            print("FAIL %s" % name)
            traceback.print_exc()
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    sys.exit(1 if failed else 0)
