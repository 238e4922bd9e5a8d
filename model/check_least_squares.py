"""Least-squares check of the model."""

import argparse
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import fp32, kodiak  # noqa: E402

UNIT_ROUNDOFF = 2.0 ** -24
WEIGHT_STEP = 2.0 ** -16
COLUMNS = kodiak.COLUMNS

# The FP32 Cholesky solve returns w' with (A + E) w' = b and |E|_2 <= n * gamma * |A|_2 (Higham, Accuracy and
# Stability of Numerical Algorithms, chapter 10, with |L||L^H| bounded by n |A|). For real data gamma is
# (3n + 1) u / (1 - (3n + 1) u). A complex term here takes up to four real roundings where a real one takes one,
# and the conversion of the sums and the diagonal load add one each, so the check uses gamma_k with
# k = 4 (3n + 1) + 2. The relative forward error is then at most kappa * eps / (1 - kappa * eps), eps = n gamma,
# and rounding to the weight grid adds half a step.
ROUNDINGS = 4 * (3 * COLUMNS + 1) + 2
GAMMA = ROUNDINGS * UNIT_ROUNDOFF / (1 - ROUNDINGS * UNIT_ROUNDOFF)
EPSILON = COLUMNS * GAMMA


def tolerance(condition, weights):
    """Largest allowed difference of one weight part from the float64 solution."""
    relative = condition * EPSILON

    # fail a batch too ill-conditioned for the bound to exist
    if relative >= 1:
        return 0.0
    return relative / (1 - relative) * numpy.linalg.norm(weights) + WEIGHT_STEP / 2


def reference_basis(ref):
    """Basis of a whole stream of batches, computed apart from the model from the rotation rules."""
    index = numpy.arange(len(ref)) % kodiak.BATCH
    streams = []
    for k in kodiak.BINS:
        angle = 2 * numpy.pi * k * index / kodiak.BATCH
        cos = numpy.sign(numpy.cos(angle)) * numpy.floor(numpy.abs(32767 * numpy.cos(angle)) + 0.5)
        sin = numpy.sign(numpy.sin(angle)) * numpy.floor(numpy.abs(32767 * numpy.sin(angle)) + 0.5)
        if k == 0:
            streams.append(ref)
            continue
        re = ref.real * cos - ref.imag * sin
        im = ref.real * sin + ref.imag * cos
        rotated_re = numpy.clip(numpy.floor((re + 2 ** 14) / 2 ** 15), -32768, 32767)
        rotated_im = numpy.clip(numpy.floor((im + 2 ** 14) / 2 ** 15), -32768, 32767)
        streams.append(rotated_re + 1j * rotated_im)

    # delay each stream, zero before the first sample
    basis = numpy.zeros((len(ref), COLUMNS), dtype=complex)
    for d in range(kodiak.DELAYS):
        for row, k in enumerate(kodiak.BINS):
            basis[d:, kodiak.column(d, k)] = streams[row][:len(ref) - d]
    return basis


def exact_sums(x, s):
    """Gram and cross sums as Python ints, conj(x_p) x_q and conj(x_c) s."""
    x_re = x.real.astype(numpy.int64)
    x_im = x.imag.astype(numpy.int64)
    s_re = s.real.astype(numpy.int64)
    s_im = s.imag.astype(numpy.int64)
    sums = []
    for p in range(COLUMNS):
        for q in range(p + 1):
            re = numpy.dot(x_re[:, p], x_re[:, q]) + numpy.dot(x_im[:, p], x_im[:, q])
            im = numpy.dot(x_re[:, p], x_im[:, q]) - numpy.dot(x_im[:, p], x_re[:, q])
            sums.append((int(re), int(im)))
    for c in range(COLUMNS):
        re = numpy.dot(x_re[:, c], s_re) + numpy.dot(x_im[:, c], s_im)
        im = numpy.dot(x_re[:, c], s_im) - numpy.dot(x_im[:, c], s_re)
        sums.append((int(re), int(im)))
    return sums


def exact_outputs(x, s, weights):
    """Apply lane output from the fixed-point weights, in integers."""
    w = numpy.array([complex(*weight) for weight in weights])
    w_re = w.real.astype(numpy.int64)
    w_im = w.imag.astype(numpy.int64)
    x_re = x.real.astype(numpy.int64)
    x_im = x.imag.astype(numpy.int64)
    error_re = (s.real.astype(numpy.int64) << 16) - (x_re @ w_re - x_im @ w_im)
    error_im = (s.imag.astype(numpy.int64) << 16) - (x_re @ w_im + x_im @ w_re)
    out_re = numpy.clip((error_re + (1 << 15)) >> 16, -32768, 32767)
    out_im = numpy.clip((error_im + (1 << 15)) >> 16, -32768, 32767)
    return list(zip(out_re.tolist(), out_im.tolist()))


def check_two_samples():
    """x0 = (1, 0), x1 = (j, 1), s = x1 solves to w = (0, 1) only with Gram entries conj(x_p) x_q."""
    x_re = numpy.array([[1, 0], [0, 1]])
    x_im = numpy.array([[0, 1], [0, 0]])
    s_re = numpy.array([0, 1])
    s_im = numpy.array([1, 0])
    sums = kodiak.accumulate(x_re, x_im, s_re, s_im)
    solution = kodiak.solve(sums, diag_load=0, columns=2)
    outputs = kodiak.apply(solution.weights, x_re, x_im, s_re, s_im)
    print(f'two-sample case: sums {sums}, weights {solution.weights}')

    failures = []
    if sums != [(1, 0), (0, -1), (2, 0), (0, 1), (2, 0)]:
        failures.append('sums differ from G00 = 1, G10 = -j, G11 = 2, c0 = j, c1 = 2')
    if solution.weights != [(0, 0), (1 << 16, 0)]:
        failures.append('weights differ from w = (0, 1)')
    if any(outputs[0].tolist() + outputs[1].tolist()):
        failures.append(f'residual is not zero: {outputs[0].tolist()}, {outputs[1].tolist()}')
    return failures


def random_batch(generator, x, batch):
    """Surveillance of one batch: known complex gains on three columns plus noise."""
    rows = slice(batch * kodiak.BATCH, (batch + 1) * kodiak.BATCH)
    gains = numpy.zeros(COLUMNS, dtype=complex)
    chosen = generator.choice(COLUMNS, size=3, replace=False)
    gains[chosen] = generator.uniform(-1.5, 1.5, 3) + 1j * generator.uniform(-1.5, 1.5, 3)
    noise = generator.normal(0, 4, (kodiak.BATCH, 2)) @ numpy.array([1, 1j])
    surveillance = x[rows] @ gains + noise
    s_re = numpy.clip(numpy.round(surveillance.real), -32768, 32767)
    s_im = numpy.clip(numpy.round(surveillance.imag), -32768, 32767)
    return s_re + 1j * s_im, gains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--batches', type=int, default=40)
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()
    generator = numpy.random.default_rng(arguments.seed)
    passed = 0
    failed = 0

    # check the conjugation convention by hand
    failures = check_two_samples()
    for failure in failures:
        print(f'  FAIL two-sample case: {failure}')
    passed += not failures
    failed += bool(failures)

    # draw one stream of reference samples for every batch
    scale = generator.uniform(500, 6000, arguments.batches).repeat(kodiak.BATCH)
    ref = generator.normal(0, 1, (len(scale), 2)) @ numpy.array([1, 1j]) * scale

    # smooth every fourth batch so that neighbouring delays correlate and the condition number rises
    for batch in range(3, arguments.batches, 4):
        rows = slice(batch * kodiak.BATCH, (batch + 1) * kodiak.BATCH)
        taps = (3, 5, 8)[batch // 4 % 3]
        ref[rows] = numpy.convolve(ref[rows], numpy.ones(taps) / numpy.sqrt(taps), mode='same')

    ref = numpy.clip(numpy.round(ref.real), -32768, 32767) + 1j * numpy.clip(numpy.round(ref.imag), -32768, 32767)
    x = reference_basis(ref)
    model = kodiak.Canceller(lanes=6)
    loads = [fp32.ONE, 0, fp32.from_float(1e9)]

    for batch in range(arguments.batches):
        rows = slice(batch * kodiak.BATCH, (batch + 1) * kodiak.BATCH)
        s, gains = random_batch(generator, x, batch)
        cancel = int(batch % 10 != 9)
        diag_load = loads[batch % len(loads)]
        samples = numpy.stack([ref[rows].real, ref[rows].imag, s.real, s.imag], axis=1).astype(int).tolist()
        result = model.run_batch(samples, cancel=cancel, diag_load=diag_load)

        # solve the same problem in float64
        gram = x[rows].conj().T @ x[rows] + fp32.to_float(diag_load) * numpy.eye(COLUMNS)
        expected = numpy.linalg.solve(gram, x[rows].conj().T @ s)
        condition = numpy.linalg.cond(gram)
        weights = numpy.array([complex(*weight) for weight in result.weights]) * WEIGHT_STEP
        allowed = tolerance(condition, expected) if cancel else 0.0
        target = expected if cancel else numpy.zeros(COLUMNS)
        error = max(numpy.abs(weights.real - target.real).max(), numpy.abs(weights.imag - target.imag).max())

        failures = []
        if result.sums != exact_sums(x[rows], s):
            failures.append('sums differ from X^H X and X^H s')
        if result.pivot_fail or result.nonfinite or result.weight_sat:
            failures.append(f'status {result.pivot_fail} {result.nonfinite} {result.weight_sat}')
        if error > allowed:
            failures.append(f'weight error {error:.3g} over {allowed:.3g}')
        if result.outputs != exact_outputs(x[rows], s, result.weights):
            failures.append('outputs differ from s - X w')

        print(f'batch {batch:2d}: cancel {cancel}, load 0x{diag_load:08X}, condition {condition:6.1f}, '
              f'weight error {error:.2e} of {allowed:.2e}, gain error {numpy.abs(weights - gains).max():.2e}'
              + ('' if cancel else ' (gains not applied)'))
        for failure in failures:
            print(f'  FAIL batch {batch}: {failure}')
        passed += not failures
        failed += bool(failures)

    print(f'{passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
