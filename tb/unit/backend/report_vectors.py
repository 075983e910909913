#!/usr/bin/env python3
# ============================================================================
# report_vectors.py : profiles and expected report beats for tb_report
# ============================================================================
"""Writes the slot descriptions, profiles and expected beam beats of a few
report walks, computed exactly as the interface specification, section 6.2,
defines them."""

import math
import os
import random
import sys

WALKS = 4
SLOTS = 128
BINS = 64
FULL = 2**32 - 1


def moments(profile, rel_threshold):
    peak = max(profile)
    threshold = peak >> rel_threshold
    counted = [n for n in range(BINS) if profile[n] >= threshold]
    m0 = sum(profile[n] for n in counted)
    m1 = sum(n * profile[n] for n in counted)
    m2 = sum(n * n * profile[n] for n in counted)
    return m0, m1, m2, len(counted)


def running_sums(profile, rel_threshold):
    """The same moments by the three running sums of the hardware."""
    peak = max(profile)
    threshold = peak >> rel_threshold
    s = a = b = 0
    for step in range(BINS + 1):
        n = BINS - 1 - step
        value = profile[n] if n >= 0 and profile[n] >= threshold else 0
        new_s = s + value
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


def random_profile(kind):
    if kind == 0:
        return [0] * BINS
    if kind == 1:
        profile = [0] * BINS
        profile[random.randrange(BINS)] = random.randrange(1, FULL + 1)
        return profile
    if kind == 2:
        profile = [0] * BINS
        profile[0] = FULL
        profile[63] = FULL
        return profile
    if kind == 3:
        return [FULL] * BINS
    if kind == 4:
        # Bins placed exactly at and just under the threshold
        peak = random.randrange(2**20, FULL)
        profile = [random.randrange(0, peak >> 3) for _ in range(BINS)]
        profile[random.randrange(BINS)] = peak
        for n in random.sample(range(BINS), 6):
            profile[n] = max(0, (peak >> 5) - random.randrange(2))
        return profile
    if kind == 5:
        # Two paths with a decaying tail, as a delay profile looks
        profile = [random.randrange(0, 4096) for _ in range(BINS)]
        for start in (8, random.randrange(9, 60)):
            power = random.randrange(2**24, 2**31)
            for n in range(start, BINS):
                profile[n] = min(FULL, profile[n] + (power >> (2 * (n - start))))
        return profile
    return [random.randrange(0, FULL + 1) for _ in range(BINS)]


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
