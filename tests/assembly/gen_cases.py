#!/usr/bin/env python3
"""Write the cov_assembly unit test cases from the assembly model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import assembly  # noqa: E402
from assembly import beats_for, make_config, make_header, pack_elements  # noqa: E402

SATURATION = 255


class Scenario:
    """Message stream with the outcomes that the testbench checks."""

    def __init__(self, name, seed):
        self.rng = random.Random(seed)
        self.lines = ["# %s, written by tests/assembly/gen_cases.py (seed %d)" % (name, seed)]
        self.configs = [make_config() for _ in range(8)]
        for config, value in enumerate(self.configs):
            self.lines.append("cfg %d %08x" % (config, value))
        self.kernel = None
        self.kernel_valid = False
        self.format_count = 0
        self.kernel_count = 0
        self.solves = 0

    # Stimulus lines

    def beats(self, beats):
        for data, last in beats:
            self.lines.append("beat %016x %d" % (data, int(last)))

    def set_config(self, config, value):
        self.configs[config] = value
        self.lines.append("cfg %d %08x" % (config, value))

    def mbist(self):
        self.lines.append("mbist")
        self.kernel_valid = False

    def clear(self):
        self.lines.append("clear")
        self.format_count = 0
        self.kernel_count = 0

    def check(self):
        self.lines.append("check_errors %04x" % ((self.kernel_count << 8) | self.format_count))
        self.lines.append("check_kernel_valid %d" % int(self.kernel_valid))

    def format_error(self):
        self.format_count = min(self.format_count + 1, SATURATION)

    def kernel_error(self):
        self.kernel_count = min(self.kernel_count + 1, SATURATION)

    # Random data

    def element(self):
        choice = self.rng.random()
        if choice < 0.1:
            return (self.rng.choice([-32768, 32767]), self.rng.choice([-32768, 32767]))
        return (self.rng.randint(-32768, 32767), self.rng.randint(-32768, 32767))

    def random_word(self):
        return self.rng.getrandbits(64)

    # Messages

    def kernel_load(self, early=None, missing=0, words=None):
        if words is None:
            words = [self.random_word() for _ in range(128)]
        beats = assembly.kernel_message(words)
        self.kernel_valid = False
        if early is not None:
            beats = [(data, index == early) for index, (data, _) in enumerate(beats[:early + 1])]
            self.format_error()
        elif missing:
            beats = [(data, False) for data, _ in beats]
            beats += [(self.random_word(), index == missing - 1) for index in range(missing)]
            self.format_error()
        else:
            self.kernel = words
            self.kernel_valid = True
        self.beats(beats)

    def reserved(self, kind, length):
        beats = [(make_header(kind) | (self.rng.getrandbits(62) << 2), length == 1)]
        beats += [(self.random_word(), index == length - 2) for index in range(length - 1)]
        self.beats(beats)
        self.format_error()

    def solve(self, config, n, m, weight=None, delay_table=None, doppler_table=None,
              sigma2=None, early=None, missing=0, dirty_tail=True):
        """Solve message on CONFIG_config; early cuts it after that beat index."""
        rng = self.rng
        weight = rng.randint(0, 31) if weight is None else weight
        delay_table = rng.randint(0, 3) if delay_table is None else delay_table
        doppler_table = rng.randint(0, 3) if doppler_table is None else doppler_table
        sigma2 = rng.choice([0, rng.randint(0, 65535), rng.randint(0, 300)]) if sigma2 is None else sigma2
        cfg = make_config(n=n, m=m, cap=rng.randint(0, 15), threshold=rng.randint(0, 63),
                          weight=weight, delay_table=delay_table, doppler_table=doppler_table,
                          warm=rng.randint(0, 1))
        if cfg != self.configs[config]:
            self.set_config(config, cfg)
        lag_exponent = rng.randint(-128, 127)
        pilots = max(n, 1)
        lags = [self.element() for _ in range(pilots)]
        outputs = max(m, 1)
        b_exponents = [rng.randint(-128, 127) for _ in range(outputs)]
        b_vectors = [[self.element() for _ in range(pilots)] for _ in range(outputs)]
        beats = assembly.solve_message(config, lag_exponent, sigma2, lags, b_exponents, b_vectors)

        # Unused upper elements of odd-length vectors carry junk, which must not show
        if dirty_tail and pilots % 2:
            beats = [(data | (rng.getrandbits(32) << 32)
                      if 0 < index and not is_exponent_beat(index, pilots) and is_tail(index, pilots)
                      else data, last)
                     for index, (data, last) in enumerate(beats)]

        in_range = 1 <= n <= 24 and 1 <= m <= 16
        if early is not None:
            beats = [(data, index == early) for index, (data, _) in enumerate(beats[:early + 1])]
        elif missing:
            beats = [(data, False) for data, _ in beats]
            beats += [(self.random_word(), index == missing - 1) for index in range(missing)]
        self.beats(beats)

        if not in_range:
            self.format_error()
        elif not self.kernel_valid:
            self.kernel_error()
        elif early is not None or missing:
            self.format_error()
        else:
            header = beats[0][0]
            lag_beats = [data for data, _ in beats[1:1 + beats_for(n)]]
            lag_table, exponent = assembly.assemble(header, lag_beats, self.kernel, cfg)
            self.lines.append("solve %d %02x %s" % (
                config, exponent & 0xFF,
                " ".join("%08x" % assembly.element_bits(element) for element in lag_table)))
            for k in range(m):
                for word, data in enumerate(pack_elements(b_vectors[k])):
                    self.lines.append("xcorr %d %016x" % (12 * k + word, data))
            for group in range((m + 7) // 8):
                value = 0
                for k in range(8 * group, min(m, 8 * group + 8)):
                    value |= (b_exponents[k] & 0xFF) << (8 * (k - 8 * group))
                self.lines.append("xcorr %d %016x" % (208 + group, value))
            self.solves += 1

    def write(self, path):
        self.check()
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")


def is_exponent_beat(index, pilots):
    words = beats_for(pilots)
    return index > words and (index - 1 - words) % (words + 1) == 0


def is_tail(index, pilots):
    """The beat carries the last element of the lags or of a b vector."""
    words = beats_for(pilots)
    if index <= words:
        return index == words
    return (index - 1 - words) % (words + 1) == words


def random_scenario(seed, messages):
    scenario = Scenario("random messages", seed)
    rng = scenario.rng
    scenario.kernel_load()
    for _ in range(messages):
        pick = rng.random()
        config = rng.randint(0, 7)
        n = rng.randint(1, 24)
        m = rng.randint(1, 16)
        if not scenario.kernel_valid and rng.random() < 0.5:
            scenario.kernel_load()
        elif pick < 0.62:
            scenario.solve(config, n, m)
        elif pick < 0.68:
            scenario.kernel_load()
        elif pick < 0.72:
            scenario.reserved(rng.randint(2, 3), rng.randint(1, 6))
        elif pick < 0.76:
            length = assembly.message_length(n, m)
            scenario.solve(config, n, m, early=rng.randint(0, length - 2))
        elif pick < 0.80:
            scenario.solve(config, n, m, missing=rng.randint(1, 4))
        elif pick < 0.84:
            scenario.solve(config, rng.choice([0, 25, 31]), m)
        elif pick < 0.87:
            scenario.solve(config, n, rng.choice([0, 17, 31]))
        elif pick < 0.90:
            scenario.kernel_load(early=rng.randint(0, 127))
        elif pick < 0.92:
            scenario.kernel_load(missing=rng.randint(1, 3))
        elif pick < 0.95:
            scenario.mbist()
        elif pick < 0.97:
            scenario.clear()
        else:
            scenario.check()
        if rng.random() < 0.15:
            scenario.check()
    return scenario


def directed_scenario():
    scenario = Scenario("directed messages", 7)

    # Solve before any kernel load
    scenario.solve(0, 24, 16)
    scenario.check()

    # Smallest and largest messages, weights at the ends and past 16
    scenario.kernel_load()
    scenario.solve(1, 1, 1, weight=0, sigma2=65535)
    scenario.solve(2, 24, 16, weight=16, sigma2=0)
    scenario.solve(3, 23, 9, weight=31, delay_table=3, doppler_table=3)
    scenario.solve(4, 7, 8, weight=8, delay_table=1, doppler_table=2)
    scenario.check()

    # Kernel terms whose products sit exactly on a rounding half
    half = 1 << 14
    full = -32768
    delay = [(half, 0), (-half, 0), (half, 0), (-half, 0), (half, 1), (-half, -1),
             (full, full), (full, full), (32767, full), (half, half), (-half, half), (full, 0)] * 2
    doppler = [(1, 0), (1, 0), (0, 1), (0, 1), (1, 1), (1, 1),
               (full, full), (full, 32767), (32767, 32767), (1, -1), (-1, -1), (full, 0)] * 2
    words = [0] * 128
    words[0:12] = pack_elements(delay)
    words[48:60] = pack_elements(doppler)
    scenario.kernel_load(words=words)
    scenario.solve(1, 24, 1, weight=0, delay_table=0, doppler_table=0, sigma2=0)
    scenario.solve(1, 24, 1, weight=1, delay_table=0, doppler_table=0, sigma2=0)
    scenario.check()

    # Header-only messages
    scenario.beats([(make_header(0, 5), True)])
    scenario.format_error()
    scenario.beats([(make_header(1), True)])
    scenario.format_error()
    scenario.kernel_valid = False
    scenario.check()
    scenario.solve(5, 4, 2)
    scenario.check()

    # Early cov_last in each part of a solve message, then a missing one
    scenario.kernel_load()
    for early in (1, 3, 4, 5, 6, 12):
        scenario.solve(6, 5, 3, early=early)
    scenario.solve(6, 5, 3, missing=1)
    scenario.solve(6, 5, 3, missing=5)
    scenario.solve(6, 5, 3)
    scenario.check()

    # Kernel load cut short and overrun
    scenario.kernel_load(early=0)
    scenario.kernel_load(early=127)
    scenario.solve(7, 3, 1)
    scenario.kernel_load(missing=1)
    scenario.kernel_load()
    scenario.solve(7, 3, 1)
    scenario.check()

    # Reserved kinds and out-of-range sizes
    scenario.reserved(2, 1)
    scenario.reserved(3, 4)
    for n, m in ((0, 4), (25, 4), (31, 4), (6, 0), (6, 17), (6, 31)):
        scenario.solve(0, n, m)
    scenario.check()

    # MBIST clears kernel-valid
    scenario.mbist()
    scenario.solve(1, 12, 4)
    scenario.check()
    scenario.kernel_load()
    scenario.solve(1, 12, 4)
    scenario.clear()
    scenario.check()

    # Both counters saturate at 255
    scenario.mbist()
    for _ in range(260):
        scenario.reserved(2, 1)
        scenario.beats([(make_header(0, 1), True)])
        scenario.kernel_error()
    scenario.check()
    scenario.clear()
    scenario.check()
    return scenario


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "cases", "assembly"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    directed_scenario().write(os.path.join(args.out, "directed.txt"))
    for seed in (1, 2, 3):
        random_scenario(seed, 80).write(os.path.join(args.out, "random_%d.txt" % seed))


if __name__ == "__main__":
    main()
