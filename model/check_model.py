#!/usr/bin/env python3
"""Compares the bit-exact model with NumPy floating point."""

import argparse
import math
import os
import random
import sys

import numpy as np

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "tests", "cases"))

import cwe_model as model  # noqa: E402
import generate  # noqa: E402

COILS = model.COILS

# Pass limits
#
# The emitted factor keeps about 14 bits below the diagonal of each row of M,
# so even a diagonal R shows errors near 4e-4, and the error of an inverse
# grows with the condition number of R. The limits therefore have a floor and
# a term in the condition number, set about three times above the worst
# correct run.
ACCUMULATION_LIMIT = 2e-4
FACTOR_FLOOR = 2.0 ** -10
FACTOR_PER_CONDITION = 2.0 ** -16
WEIGHT_FLOOR = 2.0 ** -9
WEIGHT_PER_CONDITION = 2.0 ** -15

# Weights below this many LSB are judged against it, since their own 16-bit
# rounding would dominate a relative error.
WEIGHT_SMALLEST_LSB = 2.0 ** 12


def complex_matrix(words):
    return np.array([[complex(re, im) for re, im in model.unpack_word(w)] for w in words])


def covariance_from_model(result, n, s):
    acc = result["acc"]
    r = np.zeros((COILS, COILS), dtype=complex)
    for i in range(COILS):
        for j in range(i + 1):
            r[i, j] = complex(*acc[i][j])
            r[j, i] = r[i, j].conjugate()
    return r * 2.0 ** (s - n)


def model_inverse_factor(result):
    """L^-1 as the emitted rows give it, Q_kj 2^-X_k."""
    inverse = np.zeros((COILS, COILS), dtype=complex)
    for k, row in enumerate(result["rows"]):
        for j in range(k + 1):
            value = complex(row[j][0], 0 if j == k else row[j][1])
            inverse[k, j] = value * 2.0 ** -result["x"][k]
    return inverse


def accumulation_error(samples, result, n, s):
    x = complex_matrix(samples)
    exact = x.T @ x.conj() / len(samples)
    return np.linalg.norm(covariance_from_model(result, n, s) - exact) / np.linalg.norm(exact)


def factor_error(result, n, s):
    """Worst row of the emitted L^-1 against the inverse Cholesky factor of the model's own R,
    the worst entry against the diagonal of its column, and the condition number of R with its
    diagonal scaled to 1, which the coil exponents take out."""
    covariance = covariance_from_model(result, n, s)
    reference = np.linalg.inv(np.linalg.cholesky(covariance))
    emitted = model_inverse_factor(result)
    error = max(np.linalg.norm(emitted[k] - reference[k]) / np.linalg.norm(reference[k])
                for k in range(COILS))
    column_error = max(abs(emitted[k, j] - reference[k, j]) / abs(reference[j, j])
                       for k in range(COILS) for j in range(k + 1))
    scale = 1.0 / np.sqrt(np.diag(covariance).real)
    return error, column_error, np.linalg.cond(covariance * np.outer(scale, scale))


def weight_errors(result, tiles, wx):
    """Errors of the unclamped pixels, the number of clamped pixels, and zero-norm pixels seen."""
    inverse = model_inverse_factor(result)
    pixels = [word for tile in tiles for word in tile]
    errors = []
    clamped = 0
    zero = 0
    for word, weight_word in zip(pixels, result["weights"]):
        s = np.array([complex(re, im) for re, im in model.unpack_word(word)])
        weights = model.unpack_word(weight_word)
        if not s.any():
            zero += all(w == (0, 0) for w in weights)
            continue
        if any(abs(half) >= 32767 for w in weights for half in w):
            clamped += 1
            continue
        y = inverse @ s
        reference = y / np.vdot(y, y).real
        got = np.array([complex(re, im) for re, im in weights]) * 2.0 ** -wx
        scale = max(np.linalg.norm(reference), WEIGHT_SMALLEST_LSB * 2.0 ** -wx)
        errors.append(np.linalg.norm(got - reference) / scale)
    return errors, clamped, zero


# Random cases

def random_case(seed):
    rng = random.Random(seed)
    n = rng.choice((5, 6, 7, 8))
    rms = 2.0 ** (4 + 8 * rng.random())
    s = max(0, math.ceil(math.log2((1 << n) * 2 * rms * rms)) - 28)
    vectors = generate.correlated_noise(rng, 1 << n, [rms] * COILS, coupling=0.4 * rng.random())
    sens_rms = 2.0 ** (8 + 5 * rng.random())
    tile = [[generate.quantise(generate.complex_normal(rng) * sens_rms) for _ in range(COILS)]
            for _ in range(model.TILE_PIXELS)]
    samples = [model.pack_word(v) for v in vectors]
    tiles = [[model.pack_word(p) for p in tile]]

    # WX from the float weights, so the largest weight lands between 2^13 and 2^14
    x = complex_matrix(samples)
    inverse = np.linalg.inv(np.linalg.cholesky(x.T @ x.conj() / len(samples)))
    largest = 0.0
    for pixel in tile:
        y = inverse @ np.array([complex(*z) for z in pixel])
        w = y / np.vdot(y, y).real
        largest = max(largest, np.abs(w.real).max(), np.abs(w.imag).max())
    wx = min(63, max(0, 13 - math.floor(math.log2(largest))))
    return f"random {seed} n={n} s={s} rms={rms:.0f}", samples, n, s, wx, tiles


# Checks

def check_working(samples, n, s, wx, tiles, result, expect_ovf=False, expect_zero=0, by_column=False):
    problems = []
    if result["pivot_failed"]:
        return [f"pivot of column {result['pivot_column']} failed"], ""
    if result["ovf"] != expect_ovf:
        problems.append(f"ovf {result['ovf']}")
    if result["fsat"]:
        problems.append("fsat set")
    acc_err = accumulation_error(samples, result, n, s)
    if not expect_ovf and acc_err > ACCUMULATION_LIMIT:
        problems.append(f"accumulation error {acc_err:.2e}")
    fac_err, column_err, condition = factor_error(result, n, s)
    judged = column_err if by_column else fac_err
    if judged > FACTOR_FLOOR + FACTOR_PER_CONDITION * condition:
        problems.append(f"factor error {judged:.2e}")
    errors, clamped, zero = weight_errors(result, tiles, wx)
    worst = max(errors) if errors else 0.0
    if worst > WEIGHT_FLOOR + WEIGHT_PER_CONDITION * condition:
        problems.append(f"weight error {worst:.2e}")
    if zero != expect_zero or result["zero_norm"] != expect_zero:
        problems.append(f"zero-norm pixels {zero}, counter {result['zero_norm']}")
    factor = f"factor {fac_err:.2e}" + (f", by column {column_err:.2e}" if by_column else "")
    figures = (f"cond {condition:8.1f}  accumulation {acc_err:.1e}  {factor}  weights worst {worst:.2e} "
               f"median {float(np.median(errors)) if errors else 0.0:.2e}  clamped {clamped}  zero {zero}")
    return problems, figures


def check_failing(result, column, samples):
    x = complex_matrix(samples)
    eig = np.linalg.eigvalsh(x.T @ x.conj() / len(samples))
    ratio = eig[0] / eig[-1] if eig[-1] > 0 else 0.0
    problems = []
    if not result["pivot_failed"] or result["pivot_column"] != column:
        problems.append(f"expected pivot failure at column {column}")
    return problems, f"pivot column {result['pivot_column']}  float min/max eigenvalue {ratio:.1e}"


def review_cases():
    expectations = {
        "nominal": {}, "low_noise": {}, "workload": {}, "noise_spread": {},
        "full_scale": {"expect_ovf": True},
        "zero_sensitivity": {"expect_zero": 16},
        # Rows 4 to 15 take their exponents from Mm_qk, a mantissa of 1 to 7 with the precision of the quiet
        # coil's row of M, so the row error is up to half an LSB of that mantissa. Every entry is judged against
        # the diagonal of its column instead, which is the precision that the number format keeps.
        "quiet_coils": {"by_column": True},
    }
    for name in generate.CASES:
        case, samples, tiles, result = generate.build(name)
        n, s, wx = case["n"], case["s"], case["wx"]
        if name in expectations:
            problems, figures = check_working(samples, n, s, wx, tiles, result, **expectations[name])
        elif name == "rank_deficient":
            problems, figures = check_failing(result, 15, samples)
        elif name == "zero_samples":
            problems, figures = check_failing(result, 0, samples)
        elif name == "rank_deficient_floor":
            problems, figures = check_failing(result, 15, samples)
        else:
            problems, figures = [f"no expectation for case {name}"], ""
        yield name, problems, figures


def inject_fault():
    """Make rsqrt 2^-9 too large, a fault the limits must catch."""
    exact = model.rsqrt

    def faulty(d):
        y, h = exact(d)
        return y + (y >> 9), h
    model.rsqrt = faulty


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--random", type=int, default=40, help="number of random cases")
    parser.add_argument("--inject", action="store_true", help="perturb rsqrt; the check must then fail")
    args = parser.parse_args()
    if args.inject:
        inject_fault()

    failures = 0
    for seed in range(args.random):
        label, samples, n, s, wx, tiles = random_case(seed)
        result = model.run_case(samples, n, s, wx, tiles)
        problems, figures = check_working(samples, n, s, wx, tiles, result)
        failures += bool(problems)
        print(f"{'FAIL' if problems else 'ok  '} {label:32s} {figures} {'; '.join(problems)}")

    for name, problems, figures in review_cases():
        failures += bool(problems)
        print(f"{'FAIL' if problems else 'ok  '} {name:32s} {figures} {'; '.join(problems)}")

    total = args.random + len(generate.CASES)
    print(f"{total - failures} of {total} cases within limits")
    print("MODEL CHECK PASS" if failures == 0 else "MODEL CHECK FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
