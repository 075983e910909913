#!/usr/bin/env python3
# ============================================================================
# probe_bin_exp.py : largest bin exponent that port samples can reach
# ============================================================================
"""Bounds the largest profile bin exponent over every input of the ports.
The estimate that enters the inverse transform is linear in each symbol's
samples, so the largest abs(h_Y[n]) is bounded by the samples' full scale
(32768 per component) times 256 times the 2-norm of the RE weights of bin
n, summed over symbols 1 to 3 (lane unit datasheet, sections 5 and 6). A
bin exponent E needs a window bin with abs(h_Y)^2 C[n] / 256 of 2^(E + 15)
or more (section 7.3), because the largest bin keeps 16 significant bits.
Not a check. Run from anywhere: python3 tb/unit/lane/probe_bin_exp.py
"""
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', 'model'))

import lane_consts as K  # noqa: E402

FULL_SCALE = 32768 * math.sqrt(2)
SAMPLES = 256
LARGEST_SHIFT = 15

# Rounding allowances in Y units: half an LSB per RE component at the
# largest shift, and 64 LSB of the transform output
RE_ROUNDING = 0.5 * math.sqrt(2) * 2 ** LARGEST_SHIFT
OUTPUT_ROUNDING = 64 * 4 * 2 ** LARGEST_SHIFT / math.sqrt(2)


def bound(v, n):
    rows = K.weight_rows(v)
    phase = np.exp(2j * np.pi * np.arange(240) * n / 512)
    squares = {}
    sums = 0.0
    sources = {source for row in rows.values() for source in row}
    for source in sources:
        weight = abs(sum(rows[k].get(source, 0.0) * phase[k] for k in range(240)))
        symbol = 's2' if source[0] == 'sss' else source[0]
        squares[symbol] = squares.get(symbol, 0.0) + weight ** 2
        sums += weight
    linear = sum(FULL_SCALE * SAMPLES * math.sqrt(total) for total in squares.values())
    return linear + sums * RE_ROUNDING + OUTPUT_ROUNDING


def main():
    worst = max((bound(v, n) ** 2 * K.CORRECTION[n] / 256, v, n) for v in range(4) for n in range(64))
    value, v, n = worst
    print(f"largest abs(h_Y)^2 C / 256: 2^{math.log2(value):.2f} (v = {v}, bin {n})")
    print(f"largest bin exponent: {math.floor(math.log2(value)) - 15}")
    for exponent in (42, 43):
        print(f"bin exponent {exponent} needs 2^{exponent + 15}: "
              f"{'reachable' if value >= 2 ** (exponent + 15) else 'not reachable'}")


if __name__ == '__main__':
    main()
