import os
import random
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import wue_model as model

ONE = 0x3F800000
POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
NAN = 0x7FC00000
MAX = 0x7F7FFFFF


def check_add(a, b, expected):
    for x, y in ((a, b), (b, a)):
        result = model.fp32_add(x, y)
        assert result == expected, "fp32_add(%08x, %08x) = %08x, expected %08x" % (x, y, result, expected)


def test_add_rounding():
    # 1 + 2^-24 is a tie, kept significand even
    check_add(ONE, 0x33800000, ONE)
    # 1 + 3 * 2^-25 is above the half
    check_add(ONE, 0x33C00000, 0x3F800001)
    # (1 + 2^-23) + 2^-24 is a tie, kept significand odd
    check_add(0x3F800001, 0x33800000, 0x3F800002)
    check_add(ONE, 0x337FFFFF, ONE)
    check_add(ONE, 0x0D800000, ONE)
    # 2 - 2^-24 rounds up to 2
    check_add(0x3FFFFFFF, 0x33800000, 0x40000000)
    check_add(0x3FFFFFFE, 0x33800000, 0x3FFFFFFE)
    # 1.5 - 2^-25 lies below the half
    check_add(0x3FC00000, 0xB3000000, 0x3FC00000)
    check_add(0x40000000, 0xB4000000, 0x3FFFFFFF)
    # 2 - 2^-24 is a tie across the exponent step and goes up to 2
    check_add(0x40000000, 0xB3800000, 0x40000000)


def test_add_zeros_and_cancellation():
    check_add(0x40490FDB, 0xC0490FDB, POS_ZERO)
    check_add(ONE, 0xBF800000, POS_ZERO)
    check_add(NEG_ZERO, NEG_ZERO, NEG_ZERO)
    check_add(POS_ZERO, NEG_ZERO, POS_ZERO)
    check_add(POS_ZERO, POS_ZERO, POS_ZERO)
    check_add(NEG_ZERO, 0xC0400000, 0xC0400000)
    check_add(POS_ZERO, 0xC0400000, 0xC0400000)


def test_add_special():
    check_add(POS_INF, NEG_INF, NAN)
    check_add(POS_INF, POS_INF, POS_INF)
    check_add(NEG_INF, NEG_INF, NEG_INF)
    check_add(POS_INF, 0xFF7FFFFF, POS_INF)
    check_add(NEG_INF, 0x00000001, NEG_INF)
    check_add(0x7F800001, ONE, NAN)
    check_add(0xFFFFFFFF, POS_INF, NAN)
    check_add(0xFFC00000, NEG_ZERO, NAN)
    check_add(0x7FC00001, 0x7FC00001, NAN)


def test_add_overflow():
    check_add(MAX, MAX, POS_INF)
    check_add(0xFF7FFFFF, 0xFF7FFFFF, NEG_INF)
    # half an ulp of the largest finite value is 2^103, a tie with an odd significand
    check_add(MAX, 0x73000000, POS_INF)
    check_add(MAX, 0x72FFFFFF, MAX)
    check_add(0x7F000000, 0x7F000000, POS_INF)
    check_add(0x7EFFFFFF, 0x7EFFFFFF, 0x7F7FFFFF)


def test_add_subnormal_inputs():
    check_add(0x00000001, 0x00000001, POS_ZERO)
    check_add(0x807FFFFF, ONE, ONE)
    check_add(0x00400000, NEG_ZERO, POS_ZERO)
    check_add(0x80400000, NEG_ZERO, NEG_ZERO)
    check_add(0x80400000, 0x80000001, NEG_ZERO)
    check_add(0x00800000, 0x80000001, 0x00800000)
    check_add(0x007FFFFF, 0x00800000, 0x00800000)


def test_add_tiny_results():
    # 1.5 * 2^-126 - 1.25 * 2^-126
    check_add(0x00C00000, 0x80A00000, POS_ZERO)
    check_add(0x80C00000, 0x00A00000, NEG_ZERO)
    check_add(0x00800001, 0x80800000, POS_ZERO)
    # exact sums just below 2^-126
    check_add(0x00C00000, 0x80800000, POS_ZERO)
    check_add(0x80FFFFFF, 0x00800000, NEG_ZERO)
    check_add(0x01000000, 0x80800000, 0x00800000)
    check_add(0x01000001, 0x80800000, 0x00800002)


def check_mul(a, b, expected):
    for x, y in ((a, b), (b, a)):
        result = model.bf16_mul(x, y)
        assert result == expected, "bf16_mul(%04x, %04x) = %08x, expected %08x" % (x, y, result, expected)


def test_mul():
    check_mul(0x3F80, 0x3F80, ONE)
    # (255/128)^2 = 65025/16384
    check_mul(0x3FFF, 0x3FFF, 0x407E0100)
    check_mul(0xBFFF, 0x3FFF, 0xC07E0100)
    check_mul(0x4040, 0x4040, 0x41100000)


def test_mul_exponent_extremes():
    check_mul(0x0080, 0x3F80, 0x00800000)
    check_mul(0x0080, 0x3F00, POS_ZERO)
    check_mul(0x8080, 0x3F00, NEG_ZERO)
    check_mul(0x00C0, 0x3F00, POS_ZERO)
    check_mul(0x00C0, 0x3F80, 0x00C00000)
    check_mul(0x0180, 0x3E80, 0x00800000)
    check_mul(0x0180, 0x3E00, POS_ZERO)
    check_mul(0x0080, 0x0080, POS_ZERO)
    check_mul(0x7F7F, 0x3F80, 0x7F7F0000)
    check_mul(0x7F7F, 0x4000, POS_INF)
    check_mul(0x7F00, 0x3F80, 0x7F000000)
    check_mul(0x7F00, 0x4000, POS_INF)
    check_mul(0xFF00, 0x4000, NEG_INF)
    check_mul(0x7F00, 0x7F00, POS_INF)
    # 255 * 255 carries into the top bit: 1.99 * 2^126 * 1.99 = 1.98 * 2^127
    check_mul(0x7EFF, 0x3FFF, 0x7F7E0100)


def test_mul_special():
    check_mul(0x0001, 0x7F80, NAN)
    check_mul(0x0040, 0x3F80, POS_ZERO)
    check_mul(0x8040, 0x3F80, NEG_ZERO)
    check_mul(0x7FC0, 0x0000, NAN)
    check_mul(0x7F81, 0x3F80, NAN)
    check_mul(0xFFFF, 0x3F80, NAN)
    check_mul(0x7F80, 0xBF80, NEG_INF)
    check_mul(0x7F80, 0x8000, NAN)
    check_mul(0x7F80, 0xFF80, NEG_INF)
    check_mul(0x0000, 0xC040, NEG_ZERO)
    check_mul(0x8000, 0xC040, POS_ZERO)


def check_round(x, r, expected):
    result = model.stochastic_round(x, r)
    assert result == expected, "SR(%08x, %04x) = %04x, expected %04x" % (x, r, result, expected)


def test_stochastic_round():
    check_round(ONE, 0x0000, 0x3F80)
    check_round(ONE, 0xFFFF, 0x3F80)
    check_round(0x3F808000, 0x8000, 0x3F81)
    check_round(0x3F807FFF, 0x8000, 0x3F80)
    check_round(0x3F80FFFF, 0x0001, 0x3F81)
    check_round(0xBF808000, 0x8000, 0xBF81)
    check_round(NEG_ZERO, 0xFFFF, 0x8000)
    check_round(POS_ZERO, 0xFFFF, 0x0000)


def test_stochastic_round_carry():
    check_round(0x3FFFFFFF, 0x0001, 0x4000)
    check_round(0x3FFF8000, 0x8000, 0x4000)
    check_round(MAX, 0x0001, 0x7F80)
    check_round(0x7F7F0001, 0xFFFF, 0x7F80)
    check_round(0xFF7F0001, 0xFFFF, 0xFF80)
    check_round(0x7F7F0000, 0xFFFF, 0x7F7F)


def test_stochastic_round_special():
    check_round(POS_INF, 0xFFFF, 0x7F80)
    check_round(NEG_INF, 0xFFFF, 0xFF80)
    check_round(NAN, 0x0000, 0x7FC0)
    check_round(0x7F800001, 0xFFFF, 0x7FC0)
    # truncation alone would turn these into infinity or lose the payload
    check_round(0x7F80FFFF, 0x0001, 0x7FC0)
    check_round(0x7FBFFFFF, 0x0001, 0x7FFF)
    check_round(0xFFAB0000, 0xFFFF, 0xFFEB)


def test_random_generator_rounds():
    # key SEED = 1, STEP = 2, row 1, lane 2
    assert model.arx_state(1, 2, 6, 0) == (0x00000007, 0x00000002)
    assert model.arx_state(1, 2, 6, 1) == (0x00000009, 0x00004009)
    assert model.arx_state(1, 2, 6, 2) == (0x00004012, 0x2004C012)
    assert model.arx_state(1, 2, 6, 3) == (0x20050024, 0x68851324)
    # zero key: nothing moves until the key is added after round 3
    assert model.arx_state(0, 0, 0, 3) == (0, 0)
    assert model.arx_state(0, 0, 0, 4) == (0x00000000, 0x1BD11BDB)
    assert model.arx_state(0, 0, 0, 5) == (0x1BD11BDB, 0x2C672C79)
    assert model.arx_state(0, 0, 0, 6) == (0x48384854, 0x6DB4ADDB)
    assert model.arx_state(0, 0, 0, 7) == (0xB5ECF62F, 0x18379B9B)
    assert model.arx_state(0, 0, 0, 8) == (0xE9F5ADA4, 0x553CA653)
    assert model.random_words(0, 0, 0, 0) == (0xE9F5, 0x553C)


def test_random_words():
    rm, rw = model.random_words(1, 2, 1, 2)
    x0, x1 = model.arx_state(1, 2, 6)
    assert (rm, rw) == (x0 >> 16, x1 >> 16)
    assert model.random_words(1, 2, 1, 2) != model.random_words(1, 2, 1, 3)
    assert model.random_words(1, 2, 1, 2) != model.random_words(1, 3, 1, 2)
    assert model.random_words(1, 2, 1, 2) != model.random_words(2, 2, 1, 2)
    assert all(0 <= v <= 0xFFFF for v in (rm, rw))


def filled_model(weight=0x3F80, moment=0x0000):
    block = model.WueModel()
    word = (model.join_lanes([moment] * 4, 16) << 64) | model.join_lanes([weight] * 4, 16)
    for row in range(model.ROWS):
        block.fill(row, word)
    return block


def test_fill_and_drain():
    block = model.WueModel()
    try:
        block.drain()
    except ValueError:
        pass
    else:
        raise AssertionError("drain of an unfilled block must fail")
    for row in range(model.ROWS):
        block.fill(row, (row << 100) | (row * 0x10001))
    block.fill(5, 0x1234)
    image = block.drain()
    assert [row for row, _ in image] == list(range(model.ROWS))
    assert image[7][1] == (7 << 100) | (7 * 0x10001)
    assert image[5][1] == 0x1234
    assert block.weight_read(7) == 7 * 0x10001
    assert block.gradient_word(7) == 0


def test_accumulate_order():
    tiny = 0x33800000
    block = filled_model()
    for partial in (ONE, tiny, tiny):
        block.accumulate(3, model.join_lanes([partial, 0, 0, 0], 32))
    for partial in (tiny, tiny, ONE):
        block.accumulate(4, model.join_lanes([partial, 0, 0, 0], 32))
    # each tie after 1.0 stays at 1.0, while 2^-24 + 2^-24 first is exact
    assert block.gradient_word(3) & 0xFFFFFFFF == ONE, "%08x" % (block.gradient_word(3) & 0xFFFFFFFF)
    assert block.gradient_word(4) & 0xFFFFFFFF == 0x3F800001, "%08x" % (block.gradient_word(4) & 0xFFFFFFFF)
    block.fill(4, 0)
    assert block.gradient_word(4) == 0


def test_update_parameter_by_hand():
    # beta = 0, m = 0, g = 1, w = 1, lr = 0.5: m' = 1 and w' = 0.5 for any random word
    for rm, rw in ((0, 0), (0xFFFF, 0xFFFF), (0x1234, 0xFEDC)):
        assert model.update_parameter(ONE, 0x0000, 0x3F80, 0x0000, 0x3F00, rm, rw) == (0x3F80, 0x3F00)
    # beta = 0.5, m = 1, g = 1.5: x = 2, w' = 1 - 0.25 * 2
    assert model.update_parameter(0x3FC00000, 0x3F80, 0x3F80, 0x3F00, 0x3E80, 7, 7) == (0x4000, 0x3F00)
    # x = 1 + 2^-8 + 2^-9, so rm decides the carry from 0x4000 up
    assert model.update_parameter(0x3F80C000, 0x0000, 0x0000, 0x0000, 0x0000, 0x4000, 0)[0] == 0x3F81
    assert model.update_parameter(0x3F80C000, 0x0000, 0x0000, 0x0000, 0x0000, 0x3FFF, 0)[0] == 0x3F80


def test_update_pass_and_reset():
    block = filled_model(weight=0x3F80, moment=0x0000)
    for row in range(model.ROWS):
        block.accumulate(row, model.join_lanes([ONE] * 4, 32))
    block.update(beta=0x0000, lr=0x3F00, seed=1, step=2, rows=100)
    assert block.drain_word(99) == (model.join_lanes([0x3F80] * 4, 16) << 64) | model.join_lanes([0x3F00] * 4, 16)
    assert block.gradient_word(99) == 0
    assert block.drain_word(100) == model.join_lanes([0x3F80] * 4, 16)
    assert block.gradient_word(100) == model.join_lanes([ONE] * 4, 32)
    block.update(beta=0x0000, lr=0x3F00, seed=1, step=2)
    assert block.weight_read(100) == model.join_lanes([0x3F00] * 4, 16)
    assert block.weight_read(99) == model.join_lanes([0x3F00] * 4, 16)
    assert block.moment_word(99) == 0


def test_update_uses_key():
    seed, step, row, lane = 0x9E3779B9, 41, 300, 2
    rm, rw = model.random_words(seed, step, row, lane)
    block = filled_model(weight=0x3F80, moment=0x0000)
    g = 0x3F800000 | 0x5555
    block.accumulate(row, g << (32 * lane))
    block.update(beta=0x0000, lr=0x3F80, seed=seed, step=step)
    m_next = model.stochastic_round(g, rm)
    w_next = model.stochastic_round(model.fp32_add(0x3F800000, model.bf16_mul(0x3F80, m_next) ^ 0x80000000), rw)
    assert (block.moment_word(row) >> (16 * lane)) & 0xFFFF == m_next
    assert (block.weight_read(row) >> (16 * lane)) & 0xFFFF == w_next


def float32_reference():
    """Reference FP32 add on the host, or None when no suitable one exists."""
    try:
        import numpy
    except ImportError:
        numpy = None
    if numpy is not None:
        def add(a, b):
            with numpy.errstate(all="ignore"):
                x = numpy.array([a], dtype=numpy.uint32).view(numpy.float32)
                y = numpy.array([b], dtype=numpy.uint32).view(numpy.float32)
                return int((x + y).view(numpy.uint32)[0])
        return add

    # A double holds the exact sum rounded once more than 2 * 24 + 2 bits, so the
    # conversion to float32 gives the correctly rounded sum. Overflow is skipped.
    def add(a, b):
        x = struct.unpack("<f", struct.pack("<I", a))[0]
        y = struct.unpack("<f", struct.pack("<I", b))[0]
        try:
            return struct.unpack("<I", struct.pack("<f", x + y))[0]
        except OverflowError:
            return None
    return add


def random_operand(generator, near=None):
    if near is not None and generator.random() < 0.7:
        exponent = (near >> 23) & 0xFF
        exponent = min(254, max(1, exponent + generator.randint(-26, 26)))
        sign = generator.getrandbits(1)
        fraction = (near & 0x7FFFFF) ^ generator.getrandbits(generator.randint(0, 23))
        return (sign << 31) | (exponent << 23) | fraction
    choice = generator.random()
    if choice < 0.05:
        return generator.choice([POS_INF, NEG_INF, NAN, 0x7F800001, 0xFFFFFFFF, POS_ZERO, NEG_ZERO])
    if choice < 0.15:
        exponent = generator.choice([1, 2, 253, 254])
        return (generator.getrandbits(1) << 31) | (exponent << 23) | generator.getrandbits(23)
    return generator.getrandbits(32)


def test_add_against_host(count=200000):
    reference = float32_reference()
    generator = random.Random(20240611)
    compared = 0
    for _ in range(count):
        a = random_operand(generator)
        b = random_operand(generator, near=a)
        if (a & 0x7F800000) == 0 and (a & 0x7FFFFF) or (b & 0x7F800000) == 0 and (b & 0x7FFFFF):
            continue
        expected = reference(a, b)
        if expected is None:
            continue
        if (expected & 0x7F800000) == 0 and (expected & 0x7FFFFF):
            continue
        if model.fp32_is_nan(expected):
            expected = NAN
        result = model.fp32_add(a, b)
        assert result == expected, "fp32_add(%08x, %08x) = %08x, host %08x" % (a, b, result, expected)
        compared += 1
    assert compared > count // 2, "only %d of %d additions compared" % (compared, count)


def test_mul_against_host(count=50000):
    generator = random.Random(77)
    compared = 0
    for _ in range(count):
        a = generator.getrandbits(16)
        b = generator.choice([generator.getrandbits(16), (generator.getrandbits(1) << 15) | (generator.randint(1, 254) << 7)])
        if (a & 0x7F80) == 0 and (a & 0x7F) or (b & 0x7F80) == 0 and (b & 0x7F):
            continue
        x = struct.unpack("<f", struct.pack("<I", a << 16))[0]
        y = struct.unpack("<f", struct.pack("<I", b << 16))[0]
        try:
            expected = struct.unpack("<I", struct.pack("<f", x * y))[0]
        except OverflowError:
            expected = ((a ^ b) & 0x8000) << 16 | POS_INF
        if (expected & 0x7F800000) == 0 and (expected & 0x7FFFFF):
            continue
        if model.fp32_is_nan(expected):
            expected = NAN
        result = model.bf16_mul(a, b)
        assert result == expected, "bf16_mul(%04x, %04x) = %08x, host %08x" % (a, b, result, expected)
        compared += 1
    assert compared > count // 2, "only %d of %d products compared" % (compared, count)


def main():
    failed = 0
    tests = [(name, item) for name, item in sorted(globals().items()) if name.startswith("test_") and callable(item)]
    for name, item in tests:
        try:
            item()
        except Exception as error:
            failed += 1
            print("FAIL %s: %s" % (name, error))
        else:
            print("pass %s" % name)
    print("%d tests, %d failed" % (len(tests), failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
