"""Bit-exact model of the Kodiak-ECA canceller."""

import math
from dataclasses import dataclass, field

import numpy

from model import fp32

BATCH = 512
DELAYS = 6
BINS = (-1, 0, 1)
COLUMNS = 3 * DELAYS
GRAM_ENTRIES = COLUMNS * (COLUMNS + 1) // 2
SUMS = GRAM_ENTRIES + COLUMNS
WEIGHT_WIDTH = 20
WEIGHT_FRACTION = 16


def column(delay, k):
    """Basis column of a delay (0..5) and Doppler bin k (-1, 0, +1)."""
    return 3 * delay + k + 1


def gram_index(p, q):
    """Accumulation index of Gram entry (p, q), q <= p."""
    return p * (p + 1) // 2 + q


def lane_slot(index, lanes):
    """Lane and slot that carry an accumulation index."""
    return index % lanes, index // lanes


def _round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def _saturate16(value):
    return numpy.clip(value, -32768, 32767)


def phasor(k, n):
    """Phasor (re, im) of Doppler bin k at batch index n."""
    angle = 2 * math.pi * k * n / BATCH
    return _round_half_away(32767 * math.cos(angle)), _round_half_away(32767 * math.sin(angle))


_PHASORS = {
    k: numpy.array([phasor(k, n) for n in range(BATCH)], dtype=numpy.int64).T for k in (-1, 1)
}


def rotate(ref, k, n):
    """Rotated reference r_k(n) of one sample ref = (re, im) at batch index n."""
    if k == 0:
        return tuple(ref)
    rotated = _rotate_arrays(numpy.array([ref[0]]), numpy.array([ref[1]]), k, numpy.array([n]))
    return int(rotated[0][0]), int(rotated[1][0])


def _rotate_arrays(ref_re, ref_im, k, index):
    if k == 0:
        return ref_re.astype(numpy.int64), ref_im.astype(numpy.int64)
    cos = _PHASORS[k][0][index]
    sin = _PHASORS[k][1][index]
    product_re = ref_re * cos - ref_im * sin
    product_im = ref_re * sin + ref_im * cos
    return _saturate16((product_re + (1 << 14)) >> 15), _saturate16((product_im + (1 << 14)) >> 15)


def basis(history_re, history_im, ref_re, ref_im):
    """Basis values of one batch.

    history_* are (3, 5) arrays of the previous rotated values of bins -1, 0, +1, oldest first. Returns the
    (512, 18) arrays x_re, x_im and the (3, 5) history that the next batch starts from.
    """
    index = numpy.arange(BATCH)
    streams_re = []
    streams_im = []
    for row, k in enumerate(BINS):
        rotated_re, rotated_im = _rotate_arrays(ref_re, ref_im, k, index)
        streams_re.append(numpy.concatenate([history_re[row], rotated_re]))
        streams_im.append(numpy.concatenate([history_im[row], rotated_im]))

    # select x_c(n) = r_k(n - d) from each stream
    x_re = numpy.zeros((BATCH, COLUMNS), dtype=numpy.int64)
    x_im = numpy.zeros((BATCH, COLUMNS), dtype=numpy.int64)
    for d in range(DELAYS):
        for row, k in enumerate(BINS):
            start = DELAYS - 1 - d
            x_re[:, column(d, k)] = streams_re[row][start:start + BATCH]
            x_im[:, column(d, k)] = streams_im[row][start:start + BATCH]

    next_re = numpy.array([stream[BATCH:] for stream in streams_re])
    next_im = numpy.array([stream[BATCH:] for stream in streams_im])
    return x_re, x_im, next_re, next_im


def _wrap48(value):
    return ((int(value) + (1 << 47)) % (1 << 48)) - (1 << 47)


def accumulate(x_re, x_im, s_re, s_im):
    """Gram and cross sums in accumulation-index order, as (re, im) ints.

    Gram entry (p, q) is the sum of conj(x_p) x_q, cross entry c the sum of conj(x_c) s.
    """
    x_re = numpy.asarray(x_re, dtype=numpy.int64)
    x_im = numpy.asarray(x_im, dtype=numpy.int64)
    columns = x_re.shape[1]
    gram_re = x_re.T @ x_re + x_im.T @ x_im
    gram_im = x_re.T @ x_im - x_im.T @ x_re
    cross_re = x_re.T @ s_re + x_im.T @ s_im
    cross_im = x_re.T @ s_im - x_im.T @ s_re

    sums = []
    for p in range(columns):
        for q in range(p + 1):
            sums.append((_wrap48(gram_re[p, q]), _wrap48(gram_im[p, q])))
    for c in range(columns):
        sums.append((_wrap48(cross_re[c]), _wrap48(cross_im[c])))
    return sums


@dataclass
class Solution:
    weights: list
    pivot_fail: int = 0
    fail_column: int = 0
    nonfinite: int = 0
    weight_sat: int = 0
    matrix: dict = field(default_factory=dict)


def solve(sums, diag_load=fp32.ONE, cancel=1, columns=COLUMNS):
    """Solve unit: FP32 Cholesky factorization and substitution of one batch's sums."""
    add, subtract, multiply = fp32.add, fp32.subtract, fp32.multiply
    zero_weights = [(0, 0)] * columns

    # convert the sums and load the diagonal
    converted = [(fp32.from_int(re), fp32.from_int(im)) for re, im in sums]
    matrix = [[None] * columns for _ in range(columns)]
    for p in range(columns):
        for q in range(p + 1):
            re, im = converted[gram_index(p, q)]
            if p == q:
                re = add(re, diag_load)
            matrix[p][q] = (re, im)
    cross = converted[len(converted) - columns:]
    debug = {'A': [row[:] for row in matrix], 'c': cross}

    # factor column by column, r_j in place of L(j, j)
    factor = [[None] * columns for _ in range(columns)]
    reciprocal = []
    debug.update(L=factor, r=reciprocal)
    for j in range(columns):
        values = []
        for i in range(j, columns):
            value_re, value_im = matrix[i][j]
            for k in range(j):
                a, b = factor[i][k]
                c, d = factor[j][k]
                term_re = add(multiply(a, c), multiply(b, d))
                term_im = subtract(multiply(b, c), multiply(a, d))
                value_re = subtract(value_re, term_re)
                value_im = subtract(value_im, term_im)
            values.append((value_re, value_im))

        pivot = values[0][0]
        if not fp32.is_positive_normal(pivot):
            return Solution(zero_weights, pivot_fail=1, fail_column=j, matrix=debug)
        r = fp32.divide(fp32.ONE, fp32.sqrt(pivot))
        reciprocal.append(r)
        factor[j][j] = (r, 0)
        for i in range(j + 1, columns):
            value_re, value_im = values[i - j]
            factor[i][j] = (multiply(value_re, r), multiply(value_im, r))

    # substitute forward, L y = c
    forward = []
    for i in range(columns):
        value_re, value_im = cross[i]
        for k in range(i):
            a, b = factor[i][k]
            c, d = forward[k]
            value_re = subtract(value_re, subtract(multiply(a, c), multiply(b, d)))
            value_im = subtract(value_im, add(multiply(a, d), multiply(b, c)))
        forward.append((multiply(value_re, reciprocal[i]), multiply(value_im, reciprocal[i])))

    # substitute back, L^H w = y
    backward = [None] * columns
    for i in reversed(range(columns)):
        value_re, value_im = forward[i]
        for k in range(columns - 1, i, -1):
            a, b = factor[k][i]
            c, d = backward[k]
            value_re = subtract(value_re, add(multiply(a, c), multiply(b, d)))
            value_im = subtract(value_im, subtract(multiply(a, d), multiply(b, c)))
        backward[i] = (multiply(value_re, reciprocal[i]), multiply(value_im, reciprocal[i]))
    debug.update(y=forward, w=backward)

    # convert the weights
    if not cancel:
        return Solution(zero_weights, matrix=debug)
    if any(not fp32.is_finite(part) for weight in backward for part in weight):
        return Solution(zero_weights, nonfinite=1, matrix=debug)
    weights = []
    saturated = False
    for re, im in backward:
        fixed_re, saturated_re = fp32.to_fixed(re, WEIGHT_WIDTH, WEIGHT_FRACTION)
        fixed_im, saturated_im = fp32.to_fixed(im, WEIGHT_WIDTH, WEIGHT_FRACTION)
        weights.append((fixed_re, fixed_im))
        saturated = saturated or saturated_re or saturated_im
    return Solution(weights, weight_sat=int(saturated), matrix=debug)


def apply(weights, x_re, x_im, s_re, s_im):
    """Apply lane: e(n) = s(n) - sum of w_c x_c(n), rounded half up and saturated to 16 bits."""
    weight_re = numpy.array([w[0] for w in weights], dtype=numpy.int64)
    weight_im = numpy.array([w[1] for w in weights], dtype=numpy.int64)
    error_re = (numpy.asarray(s_re, dtype=numpy.int64) << WEIGHT_FRACTION) - (x_re @ weight_re - x_im @ weight_im)
    error_im = (numpy.asarray(s_im, dtype=numpy.int64) << WEIGHT_FRACTION) - (x_im @ weight_re + x_re @ weight_im)
    half = 1 << (WEIGHT_FRACTION - 1)
    return _saturate16((error_re + half) >> WEIGHT_FRACTION), _saturate16((error_im + half) >> WEIGHT_FRACTION)


@dataclass
class BatchResult:
    sums: list
    weights: list
    pivot_fail: int
    fail_column: int
    nonfinite: int
    weight_sat: int
    outputs: list
    matrix: dict


class Canceller:
    """Kodiak-ECA from one core reset on, one batch of 512 samples a call.

    The state that runs across batches is the last five rotated reference values of each Doppler bin, zero
    after a core reset. The apply lane keeps delay lines of its own, but they see the same samples in the same
    order, so one copy serves both.
    """

    def __init__(self, lanes=6):
        if not 3 <= lanes <= 8:
            raise ValueError(f'lanes must be 3 to 8, not {lanes}')
        self.lanes = lanes
        self.cycles_per_sample = -(-SUMS // lanes)
        self.reset()

    def reset(self):
        """Core reset: the delay lines return to zero."""
        self.history_re = numpy.zeros((len(BINS), DELAYS - 1), dtype=numpy.int64)
        self.history_im = numpy.zeros((len(BINS), DELAYS - 1), dtype=numpy.int64)

    def run_batch(self, samples, cancel=1, diag_load=fp32.ONE):
        """Run one batch of 512 (ref_i, ref_q, surv_i, surv_q) samples with the batch's configuration."""
        data = numpy.array(samples, dtype=numpy.int64).reshape(-1, 4)
        if len(data) != BATCH:
            raise ValueError(f'a batch holds {BATCH} samples, not {len(data)}')
        if data.min() < -32768 or data.max() > 32767:
            raise ValueError('sample parts must be signed 16-bit')
        ref_re, ref_im, s_re, s_im = data.T

        # accumulate, solve and apply the batch
        x_re, x_im, self.history_re, self.history_im = basis(self.history_re, self.history_im, ref_re, ref_im)
        sums = accumulate(x_re, x_im, s_re, s_im)
        solution = solve(sums, diag_load, cancel)
        out_re, out_im = apply(solution.weights, x_re, x_im, s_re, s_im)

        return BatchResult(
            sums=sums,
            weights=solution.weights,
            pivot_fail=solution.pivot_fail,
            fail_column=solution.fail_column,
            nonfinite=solution.nonfinite,
            weight_sat=solution.weight_sat,
            outputs=list(zip(out_re.tolist(), out_im.tolist())),
            matrix=solution.matrix,
        )
