"""Reference model self-test"""

import random
import struct
import sys
from collections import deque
from fractions import Fraction

import numpy

import fp
import kru_model as kru

ONE = 0x3F800000
MAX_FINITE = 0x7F7FFFFF
MIN_NORMAL = 0x00800000
MIN_SUBNORMAL = 0x00000001
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
NEGATIVE_ZERO = 0x80000000
SIGNALING_NAN = 0x7FA00000


def bits32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def value32(bits):
    """Exact value of a finite FP32 pattern."""
    operand = fp.decode32(bits)
    value = Fraction(operand.significand) * Fraction(2) ** operand.exponent
    return -value if operand.negative else value


def nearest32(value):
    """Round an exact value to FP32 by searching the ordered patterns, as an independent reference."""
    if value == 0:
        return 0
    magnitude = abs(value)
    sign = NEGATIVE_ZERO if value < 0 else 0

    # Find the largest pattern not above the magnitude
    low, high = 0, POSITIVE_INFINITY
    while high - low > 1:
        middle = (low + high) // 2
        if value32(middle) <= magnitude:
            low = middle
        else:
            high = middle

    # Pick the nearer neighbour, ties to the even pattern
    if low == MAX_FINITE:
        upper_value = Fraction(2) ** 128
    else:
        upper_value = value32(low + 1)
    below = magnitude - value32(low)
    above = upper_value - magnitude
    if below < above or (below == above and low & 1 == 0):
        return sign | low
    return sign | (low + 1)


def random_finite(rng, low_biased=1, high_biased=254):
    biased = rng.randint(low_biased, high_biased)
    return rng.getrandbits(1) << 31 | biased << 23 | rng.getrandbits(23)


def test_rounding_against_search():
    rng = random.Random(11)
    for _ in range(3000):
        magnitude = rng.getrandbits(rng.randint(1, 80)) | 1
        exponent = rng.randint(-230, 80)
        negative = rng.random() < 0.5
        bits, _ = fp.round_to_format(negative, magnitude, exponent, fp.BINARY32)
        value = Fraction(magnitude) * Fraction(2) ** exponent
        expected = nearest32(-value if negative else value)
        if value >= Fraction(2) ** 128 - Fraction(2) ** 103:
            expected = (NEGATIVE_INFINITY if negative else POSITIVE_INFINITY)
        assert bits == expected, (magnitude, exponent, hex(bits), hex(expected))


def test_fma_against_numpy_exact_cases():
    rng = random.Random(12)
    checked = 0
    while checked < 5000:
        a = random_finite(rng, 90, 160)
        b = random_finite(rng, 90, 160)
        c = random_finite(rng, 60, 190)
        product = numpy.float64(numpy.float32(struct.unpack("<f", struct.pack("<I", a))[0])) \
            * numpy.float64(numpy.float32(struct.unpack("<f", struct.pack("<I", b))[0]))
        total = product + numpy.float64(struct.unpack("<f", struct.pack("<I", c))[0])

        # Keep only cases where the double sum is exact, so numpy rounds once
        if Fraction(float(total)) != value32(a) * value32(b) + value32(c):
            continue
        expected = bits32(float(numpy.float32(total)))
        result, _ = fp.fma32(a, b, c)
        assert result == expected, (hex(a), hex(b), hex(c), hex(result), hex(expected))
        checked += 1


def test_fma_against_exact_reference():
    rng = random.Random(13)
    for _ in range(3000):
        a = random_finite(rng, 1, 254)
        b = random_finite(rng, 1, 254)
        a_biased = a >> 23 & 0xFF
        b_biased = b >> 23 & 0xFF
        near = min(max(a_biased + b_biased - 127 + rng.randint(-30, 2), 0), 254)
        c = rng.getrandbits(1) << 31 | near << 23 | rng.getrandbits(23)
        exact = value32(a) * value32(b) + value32(c)
        result, exceptions = fp.fma32(a, b, c)
        if abs(exact) >= Fraction(2) ** 128 - Fraction(2) ** 103:
            assert result & 0x7FFFFFFF == POSITIVE_INFINITY
            assert exceptions == fp.OVERFLOW | fp.INEXACT
            continue
        expected = nearest32(exact)
        if exact == 0:
            expected = 0
        assert result == expected, (hex(a), hex(b), hex(c), hex(result), hex(expected))
        assert bool(exceptions & fp.INEXACT) == (value32(result) != exact)


def test_fma_known_values():
    cases = [
        # Plain products and sums
        (ONE, ONE, ONE, 0x40000000, 0),
        (0x40400000, 0x40400000, 0xC1100000, 0x00000000, 0),
        (0x3F800001, 0x3F800001, 0xBF800000, 0x34800000, fp.INEXACT),

        # Ties to even on the product
        (0x3F800001, 0x3F800000 | 0x400000, 0, 0x3FC00002, fp.INEXACT),
        (0x4B800000, ONE, ONE, 0x4B800000, fp.INEXACT),
        (0x4B800001, ONE, ONE, 0x4B800002, fp.INEXACT),

        # Overflow boundary at the largest finite value plus half an ulp
        (MAX_FINITE, ONE, 0x72800000, MAX_FINITE, fp.INEXACT),
        (MAX_FINITE, ONE, 0x72FFFFFF, MAX_FINITE, fp.INEXACT),
        (MAX_FINITE, ONE, 0x73000000, POSITIVE_INFINITY, fp.OVERFLOW | fp.INEXACT),
        (0xFF7FFFFF, ONE, 0xF3000000, NEGATIVE_INFINITY, fp.OVERFLOW | fp.INEXACT),
        (MAX_FINITE, 0x40000000, 0, POSITIVE_INFINITY, fp.OVERFLOW | fp.INEXACT),
        (0xFF7FFFFF, 0x40000000, 0, NEGATIVE_INFINITY, fp.OVERFLOW | fp.INEXACT),

        # Subnormal results, exact and rounded
        (MIN_SUBNORMAL, ONE, 0, MIN_SUBNORMAL, 0),
        (MIN_SUBNORMAL, 0x3F000000, 0, 0x00000000, fp.UNDERFLOW | fp.INEXACT),
        (0x00000003, 0x3F000000, 0, 0x00000002, fp.UNDERFLOW | fp.INEXACT),
        (MIN_SUBNORMAL, 0x3F400000, 0, MIN_SUBNORMAL, fp.UNDERFLOW | fp.INEXACT),
        (0x80000001, 0x3F000000, 0, NEGATIVE_ZERO, fp.UNDERFLOW | fp.INEXACT),
        (MIN_NORMAL, 0x3F000000, 0, 0x00400000, 0),

        # Tininess after rounding at 2^-126
        (0x3FFFFFFF, 0x00400000, 0, MIN_NORMAL, fp.UNDERFLOW | fp.INEXACT),
        (0x3FFFFFFE, 0x00400000, 0, 0x007FFFFF, 0),
        (0x3F7FFFFF, MIN_NORMAL, 0, MIN_NORMAL, fp.UNDERFLOW | fp.INEXACT),
        (0x3F800001, MIN_NORMAL, 0, 0x00800001, 0),
        (0x3F7FFFFF, 0x00800001, 0, MIN_NORMAL, fp.INEXACT),
        (0x3C918E00, 0x03612000, 0, MIN_NORMAL, fp.INEXACT),

        # Exact zero signs in round to nearest
        (ONE, ONE, 0xBF800000, 0x00000000, 0),
        (0xBF800000, ONE, ONE, 0x00000000, 0),
        (0, ONE, NEGATIVE_ZERO, 0x00000000, 0),
        (NEGATIVE_ZERO, ONE, NEGATIVE_ZERO, NEGATIVE_ZERO, 0),
        (0, 0xBF800000, NEGATIVE_ZERO, NEGATIVE_ZERO, 0),
        (NEGATIVE_ZERO, NEGATIVE_ZERO, NEGATIVE_ZERO, 0x00000000, 0),
        (0, ONE, 0x00000005, 0x00000005, 0),
        (MIN_SUBNORMAL, MIN_SUBNORMAL, NEGATIVE_ZERO, 0x00000000, fp.UNDERFLOW | fp.INEXACT),
        (MIN_SUBNORMAL, 0x80000001, 0, NEGATIVE_ZERO, fp.UNDERFLOW | fp.INEXACT),

        # Infinities and invalid operations
        (POSITIVE_INFINITY, ONE, ONE, POSITIVE_INFINITY, 0),
        (POSITIVE_INFINITY, 0xBF800000, ONE, NEGATIVE_INFINITY, 0),
        (ONE, ONE, NEGATIVE_INFINITY, NEGATIVE_INFINITY, 0),
        (POSITIVE_INFINITY, ONE, NEGATIVE_INFINITY, fp.FP32_QUIET_NAN, fp.INVALID),
        (POSITIVE_INFINITY, ONE, POSITIVE_INFINITY, POSITIVE_INFINITY, 0),
        (POSITIVE_INFINITY, 0, ONE, fp.FP32_QUIET_NAN, fp.INVALID),
        (NEGATIVE_ZERO, NEGATIVE_INFINITY, ONE, fp.FP32_QUIET_NAN, fp.INVALID),

        # NaN operands, quiet and signaling
        (0x7FC12345, ONE, ONE, fp.FP32_QUIET_NAN, 0),
        (ONE, 0xFFC00000, ONE, fp.FP32_QUIET_NAN, 0),
        (ONE, ONE, 0x7FC00001, fp.FP32_QUIET_NAN, 0),
        (SIGNALING_NAN, ONE, ONE, fp.FP32_QUIET_NAN, fp.INVALID),
        (ONE, ONE, 0xFF800001, fp.FP32_QUIET_NAN, fp.INVALID),
        (POSITIVE_INFINITY, 0, 0x7FC00000, fp.FP32_QUIET_NAN, fp.INVALID),
        (POSITIVE_INFINITY, ONE, 0x7FC00000, fp.FP32_QUIET_NAN, 0),
    ]
    for a, b, c, expected, exceptions in cases:
        result = fp.fma32(a, b, c)
        assert result == (expected, exceptions), (hex(a), hex(b), hex(c), hex(result[0]), result[1])


def test_fp64_rounding():
    rng = random.Random(14)
    for _ in range(3000):
        value = rng.getrandbits(rng.randint(1, 560)) * rng.choice([1, -1])
        expected = struct.unpack("<Q", struct.pack("<d", float(Fraction(value, 2 ** 298))))[0]
        if value == 0:
            expected = 0
        assert fp.fp64_from_fixed(value, -298) == expected

    # Ties to even one bit below the 53-bit significand
    assert fp.fp64_from_fixed((1 << 53) + 1, 0) == 0x4340000000000000
    assert fp.fp64_from_fixed((1 << 53) + 3, 0) == 0x4340000000000002
    assert fp.fp64_from_fixed(-((1 << 54) + 2), 0) == 0xC350000000000000
    assert fp.fp64_from_fixed(1, -298) == 0x2D50000000000000


def load_beats(values):
    beats = []
    for start in range(0, len(values), 16):
        chunk = values[start:start + 16]
        beats.append(kru.pack_beat(chunk + [0xDEADBEEF] * (16 - len(chunk))))
    return beats


def loaded_unit(vectors):
    unit = kru.KruUnit()
    stream = deque()
    for vector, values in enumerate(vectors):
        stream.extend(load_beats(values))
        unit.execute(kru.encode_command(kru.LOAD, dst=vector, length=len(values)), stream)
    unit.reset_core()
    return unit


def dot(unit, a, b, length, keep=False, raw=False):
    word = kru.encode_command(kru.DOT, dst=a, src=b, length=length, keep=keep, raw=raw)
    return unit.execute(word, deque()).return_beats


def test_dot_exact_sum():
    rng = random.Random(15)
    a = [random_finite(rng) for _ in range(4096)]
    b = [random_finite(rng) for _ in range(4096)]
    unit = loaded_unit([a, b, a, b])
    exact = sum(value32(x) * value32(y) for x, y in zip(a, b))
    expected = struct.unpack("<Q", struct.pack("<d", float(exact)))[0]
    assert dot(unit, 0, 1, 4096) == [expected]

    # Check the raw form
    beats = dot(unit, 0, 1, 4096, raw=True)
    integer = sum(segment << (64 * k) for k, segment in enumerate(beats[:9]))
    if integer >> 575:
        integer -= 1 << 576
    assert Fraction(integer, 2 ** 298) == exact and beats[9] == 0


def test_dot_zero_and_specials():
    unit = loaded_unit([
        [ONE, 0xBF800000, NEGATIVE_ZERO, NEGATIVE_ZERO],
        [ONE, ONE, ONE, ONE],
        [POSITIVE_INFINITY, NEGATIVE_INFINITY, 0x7FC00000, MIN_SUBNORMAL],
        [ONE, ONE, 0, MIN_SUBNORMAL],
    ])

    # Return +0 for cancellation and negative zeros
    assert dot(unit, 0, 1, 2) == [0]
    assert dot(unit, 0, 0, 0) == [0]
    assert dot(unit, 0, 1, 4) == [0]
    assert dot(unit, 0, 1, 4, raw=True) == [0] * 9 + [0]

    # Reach the least significant bit with subnormals
    assert dot(unit, 3, 3, 4, raw=True) == [1, 0, 0, 0, 1 << 43, 0, 0, 0, 0, 0]
    assert dot(unit, 1, 0, 2, raw=True) == [0] * 9 + [0]

    # Resolve infinities and NaN
    assert dot(unit, 2, 1, 1) == [fp.FP64_POSITIVE_INFINITY]
    assert dot(unit, 2, 0, 2) == [fp.FP64_POSITIVE_INFINITY]
    assert dot(unit, 2, 3, 2) == [fp.FP64_QUIET_NAN]
    assert dot(unit, 2, 0, 3)[0] == fp.FP64_QUIET_NAN
    assert dot(unit, 2, 0, 4, raw=True)[9] == kru.RAW_NAN | kru.RAW_POS_INF
    assert dot(unit, 2, 1, 2, raw=True)[9] == kru.RAW_POS_INF | kru.RAW_NEG_INF
    assert unit.flags == kru.FLAG_DOT_NAN | kru.FLAG_DOT_INF
    assert unit.dot_count == 12 and unit.cmd_count == 12

    # Turn infinity times zero into NaN
    unit = loaded_unit([[POSITIVE_INFINITY], [0]])
    assert dot(unit, 0, 1, 1) == [fp.FP64_QUIET_NAN]


def test_keep_chain():
    unit = loaded_unit([[ONE] * 32, [0x40000000] * 32, [POSITIVE_INFINITY] * 32, [ONE] * 32])
    assert dot(unit, 0, 1, 16) == [0x4040000000000000]
    assert dot(unit, 0, 1, 16, keep=True) == [0x4050000000000000]

    # Skip illegal DOTs in the chain
    illegal = kru.encode_command(kru.DOT, dst=2, src=3, length=4097, keep=False, raw=True)
    assert unit.execute(illegal, deque()).return_beats == [0] * 9 + [0x11]
    illegal = kru.encode_command(kru.DOT, dst=2, src=3, length=8191)
    assert unit.execute(illegal, deque()).return_beats == [fp.FP64_QUIET_NAN]
    assert dot(unit, 0, 0, 0, keep=True) == [0x4050000000000000]
    assert unit.flags == kru.FLAG_ERROR and unit.error_count == 2 and unit.dot_count == 5

    # Carry specials along the chain
    assert dot(unit, 2, 3, 1, keep=True) == [fp.FP64_POSITIVE_INFINITY]
    beats = dot(unit, 0, 1, 1, keep=True, raw=True)
    assert beats[4] == 66 << 42 and beats[9] == kru.RAW_POS_INF
    assert dot(unit, 0, 1, 1) == [0x4000000000000000]


def test_chain_overflow():
    unit = loaded_unit([[ONE] * 16, [ONE] * 16])
    dot(unit, 0, 1, 16)
    unit.chain_terms = kru.CHAIN_LIMIT - 16
    assert dot(unit, 0, 1, 0, keep=True, raw=True)[9] == 0
    assert dot(unit, 0, 1, 16, keep=True, raw=True)[9] == 0
    assert unit.flags == 0
    assert dot(unit, 0, 1, 1, keep=True, raw=True)[9] == kru.RAW_OVERFLOW
    assert dot(unit, 0, 1, 0, keep=True, raw=True)[9] == kru.RAW_OVERFLOW
    assert unit.flags == kru.FLAG_DOT_OVERFLOW

    # Keep a cleared flag clear for the rest of the chain
    unit.flags = 0
    assert dot(unit, 0, 1, 16, keep=True, raw=True)[9] == kru.RAW_OVERFLOW
    assert unit.flags == 0
    assert dot(unit, 0, 1, 1, raw=True)[9] == 0


def test_load_store_and_legality():
    unit = kru.KruUnit()
    values = list(range(1, 4097))
    stream = deque(load_beats(values) + load_beats([7000 + i for i in range(17)]))
    unit.execute(kru.encode_command(kru.LOAD, dst=2, length=4096), stream)

    # Keep elements past a short LOAD
    unit.execute(kru.encode_command(kru.LOAD, dst=2, length=17), stream)
    assert not stream
    beats = unit.execute(kru.encode_command(kru.STORE, dst=2, length=33), deque()).store_beats
    assert kru.unpack_beat(beats[0]) == [7000 + i for i in range(16)]
    assert kru.unpack_beat(beats[1]) == [7016] + list(range(18, 33))
    assert kru.unpack_beat(beats[2]) == [33] + [0] * 15
    assert unit.execute(kru.encode_command(kru.STORE, dst=2, length=0), deque()).store_beats == []

    # Ignore illegal commands
    illegal = [
        kru.encode_command(0, dst=2, length=16),
        kru.encode_command(6, dst=2, length=16),
        kru.encode_command(15, dst=2, length=16),
        kru.encode_command(kru.LOAD, dst=2, length=4097),
        kru.encode_command(kru.STORE, dst=2, length=16, keep=True),
        kru.encode_command(kru.AXPY, dst=2, src=2, length=16, raw=True, scalar=ONE),
        kru.encode_command(kru.XPAY, dst=2, src=2, length=8191, scalar=ONE),
    ]
    before = [row[:] for row in unit.tile]
    for word in illegal:
        assert unit.execute(word, deque()) == kru.Outcome([], [])
    assert unit.tile == before
    assert unit.registers() == {"FLAGS": 1, "CMD_COUNT": 11, "DOT_COUNT": 0, "ERROR_COUNT": 7}

    # Ignore reserved bits and unused fields
    word = kru.encode_command(kru.STORE, dst=2, src=3, length=1, scalar=0x1234, reserved=0x1FF)
    assert unit.execute(word, deque()).store_beats == [7000]


def test_vector_updates():
    x = [ONE, 0x40000000, POSITIVE_INFINITY, 0x00000001]
    y = [0x40400000, 0x40800000, NEGATIVE_INFINITY, 0x00000001]
    unit = loaded_unit([x, y, x, y])
    half = 0x3F000000

    # Check the operand order of AXPY and XPAY
    unit.execute(kru.encode_command(kru.AXPY, dst=1, src=0, length=2, scalar=half), deque())
    assert unit.tile[1][:4] == [0x40600000, 0x40A00000, NEGATIVE_INFINITY, 0x00000001]
    unit.execute(kru.encode_command(kru.XPAY, dst=3, src=2, length=4, scalar=half), deque())
    assert unit.tile[3][:4] == [0x40200000, 0x40800000, fp.FP32_QUIET_NAN, 0x00000002]
    assert unit.flags == (fp.INVALID | fp.UNDERFLOW | fp.INEXACT) << kru.FMA_FLAG_SHIFT


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failures = 0
    for name, function in tests:
        try:
            function()
            print("PASS", name)
        except Exception as error:
            failures += 1
            print("FAIL", name, repr(error))
    print("%d of %d tests passed" % (len(tests) - failures, len(tests)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
