#!/usr/bin/env python3
"""Hand-worked checks of the assembly model."""

import sys

import assembly
from assembly import assemble, make_config, make_header, pack_word

HALF = 1 << 14


def kernel_with(delay_table=0, doppler_table=0, delay=(0, 0), doppler=(0, 0)):
    words = [0] * 128
    for word in range(12):
        words[12 * delay_table + word] = pack_word(delay, delay)
        words[48 + 12 * doppler_table + word] = pack_word(doppler, doppler)
    return words


def vectors():
    """(name, arguments, lag element index, expected (I, Q)) tuples."""
    cases = []

    # Measured lags pass through at w = 16
    lags = [assembly.pack_word((100, -200), (300, -400))] * 12
    kernel = kernel_with(delay=(HALF, HALF), doppler=(HALF, -HALF))
    args = (make_header(lag_exponent=-3), lags, kernel, make_config(weight=16))
    cases.append(("w16 lag1", args, 1, (300, -400)))
    cases.append(("w16 lag0 has Q zero", args, 0, (100, 0)))

    # Model term alone at w = 0: (0.5 + 0.5j)(0.5 - 0.5j) = 0.5
    args = (make_header(), lags, kernel, make_config(weight=0))
    cases.append(("w0 model", args, 5, (HALF, 0)))

    # Weight above 16 is taken as 16
    args = (make_header(), lags, kernel, make_config(weight=31))
    cases.append(("w31 taken as 16", args, 2, (100, -200)))

    # Q sum of two 2^30 products saturates instead of wrapping
    kernel = kernel_with(delay=(-32768, -32768), doppler=(-32768, -32768))
    args = (make_header(), lags, kernel, make_config(weight=0))
    cases.append(("model saturation", args, 3, (0, 32767)))

    # Rounding of the model term at minus one half LSB and just below
    kernel = kernel_with(delay=(-HALF, 0), doppler=(1, 0))
    args = (make_header(), lags, kernel, make_config(weight=0))
    cases.append(("model rounds -0.5 up", args, 4, (0, 0)))
    kernel = kernel_with(delay=(-HALF - 1, 0), doppler=(1, 0))
    args = (make_header(), lags, kernel, make_config(weight=0))
    cases.append(("model rounds below -0.5 down", args, 4, (-1, 0)))

    # Blend rounding, w = 8 between 1 and 0, and between -1 and 0
    zero_kernel = kernel_with()
    lags = [assembly.pack_word((1, -1), (1, -1))] * 12
    args = (make_header(), lags, zero_kernel, make_config(weight=8))
    cases.append(("blend rounding", args, 1, (1, 0)))

    # sigma2 on lag[0].I, saturated
    lags = [assembly.pack_word((30000, 7), (5, 5))] * 12
    args = (make_header(sigma2=5000), lags, zero_kernel, make_config(weight=16))
    cases.append(("sigma2 saturates", args, 0, (32767, 0)))
    args = (make_header(sigma2=65535), [assembly.pack_word((-32768, 0))] * 12,
            zero_kernel, make_config(weight=16))
    cases.append(("sigma2 full scale", args, 0, (32767, 0)))

    # Lags from N on are zero, even when the last beat carries data there
    lags = [assembly.pack_word((11, 12), (13, 14))] * 2
    args = (make_header(), lags, zero_kernel, make_config(n=3, weight=16))
    cases.append(("N=3 lag2 kept", args, 2, (11, 12)))
    cases.append(("N=3 lag3 zero", args, 3, (0, 0)))
    cases.append(("N=3 lag23 zero", args, 23, (0, 0)))

    # Tables d = 2 and f = 3 are taken from their own words
    lags = [0] * 12
    kernel = kernel_with(delay_table=2, doppler_table=3, delay=(HALF, 0),
                         doppler=(0, HALF))
    args = (make_header(), lags, kernel,
            make_config(weight=0, delay_table=2, doppler_table=3))
    cases.append(("tables d2 f3", args, 7, (0, HALF // 2)))
    return cases


def run(model, verbose=True):
    passed = failed = 0
    for name, args, lag, expected in vectors():
        lag_table, _ = model(*args)
        if lag_table[lag] == expected:
            passed += 1
        else:
            failed += 1
            if verbose:
                print("FAIL %s: lag %d is %s, expected %s"
                      % (name, lag, lag_table[lag], expected))
    return passed, failed


def truncating_model(header, lag_beats, kernel_words, cfg):
    """The model with the blend rounding constant dropped."""
    original = assembly.blend_component
    assembly.blend_component = lambda m, k, w: assembly.sat16((w * m + (16 - w) * k) >> 4)
    try:
        return assemble(header, lag_beats, kernel_words, cfg)
    finally:
        assembly.blend_component = original


def main():
    passed, failed = run(assemble)

    # Exponent and malformed calls
    _, exponent = assemble(make_header(lag_exponent=-3), [0] * 12, [0] * 128, make_config())
    if exponent == -3:
        passed += 1
    else:
        failed += 1
        print("FAIL lag exponent %d, expected -3" % exponent)
    for name, args in (("short lag beats", (make_header(), [0] * 11, [0] * 128, make_config())),
                       ("N = 0", (make_header(), [], [0] * 128, make_config(n=0))),
                       ("kernel kind", (make_header(kind=1), [0] * 12, [0] * 128, make_config()))):
        try:
            assemble(*args)
        except ValueError:
            passed += 1
        else:
            failed += 1
            print("FAIL %s accepted" % name)

    # The vectors must reject a model without rounding
    _, mutant_failed = run(truncating_model, verbose=False)
    if mutant_failed:
        passed += 1
        print("mutant without rounding rejected by %d vectors" % mutant_failed)
    else:
        failed += 1
        print("FAIL mutant without rounding passed every vector")

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
