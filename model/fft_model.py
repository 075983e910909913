# ============================================================================
# fft_model.py : bit-accurate model of the forward transform
# ============================================================================
import numpy as np

COEF_FRAC = 12
FRAC = (6, 4, 3)          # fraction bits after the three twiddle multipliers


def quarter_table():
    index = np.arange(64)
    cosine = np.floor(np.cos(2 * np.pi * index / 256) * 2**COEF_FRAC + 0.5).astype(int)
    sine = np.floor(np.sin(2 * np.pi * index / 256) * 2**COEF_FRAC + 0.5).astype(int)
    return cosine, sine


COS, SIN = quarter_table()


def twiddle_factor(exponent):
    quadrant, index = exponent >> 6, exponent & 63
    c, s = int(COS[index]), int(SIN[index])
    return [(c, -s), (-s, -c), (-c, s), (s, c)][quadrant]


def butterfly(re, im, delay, minus_j):
    out_re = re.copy()
    out_im = im.copy()
    for base in range(0, 256, 2 * delay):
        for j in range(delay):
            p = base + j
            q = p + delay
            b_re, b_im = re[q], im[q]
            if minus_j and (q % (4 * delay)) >= 3 * delay:
                b_re, b_im = b_im, -b_re
            out_re[p] = re[p] + b_re
            out_im[p] = im[p] + b_im
            out_re[q] = re[p] - b_re
            out_im[q] = im[p] - b_im
    return out_re, out_im


def twiddle(re, im, size, frac_in, frac_out):
    shift = frac_in + COEF_FRAC - frac_out
    log_size = size.bit_length() - 1
    out_re = re.copy()
    out_im = im.copy()
    for q in range(256):
        local = q % size
        m = ((local >> (log_size - 1)) & 1) + 2 * ((local >> (log_size - 2)) & 1)
        n1 = local % (size // 4)
        exponent = n1 * m * (256 // size)
        wr, wi = twiddle_factor(exponent)
        pr = re[q] * wr - im[q] * wi
        pi = re[q] * wi + im[q] * wr
        out_re[q] = (pr + (1 << (shift - 1))) >> shift
        out_im[q] = (pi + (1 << (shift - 1))) >> shift
    return out_re, out_im


def bitrev8(m):
    return int(format(m, '08b')[::-1], 2)


def transform(samples):
    """Fixed-point transform; returns bins in natural order, scaled by 2^FRAC[2]."""
    re = [int(v.real) for v in samples]
    im = [int(v.imag) for v in samples]
    frac = 0
    for pair, size in enumerate((256, 64, 16, 4)):
        delay = size // 2
        re, im = butterfly(re, im, delay, False)
        re, im = butterfly(re, im, delay // 2, True)
        if size > 4:
            re, im = twiddle(re, im, size, frac, FRAC[pair])
            frac = FRAC[pair]
    natural_re = [0] * 256
    natural_im = [0] * 256
    for m in range(256):
        natural_re[bitrev8(m)] = re[m]
        natural_im[bitrev8(m)] = im[m]
    return natural_re, natural_im


def shift_of(samples):
    energy = sum(int(v.real) ** 2 + int(v.imag) ** 2 for v in samples)
    return max(0, (energy.bit_length() >> 1) - 5)


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift if shift > 0 else value


def saturate(value):
    return max(-127, min(127, value))


def resource_elements(samples):
    """Expected writes in output order: list of (k, I, Q, clipped) and the shift."""
    shift = shift_of(samples)
    natural_re, natural_im = transform(samples)
    writes = []
    for m in range(256):
        b = bitrev8(m)
        k = (b + 120) % 256
        if k >= 240:
            continue
        i_full = round_shift(natural_re[b], shift + FRAC[2])
        q_full = round_shift(natural_im[b], shift + FRAC[2])
        clipped = int(i_full != saturate(i_full)) + int(q_full != saturate(q_full))
        writes.append((k, saturate(i_full), saturate(q_full), clipped))
    return writes, shift


def bound_of(shift):
    """Largest distance of an RE from round(Y / 2^s), datasheet section 4.3."""
    return 1 if shift >= 2 else 2


def exact_elements(samples, shift):
    """Exact DFT rounded half up and saturated, by subcarrier k."""
    spectrum = np.fft.fft(np.array(samples, dtype=complex))
    result = {}
    for k in range(240):
        b = (k - 120) % 256
        value = spectrum[b] / 2**shift
        result[k] = (saturate(int(np.floor(value.real + 0.5))),
                     saturate(int(np.floor(value.imag + 0.5))),
                     value)
    return result
