"""Binary32 and binary64 arithmetic"""

from collections import namedtuple

Format = namedtuple("Format", "precision emin emax exponent_bits")
BINARY32 = Format(24, -126, 127, 8)
BINARY64 = Format(53, -1022, 1023, 11)

FP32_QUIET_NAN = 0x7FC00000
FP64_QUIET_NAN = 0x7FF8000000000000
FP64_POSITIVE_INFINITY = 0x7FF0000000000000
FP64_NEGATIVE_INFINITY = 0xFFF0000000000000

# Exception bits, in the order of the slice's fma_flags and of FLAGS[7:4]
INVALID = 1
OVERFLOW = 2
UNDERFLOW = 4
INEXACT = 8

# Operand classes
ZERO = "zero"
FINITE = "finite"
INFINITY = "infinity"
QUIET_NAN = "quiet_nan"
SIGNALING_NAN = "signaling_nan"

Operand = namedtuple("Operand", "kind negative significand exponent")


def decode32(bits):
    """Split an FP32 pattern into its class and the value significand * 2^exponent."""
    negative = bool(bits >> 31 & 1)
    biased = bits >> 23 & 0xFF
    fraction = bits & 0x7FFFFF

    # Classify special patterns
    if biased == 0xFF:
        if fraction == 0:
            return Operand(INFINITY, negative, 0, 0)
        if fraction >> 22:
            return Operand(QUIET_NAN, negative, 0, 0)
        return Operand(SIGNALING_NAN, negative, 0, 0)
    if biased == 0 and fraction == 0:
        return Operand(ZERO, negative, 0, 0)

    # Restore the hidden bit of normal numbers
    if biased == 0:
        return Operand(FINITE, negative, fraction, -149)
    return Operand(FINITE, negative, fraction | 1 << 23, biased - 150)


def is_nan32(bits):
    return bits & 0x7F800000 == 0x7F800000 and bits & 0x7FFFFF != 0


def round_nearest_even(magnitude, shift):
    """Divide by 2^shift and round to nearest even, returning the quotient and whether it was inexact."""
    if shift <= 0:
        return magnitude << -shift, False
    quotient = magnitude >> shift
    remainder = magnitude & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient, remainder != 0


def round_to_format(negative, magnitude, exponent, form):
    """Round magnitude * 2^exponent (magnitude > 0) once to the format.

    Returns the bit pattern and the exception bits. Tininess is detected after
    rounding, on the result rounded to the format's precision with an unbounded
    exponent range, as IEEE 754 defines it.
    """
    precision = form.precision
    bias = form.emax
    sign_bit = int(negative) << (precision + form.exponent_bits - 1)
    leading = magnitude.bit_length() - 1 + exponent

    # Round to the precision with an unbounded exponent range to detect tininess
    unbounded, _ = round_nearest_even(magnitude, leading - (precision - 1) - exponent)
    unbounded_leading = leading + (unbounded >> precision)
    tiny = unbounded_leading < form.emin

    # Round to the format, subnormal quantum included
    quantum = max(leading, form.emin) - (precision - 1)
    significand, inexact = round_nearest_even(magnitude, quantum - exponent)
    if significand >> precision:
        significand >>= 1
        quantum += 1

    # Collect exceptions
    flags = 0
    if inexact:
        flags |= INEXACT
        if tiny:
            flags |= UNDERFLOW

    # Round overflow to infinity
    if significand >> (precision - 1) and quantum + precision - 1 > form.emax:
        infinity = ((1 << form.exponent_bits) - 1) << (precision - 1)
        return sign_bit | infinity, flags | OVERFLOW | INEXACT

    # Encode normal, subnormal or zero
    if significand >> (precision - 1):
        biased = quantum + precision - 1 + bias
        fraction = significand - (1 << (precision - 1))
        return sign_bit | biased << (precision - 1) | fraction, flags
    return sign_bit | significand, flags


def fma32(a, b, c):
    """Return fusedMultiplyAdd(a, b, c) of FP32 patterns and its exception bits."""
    x = decode32(a)
    y = decode32(b)
    z = decode32(c)
    nans = (QUIET_NAN, SIGNALING_NAN)
    infinity_times_zero = (x.kind == INFINITY and y.kind == ZERO) or (x.kind == ZERO and y.kind == INFINITY)

    # Propagate NaN operands as the canonical NaN
    if x.kind in nans or y.kind in nans or z.kind in nans:
        signaling = SIGNALING_NAN in (x.kind, y.kind, z.kind)
        invalid = signaling or infinity_times_zero
        return FP32_QUIET_NAN, INVALID if invalid else 0

    # Resolve infinite products and addends
    if infinity_times_zero:
        return FP32_QUIET_NAN, INVALID
    product_negative = x.negative != y.negative
    if x.kind == INFINITY or y.kind == INFINITY:
        if z.kind == INFINITY and z.negative != product_negative:
            return FP32_QUIET_NAN, INVALID
        return (0xFF800000 if product_negative else 0x7F800000), 0
    if z.kind == INFINITY:
        return c, 0

    # Handle an exact zero product
    if x.kind == ZERO or y.kind == ZERO:
        if z.kind != ZERO:
            return c, 0
        negative = product_negative and z.negative
        return (0x80000000 if negative else 0), 0

    # Add the exact product and the addend
    product = x.significand * y.significand
    product_exponent = x.exponent + y.exponent
    if z.kind == ZERO:
        return round_to_format(product_negative, product, product_exponent, BINARY32)
    exponent = min(product_exponent, z.exponent)
    total = (-product if product_negative else product) << (product_exponent - exponent)
    total += (-z.significand if z.negative else z.significand) << (z.exponent - exponent)

    # Round the sum, with +0 for exact cancellation
    if total == 0:
        return 0, 0
    return round_to_format(total < 0, abs(total), exponent, BINARY32)


def fp64_from_fixed(value, exponent):
    """Round the exact value * 2^exponent once to an FP64 pattern, +0 for zero."""
    if value == 0:
        return 0
    bits, _ = round_to_format(value < 0, abs(value), exponent, BINARY64)
    return bits
