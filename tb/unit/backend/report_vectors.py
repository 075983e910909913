#!/usr/bin/env python3
# ============================================================================
# report_vectors.py : profiles and expected report beats for tb_report
# ============================================================================
"""Writes the slot descriptions, profiles and expected beam beats of a few
report walks, computed exactly as the interface specification, section 6.2,
defines them. Profile bins are bin words {E, M} (backend datasheet, section
5.2)."""

import math
import os
import random
import sys

WALKS = 4
SLOTS = 128
BINS = 64
TOP = (63 << 26) | (2**26 - 1)


def units_of(word):
    """Units of 2^12 LSB^2 that a bin word holds: M 2^(max(E, 1) - 1)."""
    exponent, mantissa = word >> 26, word & (2**26 - 1)
    return mantissa << (max(exponent, 1) - 1)


def encode(units):
    """The bin word of a value, its 26 leading bits kept."""
    if units < 2**25:
        return units
    exponent = units.bit_length() - 1 - 24
    if exponent > 63:
        return TOP
    return (exponent << 26) | (units >> (exponent - 1))


def moments(profile, rel_threshold):
    """Interface 6.2: each bin on the step of the peak's 26 significant bits."""
    units = [units_of(word) for word in profile]
    peak = max(units)
    step = 2 ** max(0, peak.bit_length() - 1 - 25) if peak else 1
    taken = [u // step for u in units]
    threshold = max(taken) >> rel_threshold
    counted = [n for n in range(BINS) if taken[n] >= threshold]
    m0 = sum(taken[n] for n in counted)
    m1 = sum(n * taken[n] for n in counted)
    m2 = sum(n * n * taken[n] for n in counted)
    return m0, m1, m2, len(counted)


def running_sums(profile, rel_threshold):
    """The same moments as the hardware forms them (backend datasheet, section
    6.2): the largest word, bins shifted to its base, three running sums."""
    peak = max(profile)
    peak_base = max(peak >> 26, 1)
    threshold = (peak & (2**26 - 1)) >> rel_threshold
    s = a = b = 0
    for step in range(BINS + 1):
        n = BINS - 1 - step
        value_n = 0
        if n >= 0:
            shift = peak_base - max(profile[n] >> 26, 1)
            scaled = 0 if shift >= 26 else (profile[n] & (2**26 - 1)) >> shift
            value_n = scaled if scaled >= threshold else 0
        new_s = s + value_n
        new_a = a + s if step < BINS else a
        new_b = b + a
        s, a, b = new_s, new_a, new_b
    return s, a, 2 * b - a


def beats(slot, info, profile, rel_threshold):
    holds, beam, nid, rsrp, noise, origin = info
    m0, m1, m2, counted = moments(profile, rel_threshold)
    assert running_sums(profile, rel_threshold) == (m0, m1, m2)
    if m0 == 0:
        mean = 0
        spread = 0
        empty = 1
    else:
        signed_origin = origin - 256 if origin >= 128 else origin
        mean = ((m1 << 16) // m0 + ((signed_origin - 8) << 16)) & (2**30 - 1)
        variance = m0 * m2 - m1 * m1
        spread = math.isqrt(variance << 32) // m0
        empty = 0
    beat_a = (2 << 62) | (slot << 55) | (beam << 44) | (nid << 34) | (rsrp << 24) \
        | (noise << 14) | (counted << 7) | empty
    beat_b = (3 << 62) | (mean << 32) | spread
    return beat_a, beat_b


def random_word():
    """Any bin word: an exponent of 0 to 63 with its mantissa."""
    exponent = random.randrange(64)
    if exponent == 0:
        return random.randrange(2**25)
    return (exponent << 26) | random.randrange(2**25, 2**26)


def random_profile(kind):
    if kind == 0:
        return [0] * BINS
    if kind == 1:
        profile = [0] * BINS
        profile[random.randrange(BINS)] = random_word() or 1
        return profile
    if kind == 2:
        profile = [0] * BINS
        profile[0] = TOP
        profile[63] = TOP
        return profile
    if kind == 3:
        return [TOP] * BINS
    if kind == 4:
        # Bins placed exactly at and just under the threshold of
        # rel_threshold 5, plain or at a larger exponent
        if random.random() < 0.5:
            peak = random.randrange(2**20, 2**25)
            profile = [random.randrange(0, peak >> 3) for _ in range(BINS)]
            profile[random.randrange(BINS)] = peak
            for n in random.sample(range(BINS), 6):
                profile[n] = max(0, (peak >> 5) - random.randrange(2))
            return profile
        exponent = random.randrange(7, 60)
        mantissa = random.randrange(2**25 + 64, 2**26)
        profile = [encode(random.randrange(0, units_of((exponent - 3) << 26 | mantissa)))
                   for _ in range(BINS)]
        profile[random.randrange(BINS)] = (exponent << 26) | mantissa
        for n in random.sample(range(BINS), 6):
            profile[n] = ((exponent - 5) << 26) | (mantissa - 32 * random.randrange(2))
        return profile
    if kind == 5:
        # Two paths with a decaying tail, as a delay profile looks
        units = [random.randrange(0, 4096) for _ in range(BINS)]
        for start in (8, random.randrange(9, 60)):
            power = random.randrange(2**24, 2**60)
            for n in range(start, BINS):
                units[n] += power >> (2 * (n - start))
        return [encode(u) for u in units]
    return [random_word() for _ in range(BINS)]


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else "."
    os.makedirs(out, exist_ok=True)
    random.seed(20240511)
    thresholds = [0, 5, 15, 3]
    with open(os.path.join(out, "report_slots.hex"), "w") as slots_file, \
         open(os.path.join(out, "report_profiles.hex"), "w") as profiles_file, \
         open(os.path.join(out, "report_expected.hex"), "w") as expected_file, \
         open(os.path.join(out, "report_walks.hex"), "w") as walks_file:
        for walk in range(WALKS):
            rel_threshold = thresholds[walk]
            expected = []
            for slot in range(SLOTS):
                holds = 1 if (walk == 0 or random.random() < 0.3) else 0
                if walk == 3 and slot == 127:
                    holds = 1
                info = (holds, random.randrange(2048), random.randrange(1008),
                        random.randrange(1024), random.randrange(1024), random.randrange(256))
                profile = random_profile(slot % 7 if walk == 0 else random.randrange(7))
                packed = 0
                for field, width in zip(info, (1, 11, 10, 10, 10, 8)):
                    packed = (packed << width) | field
                slots_file.write("%016x\n" % packed)
                for word in range(8):
                    value = 0
                    for bin_index in range(8):
                        value |= profile[8 * word + bin_index] << (32 * bin_index)
                    profiles_file.write("%064x\n" % value)
                if holds:
                    expected.extend(beats(slot, info, profile, rel_threshold))
            walks_file.write("%02x%04x\n" % (rel_threshold, len(expected)))
            for beat in expected:
                expected_file.write("%016x\n" % beat)
            for _ in range(2 * SLOTS - len(expected)):
                expected_file.write("%016x\n" % 0)


if __name__ == "__main__":
    main()
