#!/usr/bin/env python3
# ============================================================================
# lane_model.py : bit-level model of one measurement lane job
# ============================================================================
import math
import numpy as np

import lane_consts as K


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def msb(x):
    return x.bit_length() - 1 if x > 0 else 0


def log16(x):
    """16 log2 x in Q6.4, for x >= 1; 0 for x = 0."""
    if x <= 0:
        return 0
    e = msb(x)
    frac = ((x << 6) >> e) & 63
    return 16 * e + K.LOG_TABLE[frac]


def sra(x, s):
    return x >> s


def bitrev(x, bits):
    return int(format(x, '0%db' % bits)[::-1], 2)


def clamp(x, lo, hi):
    return max(lo, min(hi, x))


def gold(c_init, length):
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    for n in range(K.NC + length):
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return [x1[n + K.NC] ^ x2[n + K.NC] for n in range(length)]


def c_init(n_id, hyp):
    return (((hyp + 1) * ((n_id >> 2) + 1)) << 11) + ((hyp + 1) << 6) + (n_id & 3)


def sss_sequence(n_id):
    x0 = [1, 0, 0, 0, 0, 0, 0]
    x1 = [1, 0, 0, 0, 0, 0, 0]
    for i in range(127 - 7):
        x0.append(x0[i + 4] ^ x0[i])
        x1.append(x1[i + 1] ^ x1[i])
    nid1, nid2 = n_id // 3, n_id % 3
    m0 = 15 * (nid1 // 112) + 5 * nid2
    m1 = nid1 % 112
    return [(1 - 2 * x0[(n + m0) % 127]) * (1 - 2 * x1[(n + m1) % 127]) for n in range(127)]


# ----------------------------------------------------------------------------
# Phase A
# ----------------------------------------------------------------------------

RUNS = [(0, 60), (60, 72), (72, 84), (84, 144)]


def dmrs_re(sym, n_id, m):
    """RE of DMRS index m: (symbol list index, k)."""
    v = n_id & 3
    if m < 60:
        return 0, 4 * m + v
    if m < 72:
        return 1, 4 * (m - 60) + v
    if m < 84:
        return 1, 4 * (m - 72 + 48) + v
    return 2, 4 * (m - 84) + v


def phase_a(syms, n_id):
    seqs = [gold(c_init(n_id, h), 288) for h in range(8)]
    res = [syms[s][k] for s, k in (dmrs_re(syms, n_id, m) for m in range(144))]
    acc = [[0, 0] for _ in range(8)]
    starts = {a for a, b in RUNS}
    for m in range(1, 144):
        if m in starts:
            continue
        i0, q0 = res[m - 1]
        i1, q1 = res[m]
        qi = i1 * i0 + q1 * q0
        qq = q1 * i0 - i1 * q0
        for h in range(8):
            c = seqs[h]
            x = c[2 * m - 2] ^ c[2 * m]
            y = c[2 * m - 1] ^ c[2 * m + 1]
            s = c[2 * m - 2] ^ c[2 * m - 1]
            if x == 0 and y == 0:
                ti, tq = qi, qq
            elif x == 1 and y == 1:
                ti, tq = -qi, -qq
            elif (x == 0) == (s == 0):
                ti, tq = -qq, qi            # u = +j
            else:
                ti, tq = qq, -qi            # u = -j
            acc[h][0] += ti
            acc[h][1] += tq
    for h in range(8):
        assert -(1 << 23) <= acc[h][0] < (1 << 23) and -(1 << 23) <= acc[h][1] < (1 << 23)

    ones = 0
    for si, sq in acc:
        ones |= (si if si >= 0 else ~si) | (sq if sq >= 0 else ~sq)
    shift = max(0, msb(ones) - 10)
    norm = [(si >> shift, sq >> shift) for si, sq in acc]
    mags = [xi * xi + xq * xq for xi, xq in norm]
    hyp = max(range(8), key=lambda h: (mags[h], -h))
    metric = 0 if mags[hyp] == 0 else min(1023, (log16(mags[hyp]) + 32 * shift) >> 1)

    x, y = norm[hyp]
    theta = 0
    if x < 0:
        x, y, theta = -x, -y, 2048
    for i in range(10):
        if y >= 0:
            x, y, theta = x + (y >> i), y - (x >> i), theta + K.CORDIC_ANGLE[i]
        else:
            x, y, theta = x - (y >> i), y + (x >> i), theta - K.CORDIC_ANGLE[i]
        assert -8192 <= x < 8192 and -8192 <= y < 8192
    theta &= 4095
    if theta >= 2048:
        theta -= 4096
    d = (-theta + 16) >> 5
    delay = ((d + 64) & 127) - 64
    return dict(hyp=hyp, metric=metric, delay_est=delay, score=acc, mags=mags, shift=shift)


# ----------------------------------------------------------------------------
# Phase B
# ----------------------------------------------------------------------------

def rescale(x, d):
    return 4 * x if d == 0 else (4 * x + (1 << (d - 1))) >> d


def cos_sin(table, ph):
    q, r = ph >> 7, ph & 127
    c, s = table[r], table[128 - r]
    return [(c, s), (-s, c), (-c, -s), (s, -c)][q]


def rotate(pi, pq, c, s, frac):
    half = 1 << (frac - 1)
    return (pi * c - pq * s + half) >> frac, (pi * s + pq * c + half) >> frac


def phase_b(syms, n_id, origin, shifts, hyp):
    v = n_id & 3
    top = max(shifts)
    delta = [min(15, top - s) for s in shifts]
    o8 = (origin - 8) % 512
    seq = gold(c_init(n_id, hyp), 288)
    pilots = []
    for w in range(60):
        z = []
        for s in range(3):
            if s == 1 and 12 <= w <= 47:
                z.append((0, 0))
                continue
            m = w if s == 0 else (84 + w if s == 2 else (60 + w if w < 12 else 24 + w))
            a = 1 - 2 * seq[2 * m]
            b = 1 - 2 * seq[2 * m + 1]
            i, q = syms[s][4 * w + v]
            z.append((rescale(a * i + b * q, delta[s]), rescale(a * q - b * i, delta[s])))
        if 12 <= w <= 47:
            p = (2 * (z[0][0] + z[2][0]), 2 * (z[0][1] + z[2][1]))
        else:
            p = (z[0][0] + 2 * z[1][0] + z[2][0], z[0][1] + 2 * z[1][1] + z[2][1])
        assert all(-8192 <= t < 8192 for t in p)
        c, s = cos_sin(K.COS_PILOT, ((4 * w + v) * o8) % 512)
        pilots.append(rotate(p[0], p[1], c, s, 10))
    dss = sss_sequence(n_id)
    out = []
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
        di = (4 - j) * pilots[a][0] + (j * pilots[b][0] if j else 0)
        dq = (4 - j) * pilots[a][1] + (j * pilots[b][1] if j else 0)
        if 56 <= k <= 182:
            d = dss[k - 56]
            i, q = syms[1][k]
            si, sq = rescale(d * i, delta[1]), rescale(d * q, delta[1])
            c, s = cos_sin(K.COS_SSS, (k * o8) % 512)
            ri, rq = rotate(si, sq, c, s, 8)
            # 32 D + a (4 S' - D), which is 16 (D + 4 S') inside the ramps
            xi, xq = 4 * ri - di, 4 * rq - dq
            ck, base_i, base_q = K.sss_mix(k), 32 * di, 32 * dq
        else:
            xi, xq = 2 * di, 2 * dq
            ck = 2 * k + 1 if k < 8 else (2 * (239 - k) + 1 if k > 231 else 16)
            base_i = base_q = 0
        assert -(1 << 16) <= xi < (1 << 16) and -(1 << 16) <= xq < (1 << 16)
        out.append((clamp((xi * ck + base_i + 128) >> 8, -2047, 2047),
                    clamp((xq * ck + base_q + 128) >> 8, -2047, 2047)))
    return out, top


# ----------------------------------------------------------------------------
# Inverse transform: forward radix-2^2 DIF on the conjugate input
# ----------------------------------------------------------------------------

SCALED = {5, 6, 7, 8, 9}
WIDTH = {1: 13, 2: 14, 3: 15, 4: 16, 5: 16, 6: 16, 7: 16, 8: 16, 9: 16}


def check(arr, bits):
    lim = 1 << (bits - 1)
    assert arr.min() >= -lim and arr.max() < lim, (arr.min(), arr.max(), bits)


def transform(xin):
    re = np.zeros(512, dtype=np.int64)
    im = np.zeros(512, dtype=np.int64)
    for k, (i, q) in enumerate(xin):
        re[k], im[k] = i, -q
    pos = np.arange(512)
    for stage in range(1, 10):
        span = 1 << (9 - stage)
        blk = pos & ~(2 * span - 1)
        r = pos & (2 * span - 1)
        upper = r < span
        if stage % 2 == 0:
            # trivial -j on the lower half of the previous stage's second part
            prev = 2 * span
            rp = pos & (2 * prev - 1)
            mask = rp >= 3 * span
            re2, im2 = re.copy(), im.copy()
            re2[mask], im2[mask] = im[mask], -re[mask]
            re, im = re2, im2
        a_idx = np.where(upper, pos, pos - span)
        b_idx = a_idx + span
        ar, ai, br, bi = re[a_idx], im[a_idx], re[b_idx], im[b_idx]
        sr = np.where(upper, ar + br, ar - br)
        si = np.where(upper, ai + bi, ai - bi)
        if stage in SCALED:
            sr, si = (sr + 1) >> 1, (si + 1) >> 1
        re, im = sr, si
        check(re, WIDTH[stage]); check(im, WIDTH[stage])
        if stage % 2 == 0 and stage < 9:
            big = 4 * span          # pair block
            q = pos & (big - 1)
            bs = q // (2 * span)
            bs1 = (q // span) & 1
            r1 = q & (span - 1)
            m = r1 * (bs + 2 * bs1)
            if big == 8:
                re, im = w8_multiply(re, im, m)
            else:
                wr = np.array([K.twiddle(big, int(x))[0] for x in m])
                wi = np.array([K.twiddle(big, int(x))[1] for x in m])
                re, im = (re * wr - im * wi + 256) >> 9, (re * wi + im * wr + 256) >> 9
            check(re, WIDTH[stage]); check(im, WIDTH[stage])
    return re, im          # in output order t; bin n = bitrev(t)


INV_SQRT2 = 1448


def w8_multiply(re, im, m):
    ore, oim = re.copy(), im.copy()
    for t in range(len(re)):
        a, b = int(re[t]), int(im[t])
        e = int(m[t]) & 7
        if e == 0:
            x, y = a, b
        elif e == 2:
            x, y = b, -a
        elif e == 1:
            x, y = ((a + b) * INV_SQRT2 + 1024) >> 11, ((b - a) * INV_SQRT2 + 1024) >> 11
        elif e == 3:
            x, y = ((b - a) * INV_SQRT2 + 1024) >> 11, ((-a - b) * INV_SQRT2 + 1024) >> 11
        else:
            raise ValueError(e)
        ore[t], oim[t] = x, y
    return ore, oim


# ----------------------------------------------------------------------------
# Phase C
# ----------------------------------------------------------------------------

def stored(p):
    """Span store format: 11 significant bits and a 5-bit exponent."""
    e = max(0, msb(p) - 10)
    return (p >> e) << e


def phase_c(re, im, top, threshold):
    power = {}
    for t in range(512):
        power[bitrev(t, 9)] = int(re[t]) ** 2 + int(im[t]) ** 2
    for n in range(-56, 72):
        power[n % 512] = (power[n % 512] * K.CORRECTION[n]) >> 10
    sum_tail = sum(power[n] for n in K.TAIL)
    sum_span = sum(power[n] for n in K.SPAN)
    max_win = max(power[n] for n in range(64))
    max_span = max(power[n] for n in K.SPAN)
    x = max(0, msb(max_win) - 15)
    bin_exp = min(63, x + 2 * top + 5)
    bins = [stored(power[n]) >> x for n in range(64)]
    noise = 0 if sum_tail == 0 else clamp(log16(sum_tail) + 32 * top + 48 - K.C_TAIL, 0, 1023)
    sh = max(0, msb(sum_span) - 15)
    ss = sum_span >> sh
    st = min(sum_tail >> sh, 65535)
    diff = ss - ((st * K.R_SPAN) >> 8)
    rsrp = 0 if diff <= 0 else clamp(log16(diff) + 16 * sh + 32 * top + 48 - K.C_RSRP, 0, 1023)
    base = log16(sum_tail) + threshold
    peak_limit = log16(max_span) - K.C_PEAK

    # Peak of the bins whose images fall in the span
    edge_max = max(power[n] for n in K.EDGE)
    edge_limit = log16(edge_max) + K.GUARD_MARGIN

    # A bin that only the guard rejects is the image of a path 128 bins later
    first = image = None
    for si in range(128):
        n = (si - 56) % 512
        g = abs(si - 56) >> 2
        p = stored(power[n])
        noise_pass = sum_tail == 0 or log16(p) >= base + K.GAIN_SPAN[g]
        alias_pass = si >= K.GUARDED or log16(p) >= edge_limit
        if p != 0 and noise_pass and log16(p) >= peak_limit:
            if alias_pass:
                first = si
                break
            if image is None:
                image = si
    if first is None and image is not None:
        first = image + 128
    return dict(bins=bins, bin_exp=bin_exp, noise=noise, rsrp=rsrp,
                first_valid=int(first is not None),
                first_bin=(first - 64) if first is not None else 0,
                power=power, sum_tail=sum_tail, sum_span=sum_span, x=x,
                edge_max=edge_max)


def run_job(syms, n_id, origin, shifts, threshold):
    a = phase_a(syms, n_id)
    xin, top = phase_b(syms, n_id, origin, shifts, a['hyp'])
    re, im = transform(xin)
    c = phase_c(re, im, top, threshold)
    c.update(hyp=a['hyp'], metric=a['metric'], delay_est=a['delay_est'], xin=xin, top=top, a=a)
    return c
