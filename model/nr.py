# ============================================================================
# nr.py : NR SSS, PBCH DMRS and SS/PBCH block resource grid
# ============================================================================
"""Sequences of 3GPP TS 38.211 and the SS/PBCH block as the block sees it.

Subcarrier k (0 to 239) of the block sits at DFT bin (k - 120) mod 256, and
the three symbols are SS/PBCH symbols 1 (PBCH), 2 (SSS) and 3 (PBCH).
"""

import numpy as np

SUBCARRIERS = 240
FFT_SIZE = 256
PROFILE_SIZE = 512
GOLD_OFFSET = 1600

SSS_FIRST = 56
SSS_LAST = 182


# ----------------------------------------------------------------------------
# Gold sequence, 3GPP TS 38.211 section 5.2.1
# ----------------------------------------------------------------------------

def gold(c_init, length):
    """Pseudo-random sequence c(n) by the recurrences of section 5.2.1."""
    total = GOLD_OFFSET + length + 31
    x1 = [0] * total
    x2 = [0] * total
    x1[0] = 1
    for i in range(31):
        x2[i] = (c_init >> i) & 1
    for n in range(total - 31):
        x1[n + 31] = (x1[n + 3] + x1[n]) % 2
        x2[n + 31] = (x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2
    return np.array([(x1[n + GOLD_OFFSET] + x2[n + GOLD_OFFSET]) % 2
                     for n in range(length)], dtype=np.uint8)


# ----------------------------------------------------------------------------
# SSS, 3GPP TS 38.211 section 7.4.2.3
# ----------------------------------------------------------------------------

def _m_sequence(taps):
    x = [0] * 127
    x[0] = 1
    for i in range(120):
        x[i + 7] = sum(x[i + t] for t in taps) % 2
    return x


_SSS_X0 = _m_sequence((4, 0))
_SSS_X1 = _m_sequence((1, 0))


def sss(n_id):
    """d_SSS(n), n = 0 to 126, as +1 or -1."""
    n_id1, n_id2 = divmod(n_id, 3)
    m0 = 15 * (n_id1 // 112) + 5 * n_id2
    m1 = n_id1 % 112
    return np.array([(1 - 2 * _SSS_X0[(n + m0) % 127])
                     * (1 - 2 * _SSS_X1[(n + m1) % 127])
                     for n in range(127)], dtype=np.float64)


# ----------------------------------------------------------------------------
# PBCH DMRS, 3GPP TS 38.211 sections 7.4.1.4.1 and 7.4.3.1
# ----------------------------------------------------------------------------

def dmrs_c_init(n_id, i_ssb):
    """c_init for L_max = 64, where i_SSB' is the 3 LSBs of the SSB index."""
    return ((1 << 11) * (i_ssb + 1) * (n_id // 4 + 1)
            + (1 << 6) * (i_ssb + 1) + (n_id % 4))


def dmrs(n_id, i_ssb):
    """r(m), m = 0 to 143, QPSK of unit magnitude."""
    c = gold(dmrs_c_init(n_id, i_ssb), 288).astype(np.float64)
    return ((1 - 2 * c[0::2]) + 1j * (1 - 2 * c[1::2])) / np.sqrt(2)


def dmrs_positions(n_id):
    """(symbol, k) of r(0) to r(143), k first and then the symbol."""
    v = n_id % 4
    places = [(1, k) for k in range(v, 240, 4)]
    places += [(2, k) for k in range(v, 48, 4)]
    places += [(2, k) for k in range(192 + v, 240, 4)]
    places += [(3, k) for k in range(v, 240, 4)]
    return places


def pbch_data_positions(n_id):
    """(symbol, k) of the PBCH data REs."""
    pilots = set(dmrs_positions(n_id))
    places = []
    for symbol in (1, 2, 3):
        ks = range(240) if symbol != 2 else list(range(48)) + list(range(192, 240))
        places += [(symbol, k) for k in ks if (symbol, k) not in pilots]
    return places


def sss_positions():
    return [(2, k) for k in range(SSS_FIRST, SSS_LAST + 1)]


# ----------------------------------------------------------------------------
# Block grid and channel
# ----------------------------------------------------------------------------

def block_grid(n_id, i_ssb, rng):
    """Transmitted REs of one cell as a (3, 240) array, symbols 1 to 3."""
    grid = np.zeros((3, SUBCARRIERS), dtype=np.complex128)
    for (symbol, k), value in zip(sss_positions(), sss(n_id)):
        grid[symbol - 1, k] = value
    for (symbol, k), value in zip(dmrs_positions(n_id), dmrs(n_id, i_ssb)):
        grid[symbol - 1, k] = value
    data = pbch_data_positions(n_id)
    bits = rng.integers(0, 2, size=(len(data), 2))
    qpsk = ((1 - 2 * bits[:, 0]) + 1j * (1 - 2 * bits[:, 1])) / np.sqrt(2)
    for (symbol, k), value in zip(data, qpsk):
        grid[symbol - 1, k] = value
    return grid


def channel_response(paths):
    """H_k for k = 0 to 239 from (gain, delay in 16.276 ns bins) paths."""
    k = np.arange(SUBCARRIERS)
    response = np.zeros(SUBCARRIERS, dtype=np.complex128)
    for gain, delay in paths:
        response += gain * np.exp(-2j * np.pi * (k - 120) * delay / PROFILE_SIZE)
    return response


def subcarrier_bins():
    return (np.arange(SUBCARRIERS) - 120) % FFT_SIZE


def grid_to_time(grid):
    """Time samples of each symbol, so that the DFT gives the REs back."""
    spectrum = np.zeros((grid.shape[0], FFT_SIZE), dtype=np.complex128)
    spectrum[:, subcarrier_bins()] = grid
    return np.fft.ifft(spectrum, axis=1)


def time_to_grid(samples):
    """DFT of each symbol of 256 samples, returned at subcarriers 0 to 239."""
    return np.fft.fft(samples, axis=1)[:, subcarrier_bins()]
