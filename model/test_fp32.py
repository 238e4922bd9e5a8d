"""FP32 model spot checks."""

import random
import sys
from fractions import Fraction
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import fp32  # noqa: E402

NAN = fp32.NAN
INF = fp32.POSITIVE_INFINITY
NEG_INF = fp32.NEGATIVE_INFINITY
ONE = fp32.ONE
MAX = 0x7F7FFFFF
MIN_NORMAL = 0x00800000


def exact(bits):
    """Exact rational value of a normal or zero pattern."""
    field = (bits >> 23) & 0xFF
    if field == 0:
        return Fraction(0)
    value = Fraction((bits & 0x7FFFFF) | 0x800000) * Fraction(2) ** (field - 150)
    return -value if bits >> 31 else value


def half_ulp(bits):
    return Fraction(2) ** (((bits >> 23) & 0xFF) - 151)


def expect(name, got, want):
    assert got == want, f'{name}: got 0x{got:08X}, expected 0x{want:08X}'


def random_normal(low=-60, high=60):
    return (random.getrandbits(1) << 31) | ((random.randint(low, high) + 127) << 23) | random.getrandbits(23)


def test_round_to_nearest_even():
    expect('1 + 2^-24 (tie, even below)', fp32.add(ONE, 0x33800000), ONE)
    expect('(1 + 2^-23) + 2^-24 (tie, even above)', fp32.add(0x3F800001, 0x33800000), 0x3F800002)
    expect('1 + (2^-24 + 2^-47)', fp32.add(ONE, 0x33800001), 0x3F800001)
    expect('1 - 2^-25 (tie, even above)', fp32.subtract(ONE, 0x33000000), ONE)
    expect('3 * (1 + 2^-23)', fp32.multiply(0x40400000, 0x3F800001), 0x40400002)


def test_signed_zero():
    expect('x - x', fp32.subtract(0xC0600000, 0xC0600000), 0)
    expect('-0 + -0', fp32.add(0x80000000, 0x80000000), 0x80000000)
    expect('+0 + -0', fp32.add(0, 0x80000000), 0)
    expect('-0 * 5', fp32.multiply(0x80000000, 0x40A00000), 0x80000000)
    expect('-2 + 0', fp32.add(0xC0000000, 0), 0xC0000000)


def test_flush():
    expect('2^-63 * 2^-63 stays normal', fp32.multiply(0x20000000, 0x20000000), MIN_NORMAL)
    expect('2^-64 * 2^-63 flushed', fp32.multiply(0x1F800000, 0x20000000), 0)
    expect('-2^-64 * 2^-63 flushed to -0', fp32.multiply(0x9F800000, 0x20000000), 0x80000000)
    expect('(1 - 2^-24) * 2^-126 ties to 2^-126 on the IEEE grid and is kept', fp32.multiply(0x3F7FFFFF, MIN_NORMAL), MIN_NORMAL)
    expect('(1 - 2^-23) * 2^-126 (1 + 2^-23) rounds up to 2^-126',
           fp32.multiply(0x3F7FFFFE, 0x00800001), MIN_NORMAL)
    expect('2^-125 - (2^-126 + 2^-149) flushed', fp32.subtract(0x01000000, 0x00800001), 0)
    expect('2^-126 / 2', fp32.divide(MIN_NORMAL, 0x40000000), 0)


def test_subnormal_inputs():
    expect('subnormal + 0', fp32.add(0x00000001, 0), 0)
    expect('-subnormal + -0', fp32.add(0x80400000, 0x80000000), 0x80000000)
    expect('subnormal * 2^126', fp32.multiply(0x00400000, 0x7E800000), 0)
    expect('1 / subnormal', fp32.divide(ONE, 0x00000001), INF)
    expect('sqrt(-subnormal)', fp32.sqrt(0x80000001), 0x80000000)
    expect('subnormal + 1', fp32.add(0x007FFFFF, ONE), ONE)


def test_overflow():
    expect('max * 2', fp32.multiply(MAX, 0x40000000), INF)
    expect('-max * 2', fp32.multiply(MAX | fp32.SIGN, 0x40000000), NEG_INF)
    expect('max + half ulp (tie rounds up)', fp32.add(MAX, 0x73000000), INF)
    expect('max + below half ulp', fp32.add(MAX, 0x72FFFFFF), MAX)
    expect('max / 0.5', fp32.divide(MAX, 0x3F000000), INF)
    expect('inf + 1', fp32.add(INF, ONE), INF)
    expect('-inf * -2', fp32.multiply(NEG_INF, 0xC0000000), INF)
    expect('1 / -0', fp32.divide(ONE, 0x80000000), NEG_INF)
    expect('1 / inf', fp32.divide(ONE, INF), 0)
    expect('sqrt(inf)', fp32.sqrt(INF), INF)


def test_nan():
    expect('inf - inf', fp32.subtract(INF, INF), NAN)
    expect('-inf + inf', fp32.add(NEG_INF, INF), NAN)
    expect('0 * inf', fp32.multiply(0, INF), NAN)
    expect('subnormal * inf', fp32.multiply(0x00000010, NEG_INF), NAN)
    expect('0 / 0', fp32.divide(0, 0x80000000), NAN)
    expect('inf / inf', fp32.divide(INF, NEG_INF), NAN)
    expect('sqrt(-1)', fp32.sqrt(0xBF800000), NAN)
    expect('sqrt(-inf)', fp32.sqrt(NEG_INF), NAN)
    expect('signalling NaN + 1', fp32.add(0x7F800001, ONE), NAN)
    expect('negative NaN * 0', fp32.multiply(0xFFC00000, 0), NAN)


def test_sqrt_known():
    expect('sqrt(2)', fp32.sqrt(0x40000000), 0x3FB504F3)
    expect('sqrt(4)', fp32.sqrt(0x40800000), 0x40000000)
    expect('sqrt(2^-126)', fp32.sqrt(MIN_NORMAL), 0x20000000)
    expect('sqrt(max)', fp32.sqrt(MAX), 0x5F7FFFFF)
    expect('sqrt(-0)', fp32.sqrt(0x80000000), 0x80000000)


def test_sqrt_exact():
    for _ in range(3000):
        x = random_normal(-126, 127) & 0x7FFFFFFF
        root = fp32.sqrt(x)
        value = exact(root)
        half = half_ulp(root)
        below = value - (half / 2 if root & 0x7FFFFF == 0 else half)
        assert below ** 2 < exact(x) < (value + half) ** 2, f'sqrt(0x{x:08X}) = 0x{root:08X}'


def test_divide_known():
    expect('1 / 3', fp32.divide(ONE, 0x40400000), 0x3EAAAAAB)
    expect('-1 / 3', fp32.divide(0xBF800000, 0x40400000), 0xBEAAAAAB)
    expect('2 / 3', fp32.divide(0x40000000, 0x40400000), 0x3F2AAAAB)
    expect('1 / sqrt(2)', fp32.divide(ONE, 0x3FB504F3), 0x3F3504F3)
    expect('6 / 4', fp32.divide(0x40C00000, 0x40800000), 0x3FC00000)


def test_divide_exact():
    for _ in range(3000):
        a = random_normal()
        b = random_normal()
        quotient = fp32.divide(a, b)
        error = abs(exact(quotient) - exact(a) / exact(b))
        assert error < half_ulp(quotient), f'0x{a:08X} / 0x{b:08X} = 0x{quotient:08X}'


def test_against_numpy():
    operations = [
        (fp32.add, numpy.add),
        (fp32.subtract, numpy.subtract),
        (fp32.multiply, numpy.multiply),
        (fp32.divide, numpy.divide),
    ]
    for _ in range(4000):
        a = random_normal()
        b = random_normal()
        pair = numpy.array([a, b], dtype=numpy.uint32).view(numpy.float32)
        for model_operation, numpy_operation in operations:
            want = int(numpy_operation(pair[0], pair[1]).view(numpy.uint32))
            expect(f'{model_operation.__name__}(0x{a:08X}, 0x{b:08X})', model_operation(a, b), want)
        want = int(numpy.sqrt(abs(pair[0])).view(numpy.uint32))
        expect(f'sqrt(0x{a & 0x7FFFFFFF:08X})', fp32.sqrt(a & 0x7FFFFFFF), want)


def test_int48():
    expect('0', fp32.from_int(0), 0)
    expect('1', fp32.from_int(1), ONE)
    expect('-1', fp32.from_int(-1), 0xBF800000)
    expect('2^47 - 1', fp32.from_int(2 ** 47 - 1), 0x57000000)
    expect('-2^47', fp32.from_int(-2 ** 47), 0xD7000000)
    expect('-(2^47 - 1)', fp32.from_int(-(2 ** 47 - 1)), 0xD7000000)
    expect('2^24 + 1 (tie, even below)', fp32.from_int(2 ** 24 + 1), 0x4B800000)
    expect('2^24 + 3 (tie, even above)', fp32.from_int(2 ** 24 + 3), 0x4B800002)
    expect('-(2^24 + 1)', fp32.from_int(-(2 ** 24 + 1)), 0xCB800000)
    expect('2^25 + 6 (tie, even above)', fp32.from_int(2 ** 25 + 6), 0x4C000002)
    expect('2^24 - 1', fp32.from_int(2 ** 24 - 1), 0x4B7FFFFF)
    for _ in range(3000):
        value = random.randint(-2 ** 47, 2 ** 47 - 1)
        converted = fp32.from_int(value)
        error = abs(exact(converted) - value)
        tie = error == half_ulp(converted) and not converted & 1
        assert error < half_ulp(converted) or tie, f'{value} -> 0x{converted:08X}'


def test_weight_conversion():
    cases = [
        ('0.5', 0x3F000000, 32768, False),
        ('2^-17 (tie to 0)', 0x37000000, 0, False),
        ('3 * 2^-17 (tie to 2)', 0x37C00000, 2, False),
        ('-2^-17', 0xB7000000, 0, False),
        ('-1.75', 0xBFE00000, -114688, False),
        ('8 - 2^-16', 0x40FFFFE0, 524287, False),
        ('8 - 2^-17 (tie rounds out of range)', 0x40FFFFF0, 524287, True),
        ('8', 0x41000000, 524287, True),
        ('-8', 0xC1000000, -524288, False),
        ('-8 - 2^-17 (tie to -8)', 0xC1000008, -524288, False),
        ('-8 - 2^-16', 0xC1000010, -524288, True),
        ('-inf', NEG_INF, -524288, True),
        ('-0', 0x80000000, 0, False),
    ]
    for name, bits, value, saturated in cases:
        assert fp32.to_fixed(bits) == (value, saturated), f'{name}: got {fp32.to_fixed(bits)}'


def main():
    random.seed(2027)
    tests = [(name, function) for name, function in globals().items() if name.startswith('test_')]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f'pass  {name}')
        except AssertionError as error:
            failed += 1
            print(f'FAIL  {name}: {error}')
    print(f'{len(tests) - failed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
