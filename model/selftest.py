#!/usr/bin/env python3
# ============================================================================
# selftest.py : checks of the NR sequence generators
# ============================================================================
"""Compares the generators of nr.py and the profile bin words of
ssbm_model.py with second, independent computations, and checks the
model's configuration packets against the rules of the ingress datasheet
and its origin moves against the interface specification (section 5.5).

--inject NAME corrupts one reference on purpose (gold, sss, dmrs, bins,
packets or origins), and the test must then fail.
"""

import argparse
import sys

import numpy as np

import nr
import ssbm_model as sm


# ----------------------------------------------------------------------------
# Gold sequence by a GF(2) matrix advance
# ----------------------------------------------------------------------------

def _step_matrix(taps):
    """Columns of the one-step map of a 31-bit shift register state."""
    columns = []
    for bit in range(31):
        state = 1 << bit
        feedback = 0
        for tap in taps:
            feedback ^= (state >> tap) & 1
        columns.append((state >> 1) | (feedback << 30))
    return columns


def _apply(columns, state):
    result = 0
    bit = 0
    while state:
        if state & 1:
            result ^= columns[bit]
        state >>= 1
        bit += 1
    return result


def _compose(outer, inner):
    return [_apply(outer, column) for column in inner]


def _power(columns, exponent):
    result = [1 << bit for bit in range(31)]
    base = columns
    while exponent:
        if exponent & 1:
            result = _compose(base, result)
        base = _compose(base, base)
        exponent >>= 1
    return result


def gold_by_matrix(c_init, length, offset=nr.GOLD_OFFSET):
    x1_step = _step_matrix((3, 0))
    x2_step = _step_matrix((3, 2, 1, 0))
    x1 = _apply(_power(x1_step, offset), 1)
    x2 = _apply(_power(x2_step, offset), c_init)
    out = []
    for _ in range(length):
        out.append((x1 ^ x2) & 1)
        x1 = _apply(x1_step, x1)
        x2 = _apply(x2_step, x2)
    return np.array(out, dtype=np.uint8)


# ----------------------------------------------------------------------------
# SSS by integer shift registers
# ----------------------------------------------------------------------------

def _m_sequence_register(taps):
    state = 1
    out = []
    for _ in range(127):
        out.append(state & 1)
        feedback = 0
        for tap in taps:
            feedback ^= (state >> tap) & 1
        state = (state >> 1) | (feedback << 6)
    return np.array(out)


def sss_by_register(n_id, x0_taps=(4, 0)):
    x0 = 1 - 2 * _m_sequence_register(x0_taps)
    x1 = 1 - 2 * _m_sequence_register((1, 0))
    n_id1, n_id2 = divmod(n_id, 3)
    m0 = 15 * (n_id1 // 112) + 5 * n_id2
    m1 = n_id1 % 112
    return np.roll(x0, -m0) * np.roll(x1, -m1)


# ----------------------------------------------------------------------------
# Profile bin words by their values
# ----------------------------------------------------------------------------

def kept_bits(value, bits, round_half=False):
    """value cut to its leading bits, truncated or rounded."""
    drop = max(0, value.bit_length() - bits)
    if round_half and drop:
        value += 1 << (drop - 1)
        drop = max(0, value.bit_length() - bits)
    return (value >> drop) << drop


def sum_by_value(a, b, round_half=False):
    """Value of a + b: b cut to the unit of the larger word, a carry to twice that unit."""
    if sm.bin_base(b) > sm.bin_base(a):
        a, b = b, a
    unit = 1 << (sm.bin_base(a) - 1)
    total = sm.bin_value(a) + (sm.bin_value(b) // unit) * unit
    if total >= unit << sm.BIN_MANTISSA_BITS:
        total += unit if round_half else 0
        total = (total // (2 * unit)) * 2 * unit
    return total


def bin_checks(check, inject):
    rng = np.random.default_rng(7)
    rounded = inject == "bins"
    values = sorted({int(v) for v in rng.integers(0, 1 << 62, 400, dtype=np.int64)}
                    | {int(v) for v in rng.integers(0, 1 << 27, 400)}
                    | {0, 1, (1 << 25) - 1, 1 << 25, (1 << 25) + 1, (1 << 26) - 1, 1 << 26,
                       (1 << 26) + 1, (1 << 32) - 1, 1 << 44, 1 << 55})
    words = [sm.bin_encode(v) for v in values]

    check("bin words exact below 2^25", all(w == v for v, w in zip(values, words) if v < 1 << 25))
    check("bin words keep 26 leading bits",
          all(sm.bin_value(w) == kept_bits(v, 26, rounded) for v, w in zip(values, words)))
    check("bin words canonical",
          all((w >> 26) == 0 or (w >> 25) & 1 for w in words))
    check("bin words ordered as their values", words == sorted(words))
    check("bin words of 2^25 and 2^26",
          sm.bin_encode(1 << 25) == 0x6000000 and sm.bin_encode(1 << 26) == 0xA000000
          and sm.bin_add(0x6000000, 0x6000000) == 0xA000000)

    pairs = [(words[i], words[j]) for i, j in rng.integers(0, len(words), (2000, 2))]
    check("bin sums by value",
          all(sm.bin_value(sm.bin_add(a, b)) == sum_by_value(a, b, rounded) for a, b in pairs))
    check("bin sums in either order",
          all(sm.bin_add(a, b) == sm.bin_add(b, a) for a, b in pairs))
    check("bin sum of a word and 0", all(sm.bin_add(w, 0) == w for w in words))

    # A bin on the peak's scale keeps the bits above the peak's unit
    peak = sm.bin_encode(3 << 40)
    scaled = sm.bin_fractions([peak, sm.bin_encode(5 << 30), 12345])
    check("bins on the peak's scale",
          scaled == [sm.bin_mantissa(peak), (5 << 30) >> (sm.bin_base(peak) - 1), 0])


# ----------------------------------------------------------------------------
# Configuration packets
# ----------------------------------------------------------------------------

class _LooseCut(sm.BlockModel):
    """Packets that start from the active set and a cut that spares a COMMIT."""

    def config_word(self, word):
        if self.shadow is None:
            self.shadow = dict(config=dict(self.config), cells=dict(self.cells))
        super().config_word(word)

    def end_packet(self):
        self.shadow = None


def _applied(inject, *packets):
    """Cells of carrier 0 enabled after the packets and one carrier-port."""
    model = (_LooseCut if inject == "packets" else sm.BlockModel)(
        [sm.ToneWaveform([], 0.0)], track_beams=False)
    for words in packets:
        model.run([sm.Config(words)])
    model.run([sm.CarrierPort(0, 0, 0, 0, 0)])
    return sorted(slot for (carrier, slot), (enable, _) in model.cells.items()
                  if carrier == 0 and enable)


def packet_checks(check, inject):
    first = [sm.cell_word(0, 1, 1, 11), sm.COMMIT_WORD]
    second = [sm.cell_word(0, 2, 1, 12), sm.COMMIT_WORD]
    check("packet applied at the next carrier-port", _applied(inject, first) == [1])
    check("two committed packets applied together", _applied(inject, first, second) == [1, 2])
    check("open packet cuts a waiting COMMIT",
          _applied(inject, first, second[:1]) == [])


# ----------------------------------------------------------------------------
# Origin moves
# ----------------------------------------------------------------------------

class _DetectedOnly(sm.BlockModel):
    """Origins that follow detected cell-ports only."""

    def move_origins(self):
        self.period_seen = set()
        super().move_origins()


def _moved(inject, origin, firsts=(), seen=False):
    model = (_DetectedOnly if inject == "origins" else sm.BlockModel)([], track_beams=False)
    cell = (0, 0)
    model.origin[cell] = origin
    if firsts:
        model.period_first[cell] = list(firsts)
    if seen:
        model.period_seen.add(cell)
    model.move_origins()
    return model.origin[cell]


def _tail_origins(inject):
    """Origins of a cell after a burst with paths at 5 bins, then in the tail."""
    rng = np.random.default_rng(11)
    waves = []
    for delay in (5.0, 118.0):
        cell = sm.Cell(583, 6, [(1.0, delay)], 4096.0)
        waves.append(sm.Waveform([cell], 4096.0 / (16.0 * 10 ** 1.1), int(rng.integers(1 << 31))))
    model = (_DetectedOnly if inject == "origins" else sm.BlockModel)(waves, exact_cells={(0, 0)})
    model.run([sm.Config([sm.cell_word(0, 0, 1, 583), sm.detect_word(32, 1),
                          sm.report_word(1), sm.COMMIT_WORD])])
    origins = []
    for parity, wave in enumerate((0, 1, 1)):
        model.run([sm.CarrierPort(wave, 0, 0, 0, parity % 2), sm.WaitWalk(0), sm.Idle(20000)])
        origins.append(model.origin[(0, 0)])
    return origins[1:]


def origin_checks(check, inject):
    check("origin to the earliest detected first path", _moved(inject, 0, (12, 7, 30)) == 7)
    check("origin saturated at 127", _moved(inject, 100, (140,)) == 127)
    check("detected first path before the step", _moved(inject, 20, (30,), seen=True) == 30)
    check("origin steps 64 without a detected first path",
          [_moved(inject, o, seen=True) for o in (-1, 0, 63, 64, 127, -128)]
          == [63, 64, 127, -128, -65, -64])
    check("origin kept without first paths", _moved(inject, 45) == 45)
    origins = _tail_origins(inject)
    check("paths in the tail step the origin", 0 <= origins[0] <= 5 and origins[1] == origins[0] + 64)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def run(inject, quiet=False):
    failures = []

    def check(name, ok):
        if not quiet or not ok:
            print(f"{'pass' if ok else 'FAIL'}  {name}")
        if not ok:
            failures.append(name)

    offset = nr.GOLD_OFFSET - 1 if inject == "gold" else nr.GOLD_OFFSET
    for c_init in (0, 1, 0x12345, (1 << 31) - 1, nr.dmrs_c_init(1007, 7)):
        check(f"gold c_init {c_init:#x}, 288 bits",
              np.array_equal(nr.gold(c_init, 288),
                             gold_by_matrix(c_init, 288, offset)))

    # x0 and x1 of the SSS from their first seven values onwards
    prefix = [int(v) for v in "100000010010011"]
    check("SSS x0 prefix", nr._SSS_X0[:15] == prefix)
    check("SSS m-sequences balanced",
          sum(nr._SSS_X0) == 64 and sum(nr._SSS_X1) == 64)

    x0_taps = (3, 0) if inject == "sss" else (4, 0)
    check("SSS of all 1008 N_ID",
          all(np.array_equal(nr.sss(n), sss_by_register(n, x0_taps))
              for n in range(1008)))
    check("SSS distinct over N_ID",
          len({nr.sss(n).tobytes() for n in range(1008)}) == 1008)

    # c_init for L_max = 64: 2^11 (i+1)(N_ID/4+1) + 2^6 (i+1) + N_ID mod 4
    expected = (2048 * 8 * 252 + 64 * 8 + 3) if inject != "dmrs" else 0
    check("DMRS c_init N_ID 1007 i_SSB 7", nr.dmrs_c_init(1007, 7) == expected)
    places = nr.dmrs_positions(517)
    check("DMRS 144 REs, v = 1",
          len(places) == 144 and places[0] == (1, 1) and places[60] == (2, 1)
          and places[72] == (2, 193) and places[-1] == (3, 237))

    bin_checks(check, inject)
    packet_checks(check, inject)
    origin_checks(check, inject)

    if not quiet:
        print(f"{len(failures)} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--inject", choices=("gold", "sss", "dmrs", "bins", "packets", "origins"))
    args = parser.parse_args()
    sys.exit(run(args.inject))


if __name__ == "__main__":
    main()
