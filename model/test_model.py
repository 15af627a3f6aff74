#!/usr/bin/env python3
"""Checks of the solver model: reciprocal, accuracy against double precision,
and the committed cases against a fresh run of their generator."""

import os
import random
import re
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases  # noqa: E402
import solver      # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Largest error of the taps of a flat channel at 30 dB SNR (N = 24, cap 6)
# against the double-precision solution of the same quantized system,
# relative to the largest tap.
HIGH_SNR_BOUND = 2.0 ** -12

# Largest relative error of one division
DIVIDE_BOUND = 2.0 ** -13

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print("FAIL " + message)


def to_complex(vector, exponent):
    return np.array([complex(i, q) for i, q in vector]) * 2.0 ** (exponent - 15)


def matrix(lags, lag_exp, n):
    values = to_complex(lags, lag_exp)
    a = np.zeros((n, n), complex)
    for i in range(n):
        for j in range(n):
            a[i, j] = values[i - j] if i >= j else np.conj(values[j - i])
    return a


def divide_error(table):
    saved = solver.SEED_TABLE
    solver.SEED_TABLE = table
    worst = 0.0
    widest = 0
    try:
        for den in range(1 << 15, 1 << 16):
            for num in (1 << 15, 46341, 65535):
                mantissa, exp = solver.divide(num, 0, den, 0)
                worst = max(worst, abs(mantissa * 2.0 ** exp - num / den) / (num / den))
                seed = table[(den >> 8) & 0x7F]
                widest = max(widest, (num * seed * (((1 << 25) - den * seed) >> 8)).bit_length())
    finally:
        solver.SEED_TABLE = saved
    return worst, widest


def test_seed_table():
    text = open(os.path.join(ROOT, "rtl", "seed_table.sv")).read()
    # Entries are listed from 127 down to 0
    entries = [int(v) for v in re.findall(r"9'd(\d+)", text)][::-1]
    check(len(entries) == 128, "seed table in the RTL has %d entries" % len(entries))
    check(entries == solver.SEED_TABLE, "seed table in the RTL differs from the model's")


def test_divide():
    worst, widest = divide_error(solver.SEED_TABLE)
    print("divide: worst relative error 2^%.2f, quotient width %d bits" % (np.log2(worst), widest))
    check(worst <= DIVIDE_BOUND, "divide error %.3g above 2^-13" % worst)
    check(widest <= 41, "quotient needs %d bits" % widest)

    # The check itself must be able to fail: a seed off by 8 breaks it
    broken = list(solver.SEED_TABLE)
    broken[40] += 8
    worst_broken, _ = divide_error(broken)
    check(worst_broken > DIVIDE_BOUND, "a wrong seed was not caught by the divide check")


def test_high_snr():
    rng = random.Random(5)
    n = 24
    worst = 0.0
    for trial in range(8):
        b_values = [complex(rng.uniform(-0.5, 0.5), rng.uniform(-0.5, 0.5))] * n
        solve = make_cases.flat_solve(0, n, 1, 6, 0, [b_values], snr_db=30.0)
        lags = solve.lags + [(0, 0)] * (24 - n)
        lags[0] = (min(32767, lags[0][0] + solve.sigma2), 0)
        b = solve.b_vectors[0] + [(0, 0)] * (24 - n)
        taps, exp, status, _ = solver.solve_output(lags, solve.lag_exponent, b, solve.b_exponents[0],
                                                   n, 6, 0)
        exact = np.linalg.solve(matrix(lags, solve.lag_exponent, n), to_complex(b, solve.b_exponents[0])[:n])
        error = np.max(np.abs(to_complex(taps, exp)[:n] - exact)) / np.max(np.abs(exact))
        worst = max(worst, error)
    print("high SNR: worst relative tap error 2^%.2f (bound 2^-12)" % np.log2(worst))
    check(worst <= HIGH_SNR_BOUND, "high-SNR tap error %.3g above the bound" % worst)


def test_against_double_cg():
    """Well-conditioned random systems: the model follows double-precision CG."""
    rng = np.random.default_rng(4)
    worst = 0.0
    for trial in range(20):
        n = int(rng.integers(1, 25))
        spread = rng.uniform(0.5, 2.0)
        k = np.arange(n)
        lag_values = 0.5 * np.exp(-k / spread) * np.exp(1j * rng.uniform(-0.5, 0.5) * k)
        lag_values[0] += 0.5 * 10 ** (-rng.uniform(0.5, 1.0))
        lag_exp = make_cases.exponent_for(lag_values)
        lags = make_cases.quantize(lag_values, lag_exp) + [(0, 0)] * (24 - n)
        lags[0] = (lags[0][0], 0)
        b_values = rng.uniform(-1, 1, n) + 1j * rng.uniform(-1, 1, n)
        b_exp = make_cases.exponent_for(b_values)
        b = make_cases.quantize(b_values, b_exp) + [(0, 0)] * (24 - n)
        cap = 8
        taps, exp, _, iterations = solver.solve_output(lags, lag_exp, b, b_exp, n, cap, 0)
        a = matrix(lags, lag_exp, n)
        rhs = to_complex(b, b_exp)[:n]
        x = np.zeros(n, complex)
        r = rhs.copy()
        p = r.copy()
        rr = np.vdot(r, r).real
        for _ in range(iterations):
            q = a @ p
            phq = np.vdot(p, q).real
            if phq <= 0 or rr == 0:
                break
            alpha = rr / phq
            x = x + alpha * p
            r = r - alpha * q
            rr_new = np.vdot(r, r).real
            p = r + rr_new / rr * p
            rr = rr_new
        error = np.max(np.abs(to_complex(taps, exp)[:n] - x)) / np.max(np.abs(x))
        check(np.isfinite(error), "no finite error for trial %d" % trial)
        worst = max(worst, error)
    print("random systems: worst relative difference to double-precision CG 2^%.2f" % np.log2(worst))
    check(worst <= 2.0 ** -9, "model departs from double-precision CG by %.3g" % worst)


def test_cases_current():
    """The committed case files are what the generator writes now."""
    with tempfile.TemporaryDirectory() as scratch:
        top_dir, unit_dir = make_cases.TOP_DIR, make_cases.UNIT_DIR
        make_cases.TOP_DIR = os.path.join(scratch, "top")
        make_cases.UNIT_DIR = os.path.join(scratch, "unit")
        os.makedirs(make_cases.TOP_DIR)
        os.makedirs(make_cases.UNIT_DIR)
        try:
            plan, kernel = make_cases.cases()
            for name, (title, solves) in plan.items():
                make_cases.top_case(name, title, solves, kernel)
                make_cases.unit_case(name, title, solves, kernel)
            for folder, committed, pattern in ((make_cases.TOP_DIR, top_dir, "solve_%s.hex"),
                                               (make_cases.UNIT_DIR, unit_dir, "%s.hex")):
                for name in plan:
                    fresh = open(os.path.join(folder, pattern % name)).read()
                    path = os.path.join(committed, pattern % name)
                    check(os.path.exists(path) and open(path).read() == fresh,
                          "%s is missing or out of date" % os.path.relpath(path, ROOT))
        finally:
            make_cases.TOP_DIR, make_cases.UNIT_DIR = top_dir, unit_dir


def main():
    test_seed_table()
    test_divide()
    test_high_snr()
    test_against_double_cg()
    test_cases_current()
    if failures:
        print("MODEL TEST FAIL (%d)" % len(failures))
        sys.exit(1)
    print("MODEL TEST PASS")


if __name__ == "__main__":
    main()
