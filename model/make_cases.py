#!/usr/bin/env python3
"""Writes the solver's test cases from the reference models.

Top-level cases go to tests/cases/solve_*.hex and unit cases for the solver
core to tests/solver/cases/*.hex. Both formats are described in the
specification, section "Test cases". Run from the repository root.
"""

import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import assembly  # noqa: E402
import solver    # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP_DIR = os.path.join(ROOT, "tests", "cases")
UNIT_DIR = os.path.join(ROOT, "tests", "solver", "cases")

KIND_END = 0
KIND_RING_WRITE = 1
KIND_COV_BEAT = 2
KIND_TAP_BEAT = 3
KIND_SOLVE_END = 4
KIND_UNIT_SOLVE = 10
KIND_UNIT_LAG = 11
KIND_UNIT_XCORR = 12
KIND_UNIT_START = 13

CONFIG_BASE = 0x10


def quantize(values, exponent):
    scale = 32767.0 / 2.0 ** exponent
    out = []
    for z in values:
        out.append((max(-32768, min(32767, int(round(z.real * scale)))),
                    max(-32768, min(32767, int(round(z.imag * scale))))))
    return out


def exponent_for(values):
    peak = max(max(abs(z.real), abs(z.imag)) for z in values)
    if peak == 0:
        return 0
    return int(math.ceil(math.log2(peak * 1.0001)))


def channel_lags(n, spread, doppler, power=0.5):
    return [power * math.exp(-k / spread) * cmath.exp(1j * doppler * k) for k in range(n)]


def cross_vectors(n, m, spread, doppler, power=0.5, rng=None):
    """b_k[i]: correlation between output position k and pilot i."""
    vectors = []
    for k in range(m):
        position = (k + 0.5) * n / m - 0.5
        vector = []
        for i in range(n):
            d = position - i
            value = power * math.exp(-abs(d) / spread) * cmath.exp(1j * doppler * d)
            if rng is not None:
                value *= 1 + 0.05 * complex(rng.uniform(-1, 1), rng.uniform(-1, 1))
            vector.append(value)
        vectors.append(vector)
    return vectors


def kernel_words(rng):
    words = []
    for table in range(8):
        elements = []
        for k in range(24):
            radius = 0.9 * math.exp(-k / (3.0 + table))
            angle = 0.05 * (table + 1) * k
            elements.append((int(radius * 32767 * math.cos(angle)),
                             int(radius * 32767 * math.sin(angle))))
        words += assembly.pack_elements(elements)
    words += [0] * (128 - len(words))
    return words


class Solve:
    """One solve message and the configuration it runs with."""

    def __init__(self, config, cfg, lag_exponent, sigma2, lags, b_vectors, b_exponents):
        self.config = config
        self.cfg = cfg
        self.lag_exponent = lag_exponent
        self.sigma2 = sigma2
        self.lags = lags
        self.b_vectors = b_vectors
        self.b_exponents = b_exponents


def make_solve(config, n, m, cap, threshold, spread, doppler, snr_db, weight=16,
               delay_table=0, doppler_table=0, warm=1, rng=None, b_override=None):
    lags_c = channel_lags(n, spread, doppler)
    lag_exp = exponent_for(lags_c)
    lags = quantize(lags_c, lag_exp)
    sigma2 = int(round(lags[0][0] * 10 ** (-snr_db / 10)))
    vectors_c = b_override if b_override is not None else cross_vectors(n, m, spread, doppler, rng=rng)
    b_vectors = []
    b_exponents = []
    for vector in vectors_c:
        exp = exponent_for(vector)
        b_vectors.append(quantize(vector, exp))
        b_exponents.append(exp)
    cfg = assembly.make_config(n=n, m=m, cap=cap, threshold=threshold, weight=weight,
                               delay_table=delay_table, doppler_table=doppler_table, warm=warm)
    return Solve(config, cfg, lag_exp, sigma2, lags, b_vectors, b_exponents)


def run_model(model, solve, kernel):
    n = solve.cfg & 0x1F
    header = assembly.make_header(0, solve.config, solve.lag_exponent, solve.sigma2)
    lag_beats = assembly.pack_elements(solve.lags)
    table, lag_exp = assembly.assemble(header, lag_beats, kernel, solve.cfg)
    padded = [v + [(0, 0)] * (24 - n) for v in solve.b_vectors]
    results = model.solve(solve.config, solve.cfg, table, lag_exp, padded, solve.b_exponents)
    return table, lag_exp, results


def tap_beats(n, taps):
    beats = []
    count = (n + 3) // 4
    for j in range(count):
        value = 0
        for i in range(4):
            value |= assembly.element_bits(taps[4 * j + i]) << (32 * i)
        beats.append(value)
    return beats


def expected_records(solve, results):
    n = solve.cfg & 0x1F
    records = []
    for k in sorted(results):
        taps, exp, status = results[k]
        beats = tap_beats(n, taps)
        for index, value in enumerate(beats):
            last = index == len(beats) - 1
            side = (int(last) | ((exp & 0xFF) << 1) | (solve.config << 9) | (k << 12)
                    | (status << 16))
            records.append((KIND_TAP_BEAT, side, value, index))
    return records


def write_records(path, generator, title, records):
    with open(path, "w") as handle:
        handle.write("// Generated by %s: %s. Do not edit.\n" % (generator, title))
        handle.write("// Records of four 128-bit words: kind, a, b, c.\n")
        for record in records + [(KIND_END, 0, 0, 0)]:
            for value in record:
                handle.write("%032x\n" % (value & ((1 << 128) - 1)))


def top_case(name, title, solves, kernel, extra_configs=()):
    model = solver.Solver()
    records = []
    for beat, last in assembly.kernel_message(kernel):
        records.append((KIND_COV_BEAT, int(last), beat, 0))
    summary = []
    for index, solve in enumerate(solves):
        following = solves[index + 1] if index + 1 < len(solves) else None
        hold = int(following is not None and following.config == solve.config
                   and following.cfg != solve.cfg)
        records.append((KIND_RING_WRITE, CONFIG_BASE + solve.config, solve.cfg, 0))
        beats = assembly.solve_message(solve.config, solve.lag_exponent, solve.sigma2,
                                       solve.lags, solve.b_exponents, solve.b_vectors)
        for beat, last in beats:
            records.append((KIND_COV_BEAT, int(last), beat, 0))
        _, _, results = run_model(model, solve, kernel)
        records += expected_records(solve, results)
        records.append((KIND_SOLVE_END, hold, 0, 0))
        summary.append(results)
    write_records(os.path.join(TOP_DIR, "solve_%s.hex" % name), "model/make_cases.py", title, records)
    return summary


def unit_case(name, title, solves, kernel):
    model = solver.Solver()
    records = []
    for solve in solves:
        n = solve.cfg & 0x1F
        table, lag_exp, results = run_model(model, solve, kernel)
        records.append((KIND_UNIT_SOLVE, solve.config, solve.cfg, lag_exp & 0xFF))
        for index, element in enumerate(table):
            records.append((KIND_UNIT_LAG, index, assembly.element_bits(element), 0))
        exp_words = [0, 0]
        for k, vector in enumerate(solve.b_vectors):
            words = assembly.pack_elements(vector)
            for j, word in enumerate(words):
                records.append((KIND_UNIT_XCORR, 12 * k + j, word, 0))
            exp_words[k >> 3] |= (solve.b_exponents[k] & 0xFF) << (8 * (k & 7))
        records.append((KIND_UNIT_XCORR, 208, exp_words[0], 0))
        records.append((KIND_UNIT_XCORR, 209, exp_words[1], 0))
        records.append((KIND_UNIT_START, 0, 0, 0))
        records += expected_records(solve, results)
        records.append((KIND_SOLVE_END, 0, 0, 0))
    write_records(os.path.join(UNIT_DIR, "%s.hex" % name), "model/make_cases.py", title, records)


def statuses(results):
    return [results[k][2] for k in sorted(results)]


def find_threshold(solves_for, kernel, want):
    """Smallest threshold t at which the outputs' statuses match want."""
    for t in range(1, 64):
        solve = solves_for(t)
        _, _, results = run_model(solver.Solver(), solve, kernel)
        got = [s & 1 for s in statuses(results)]
        if got == want:
            return solve
    raise RuntimeError("no threshold gives statuses %s" % want)


def mixed_b(n, stopping, spread, doppler, rng):
    """b vectors where the listed outputs converge at once and the others do not.

    A flat channel has the all-ones vector as an eigenvector, so a b along it
    is solved by the first iteration; a random b needs many.
    """
    vectors = []
    for k in range(4):
        if k in stopping:
            vectors.append([0.4 * cmath.exp(0.3j * k)] * n)
        else:
            vectors.append([0.4 * complex(rng.uniform(-1, 1), rng.uniform(-1, 1)) for _ in range(n)])
    return vectors


def flat_solve(config, n, m, cap, threshold, b_vectors, snr_db=30.0):
    lags_c = [0.5 + 0j] * n
    lags = quantize(lags_c, 0)
    sigma2 = int(round(lags[0][0] * 10 ** (-snr_db / 10)))
    b_q = []
    b_e = []
    for vector in b_vectors:
        exp = exponent_for(vector)
        b_q.append(quantize(vector, exp))
        b_e.append(exp)
    cfg = assembly.make_config(n=n, m=m, cap=cap, threshold=threshold)
    return Solve(config, cfg, 0, sigma2, lags, b_q, b_e)


def cases():
    rng = random.Random(7)
    kernel = kernel_words(rng)
    plan = {}

    # Sustained workload: back-to-back solves of four configurations, then
    # two of them again from their stored taps
    workload = []
    for index, config in enumerate([0, 1, 2, 3, 0, 1]):
        workload.append(make_solve(config, 24, 16, 6, 0, spread=2.0 + 0.7 * config,
                                   doppler=0.1 * (config + 1), snr_db=12 + 3 * config,
                                   weight=16 - 4 * (config % 2), delay_table=config % 4,
                                   doppler_table=(config + 1) % 4, rng=rng))
    plan["workload"] = ("sustained workload, N=24 M=16 cap 6, threshold off", workload)

    # Warm start: the same message twice on one configuration
    warm = make_solve(5, 24, 4, 3, 0, spread=3.0, doppler=0.2, snr_db=20, rng=rng)
    plan["warm"] = ("warm start from the stored taps of a first solve", [warm, warm])

    # One side stops on the threshold, the others run to the cap
    one = find_threshold(lambda t: flat_solve(4, 24, 4, 6, t, mixed_b(24, {0}, 2, 0.1, random.Random(11))),
                         kernel, [1, 0, 0, 0])
    plan["threshold_one"] = ("output 0 stops on the threshold, outputs 1 to 3 run to the cap", [one])

    odd = find_threshold(lambda t: flat_solve(4, 24, 4, 6, t, mixed_b(24, {1, 3}, 2, 0.1, random.Random(12))),
                         kernel, [0, 1, 0, 1])
    even = find_threshold(lambda t: flat_solve(5, 24, 4, 6, t, mixed_b(24, {0, 2}, 2, 0.1, random.Random(13))),
                          kernel, [1, 0, 1, 0])
    plan["threshold_pairs"] = ("outputs 1 and 3 stop on the threshold, then outputs 0 and 2", [odd, even])

    # Small and odd sizes
    small = [
        make_solve(2, 1, 1, 4, 0, spread=2.0, doppler=0.1, snr_db=15, rng=rng),
        make_solve(3, 12, 3, 5, 0, spread=2.5, doppler=0.2, snr_db=18, rng=rng),
        make_solve(4, 18, 15, 6, 0, spread=3.0, doppler=0.15, snr_db=20, rng=rng),
        make_solve(7, 13, 5, 15, 0, spread=1.5, doppler=0.3, snr_db=10, rng=rng),
    ]
    plan["sizes"] = ("N=1 M=1, N=12 M=3, N=18 M=15, N=13 M=5 cap 15", small)

    # High SNR, flat channel
    flat = flat_solve(6, 24, 2, 6, 0, [[0.45 + 0.1j] * 24, [0.3 - 0.2j] * 24], snr_db=30.0)
    plan["high_snr"] = ("flat channel at 30 dB, N=24", [flat])

    # N growing and shrinking on one configuration with warm start
    grow = [
        make_solve(6, 24, 4, 4, 0, spread=2.0, doppler=0.1, snr_db=15, rng=rng),
        make_solve(6, 12, 4, 4, 0, spread=2.0, doppler=0.1, snr_db=15, rng=rng),
        make_solve(6, 18, 4, 4, 0, spread=2.0, doppler=0.1, snr_db=15, rng=rng),
        make_solve(6, 24, 4, 4, 0, spread=2.0, doppler=0.1, snr_db=15, rng=rng),
    ]
    plan["n_change"] = ("N 24, 12, 18, 24 on configuration 6 with warm start", grow)

    # A warm start that already meets the threshold stops before its first
    # iteration; the first solve runs to cap 15 to get there
    first = make_solve(3, 16, 3, 15, 0, spread=2.0, doppler=0.1, snr_db=10, rng=random.Random(21))
    again = make_solve(3, 16, 3, 15, 12, spread=2.0, doppler=0.1, snr_db=10, rng=random.Random(21))
    plan["warm_threshold"] = ("a converged warm start stops on the threshold at once", [first, again])

    # Breakdown: b = 0 gives p^H q = 0 at once, and an indefinite matrix
    # (lag 1 above lag 0, no noise) gives p^H q < 0 after some iterations
    indefinite = make_solve(1, 8, 2, 8, 0, spread=4.0, doppler=0.0, snr_db=60, rng=rng)
    indefinite.lags = [(6000, 0), (30000, 0)] + indefinite.lags[2:]
    indefinite.sigma2 = 0
    indefinite.b_vectors[0] = [(0, 0)] * 8
    indefinite.b_exponents[0] = 0
    plan["breakdown"] = ("p^H q = 0 for a zero b and p^H q < 0 for an indefinite matrix", [indefinite])

    # Extreme exponents: taps below 2^-128 are flushed to zero, taps above
    # 2^127 saturate
    tiny = make_solve(2, 8, 2, 3, 0, spread=2.0, doppler=0.1, snr_db=20, warm=0, rng=rng)
    tiny.lag_exponent = 100
    tiny.b_exponents = [-100, -100]
    huge = make_solve(3, 8, 2, 3, 0, spread=2.0, doppler=0.1, snr_db=20, warm=0, rng=rng)
    huge.lag_exponent = -100
    huge.b_exponents = [100, 100]
    plan["exponents"] = ("tap exponents below -128 and above 127", [tiny, huge])

    # Random sizes, caps, thresholds and warm-start enables on three
    # configurations, so that sides finish out of step
    chance = random.Random(31)
    mixed = []
    for index in range(12):
        config = chance.choice([1, 5, 7])
        mixed.append(make_solve(config, chance.randint(1, 24), chance.randint(1, 16), chance.randint(0, 9),
                                chance.choice([0, 0, 4, 9, 14]), spread=chance.uniform(0.8, 4.0),
                                doppler=chance.uniform(0.0, 0.4), snr_db=chance.uniform(5, 30),
                                weight=chance.randint(0, 16), delay_table=chance.randint(0, 3),
                                doppler_table=chance.randint(0, 3), warm=chance.randint(0, 1), rng=rng))
    plan["random"] = ("twelve solves of random sizes, caps, thresholds and warm starts", mixed)
    return plan, kernel


def main():
    os.makedirs(TOP_DIR, exist_ok=True)
    os.makedirs(UNIT_DIR, exist_ok=True)
    plan, kernel = cases()
    for name, (title, solves) in plan.items():
        summary = top_case(name, title, solves, kernel)
        unit_case(name, title, solves, kernel)
        codes = ["".join(str(s) for s in statuses(r)) for r in summary]
        print("%-16s %d solves, statuses %s" % (name, len(solves), " ".join(codes)))


if __name__ == "__main__":
    main()
