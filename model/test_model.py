#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# test_model.py   Self-checks of the reference model
# ------------------------------------------------------------------------------

import itertools
import os
import random
import sys
from fractions import Fraction
from math import comb, floor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tge_fp as fp
import tge_model as model


def random_float(rng):
    if rng.random() < 0.05:
        return fp.ZERO
    mantissa = rng.randrange(1 << 16, 1 << 17) * rng.choice((1, -1))
    return fp.norm(mantissa, rng.randrange(-40, 40))


def normalized(a):
    return a == fp.ZERO or fp.bit_length(a[0]) == 17


def ulp(a):
    return Fraction(2) ** a[1]


# ------------------------------------------------------------------------------
# Float format
# ------------------------------------------------------------------------------

def test_fp_against_rationals(count=20000):
    rng = random.Random(11)
    for _ in range(count):
        a, b = random_float(rng), random_float(rng)
        va, vb = fp.value(a), fp.value(b)

        # product, one truncation
        product = fp.mul(a, b)
        assert normalized(product)
        error = va * vb - fp.value(product)
        assert 0 <= error < ulp(product) or (product == fp.ZERO and va * vb == 0)

        # sum, alignment and normalization truncate toward minus infinity
        for result, exact in ((fp.add(a, b), va + vb), (fp.sub(a, b), va - vb)):
            assert normalized(result)
            if a == fp.ZERO or b == fp.ZERO:
                assert fp.value(result) == exact
                continue
            error = exact - fp.value(result)
            assert 0 <= error < Fraction(2) ** max(a[1], b[1]) + ulp(result)

        # reciprocal, relative error of the seed and one Newton step
        if a != fp.ZERO:
            inverse = fp.recip(a)
            assert normalized(inverse)
            assert abs(fp.value(inverse) * va - 1) < Fraction(1, 1 << 13)

        # floor is exact
        k = rng.randrange(-30, 30)
        assert fp.floor(a, k) == floor(va * Fraction(2) ** k)

    # integers convert exactly up to 17 bits
    for v in (0, 1, -1, 65535, -65536, 131071, -131072, 3, -3):
        assert fp.value(fp.fint(v)) == v


# ------------------------------------------------------------------------------
# Moments
# ------------------------------------------------------------------------------

def test_iterated_sums(seed=5):
    rng = random.Random(seed)
    products = [tuple(rng.randrange(-1 << 20, 1 << 20) for _ in range(5)) for _ in range(240)]
    sums = model.accumulate_segment(products)
    orders = (2, 3, 4, 1, 2)
    expected = []
    for f, order in enumerate(orders):
        for k in range(order + 1):
            expected.append(sum(products[u][f] * comb(239 - u, k) for u in range(240)))
    assert sums == expected


def test_normal_equations():
    # A segment with a known error model: the solver must return its phase and gain.
    rng = random.Random(3)
    x_true = (0.03, -0.0001, 0.05, 0.0004, -0.000002)
    s = [rng.randrange(-192, 193) for _ in range(240)]
    d = [rng.randrange(-384, 385) for _ in range(240)]
    products = []
    for u in range(240):
        w = 239 - u
        alpha = x_true[0] + x_true[1] * w
        beta = x_true[2] + x_true[3] * w + x_true[4] * comb(w, 2)
        e = round(16 * (alpha * s[u] + beta * d[u]))
        products.append((s[u] * s[u], s[u] * d[u], d[u] * d[u], e * s[u], e * d[u]))
    moments = model.accumulate_segment(products)
    valid, _, phase_fix, gain_fix, _ = model.solve(moments, (0, 0, 0, 4096, 0))
    assert valid
    p0 = 2 * x_true[2] + 478 * x_true[3] + 56882 * x_true[4]
    a0 = x_true[0] + 239 * x_true[1]
    assert abs(phase_fix - 16 * 4096 * p0) < 0.01 * abs(16 * 4096 * p0) + 1
    assert abs(gain_fix - 16 * 4096 * a0) < 0.01 * abs(16 * 4096 * a0) + 1


# ------------------------------------------------------------------------------
# Detector
# ------------------------------------------------------------------------------

def path_costs(metrics, steps):
    for start in range(model.STATES):
        for bits in itertools.product((0, 1), repeat=steps):
            state, cost = start, 0
            for t, b in enumerate(bits):
                cost += metrics[t][state][b]
                state = 4 * b + (state >> 1)
            yield start, bits, state, cost


def test_recursions_brute_force(steps=9, trials=6):
    rng = random.Random(7)
    for _ in range(trials):
        taps = [rng.randrange(-128, 128) for _ in range(4)]
        values = model.branch_values(taps)
        y = [rng.randrange(-512, 512) for _ in range(steps)]
        metrics = [model.branch_metrics(v, values) for v in y]
        paths = list(path_costs(metrics, steps))

        # forward metrics against the best path into each state
        alpha = [0] * model.STATES
        for t in range(steps):
            alpha = model.forward_step(alpha, metrics[t])
        for state in range(model.STATES):
            best = min(cost for _, _, end, cost in paths if end == state)
            assert (alpha[state] - best) % 256 == 0

        # backward metrics against the best path out of each state
        beta = [0] * model.STATES
        for t in range(steps - 1, -1, -1):
            beta = model.backward_step(beta, metrics[t])
        for state in range(model.STATES):
            best = min(cost for start, _, _, cost in paths if start == state)
            assert (beta[state] - best) % 256 == 0

        # posteriors against the best paths with each bit value
        alphas = [[0] * model.STATES]
        for t in range(steps):
            alphas.append(model.forward_step(alphas[t], metrics[t]))
        betas = [[0] * model.STATES]
        for t in range(steps - 1, -1, -1):
            betas.insert(0, model.backward_step(betas[0], metrics[t]))
        for t in range(steps):
            q, llr = model.posterior(alphas[t], betas[t + 1], metrics[t])
            best = [min(cost for _, bits, _, cost in paths if bits[t] == b) for b in (0, 1)]
            assert llr == best[1] - best[0]
            assert q == model.clamp(best[1] - best[0], -16, 16)


def test_detector_clean_block():
    rng = random.Random(9)
    taps = [32, 64, 64, 32]
    bits = [rng.randrange(2) for _ in range(960)]
    a = [model.symbol(b) for b in bits]
    y = [sum(taps[k] * a[t - k] for k in range(4) if t - k >= 0) for t in range(960)]
    result = model.detect_lane(y, taps)
    assert [t for t, _, _ in result["posts"]] == [16 * w + 15 - i for w in range(60)
                                                   for i in range(16)]
    assert all(model.symbol(b) * q > 0 for b, q in zip(bits, result["q"]))


# ------------------------------------------------------------------------------
# Banks and resampling
# ------------------------------------------------------------------------------

def test_bank_images():
    rng = random.Random(13)
    samples = [rng.randrange(-128, 128) for _ in range(3840)]
    banks = model.bank_images(samples)
    for lane in range(4):
        for p in range(1024):
            n = 960 * lane + p - 16
            inside = p < 992 and 0 <= n < 3840
            assert banks[lane][p] == (samples[n] if inside else 0)
    assert model.samples_from_beats(model.beats_from_samples(samples)) == samples


def test_farrow_at_zero_fraction():
    rng = random.Random(17)
    samples = [rng.randrange(-128, 128) for _ in range(3840)]
    banks = model.bank_images(samples)
    for gain in (4096, 5000, 3000):
        coeffs = [(0, 0, 0, gain, 0)] * 16
        for lane in range(4):
            y = model.resample_lane(banks[lane], coeffs, lane)
            expected = [model.clamp((2 * samples[960 * lane + j] * gain) >> 12, -512, 511)
                        for j in range(960)]
            assert y == expected


def test_rate_limit():
    # A phase step of four samples at a segment start moves the read position
    # by at most two samples a step.
    samples = list(range(-128, 128)) * 15
    banks = model.bank_images(samples)
    coeffs = [(0, 0, 0, 4096, 0)] * 16
    coeffs[1] = (4 << 24, 0, 0, 4096, 0)
    trace = []
    model.resample_lane(banks[0], coeffs, 0, trace)
    positions = [step["n"] - step["j"] for step in trace]
    assert positions[239] == 0 and positions[240:243] == [1, 2, 3] and positions[243] == 4


TESTS = [test_fp_against_rationals, test_iterated_sums, test_normal_equations,
         test_recursions_brute_force, test_detector_clean_block, test_bank_images,
         test_farrow_at_zero_fraction, test_rate_limit]


def main():
    failed = 0
    for test in TESTS:
        try:
            test()
            print(f"PASS {test.__name__}")
        except AssertionError:
            failed += 1
            print(f"FAIL {test.__name__}")
    print(f"{len(TESTS) - failed} of {len(TESTS)} checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
