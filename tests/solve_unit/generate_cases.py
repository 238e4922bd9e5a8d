#!/usr/bin/env python3
# Solve unit case generator

import argparse
import math
import random
import sys
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import fp32  # noqa: E402
from model.kodiak import BATCH, COLUMNS, GRAM_ENTRIES, accumulate, basis, column, gram_index, solve  # noqa: E402

COMMAND = 'python3 tests/solve_unit/generate_cases.py'
SEED = 2024
MASK48 = (1 << 48) - 1
MASK20 = (1 << 20) - 1
LOWEST48 = -(1 << 47)
TINY_LOAD = fp32.from_float(2.0 ** -120)


class Case:
    def __init__(self, name, sums, diag_load=fp32.ONE, cancel=1):
        self.name = name
        self.sums = sums
        self.diag_load = diag_load
        self.cancel = cancel
        self.solution = solve(sums, diag_load, cancel)

    def expect(self, pivot_fail=0, fail_column=0, nonfinite=0, weight_sat=0):
        """Confirm that the model gives the outcome that the case is built for."""
        found = (self.solution.pivot_fail, self.solution.fail_column, self.solution.nonfinite,
                 self.solution.weight_sat)
        wanted = (pivot_fail, fail_column, nonfinite, weight_sat)
        if found != wanted:
            raise AssertionError(f'{self.name}: the model gives {found}, the case is built for {wanted}')
        return self


def clip16(value):
    return max(-32768, min(32767, int(value)))


# Sums of bases

def sums_from(x_re, x_im, gains, noise, rng):
    """Sums of a basis and of a surveillance made of complex gains on its columns and uniform noise."""
    s_re = numpy.zeros(len(x_re))
    s_im = numpy.zeros(len(x_re))
    for index, (gain_re, gain_im) in gains.items():
        s_re += gain_re * x_re[:, index] - gain_im * x_im[:, index]
        s_im += gain_re * x_im[:, index] + gain_im * x_re[:, index]
    s_re = numpy.array([clip16(round(value) + rng.randint(-noise, noise)) for value in s_re], dtype=numpy.int64)
    s_im = numpy.array([clip16(round(value) + rng.randint(-noise, noise)) for value in s_im], dtype=numpy.int64)
    return accumulate(x_re, x_im, s_re, s_im)


def random_columns(rng, samples, scale=32767):
    parts = [[[rng.randint(-scale, scale) for _ in range(COLUMNS)] for _ in range(samples)] for _ in range(2)]
    return numpy.array(parts[0], dtype=numpy.int64), numpy.array(parts[1], dtype=numpy.int64)


def reference_columns(ref_re, ref_im):
    """The block's own basis of one batch, from zero history."""
    history = numpy.zeros((3, 5), dtype=numpy.int64)
    x_re, x_im, _, _ = basis(history, history, numpy.array(ref_re, dtype=numpy.int64),
                             numpy.array(ref_im, dtype=numpy.int64))
    return x_re, x_im


def wideband_reference(rng):
    return ([rng.randint(-20000, 20000) for _ in range(BATCH)], [rng.randint(-20000, 20000) for _ in range(BATCH)])


def narrowband_reference(rng):
    tones = [(rng.uniform(0.001, 0.02), rng.uniform(0, 2 * math.pi), rng.uniform(3000, 9000)) for _ in range(3)]
    ref_re = []
    ref_im = []
    for n in range(BATCH):
        ref_re.append(clip16(sum(a * math.cos(2 * math.pi * f * n + p) for f, p, a in tones) + rng.gauss(0, 20)))
        ref_im.append(clip16(sum(a * math.sin(2 * math.pi * f * n + p) for f, p, a in tones) + rng.gauss(0, 20)))
    return ref_re, ref_im


# Hand-built sums

def diagonal_sums(diagonal, cross, couplings=None):
    """Sums with the given Gram diagonal, Gram entries (p, q) from couplings and the cross vector."""
    sums = [(0, 0)] * (GRAM_ENTRIES + COLUMNS)
    for p, value in enumerate(diagonal):
        sums[gram_index(p, p)] = (value, 0)
    for (p, q), value in (couplings or {}).items():
        sums[gram_index(p, q)] = value
    for c, value in enumerate(cross):
        sums[GRAM_ENTRIES + c] = value
    return sums


def load_tie_sums():
    """Column pairs (2k, 2k + 1) with A = [[2^24, 2^24], [2^24, 2^24 + 2k]] and c = (2^24, 2^24 + 8 + 4k).

    FP32 steps by 2 above 2^24, so an odd load ends in a tie on every diagonal entry, and the pivot of column
    2k + 1 is a small difference that the rounding of the load decides.
    """
    diagonal = []
    cross = []
    couplings = {}
    for pair in range(COLUMNS // 2):
        diagonal += [1 << 24, (1 << 24) + 2 * pair]
        cross += [(1 << 24, 0), ((1 << 24) + 8 + 4 * pair, 0)]
        couplings[(2 * pair + 1, 2 * pair)] = (1 << 24, 0)
    return diagonal_sums(diagonal, cross, couplings)


def spread(values):
    """Cross entries of 18 columns, real and imaginary parts drawn in turn from values."""
    return [(values[(2 * c) % len(values)], values[(2 * c + 1) % len(values)]) for c in range(COLUMNS)]


# Cases

def ordinary_cases(rng):
    cases = []
    for trial in range(2):
        x_re, x_im = random_columns(rng, BATCH)
        gains = {rng.randrange(COLUMNS): (rng.uniform(-2, 2), rng.uniform(-2, 2)) for _ in range(4)}
        cases.append(Case(f'random basis {trial}', sums_from(x_re, x_im, gains, 200, rng)).expect())
    for trial in range(2):
        x_re, x_im = reference_columns(*wideband_reference(rng))
        gains = {column(0, 0): (0.5, -0.25), column(2, 1): (-0.125, 0.75)}
        cases.append(Case(f'delay and Doppler basis {trial}', sums_from(x_re, x_im, gains, 30, rng)).expect())
    for label, load in (('1', 1.0), ('2^-10', 2.0 ** -10)):
        x_re, x_im = reference_columns(*narrowband_reference(rng))
        gains = {column(0, 0): (0.9, 0.1), column(1, 0): (0.3, -0.2)}
        case = Case(f'narrowband basis, load {label}', sums_from(x_re, x_im, gains, 100, rng), fp32.from_float(load))
        cases.append(case.expect())
    x_re, x_im = random_columns(rng, 64)
    cases.append(Case('no cancel', sums_from(x_re, x_im, {2: (1.0, 0.0)}, 10, rng), cancel=0).expect())
    for label, load in (('10^6', 1.0e6), ('-10^-3', -1.0e-3)):
        x_re, x_im = random_columns(rng, 32)
        sums = sums_from(x_re, x_im, {3: (0.5, 0.5)}, 50, rng)
        cases.append(Case(f'load {label}', sums, fp32.from_float(load)).expect())
    return cases


def rounding_cases(rng):
    cases = []

    # conversion ties: with a diagonal of 2^24 the weight is the converted cross entry times 2^-24
    ties = [(1 << 25) + 1, (1 << 25) + 2, (1 << 25) + 6, -(1 << 25) - 2, -(1 << 25) - 6, (1 << 26) + 4, (1 << 26) + 12,
            (1 << 24) + 1, (1 << 24) + 3, 3, -5, 0]
    cases.append(Case('conversion ties', diagonal_sums([1 << 24] * COLUMNS, spread(ties)), 0).expect())

    # the widest sums: a diagonal of 2^46 and cross entries to the 48-bit limits
    wide = [(1 << 46) + (1 << 22), (1 << 46) + 3 * (1 << 22), LOWEST48, (1 << 47) - 1, -(1 << 46) - (1 << 22),
            (1 << 45) + (1 << 21) + 1, 1, -1]
    cases.append(Case('48-bit sums', diagonal_sums([1 << 46] * COLUMNS, spread(wide)), 0).expect())

    # pairs of columns whose second pivot is a small difference that the rounding of the load decides
    cases.append(Case('diagonal load ties', load_tie_sums(), fp32.from_float(3.0)).expect())

    # weight ties: with a diagonal of 2^18 the weight is the cross entry over 4 at the weight's LSB
    cases.append(Case('weight ties', diagonal_sums([1 << 18] * COLUMNS, spread([2, 6, -2, -6, 10, 14, -10, -14, 1, 3,
                                                                                  -1, -3, 5, 7])), 0).expect())
    limits = [(1 << 21) - 4, (1 << 21) - 6, -(1 << 21), -(1 << 21) - 2, (1 << 21) - 5, -(1 << 21) - 1]
    cases.append(Case('weight limits', diagonal_sums([1 << 18] * COLUMNS, spread(limits)), 0).expect())
    cases.append(Case('weight saturation', diagonal_sums([1 << 18] * COLUMNS, spread([(1 << 21) - 2])), 0)
                 .expect(weight_sat=1))

    # a subnormal load acts as zero, and -0 leaves every diagonal entry as converted
    x_re, x_im = random_columns(rng, 48, 3000)
    sums = sums_from(x_re, x_im, {5: (-0.75, 0.25)}, 20, rng)
    for name, load in (('subnormal load', 0x00000001), ('negative zero load', 0x80000000)):
        cases.append(Case(name, sums, load).expect())
    if cases[-1].solution.weights != Case('', sums, 0).solution.weights:
        raise AssertionError('a load of -0 changes the weights')
    return cases


def nonfinite_cases():
    cases = []

    # with a zero Gram matrix and a tiny load every r_j is 2^60, so w = c 2^120 overflows
    cross = spread([1 << 20, -(1 << 21), 3 << 19, 0])
    sums = diagonal_sums([0] * COLUMNS, cross)
    cases.append(Case('overflow of every weight', sums, TINY_LOAD).expect(nonfinite=1))
    cases.append(Case('overflow without cancel', sums, TINY_LOAD, 0).expect())

    # only w_17 overflows, and 0 times infinity makes every weight below it NaN
    cross = spread([1 << 10, 1 << 11])
    cross[17] = (1 << 20, 0)
    case = Case('NaN below an overflow', diagonal_sums([1 << 30] * 17 + [0], cross), TINY_LOAD).expect(nonfinite=1)
    weights = case.solution.matrix['w']
    if weights[17][0] != fp32.POSITIVE_INFINITY or fp32.NAN not in weights[0]:
        raise AssertionError('NaN below an overflow: w_17 must be infinite and w_0 NaN')
    cases.append(case)

    # only the imaginary part of w_0, the last weight solved, overflows
    cross = spread([1 << 10, -(1 << 11)])
    cross[0] = (0, 1 << 20)
    case = Case('imaginary overflow of w0', diagonal_sums([0] + [1 << 30] * 17, cross), TINY_LOAD).expect(nonfinite=1)
    weights = case.solution.matrix['w']
    if not (fp32.is_finite(weights[0][0]) and not fp32.is_finite(weights[0][1])
            and all(fp32.is_finite(part) for weight in weights[1:] for part in weight)):
        raise AssertionError('imaginary overflow of w0: only w_0 may be non-finite, and only its imaginary part')
    cases.append(case)

    # weights of 1.5 times 2^127, short of overflow, saturate instead
    load = fp32.from_float(2.0 ** -106)
    case = Case('largest finite weights', diagonal_sums([0] * COLUMNS, spread([3 << 20, -(3 << 20)])), load)
    cases.append(case.expect(weight_sat=1))
    return cases


def pivot_cases(rng):
    cases = []
    cases.append(Case('zero matrix', diagonal_sums([0] * COLUMNS, spread([1, 1])), 0).expect(1, 0))
    x_re, x_im = random_columns(rng, 16, 100)
    sums = sums_from(x_re, x_im, {1: (1.0, 0.0)}, 5, rng)
    cases.append(Case('infinite load', sums, fp32.POSITIVE_INFINITY).expect(1, 0))
    cases.append(Case('NaN load', sums, fp32.NAN).expect(1, 0))
    cases.append(Case('subnormal load on a zero matrix', diagonal_sums([0] * COLUMNS, spread([7])), 0x00400000)
                 .expect(1, 0))

    # L(4, 3) = 9 / sqrt(5) leaves 5 - 81 / 5 for the pivot of column 4
    sums = diagonal_sums([5] * COLUMNS, spread([1, 2]), {(4, 3): (9, 0)})
    cases.append(Case('negative pivot at column 4', sums, 0).expect(1, 4))
    cases.append(Case('negative pivot without cancel', sums, 0, 0).expect(1, 4))

    # column 9 alone is smaller than the negative load
    diagonal = [100] * COLUMNS
    diagonal[9] = 1
    cases.append(Case('negative load at column 9', diagonal_sums(diagonal, spread([3, -3])), fp32.from_float(-1.5))
                 .expect(1, 9))

    # a load of 1 on 2^24 ties and rounds away, which leaves the second pivot of the first pair at zero
    cases.append(Case('load lost to rounding', load_tie_sums(), fp32.ONE).expect(1, 1))

    # column 17 repeats column 16, so its pivot is exactly zero
    sums = diagonal_sums([1] * COLUMNS, spread([1, 0]), {(17, 16): (1, 0)})
    cases.append(Case('zero pivot at column 17', sums, 0).expect(1, 17))

    # eight samples give a Gram matrix of rank 8, so some pivot from column 8 on is rounding noise and fails
    x_re, x_im = random_columns(rng, 8)
    case = Case('eight samples', sums_from(x_re, x_im, {}, 32767, rng))
    if not case.solution.pivot_fail or case.solution.fail_column < 8:
        raise AssertionError('eight samples: a pivot from column 8 on must fail')
    cases.append(case)

    # two columns of the block's own basis made equal, with no load
    x_re, x_im = reference_columns(*wideband_reference(rng))
    x_re[:, 13] = x_re[:, 12]
    x_im[:, 13] = x_im[:, 12]
    case = Case('repeated basis column', sums_from(x_re, x_im, {}, 1000, rng), 0)
    if not case.solution.pivot_fail or case.solution.fail_column != 13:
        raise AssertionError('repeated basis column: the pivot of column 13 must fail')
    cases.append(case)
    return cases


# Files

def write_cases(cases, folder):
    folder.mkdir(parents=True, exist_ok=True)
    header = f'// Generated by {COMMAND}\n'
    with open(folder / 'inputs.hex', 'w') as inputs, open(folder / 'results.hex', 'w') as results, \
            open(folder / 'names.txt', 'w') as names:
        inputs.write(header)
        results.write(header)
        for case in cases:
            inputs.write(f'{case.cancel << 32 | case.diag_load:024x}\n')
            for re, im in case.sums:
                inputs.write(f'{(re & MASK48) << 48 | (im & MASK48):024x}\n')
            solution = case.solution
            status = (solution.pivot_fail << 16 | solution.fail_column << 8 | solution.nonfinite << 4
                      | solution.weight_sat)
            results.write(f'{status:010x}\n')
            for re, im in solution.weights:
                results.write(f'{(re & MASK20) << 20 | (im & MASK20):010x}\n')
            names.write(case.name + '\n')


def main():
    parser = argparse.ArgumentParser(description="Write the solve unit's cases and the model's results.")
    parser.add_argument('--out', type=Path, required=True)
    arguments = parser.parse_args()
    rng = random.Random(SEED)
    cases = ordinary_cases(rng) + rounding_cases(rng) + nonfinite_cases() + pivot_cases(rng)
    write_cases(cases, arguments.out)
    flagged = sum(1 for case in cases if case.solution.pivot_fail or case.solution.nonfinite
                  or case.solution.weight_sat)
    print(f'solve: {len(cases)} cases, {flagged} with status flags, written to {arguments.out}', flush=True)


if __name__ == '__main__':
    main()
