"""FP32 arithmetic on bit patterns."""

from math import isqrt

import numpy

NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
ONE = 0x3F800000
SIGN = 0x80000000

_ZERO, _FINITE, _INFINITE, _NAN = range(4)


def _decode(bits):
    """Return (kind, sign, mantissa, exponent) with value = mantissa * 2^exponent.

    Subnormal patterns decode as zero with their sign.
    """
    sign = (bits >> 31) & 1
    field = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if field == 0:
        return _ZERO, sign, 0, 0
    if field == 0xFF:
        return (_NAN if fraction else _INFINITE), sign, 0, 0
    return _FINITE, sign, fraction | 0x800000, field - 150


def _zero(sign):
    return sign << 31


def _infinity(sign):
    return (sign << 31) | POSITIVE_INFINITY


def _round(sign, mantissa, exponent, sticky=False):
    """Round sign * (mantissa + f) * 2^exponent to FP32, where 0 < f < 1 exactly when sticky is set.

    Rounding to nearest even is on the IEEE grid, subnormal steps of 2^-149 included, and a rounded result
    below 2^-126 (a subnormal) is then flushed to zero with the sign of the exact result. A caller that sets
    sticky must pass at least 26 significant bits, so that f sits below the round bit.
    """
    shift = max(mantissa.bit_length() - 24, -149 - exponent)
    if shift > 0:
        remainder = mantissa & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        mantissa >>= shift
        exponent += shift
        if remainder > half or (remainder == half and (sticky or mantissa & 1)):
            mantissa += 1
            if mantissa == 1 << 24:
                mantissa >>= 1
                exponent += 1
    else:
        mantissa <<= -shift
        exponent += shift

    # flush or saturate the rounded result
    if mantissa.bit_length() < 24:
        return _zero(sign)
    field = exponent + 150
    if field >= 0xFF:
        return _infinity(sign)
    if field <= 0:
        return _zero(sign)
    return (sign << 31) | (field << 23) | (mantissa & 0x7FFFFF)


def add(a, b):
    """a + b. An exact zero sum of nonzero operands is +0, and every NaN result is 0x7FC00000."""
    kind_a, sign_a, mantissa_a, exponent_a = _decode(a)
    kind_b, sign_b, mantissa_b, exponent_b = _decode(b)

    # handle special operands
    if kind_a == _NAN or kind_b == _NAN:
        return NAN
    if kind_a == _INFINITE and kind_b == _INFINITE:
        return _infinity(sign_a) if sign_a == sign_b else NAN
    if kind_a == _INFINITE:
        return _infinity(sign_a)
    if kind_b == _INFINITE:
        return _infinity(sign_b)
    if kind_a == _ZERO and kind_b == _ZERO:
        return _zero(sign_a & sign_b)
    if kind_b == _ZERO:
        return a
    if kind_a == _ZERO:
        return b

    # add exactly on a common exponent
    exponent = min(exponent_a, exponent_b)
    total = (-1) ** sign_a * (mantissa_a << (exponent_a - exponent))
    total += (-1) ** sign_b * (mantissa_b << (exponent_b - exponent))
    if total == 0:
        return 0
    return _round(int(total < 0), abs(total), exponent)


def subtract(a, b):
    """a - b."""
    return add(a, b ^ SIGN)


def multiply(a, b):
    """a * b."""
    kind_a, sign_a, mantissa_a, exponent_a = _decode(a)
    kind_b, sign_b, mantissa_b, exponent_b = _decode(b)
    sign = sign_a ^ sign_b

    if kind_a == _NAN or kind_b == _NAN:
        return NAN
    if kind_a == _INFINITE or kind_b == _INFINITE:
        return NAN if _ZERO in (kind_a, kind_b) else _infinity(sign)
    if kind_a == _ZERO or kind_b == _ZERO:
        return _zero(sign)
    return _round(sign, mantissa_a * mantissa_b, exponent_a + exponent_b)


def divide(a, b):
    """a / b."""
    kind_a, sign_a, mantissa_a, exponent_a = _decode(a)
    kind_b, sign_b, mantissa_b, exponent_b = _decode(b)
    sign = sign_a ^ sign_b

    if kind_a == _NAN or kind_b == _NAN:
        return NAN
    if kind_a == kind_b and kind_a in (_ZERO, _INFINITE):
        return NAN
    if kind_a == _INFINITE or kind_b == _ZERO:
        return _infinity(sign)
    if kind_a == _ZERO or kind_b == _INFINITE:
        return _zero(sign)

    # divide with 50 extra quotient bits and a sticky remainder
    quotient, remainder = divmod(mantissa_a << 50, mantissa_b)
    return _round(sign, quotient, exponent_a - exponent_b - 50, remainder != 0)


def sqrt(a):
    """Square root of a."""
    kind, sign, mantissa, exponent = _decode(a)

    if kind == _NAN or (sign and kind != _ZERO):
        return NAN
    if kind == _ZERO:
        return _zero(sign)
    if kind == _INFINITE:
        return POSITIVE_INFINITY

    # make the exponent even, then take an integer root with 26 extra bits
    if exponent & 1:
        mantissa <<= 1
        exponent -= 1
    radicand = mantissa << 52
    root = isqrt(radicand)
    return _round(0, root, exponent // 2 - 26, root * root != radicand)


def from_int(value):
    """Signed integer (a 48-bit sum) to FP32."""
    if value == 0:
        return 0
    return _round(int(value < 0), abs(value), 0)


def to_fixed(bits, width=20, fraction=16):
    """FP32 to signed fixed point, rounded to nearest even and saturated.

    Returns (value, saturated). NaN converts to 0 and counts as saturated; the solve never passes one here.
    """
    kind, sign, mantissa, exponent = _decode(bits)
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if kind == _NAN:
        return 0, True
    if kind == _INFINITE:
        return (low, True) if sign else (high, True)
    if kind == _ZERO:
        return 0, False

    # round mantissa * 2^(exponent + fraction) to an integer
    shift = exponent + fraction
    if shift >= 0:
        magnitude = mantissa << shift
    else:
        magnitude = mantissa >> -shift
        remainder = mantissa & ((1 << -shift) - 1)
        half = 1 << (-shift - 1)
        if remainder > half or (remainder == half and magnitude & 1):
            magnitude += 1
    value = -magnitude if sign else magnitude

    if value < low:
        return low, True
    if value > high:
        return high, True
    return value, False


def from_float(value):
    """Python float to FP32 bits through numpy's float32 rounding (for tests and diagnostics)."""
    return int(numpy.float32(value).view(numpy.uint32))


def to_float(bits):
    """FP32 bits to a Python float."""
    return float(numpy.uint32(bits).view(numpy.float32))


def is_positive_normal(bits):
    """True for a finite, positive, normal value (a pivot the solve accepts)."""
    field = (bits >> 23) & 0xFF
    return not bits & SIGN and 0 < field < 0xFF


def is_finite(bits):
    """True for zero and normal values, false for infinities and NaN."""
    return (bits >> 23) & 0xFF != 0xFF
