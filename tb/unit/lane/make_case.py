#!/usr/bin/env python3
# ============================================================================
# make_case.py : synthetic SSB resource elements for one lane job
# ============================================================================
import math
import numpy as np

import os
import sys
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', 'model'))
import lane_model as M


def qpsk(bits):
    return ((1 - 2 * bits[0::2]) + 1j * (1 - 2 * bits[1::2])) / math.sqrt(2)


def cell_grid(n_id, hyp, rng):
    """Reference symbols of one cell on symbols 1, 2, 3 (240 subcarriers)."""
    v = n_id & 3
    seq = np.array(M.gold(M.c_init(n_id, hyp), 288))
    r = qpsk(seq)
    grid = [qpsk(rng.integers(0, 2, 480)) for _ in range(3)]
    grid[1][48:192] = 0
    for n in range(60):
        grid[0][4 * n + v] = r[n]
        grid[2][4 * n + v] = r[84 + n]
    for n in list(range(12)) + list(range(48, 60)):
        grid[1][4 * n + v] = r[60 + n if n < 12 else 72 + n - 48]
    grid[1][56:183] = M.sss_sequence(n_id)
    return grid


def channel(paths, k):
    """paths: list of (delay in bins of the 512-point transform, complex gain)."""
    h = np.zeros(len(k), complex)
    for delay, gain in paths:
        h += gain * np.exp(-2j * np.pi * k * delay / 512)
    return h


def received(cells, noise_var, rng, level=32.0):
    """cells: list of (n_id, hyp, paths). Returns RE lists and shifts."""
    k = np.arange(240)
    total = [np.zeros(240, complex) for _ in range(3)]
    for n_id, hyp, paths in cells:
        grid = cell_grid(n_id, hyp, rng)
        h = channel(paths, k)
        for s in range(3):
            total[s] += h * grid[s]
    syms, shifts = [], []
    for s in range(3):
        y = total[s] + math.sqrt(noise_var / 2) * (rng.standard_normal(240) + 1j * rng.standard_normal(240))
        rms = math.sqrt(np.mean(np.abs(y) ** 2))
        shift = max(0, int(round(math.log2(rms / level))))
        scaled = y / 2 ** shift
        re = np.clip(np.floor(scaled.real + 0.5), -127, 127).astype(int)
        im = np.clip(np.floor(scaled.imag + 0.5), -127, 127).astype(int)
        syms.append([(int(a), int(b)) for a, b in zip(re, im)])
        shifts.append(shift)
    return syms, shifts


def buffer_words(syms, half):
    """Three macros of 128 words, RE k at lane k%4 of word half*64 + k/4."""
    words = [[0] * 128 for _ in range(3)]
    for s in range(3):
        for k, (i, q) in enumerate(syms[s]):
            word = half * 64 + k // 4
            lane = k % 4
            words[s][word] |= (((q & 255) << 8) | (i & 255)) << (16 * lane)
    return words
