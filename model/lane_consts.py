#!/usr/bin/env python3
# ============================================================================
# lane_consts.py : derives the lane's fixed tables and constants
# ============================================================================
"""Prints the constants typed into the lane RTL and its specification.

Every value is derived here from first principles: the Gold sequence
recurrences of 3GPP TS 38.211, section 5.2.1, the interpolator structure and
the quarter-wave tables.
"""
import math
import numpy as np

NC = 1600


# ----------------------------------------------------------------------------
# Gold sequence advance
# ----------------------------------------------------------------------------

def x1_step(state):
    # state bit i holds x1(n+i); new bit is x1(n+31) = x1(n+3) ^ x1(n)
    new = ((state >> 3) ^ state) & 1
    return (state >> 1) | (new << 30)


def x2_step(state):
    new = ((state >> 3) ^ (state >> 2) ^ (state >> 1) ^ state) & 1
    return (state >> 1) | (new << 30)


def advance(step, state, count):
    for _ in range(count):
        state = step(state)
    return state


def x2_matrix(count):
    """Row i is the mask of c_init bits whose XOR gives x2(count + i)."""
    cols = [advance(x2_step, 1 << j, count) for j in range(31)]
    rows = []
    for i in range(31):
        mask = 0
        for j in range(31):
            if (cols[j] >> i) & 1:
                mask |= 1 << j
        rows.append(mask)
    return rows


X2_ROWS = x2_matrix(NC)
X1_AT = {m: advance(x1_step, 1, NC + 2 * m) for m in (0, 60, 84)}


# ----------------------------------------------------------------------------
# Log table, rotation tables, twiddles
# ----------------------------------------------------------------------------

LOG_TABLE = [int(math.floor(16 * math.log2(1 + (2 * i + 1) / 128))) for i in range(64)]
COS_PILOT = [int(round(1024 * math.cos(2 * math.pi * r / 512))) for r in range(129)]
COS_SSS = [int(round(1024 * math.sqrt(2) * math.cos(2 * math.pi * r / 512))) for r in range(129)]
CORDIC_ANGLE = [int(round(math.atan(2.0 ** -i) * 4096 / (2 * math.pi))) for i in range(10)]
TAPER = [2 * k + 1 for k in range(8)]
TAIL = list(range(112, 136)) + list(range(208, 264)) + list(range(344, 392))
SPAN = list(range(456, 512)) + list(range(0, 72))


def twiddle(n, m):
    return (int(round(512 * math.cos(2 * math.pi * m / n))),
            int(round(-512 * math.sin(2 * math.pi * m / n))))


# ----------------------------------------------------------------------------
# Noise gain of the estimator
# ----------------------------------------------------------------------------

def sss_mix(k):
    """SSS weight a_k in 32nds of X_k, ramped over eight subcarriers at each SSS edge."""
    return min(2 * min(k - 56, 182 - k) + 1, 16)


def weight_rows(v):
    """Weight of each estimate source (symbol and pilot, or SSS subcarrier) in X_k."""
    def pilot(n):
        if 12 <= n <= 47:
            return {('s1', n): 0.5, ('s3', n): 0.5}
        return {('s1', n): 0.25, ('s3', n): 0.25, ('s2', n): 0.5}
    rows = {}
    for k in range(240):
        w, l = k >> 2, k & 3
        if l >= v:
            a, b, j = w, w + 1, l - v
            if w == 59 and j > 0:
                b, j = None, 0
        else:
            a, b, j = w - 1, w, l - v + 4
            if w == 0:
                a, b, j = 0, None, 0
        d = {}
        for key, val in pilot(a).items():
            d[key] = d.get(key, 0) + val * (4 - j) / 4
        if j:
            for key, val in pilot(b).items():
                d[key] = d.get(key, 0) + val * j / 4
        if 56 <= k <= 182:
            mix = sss_mix(k) / 32
            d = {key: val * (1 - mix) for key, val in d.items()}
            d[('sss', k)] = mix
        taper = 1.0
        if k < 8:
            taper = TAPER[k] / 16
        elif k > 231:
            taper = TAPER[239 - k] / 16
        rows[k] = {key: val * taper for key, val in d.items()}
    return rows


def weights(v):
    """Linear map from unit-variance RE noise to the transform input X_k."""
    rows = weight_rows(v)
    keys = sorted({key for d in rows.values() for key in d})
    index = {key: i for i, key in enumerate(keys)}
    mat = np.zeros((len(keys), 240))
    for k, d in rows.items():
        for key, val in d.items():
            mat[index[key], k] = val
    return mat


def noise_gain():
    n = np.arange(512)
    basis = np.exp(2j * np.pi * np.outer(np.arange(240), n) / 512)
    gains = [np.sum(np.abs(weights(v) @ basis) ** 2, axis=0) for v in range(4)]
    return np.mean(gains, axis=0)


GAIN = noise_gain()
GAIN_TAIL = float(np.mean(GAIN[TAIL]))
TAPER_ENERGY = 224 + 2 * sum((t / 16) ** 2 for t in TAPER)
C_TAIL = int(round(16 * math.log2(len(TAIL) * GAIN_TAIL)))
C_RSRP = int(round(16 * math.log2(512 * TAPER_ENERGY))) - 32
C_PEAK = 112

# Alias guard: bins 64 to 111 have images 128 bins earlier, in the span.
# Span bins up to G above the last image are guarded, with a 3 dB margin.
ALIAS_GUARD = 8
EDGE = list(range(64, 112))
GUARDED = EDGE[-1] - 128 + ALIAS_GUARD + 56 + 1
GUARD_MARGIN = 16




def signal_gain(n):
    """Power gain at bin n of a path at bin n, against the exact estimate."""
    total = 0.0
    for v in range(4):
        rows = weight_rows(v)
        acc = 0j
        for k, d in rows.items():
            x = 0j
            for (kind, where), val in d.items():
                place = where if kind == 'sss' else 4 * where + v
                x += val * np.exp(-2j * np.pi * place * n / 512)
            acc += x * np.exp(2j * np.pi * k * n / 512)
        total += abs(acc) ** 2
    return total / 4 / (TAPER_ENERGY_LINEAR ** 2)


TAPER_ENERGY_LINEAR = 224 + 2 * sum(t / 16 for t in TAPER)
SIGNAL_GAIN = {n: signal_gain(n) for n in range(-56, 72)}
CORRECTION = {n: int(round(256 / SIGNAL_GAIN[n])) for n in range(-56, 72)}
GAIN_SPAN_SUM = float(sum(GAIN[n % 512] * CORRECTION[n] / 1024 for n in range(-56, 72)))
R_SPAN = int(round(256 * GAIN_SPAN_SUM / (len(TAIL) * GAIN_TAIL)))


def span_gain_table():
    table = []
    for g in range(18):
        mags = [a for a in range(4 * g, 4 * g + 4)]
        vals = []
        for a in mags:
            for n in (a, -a):
                if -56 <= n <= 71:
                    vals.append(GAIN[n % 512] * CORRECTION[n] / 1024)
        table.append(int(round(16 * math.log2(np.mean(vals) / (len(TAIL) * GAIN_TAIL)))))
    return table


GAIN_SPAN = span_gain_table()


def tail_scatter(draws=1500, seed=5):
    """Spread in dB of the noise reading about the noise of its own REs."""
    rng = np.random.default_rng(seed)
    basis = np.exp(2j * np.pi * np.outer(np.arange(240), np.arange(512)) / 512)
    errors = []
    for v in range(4):
        response = weights(v) @ basis
        shape = (draws, response.shape[0])
        noise = (rng.standard_normal(shape) + 1j * rng.standard_normal(shape)) / math.sqrt(2)
        own = np.mean(np.abs(noise) ** 2, axis=1)
        tail = (np.abs(noise @ response) ** 2)[:, TAIL].sum(axis=1)
        errors.append(10 * np.log10(tail / (len(TAIL) * GAIN_TAIL) / own))
    errors = np.concatenate(errors)
    return float(np.std(errors)), float(np.mean(np.abs(errors) > 1.5))


if __name__ == '__main__':
    print("x2 rows (1600 steps):")
    for i, r in enumerate(X2_ROWS):
        print("  %2d 31'h%08x" % (i, r))
    for m, s in X1_AT.items():
        print("x1 at m=%d: 31'h%08x" % (m, s))
    print("log table:", LOG_TABLE)
    print("cos pilot:", COS_PILOT)
    print("cos sss:", COS_SSS)
    print("cordic:", CORDIC_ANGLE)
    print("gain tail mean %.4f span sum %.3f taper energy %.4f" % (GAIN_TAIL, GAIN_SPAN_SUM, TAPER_ENERGY))
    print("C_TAIL", C_TAIL, "C_RSRP", C_RSRP, "R_SPAN", R_SPAN)
    print("correction:", [CORRECTION[r if r <= 71 else r - 128] for r in range(128)])
    print("span gain table:", GAIN_SPAN)
    print("noise reading scatter %.2f dB, %.1f %% beyond 1.5 dB" % tuple(
        x * y for x, y in zip(tail_scatter(), (1, 100))))
