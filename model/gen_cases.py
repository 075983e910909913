#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : stimulus and expected report of every bench run
# ============================================================================
"""Writes tests/cases/RUN/{wave,stim,expect}.hex for the top-level testbench.

Run from anywhere: python3 model/gen_cases.py [RUN ...]. The seeds are
fixed, so the files are the same on every run. Runs of the 1.65 GHz grade
are generated for clk_core at 606 ps and six cells a carrier.
"""

import math
import pathlib
import sys
from dataclasses import replace

import numpy as np

import selftest
import ssbm_model as sm
from ssbm_model import (CarrierPort, Cell, Config, Idle, Reset, Tready, WaitWalk,
                        cell_word, detect_word, report_word, COMMIT_WORD, NOP_WORD)

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
RACE_CASES = ROOT / "tests" / "race"

BASE_AMPLITUDE = 4096.0
RX_PERIOD_NS = 2.0345
CP_SPACING = 934
BEATS = 384
LANE_CELLS = 5
FAST_CELLS = 6
CORE_PERIOD_NS = 0.678
FAST_PERIOD_NS = 0.606
RESET_END_BEATS = 4
BIN_NS = 1e9 / (512 * 120e3)
SENTINEL_N_ID = 1000


# ----------------------------------------------------------------------------
# Run description
# ----------------------------------------------------------------------------

class Run:
    def __init__(self, name, seed, track_beams=True, auto_wait=True,
                 period_ns=CORE_PERIOD_NS, lane_cells=LANE_CELLS, cases=CASES, command=None):
        self.name = name
        self.cases = cases
        self.command = command or name
        self.period_ns = period_ns
        self.lane_cells = lane_cells
        self.auto_wait = auto_wait
        self.last_parity = None
        self.rng = np.random.default_rng(seed)
        self.waves = []
        self.schedule = []
        self.track_beams = track_beams
        self.parity = 0
        self.figures = {}
        self.relations = {}
        self.unchecked_profiles = set()
        self.exact_cells = set()
        self.walk_check = None

    def wave(self, cells, snr_db=20.0, noise_rms=None, amplitude=BASE_AMPLITUDE):
        if noise_rms is None:
            noise_rms = amplitude / (16.0 * math.sqrt(10 ** (snr_db / 10)))
        seed = int(self.rng.integers(1 << 31))
        self.waves.append(sm.Waveform(cells, noise_rms, seed))
        return len(self.waves) - 1

    def tones(self, subcarriers, amplitude):
        self.waves.append(sm.ToneWaveform(subcarriers, amplitude))
        return len(self.waves) - 1

    def cell(self, n_id, hypothesis, delays=(0.0,), powers_db=None, amplitude=BASE_AMPLITUDE):
        powers_db = powers_db or [0.0] * len(delays)
        powers = np.array([10 ** (p / 10) for p in powers_db])
        powers /= powers.sum()
        phases = self.rng.uniform(0, 2 * np.pi, len(delays))
        paths = [(math.sqrt(p) * np.exp(1j * phi), d)
                 for p, phi, d in zip(powers, phases, delays)]
        return Cell(n_id, hypothesis, paths, amplitude)

    def single(self, n_id, hypothesis, delay=0.0, amplitude=BASE_AMPLITUDE):
        return self.wave([self.cell(n_id, hypothesis, (delay,), amplitude=amplitude)],
                         amplitude=amplitude)

    def config(self, words):
        self.schedule.append(Config(list(words)))

    def setup(self, cells, nops=0, det=64, confirm=1, filt=2, margin=16,
              period=1, rel=5, first=64):
        # Carrier 3 always has an enabled cell, absent from every waveform,
        # because a carrier-port without one does not start a burst.
        cells = dict(cells)
        if not any(carrier == 3 for carrier, _ in cells):
            cells[(3, 7)] = SENTINEL_N_ID
        for carrier in range(4):
            if sum(1 for c, _ in cells if c == carrier) > self.lane_cells:
                raise ValueError(f"run {self.name}: more than {self.lane_cells} cells on carrier {carrier}")
        words = [NOP_WORD] * nops
        words += [cell_word(c, s, 1, n) for (c, s), n in sorted(cells.items())]
        words += [detect_word(det, confirm, filt, margin), report_word(period, rel, first),
                  COMMIT_WORD]
        self.config(words)

    def cp(self, wave, carrier, port=0, burst_pos=0, parity=None, **kw):
        if parity is not None:
            # a carrier-port without enabled cells, outside the burst order
            self.schedule.append(CarrierPort(wave, carrier, port, burst_pos, parity, **kw))
            return
        self.schedule.append(CarrierPort(wave, carrier, port, burst_pos, self.parity, **kw))

        # The first carrier-port of a burst ends the last one. Waiting for
        # its walk keeps later profiles out of the race with the walk.
        if self.auto_wait and self.last_parity is not None and self.parity != self.last_parity:
            self.wait()
        self.last_parity = self.parity

    def next_burst(self):
        self.parity ^= 1

    def new_burst(self, quiet, **kw):
        """Start a burst with a carrier-port that no beam takes a profile from."""
        self.next_burst()
        self.cp(quiet, 3, 7, 0, **kw)

    def idle(self, microseconds):
        self.schedule.append(Idle(int(microseconds * 1000 / RX_PERIOD_NS)))

    def wait(self, timeout_us=80, latency_ns=0):
        if self.schedule and isinstance(self.schedule[-1], WaitWalk):
            item = self.schedule[-1]
            item.timeout_us = max(item.timeout_us, timeout_us)
        else:
            item = WaitWalk(0, timeout_us)
            self.schedule.append(item)
        item.latency_ns = latency_ns

    def tready(self, mode, low_max=0, high_max=0):
        self.schedule.append(Tready(mode, low_max, high_max))


# ----------------------------------------------------------------------------
# File output
# ----------------------------------------------------------------------------

def hex_lines(width_bits, values):
    digits = width_bits // 4
    return "".join(f"{v & ((1 << width_bits) - 1):0{digits}x}\n" for v in values)


def header(run, what):
    if run.command in RELEASED_RUNS:
        return (f"// {what} of run {run.name}, generated by model/gen_cases.py"
                " from fixed seeds: do not edit\n")
    return (f"// {what} of run {run.name}, clk_core {run.period_ns * 1000:.0f} ps, generated by"
            f" python3 model/gen_cases.py {run.command} from fixed seeds: do not edit\n")


def stim_words(run, walks, watchdog_us):
    words = [(0x0E << 120) | (len(walks) << 0) | (watchdog_us << 16)]
    for item in run.schedule:
        if isinstance(item, CarrierPort):
            event = {"": 0, "core_reset": 1, "rx_reset": 2, "core_hold": 3}[item.event]
            tag = (item.carrier << 2) | (item.port << 4) | (item.burst_pos << 9) | (item.parity << 12)
            mark = 1 if item.mark else 0
            words.append((0x01 << 120) | (item.wave << 104) | (item.gain << 88) | (tag << 72)
                         | (item.spacing << 56) | (item.pacing << 52) | (item.first_beat << 43)
                         | (item.last_beat << 34) | (event << 30) | (item.event_beat << 21)
                         | (item.event_length << 5) | (mark << 4))
        elif isinstance(item, Config):
            words += [(0x02 << 120) | word for word in item.words]
        elif isinstance(item, Idle):
            words.append((0x03 << 120) | item.cycles)
        elif isinstance(item, WaitWalk):
            latency = item.latency_ns // 10
            words.append((0x04 << 120) | (latency << 48) | (item.timeout_us << 16) | item.walks)
        elif isinstance(item, Tready):
            words.append((0x05 << 120) | (item.high_max << 32) | (item.low_max << 16) | item.mode)
        elif isinstance(item, Reset):
            words.append((0x07 << 120) | ({"core": 1, "rx": 2}[item.kind] << 32) | item.cycles)
    words.append(0x0F << 120)
    return words


def signed32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value)) & 0xFFFFFFFF


def expect_words(walks):
    words = []
    for walk in walks:
        for beam in walk.beams:
            words.append((0xB << 60) | (len(beam.groups) << 57) | (beam.slot << 50)
                         | (beam.carrier << 48) | (beam.cell << 45) | (beam.ssb << 39)
                         | (beam.n_id << 29))
            words.append((beam.rsrp[0] << 50) | (beam.rsrp[1] << 40)
                         | (beam.noise[0] << 30) | (beam.noise[1] << 20))
            groups = beam.groups + [0] * (2 - len(beam.groups))
            words.append((groups[0] << 16) | groups[1])
            for alt in beam.alternatives:
                words.append((alt.empty << 62) | ((1 if alt.checked else 0) << 61)
                             | (alt.bins[0] << 7) | alt.bins[1])
                words.append((signed32(alt.mean[0]) << 32) | signed32(alt.mean[1]))
                words.append((alt.spread[0] << 32) | min(alt.spread[1], 0xFFFFFFFF))
        status = walk.status
        relation = status.relation or (0, 0, 0)
        words.append((0x5 << 60) | ((1 if status.relation else 0) << 3) | status.figure)
        clip = lambda pair, top: (min(pair[0], top), min(pair[1], top))
        received = clip(status.received, sm.COUNTER_MAX)
        dropped = clip(status.dropped, sm.COUNTER_MAX)
        computed = clip(status.computed, sm.COUNTER_MAX)
        saturated = clip(status.saturated, sm.SATURATION_MAX)
        words.append((received[0] << 48) | (received[1] << 32) | (dropped[0] << 16) | dropped[1])
        words.append((computed[0] << 48) | (computed[1] << 32) | (saturated[0] << 16) | saturated[1])
        words.append((relation[0] << 48) | (relation[1] << 32) | (relation[2] << 16)
                     | getattr(status, "figure_jobs", 0))
    words.append(0xE << 60)
    return words


def estimate_us(run):
    total = 0.0
    for item in run.schedule:
        if isinstance(item, CarrierPort):
            total += max(item.spacing, item.last_beat - item.first_beat) * RX_PERIOD_NS / 1000
        elif isinstance(item, Idle):
            total += item.cycles * RX_PERIOD_NS / 1000
        elif isinstance(item, Config):
            total += len(item.words) * RX_PERIOD_NS / 1000
        elif isinstance(item, WaitWalk):
            total += 10
    return total


def write_run(run):
    model = sm.BlockModel(run.waves, track_beams=run.track_beams, exact_cells=run.exact_cells,
                          core_period_ns=run.period_ns)
    walks = model.run(run.schedule)
    for index, figure in run.figures.items():
        walks[index].status.figure, walks[index].status.figure_jobs = figure
    for index, relation in run.relations.items():
        walks[index].status.relation = relation
    for index in run.unchecked_profiles:
        for beam in walks[index].beams:
            beam.alternatives = [replace(alt, empty=3, checked=False) for alt in beam.alternatives]
    if run.walk_check:
        run.walk_check(walks)

    directory = run.cases / run.name
    directory.mkdir(parents=True, exist_ok=True)
    beats = [b for wave in run.waves for b in wave.beats()]
    watchdog = int(estimate_us(run) * 2 + 200)
    (directory / "wave.hex").write_text(header(run, "Sample beats") + hex_lines(64, beats))
    (directory / "stim.hex").write_text(header(run, "Stimulus") + hex_lines(128, stim_words(run, walks, watchdog)))
    (directory / "expect.hex").write_text(header(run, "Expected report") + hex_lines(64, expect_words(walks)))
    beams = sum(len(w.beams) for w in walks)
    print(f"{run.name:13s} {len(run.waves):3d} waves {len(walks):2d} walks {beams:4d} beams"
          f" {estimate_us(run):7.1f} us")
    return walks


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run_workload(name="workload", seed=101, period_ns=CORE_PERIOD_NS, lane_cells=LANE_CELLS,
                 paced=(), closing=CP_SPACING, locked_spans=False):
    run = Run(name, seed, track_beams=False, auto_wait=False, period_ns=period_ns,
              lane_cells=lane_cells)
    ids = {(c, s): 8 * c + 3 * s + 40 * c + 1 for c in range(3) for s in range(lane_cells)}
    waves = {}
    for carrier in range(3):
        for variant in range(2):
            cells = []
            for slot in range(lane_cells):
                delays = sorted(run.rng.uniform(-4, 20, 1 + (slot % 2)))
                amplitude = BASE_AMPLITUDE * 10 ** (run.rng.uniform(-6, 0) / 20)
                cells.append(run.cell(ids[(carrier, slot)], int(run.rng.integers(8)),
                                      delays, amplitude=amplitude))
            waves[(carrier, variant)] = run.wave(cells)
    quiet = run.wave([])
    run.setup(ids, confirm=7)

    # paced burst, the full cell load of one lane
    for port in range(4):
        for carrier in range(3):
            pacing = 1 if 3 * port + carrier in paced else 0
            run.cp(waves[(carrier, port % 2)], carrier, port, 0, pacing=pacing)
    run.next_burst()
    run.cp(quiet, 3, 7, spacing=closing)
    run.wait()

    # From an idle lane, one carrier-port and then two back to back. The
    # spans differ by five rounds of the lane. Each burst opens with a
    # carrier-port of its own 5 us ahead, so the walk and slot search of the
    # burst before are over. After the pair, the next burst's first
    # carrier-port must start after the first half is released (about 2.7
    # us, 3.1 us with a whole frame of wait) and be in the RE buffer before
    # the lane drains (about 5.2 us), so it starts 3.6 us after the pair.
    if locked_spans:
        locked_lane_spans(run, waves, quiet)
    else:
        for count, trigger in ((1, BEATS), (2, 1770 - BEATS)):
            run.next_burst()
            run.cp(quiet, 3, 7)
            run.wait()
            run.idle(5)
            for index in range(count):
                run.cp(waves[(index, 0)], index, 0, 1, spacing=0 if index == 0 else BEATS,
                       mark=index == 0)
            run.next_burst()
            run.cp(quiet, 3, 7, spacing=trigger)
            run.wait()

    # saturating bursts: both RE buffer halves fill and carrier-ports drop
    for burst in range(2):
        run.next_burst()
        for index in range(8):
            carrier = index % 3
            run.cp(waves[(carrier, index % 2)], carrier, index, 2, spacing=BEATS, may_drop=True)
    run.idle(8)
    run.next_burst()
    run.cp(quiet, 3, 7)
    run.wait()

    # Carrier 3 carries one job a carrier-port against lane_cells elsewhere.
    # Its five carrier-ports before the last walk give 5 x (lane_cells - 1),
    # and the last one may be counted as received, computed or both.
    quiet_share = 5 * (lane_cells - 1)
    run.figures = {0: (1, lane_cells * 12), 2: (2, lane_cells), 4: (3, 2 * lane_cells)}
    run.relations = {7: (lane_cells, quiet_share - 1, quiet_share + lane_cells)}
    return run


def locked_lane_spans(run, waves, quiet):
    """The spans of the profile figure, started a whole number of lane frames apart.

    A walk that ends while the lane is idle ends a fixed time after a
    carrier-port, not at a fixed frame position, so spans started after two
    such walks can start at different frame positions, and their difference
    then holds part of a frame. Here the second span follows the first
    without a wait, its first beat just under a whole number of frames
    later. Each span's walk comes after the slot search of the walk before.
    """
    lead = BEATS + int(5 * 1000 / RX_PERIOD_NS)
    core_per_rx = BENCH_RX_PERIOD_NS / run.period_ns
    least = int(22 * 1000 / RX_PERIOD_NS)
    apart = min(range(least, least + 1000), key=lambda n: -(n * core_per_rx) % FRAME_CYCLES)

    run.next_burst()
    run.cp(quiet, 3, 7)
    run.wait()
    run.idle(5)
    run.cp(waves[(0, 0)], 0, 0, 1, spacing=0, mark=True)
    run.next_burst()
    run.cp(quiet, 3, 7, spacing=BEATS)
    run.next_burst()
    run.cp(quiet, 3, 7, spacing=apart - BEATS - lead)
    for index in range(2):
        run.cp(waves[(index, 0)], index, 0, 1, spacing=lead if index == 0 else BEATS,
               mark=index == 0)
    run.next_burst()
    run.cp(quiet, 3, 7, spacing=1770 - BEATS)
    run.wait()


def reset_case(run, kind, beat, leftover, cells, waves, quiet):
    """One reset in mid-traffic, configuration at the first cycle after it."""
    run.cp(waves[0][0], 0, 0, 1, event=kind, event_beat=beat, event_length=10,
           last_beat=min(BEATS, beat + 10))
    run.setup(cells, nops=RESET_END_BEATS)
    if leftover:
        run.cp(waves[0][0], 0, 0, 1, first_beat=beat + 10, spacing=0)


def run_reset(kind, seed):
    run = Run(f"reset_{kind}", seed)
    cells = {(0, 0): 137, (1, 2): 602}
    waves = [[run.single(137, 2, 3.0)], [run.single(602, 5, 9.5)]]
    quiet = run.wave([])
    run.setup(cells)

    def two_bursts(first_pos):
        for burst in range(2):
            if burst:
                run.new_burst(quiet)
            run.cp(waves[0][0], 0, 0, first_pos, spacing=0 if burst == 0 else CP_SPACING)
            run.cp(waves[1][0], 1, 1, first_pos)
        run.new_burst(quiet)

    two_bursts(1)
    cases = [(1, False), (128 + 60, True), (256 + 127, False)]
    for beat, leftover in cases:
        if kind == "core":
            reset_case(run, "core_reset", beat, leftover, cells, waves, quiet)
            two_bursts(1)
        else:
            # a packet cut by a reset must not reach the active set
            run.config([cell_word(0, 0, 1, 900), detect_word(0, 1, 2, 16)])
            run.schedule.append(Reset("rx"))
            run.config([cell_word(1, 2, 1, 901)])
            reset_case(run, "rx_reset", beat, leftover, cells, waves, quiet)
            run.cp(waves[0][0], 0, 0, 1, spacing=0)
            run.cp(waves[1][0], 1, 1, 1)
            run.new_burst(quiet)
    return run


def run_overflow():
    run = Run("overflow", 104)
    cells = {(0, 0): 211, (1, 0): 388, (2, 0): 45}
    near = run.single(211, 6, 2.0)
    far = run.single(211, 6, 18.0)
    second = run.single(388, 1, 7.0)
    third = run.single(45, 3, 11.0)
    quiet = run.wave([])
    run.setup(cells)
    for burst in range(2):
        if burst:
            run.new_burst(quiet)
        run.cp(near, 0, 0, 2)
        if burst:
            run.cp(far, 0, 1, 2, event="core_hold", event_beat=150, event_length=300)
        else:
            run.cp(far, 0, 1, 2)
        run.cp(second, 1, 0, 2)
        run.cp(third, 2, 0, 2)
    run.new_burst(quiet)
    return run


def run_backpressure():
    run = Run("backpressure", 105)
    cells = {(0, 0): 17, (1, 1): 555, (2, 2): 1006}
    waves = []
    for carrier, n_id in enumerate((17, 555, 1006)):
        waves.append([run.single(n_id, h, 2.0 + 3 * carrier + h / 2) for h in (1, 5)])
    quiet = run.wave([])
    run.tready(1, 3000, 40)
    run.setup(cells)

    def six():
        for port in range(2):
            for carrier in range(3):
                run.cp(waves[carrier][port], carrier, port, 4)

    six()
    for _ in range(3):
        run.new_burst(quiet)
        run.wait(timeout_us=400)
        six()
    run.new_burst(quiet)
    run.wait(timeout_us=400)
    return run


def run_config():
    run = Run("config", 106)
    old = run.single(100, 3, 4.0)
    new = run.single(517, 6, 8.0)
    added = run.single(42, 0, 1.5)
    kept = run.single(250, 2, 6.0)
    other = run.single(301, 4, 3.0)
    ignored = run.single(77, 7, 2.0)
    corner = run.single(950, 5, 5.0)
    renamed = run.single(951, 1, 4.0)
    quiet = run.wave([])
    run.setup({(0, 0): 100, (1, 2): 301, (2, 0): 250, (3, 6): SENTINEL_N_ID, (3, 7): 950})
    louder = 2 * 4096

    # Burst 1, with a packet that never commits. Its filter_shift of 0 must
    # not reach the filter, which the kept beam's rising level would show.
    run.cp(old, 0, 0, 0)
    run.config([cell_word(1, 3, 1, 77), detect_word(0, 1, 0, 16)])
    run.cp(other, 1, 0, 0)
    run.cp(ignored, 1, 1, 0)
    run.cp(kept, 2, 0, 0)
    run.cp(corner, 3, 1, 0)

    # Burst 2: N_ID change, an enable and a disable in mid-burst. Carrier 3
    # cell 7, the last cell, keeps its beam through this COMMIT.
    run.new_burst(quiet)
    run.cp(old, 0, 0, 0)
    run.cp(other, 1, 0, 0)
    run.cp(kept, 2, 0, 0, gain=louder)
    run.cp(corner, 3, 1, 0)
    run.idle(8)
    run.config([cell_word(0, 0, 1, 517), (0x7 << 60) | 0x3FF, cell_word(0, 1, 1, 42),
                cell_word(1, 2, 0, 301), COMMIT_WORD])
    run.cp(new, 0, 0, 0)
    run.cp(added, 0, 1, 0)
    run.cp(other, 1, 0, 0)
    run.cp(ignored, 1, 1, 0)
    run.cp(kept, 2, 0, 0, gain=louder)

    # burst 3 shows the new cells. Carrier 1 has no enabled cell now, so its
    # carrier-port with the next burst's parity does not end the burst.
    run.new_burst(quiet)
    run.cp(new, 0, 0, 0)
    run.cp(other, 1, 0, 0, parity=run.parity ^ 1)
    run.cp(added, 0, 1, 0)
    run.cp(kept, 2, 0, 0)
    run.cp(corner, 3, 1, 0)
    run.idle(8)
    run.config([cell_word(3, 7, 1, 951), COMMIT_WORD])
    run.cp(renamed, 3, 1, 0)

    # Burst 4: the renamed cell 7 of carrier 3 has taken a slot. The slot
    # search after a walk has no stated end, so its profile waits 6 us.
    run.new_burst(quiet)
    run.wait()
    run.idle(6)
    run.cp(renamed, 3, 1, 0)

    # Burst 5: two new beams, (0, 0, 14) early in beam order and (3, 7, 57)
    # late. The slot search after the walk reaches the first about 400
    # cycles after the walk and the second about 10,600 cycles after it.
    run.new_burst(quiet)
    run.cp(new, 0, 0, 1)
    run.cp(renamed, 3, 1, 7)

    # Burst 6: the late beam's result arrives about 3,800 cycles after the
    # walk and adds nothing to its new slot, the early beam's arrives about
    # 6,500 cycles after it and adds
    run.new_burst(quiet)
    run.cp(renamed, 3, 1, 7)
    run.cp(new, 0, 0, 1)
    run.new_burst(quiet)
    run.new_burst(quiet)
    return run


def run_profile_rmw(leads=(CP_SPACING, CP_SPACING), **kw):
    run = Run("profile_rmw", 107, auto_wait=False, **kw)
    cells = {(0, 0): 321, (1, 0): 722, (2, 0): 64}
    shapes = {}
    for carrier, n_id in enumerate((321, 722, 64)):
        for h in (2, 7):
            shapes[(carrier, h)] = {name: run.single(n_id, h, delay)
                                    for name, delay in (("A", 2.0), ("B", 22.0), ("C", 6.0))}
    quiet = run.wave([])
    run.setup(cells)
    beams = sorted(shapes)

    for (carrier, h) in beams:
        run.cp(shapes[(carrier, h)]["A"], carrier, 0, 3)
    run.new_burst(quiet)
    run.wait()
    for (carrier, h) in beams:
        run.cp(shapes[(carrier, h)]["A"], carrier, 0, 3)
        run.cp(shapes[(carrier, h)]["B"], carrier, 1, 3)

    # burst 3 races the walk of burst 2, which is stalled at random
    run.next_burst()
    run.tready(1, 2000, 8)
    for (carrier, h) in beams:
        run.cp(shapes[(carrier, h)]["C"], carrier, 2, 3)
    run.new_burst(quiet)
    run.wait(timeout_us=200)

    # Results racing two long walks. Carriers 1 and 2 take their N_ID in all
    # five cell slots, so that each of their carrier-ports gives five beams,
    # which still hold their slots in the walk after a burst of noise alone.
    # A slot is served about every 174 cycles and a result arrives every 512.
    # In the first walk (eight beams of carrier 0 and 120 from 24
    # carrier-ports) one result's add of slot 71 begins 11 cycles before the
    # walk locks that slot. In the second (115 beams from 23 carrier-ports)
    # result lookups fall between the slot-table and beam-table reads of a
    # reply. Both placements rest on these counts.
    run.tready(0)
    crowd = dict(cells)
    crowd.update({(c, s): n_id for c, n_id in ((1, 722), (2, 64)) for s in range(LANE_CELLS)})
    run.setup(crowd)
    for (single_count, port_count), lead in zip(((8, 24), (0, 23)), leads):
        ports = [(c, pos, h) for pos in range(8) for c in (1, 2) for h in (2, 7)][:port_count]
        singles = [(0, pos, h) for pos in range(4) for h in (2, 7)][:single_count]
        for carrier, pos, h in singles + ports:
            run.cp(shapes[(carrier, h)]["A"], carrier, 0, pos)
        run.new_burst(quiet)
        run.wait()
        run.idle(10)
        run.new_burst(quiet)
        for index, (carrier, pos, h) in enumerate(ports[:6]):
            run.cp(shapes[(carrier, h)]["A"], carrier, 0, pos,
                   spacing=lead if index == 0 else CP_SPACING)
        run.wait(timeout_us=200)
    return run


def run_race_profile_rmw():
    # The lane starts a job four cycles after its set-up instead of at the
    # next frame, so results keep to the carrier-ports rather than to the
    # lane's frame, and each walk starts after the marking pass of its
    # boundary. The first racer of each long walk starts 1,335 clk_rx cycles
    # after the carrier-port that opens the walk instead of 934, which puts
    # an add of slot 71 (slot 59 at 606 ps) across the lock in the first walk
    # and result lookups inside replies in the second, at both periods. The
    # first walk races at both periods for leads of 1,316 to 1,350, the
    # second at both for some leads only, 1,335 among them.
    return run_profile_rmw(leads=(1335, 1335), cases=RACE_CASES, command="race_profile_rmw")


def run_delay():
    run = Run("delay", 108)
    shift = 200.0 / BIN_NS
    cells = {(0, 0): 12, (0, 1): 77, (1, 0): 413, (2, 0): 814, (3, 0): 999, (3, 1): 506}
    waves = {
        (0, 0): run.single(12, 1, -shift),
        (0, 1): run.single(12, 1, -shift),
        (1, 0): run.single(413, 4, shift),
        (1, 1): run.single(413, 4, shift),
        (2, 0): run.wave([run.cell(814, 0, (0.0, 2 * shift))]),
        (2, 1): run.wave([run.cell(814, 0, (0.0, 2 * shift))]),
        (3, 0): run.wave([run.cell(999, 5, (1.3, 5.2, 9.1, 15.6), (0, -3, -6, -9))]),
        (3, 1): run.single(506, 3, -shift, amplitude=BASE_AMPLITUDE / 2),
    }
    quiet = run.wave([])
    run.setup(cells)
    for burst in range(2):
        if burst:
            run.new_burst(quiet)
        for (carrier, port), wave in sorted(waves.items()):
            run.cp(wave, carrier, port, 5)

    # Exact origin and window (interface sections 5.5 and 6.2). N_ID 77 is
    # measured once with a path at bin 20; its origin then moves to the
    # first path that the test of section 5.5 finds, a few bins earlier on
    # a sidelobe. Its next profile, with the path 30 bins after that
    # origin, is checked exactly: the model takes the first path and the
    # 64 bins bit for bit from the arithmetic of the lane unit datasheet
    # (Measurer.first_path, Measurer.window_bins), so an origin a bin off,
    # which rotates the estimate otherwise and moves the window, changes
    # the mean, the spread or the bin count.
    run.exact_cells.add((0, 1))
    first_wave = run.single(77, 6, 20.0)
    origin = sm.Measurer(run.waves).first_path(first_wave, 4096, 77, 0, 64)
    later_wave = run.single(77, 6, float(origin + 30))
    run.new_burst(quiet)
    run.cp(first_wave, 0, 0, 5)
    run.new_burst(quiet)
    run.cp(later_wave, 0, 0, 5)
    run.new_burst(quiet)

    # Phase A's common shift set by the last DMRS pair. Two paths 61 bins
    # apart turn the products of neighbouring pilots nearly half a cycle
    # against each other, so the score of the transmitted hypothesis 2
    # almost cancels. It still wins, by 0.4 % in energy over hypothesis 6,
    # and its I component passes 2^13 only with the pair m = 143, which sets
    # the shift to 3 (lane unit datasheet, section 4.4). A shift taken
    # before that pair is in the score wraps the component and hands the
    # win to hypothesis 6. At 4 dB SNR the image of the late path stays
    # under the noise, so the noise reading keeps to its bounds. The echo
    # has a seed of its own, so the waveforms above keep theirs.
    own = Run(run.name, 123)
    own.wave([own.cell(713, 2, (1.0, 62.0), (0, -0.6))], snr_db=4.0)
    run.waves += own.waves
    echo = len(run.waves) - 1
    gain = 2560
    job = sm.Measurer(run.waves).lane_job(echo, gain, 713, 0, 64)
    if job["hyp"] != 2 or job["a"]["shift"] != 3:
        raise sm.AmbiguousCase(f"run {run.name}: the lane takes hypothesis {job['hyp']}"
                               f" at shift {job['a']['shift']}")

    # A sidelobe of the late path's image, 128 bins earlier, passes the noise
    # and peak tests at bin -55. The alias guard of the lane has to keep the
    # first path at the early path, or the origin moves 63 bins early.
    first = sm.Measurer(run.waves).first_path(echo, gain, 713, 0, 64)
    if first is None or abs(first - 1) > 8:
        raise sm.AmbiguousCase(f"run {run.name}: the echo's first path is at {first}")

    # Each burst opens with a cell 10 dB under the noise on carrier 1,
    # missed by any reading, because at a det_threshold below 32 a
    # carrier-port of noise alone could be detected. The echo follows 6 us
    # after each walk, once the slot search is over.
    opener = run.wave([run.cell(388, 5, (3.0,))], snr_db=-10.0)
    run.idle(6)
    run.config([cell_word(0, 0, 1, 713), cell_word(0, 1, 0, 77), cell_word(1, 0, 1, 388),
                cell_word(2, 0, 0, 814), cell_word(3, 0, 0, 999), cell_word(3, 1, 0, 506),
                cell_word(3, 7, 0, SENTINEL_N_ID), detect_word(8, 1, 2, 16), COMMIT_WORD])
    run.cp(echo, 0, 0, 0, gain=gain)
    for burst in range(3):
        run.next_burst()
        run.cp(opener, 1, 0, 0)
        if burst < 2:
            run.wait()
            run.idle(6)
            run.cp(echo, 0, 0, 0, gain=gain)
    return run


def run_levels():
    run = Run("levels", 109)
    cells = {(0, 0): 5, (1, 0): 640, (2, 0): 333, (3, 0): 222}
    to_amplitude = 256 / math.sqrt(240)
    largest = run.single(5, 2, 1.0, amplitude=8000 * to_amplitude)
    smallest = run.single(640, 6, 5.0, amplitude=6 * to_amplitude)
    low = run.single(333, 1, 3.0)
    high = run.single(333, 1, 19.0, amplitude=2 * BASE_AMPLITUDE)

    # A cell that is not configured, 16 dB down, counts as noise: about
    # 14.5 dB of SINR against 20 dB of SNR.
    crowded = run.wave([run.cell(222, 4, (2.0,)),
                        run.cell(223, 1, (7.0,), amplitude=BASE_AMPLITUDE * 10 ** (-16 / 20))])
    # Six tones off the SSS and off the DMRS of N_ID 222 (k = 2 mod 4), 36
    # components well above the clipping level in each carrier-port
    saturating = run.tones([4 * index for index in range(6)], 1.2e6)
    # Eight tones, also off the SSS and the DMRS, whose 48 components a
    # carrier-port lie 0.016 to 0.61 LSB above the rounding point of the
    # clipping level (127.5 after a shift of 5): each is clipped only if
    # the transform keeps to the arithmetic of the fft256 unit datasheet,
    # section 4, down to the last bit of every twiddle coefficient
    boundary = run.tones([4 * index for index in range(8)], 5779.8)
    quiet = run.wave([])
    run.setup(cells)
    for burst in range(2):
        if burst:
            run.new_burst(quiet)
        run.cp(largest, 0, 0, 6)
        run.cp(smallest, 1, 0, 6)
        run.cp(low, 2, 0, 6)
        run.cp(high, 2, 1, 6)
        run.cp(crowded, 3, 0, 6)

    # saturation count past 256
    run.new_burst(quiet)
    for port in range(8):
        run.cp(saturating, 3, port, 6)
    # clipping decided by the last bit
    run.new_burst(quiet)
    for port in range(2):
        run.cp(boundary, 3, port, 6)
    run.new_burst(quiet)
    return run


def run_burst_end():
    run = Run("burst_end", 110)
    cells = {(0, 0): 90, (1, 0): 190}
    cells.update({(2, s): 290 + s for s in range(LANE_CELLS)})
    first = run.single(90, 1, 2.0)
    second = run.single(190, 2, 5.0)
    last = run.single(290, 3, 8.0)
    quiet = run.wave([])
    run.setup(cells)

    # The last carrier-port of each burst has five jobs (1.74 us of lane
    # time) and nothing follows it for 10 us. The walk may need the next
    # carrier-port in full (0.78 us), its transform and the burst-end pass,
    # but not those five jobs as well.
    for burst in range(2):
        if burst:
            run.new_burst(quiet, mark=True)
            run.wait(latency_ns=2600)
        run.cp(first, 0, 0, 7)
        run.cp(second, 1, 0, 7)
        run.cp(last, 2, 0, 7)
        run.idle(10)
    run.new_burst(quiet, mark=True)
    run.wait(latency_ns=2600)
    return run


def run_slots():
    run = Run("slots", 111)
    n_id = 713
    waves = [run.single(n_id, h, 3.0 + h) for h in range(8)]
    quiet = run.wave([])

    def gain(delta):
        return int(round(4096 * 2 ** (delta / 32)))

    # Carriers 1 and 2 carry the cell in all five cell slots, so each of
    # their carrier-ports gives five beams of one level. Carriers 0 and 3
    # give one beam each, and hold the levels near rank 128.
    cells = {(0, 0): n_id, (3, 0): n_id}
    cells.update({(c, s): n_id for c in (1, 2) for s in range(LANE_CELLS)})
    single = [(0, pos, h) for pos in range(2) for h in range(8)][:12]
    bulk = [(c, pos, h) for c in (1, 2) for pos in range(2) for h in range(8)]
    bulk = bulk[:11] + bulk[16:27]
    late_side = [(3, pos, h) for pos in range(2) for h in range(8)]
    levels = {cp: 0.0 for cp in single + bulk + late_side[:10]}

    # Beams in order: 12 on carrier 0, 110 on carriers 1 and 2, then 10 on
    # carrier 3, of which the last four compete for the bottom holders' slots.
    levels.update({single[5]: -40, single[9]: -32, late_side[2]: -24})
    levels.update({late_side[6]: -10, late_side[7]: -24, late_side[8]: -8, late_side[9]: -30})
    run.setup(cells, confirm=1, filt=1)

    def send(levels_now):
        for (carrier, pos, h), delta in sorted(levels_now.items()):
            run.cp(waves[h], carrier, h, pos, gain=gain(delta))

    send(levels)

    # burst 2: levels move within the margin, three holders leave, two arrive
    run.new_burst(quiet)
    second = dict(levels)
    second.update({late_side[2]: -20, late_side[7]: -27, late_side[9]: -36, single[9]: -29})
    for gone in (single[10], single[11], late_side[3]):
        del second[gone]
    second[late_side[10]] = 4
    second[late_side[11]] = -36
    send(second)

    # burst 3 is a single carrier-port, so walk 3 shows the new slots
    run.new_burst(quiet)
    run.wait(timeout_us=200)
    run.cp(waves[0], 0, 0, 0, gain=gain(0))
    run.new_burst(quiet)
    run.wait(timeout_us=200)

    # core reset, then many new beams at once
    run.cp(waves[1], 0, 1, 0, event="core_reset", event_beat=128 + 60, event_length=10,
           last_beat=128 + 70)
    run.setup({(c, 1): 808 for c in range(4)}, nops=RESET_END_BEATS, confirm=1)
    new_waves = [run.single(808, h, 6.0) for h in range(8)]
    run.next_burst()
    for index in range(24):
        carrier, pos, h = index % 4, (index // 4) % 8, (index * 3) % 8
        run.cp(new_waves[h], carrier, h, pos, spacing=CP_SPACING if index else 0,
               gain=gain(-index))
    run.new_burst(quiet)
    run.cp(new_waves[0], 0, 0, 0)
    run.new_burst(quiet)
    run.wait(timeout_us=200)
    return run


def run_even_pacing():
    run = Run("even_pacing", 112)
    cells = {}
    present = {0: 0, 1: 3, 2: 4}
    for carrier in range(3):
        for slot in range(LANE_CELLS):
            cells[(carrier, slot)] = 100 * carrier + 11 * slot + 7
    waves = {(c, p): run.single(cells[(c, present[c])], 2 * p + c, 2.0 + 4 * c + p)
             for c in range(3) for p in range(2)}
    quiet = run.wave([])
    run.setup(cells)
    for burst in range(3):
        if burst:
            run.new_burst(quiet, pacing=1)
        if burst < 2:
            for port in range(2):
                for carrier in range(3):
                    run.cp(waves[(carrier, port)], carrier, port, 2, pacing=1)
    return run


# ----------------------------------------------------------------------------
# Runs of release 1.3
# ----------------------------------------------------------------------------

# The bench runs clk_rx at 2,034 ps, its half period rounded to the 1 ps
# resolution, so the frame positions of its starts follow that period
BENCH_RX_PERIOD_NS = 2.034
FRAME_CYCLES = 512
PHASES = 8
CLOSING_SPACING = 1100

# Least time from the start of a burst's last carrier-port to the start of
# the next burst's first, interface specification section 3.4
BURST_CHANGE_NS = {CORE_PERIOD_NS: 2950, FAST_PERIOD_NS: 2840}


def loaded_carriers(run, lane_cells):
    """Three carriers with lane_cells enabled cells each, one waveform apiece."""
    ids = {(c, s): 120 * c + 17 * s + 9 for c in range(3) for s in range(lane_cells)}
    waves = {}
    for carrier in range(3):
        cells = []
        for slot in range(lane_cells):
            delays = sorted(run.rng.uniform(-4, 20, 1 + (slot % 2)))
            amplitude = BASE_AMPLITUDE * 10 ** (run.rng.uniform(-6, 0) / 20)
            cells.append(run.cell(ids[(carrier, slot)], int(run.rng.integers(8)),
                                  delays, amplitude=amplitude))
        waves[carrier] = run.wave(cells)
    return ids, waves


def phase_step(run):
    """Idle step in clk_rx cycles that moves a start by an eighth of the lane's frame."""
    core_per_rx = BENCH_RX_PERIOD_NS / run.period_ns
    return math.ceil(FRAME_CYCLES / PHASES / core_per_rx)


def phased(run, quiet, episode):
    """One walk for each phase of the lane's frame at which an episode starts.

    A walk ends a fixed time after the lane drains, so an episode that starts
    a fixed idle after it starts at a fixed frame position, and each phase
    adds an eighth of the frame. The first episode starts from reset and
    the next eight sweep the frame. The carrier-port that closes each burst
    starts 2.25 us after the last one, late enough to find a free half and
    early enough to be READY before the lane drains.
    """
    step = phase_step(run)
    for phase in range(PHASES + 1):
        run.idle(5)
        if phase:
            run.schedule.append(Idle(phase * step))
        episode()
        run.next_burst()
        run.cp(quiet, 3, 7, spacing=CLOSING_SPACING)
        run.wait()


def run_mixed_pacing(name, seed, period_ns, lane_cells):
    run = Run(name, seed, track_beams=False, auto_wait=False, period_ns=period_ns,
              lane_cells=lane_cells)
    ids, waves = loaded_carriers(run, lane_cells)
    quiet = run.wave([])
    run.setup(ids, confirm=7)

    # An evenly paced carrier-port, then three at the full rate 1.9 us apart.
    # The third needs the first one's half.
    def episode():
        run.cp(waves[0], 0, 0, 1, spacing=0, pacing=1)
        for index, carrier in enumerate((1, 2, 0)):
            run.cp(waves[carrier], carrier, index + 1, 1)

    phased(run, quiet, episode)
    return run


def run_burst_gap(name, seed, period_ns, lane_cells):
    run = Run(name, seed, track_beams=False, auto_wait=False, period_ns=period_ns,
              lane_cells=lane_cells)
    ids, waves = loaded_carriers(run, lane_cells)
    quiet = run.wave([])
    run.setup(ids, confirm=7)

    # Three carrier-ports of one burst and four of the next, all at the full
    # rate, and the least start-to-start time at the change
    gap = math.ceil(BURST_CHANGE_NS[period_ns] / RX_PERIOD_NS)

    def episode():
        for index, carrier in enumerate((0, 1, 2)):
            run.cp(waves[carrier], carrier, index, 1, spacing=0 if index == 0 else CP_SPACING)
        run.next_burst()
        for index, carrier in enumerate((0, 1, 2, 0)):
            run.cp(waves[carrier], carrier, index + 3, 2, spacing=gap if index == 0 else CP_SPACING)

    phased(run, quiet, episode)
    return run


# ----------------------------------------------------------------------------
# Level range, origin images, confirmation and the parser word
# ----------------------------------------------------------------------------

def re_amplitude(power):
    """Cell amplitude for a channel power per RE of Y in LSB^2."""
    return math.sqrt(power)


def run_level_range(name="level_range", seed=118):
    run = Run(name, seed)
    n_id = 436
    hypothesis = 3
    quiet = run.wave([])

    def port_wave(power):
        amplitude = re_amplitude(power)
        return run.wave([run.cell(n_id, hypothesis, (14.0,), amplitude=amplitude)],
                        snr_db=25.0, amplitude=amplitude)

    # One path at bin 14, 25 dB SNR. Three bursts of one carrier-port at
    # 1e9 LSB^2 per RE (-25 dBFS) and one of four carrier-ports at 3e8
    # (-30 dBFS), each carrier-port with noise of its own. The peak bin
    # reaches about 1.4e10 units in one carrier-port at 1e9 and 1.7e10 in
    # the sum of the four at 3e8, both past 2^32. The bins are checked
    # exactly on the origin that the lane finds.
    loud = [port_wave(1e9) for _ in range(3)]
    soft = [port_wave(3e8) for _ in range(4)]
    run.exact_cells.add((0, 0))
    run.setup({(0, 0): n_id}, det=64, confirm=1, period=1, rel=5)
    for burst, wave in enumerate(loud):
        if burst:
            run.new_burst(quiet)
        run.cp(wave, 0, 0, 2)
    run.new_burst(quiet)
    for port, wave in enumerate(soft):
        run.cp(wave, 0, port, 2)
    run.new_burst(quiet)
    return run


def run_origin_image(name="origin_image", seed=119, late_bursts=8):
    run = Run(name, seed)
    n_id = 271
    hypothesis = 5
    quiet = run.wave([])

    def port_wave(delays):
        return run.wave([run.cell(n_id, hypothesis, delays, (0.0, -5.0))], snr_db=22.0)

    # Two paths 9.5 bins apart, the second 5 dB down. Two bursts at 5 bins,
    # then the same cell-port with its paths 59.74 and 69.24 bins after
    # origin 0. The second path lies past the span of the origin that the
    # first bursts give, and its image 128 bins earlier must not move the
    # origin: the cell is detected and measured in every burst, its origin
    # near 55 bins.
    early = [port_wave((5.0, 14.5)) for _ in range(2)]
    late = [port_wave((59.74, 69.24)) for _ in range(late_bursts)]
    run.setup({(0, 0): n_id}, det=32, confirm=1, period=1, first=64)
    for burst, wave in enumerate(early + late):
        if burst:
            run.new_burst(quiet)
        run.cp(wave, 0, 0, 1)
    run.new_burst(quiet)

    # The burst that first carries the late paths is measured on the
    # window of the early origin, which cuts the profile. The ideal
    # profile does not give that cut, so the report of that burst leaves
    # the profile unchecked and checks the beam's other fields.
    run.unchecked_profiles = {len(early)}
    return run


def run_origin_tail(name="origin_tail", seed=122, tail_delay=118.0, late_bursts=10, cell=(0, 0),
                    lead_us=0.0):
    run = Run(name, seed)
    n_id = 583
    hypothesis = 6
    quiet = run.wave([])

    def port_wave(delays):
        return run.wave([run.cell(n_id, hypothesis, delays, (0.0, -5.0))], snr_db=22.0)

    # Two paths 9.5 bins apart, the second 5 dB down. Two bursts at 5 bins,
    # then the same cell-port with its paths in the tail bins of the origin
    # that the first bursts give. There the noise reading takes the paths
    # and the cell is not detected, but the lane still finds their image in
    # the span, so the origin steps 64 bins and the paths come back into the
    # span. The cell is checked on its exact origin throughout. The bursts
    # end well after each slot search, so that every burst end is a report
    # boundary. A cell late in beam order needs a lead (lead_us) before its
    # carrier-port, so that its result arrives after the slot search has
    # met its beam.
    early = [port_wave((5.0, 14.5)) for _ in range(2)]
    late = [port_wave((tail_delay, tail_delay + 9.5)) for _ in range(late_bursts)]
    run.exact_cells.add(cell)
    run.setup({cell: n_id}, det=32, confirm=1, period=1, first=64)
    for burst, wave in enumerate(early + late):
        if burst:
            run.idle(12)
            run.new_burst(quiet)
            if lead_us:
                run.idle(lead_us)
        run.cp(wave, cell[0], 0, 1)
    run.idle(12)
    run.new_burst(quiet)
    return run


def run_confirm_zero(name="confirm_zero", seed=120):
    run = Run(name, seed)
    n_id = 618
    seen = run.single(n_id, 2, 4.0)
    quiet = run.wave([])

    # confirm_count 0: one beam seen in two bursts, then three bursts in
    # which no beam is seen. Only that beam takes a slot, and it loses it
    # after the walk of the first burst without it.
    run.setup({(0, 0): n_id}, confirm=0, period=1)
    for burst in range(2):
        if burst:
            run.new_burst(quiet)
        run.cp(seen, 0, 0, 4)
    for _ in range(3):
        run.new_burst(quiet)
    run.new_burst(quiet)
    return run


def run_parser_word(name="parser_word", seed=121):
    run = Run(name, seed)
    cells = {(0, 0): 35, (1, 0): 512, (2, 1): 900}
    waves = {key: run.single(n_id, key[0] + 1, 3.0 + 2 * key[0]) for key, n_id in cells.items()}
    quiet = run.wave([])

    # Ordinary traffic, two bursts of three carrier-ports and a packet
    # between them, for the bound check of the parser's word register
    run.setup(cells)
    for burst in range(2):
        if burst:
            run.new_burst(quiet)
            run.config([detect_word(64, 1, 2, 16), COMMIT_WORD])
        for (carrier, cell), wave in sorted(waves.items()):
            run.cp(wave, carrier, cell, 3)
    run.new_burst(quiet)
    return run


# ----------------------------------------------------------------------------
# Report boundaries, slots and configuration timing
# ----------------------------------------------------------------------------

# The bench draws its rpt_tready stretches from one xorshift sequence that
# starts afresh in every run. Its first draw modulo HOLD_DRAW_LIMIT is
# 38,751, so the first stall of a run lasts 38,752 clk_core cycles unless
# the schedule ends it earlier with rpt_tready held high again.
HOLD_DRAW_LIMIT = 65535


def run_held_walk_origin():
    run = Run("held_walk_origin", 118)
    fillers = [run.single(101, hyp, 3.0) for hyp in (2, 5, 7)]
    near = run.single(404, 3, 10.0)
    far = run.single(404, 3, 40.0)
    quiet = run.wave([])
    run.setup({(0, 0): 101, (1, 0): 404}, confirm=1, period=1)

    def send_fillers():
        for position, wave in enumerate(fillers):
            run.cp(wave, 0, position, position)

    # Beam X (carrier 1) takes slot 3, after the three beams of carrier 0.
    # Its origin settles near its path at 10 bins, then moves by about 30
    # bins at the boundary after the burst with its path at 40 bins.
    for burst, wave in enumerate((near, near, far)):
        if burst:
            run.new_burst(quiet)
        send_fillers()
        run.cp(wave, 1, 0, 1)
    measurer = sm.Measurer(run.waves)
    before = measurer.first_path(near, 4096, 404, 0, 64)
    after = measurer.first_path(far, 4096, 404, before, 64)
    if before is None or after is None or after - before < 20:
        raise sm.AmbiguousCase(f"run {run.name}: origins {before} and {after}")

    # rpt_tready falls before the walk of that boundary and stays low for
    # about 12,000 clk_core cycles after its first beat, so the walk waits
    # in slot 0. X is measured again 1.9 us after the opener, at 40 bins
    # under the moved origin, while its slot still holds the old period.
    run.auto_wait = False
    run.tready(1, HOLD_DRAW_LIMIT, 0)
    run.new_burst(quiet)
    run.cp(far, 1, 0, 1)
    run.idle(7)
    run.tready(0)
    run.wait(timeout_us=200)
    run.auto_wait = True
    run.new_burst(quiet)
    send_fillers()
    run.cp(far, 1, 0, 1)
    run.new_burst(quiet)
    return run


def run_walk_origin(name, seed, delays):
    run = Run(name, seed, auto_wait=False)
    filler_id = 262
    x_id = 519
    x_hypothesis = 3
    amplitude = re_amplitude(1.5e8)

    def port_wave(n_id, hypothesis, delay):
        return run.wave([run.cell(n_id, hypothesis, (delay,), amplitude=amplitude)],
                        snr_db=22.0, amplitude=amplitude)

    fillers = [port_wave(filler_id, hypothesis, 12.5) for hypothesis in range(8)]
    beam_x = [port_wave(x_id, x_hypothesis, delays[burst % len(delays)]) for burst in range(12)]
    quiet = run.wave([])
    run.setup({(0, 0): filler_id, (1, 0): x_id}, det=32, confirm=1, filt=0, period=1, first=64)

    # Each burst opens with X, which closes the burst before, so X's result
    # is measured on the origin of the new period while the walk of the old
    # one reads the 24 filler slots ahead of X's slot 24
    change = burst_change_cycles(CORE_PERIOD_NS)
    for burst, wave in enumerate(beam_x):
        run.next_burst()
        if burst == 1:
            # The slots are taken at the first boundary. A burst of noise
            # closes it and the bench waits out the slot search, because the
            # model follows the search's pace only from a wait for the walk.
            run.cp(quiet, 3, 7, spacing=change)
            run.wait()
            run.idle(12)
            run.cp(wave, 1, 0, 3)
        else:
            run.cp(wave, 1, 0, 3, spacing=change)
        for index in range(24):
            run.cp(fillers[index % 8], 0, index % 8, index // 8)
    run.next_burst()
    run.cp(quiet, 3, 7, spacing=change)
    run.wait(timeout_us=200)
    run.walk_check = lambda walks: check_moved_adds(name, walks, 1, 3)
    return run


def check_moved_adds(name, walks, carrier, least):
    """Walks whose report may take an add measured on the next period's origin."""
    moved = []
    for index, walk in enumerate(walks):
        for record in walk.beams:
            origins = {result.origin for result, _, _ in record.pending} - {record.origin}
            if record.carrier == carrier and origins:
                moved.append(f"{index} (slot {record.slot}, origin {record.origin} to {min(origins)})")
    print(f"{name}: adds on a moved origin ahead of the walk in walks {', '.join(moved)}")
    if len(moved) < least:
        raise ValueError(f"run {name}: {len(moved)} walks with a moved add, {least} needed")


def burst_change_cycles(period_ns):
    """Least start-to-start time at a burst change in clk_rx cycles of the bench and the model."""
    ns = BURST_CHANGE_NS[period_ns]
    return max(math.ceil(ns / RX_PERIOD_NS), math.ceil(ns / BENCH_RX_PERIOD_NS))


def run_short_bursts(name, seed, period_ns):
    run = Run(name, seed, auto_wait=False, period_ns=period_ns)
    wave = run.single(612, 5, 4.0)
    quiet = run.wave([])
    run.setup({(0, 0): 612}, confirm=1, period=1)

    # The beam takes its slot first, so that the search after each later
    # walk has no beam to place. The sentinel of carrier 3 opens the second
    # burst and has no carrier-port after it.
    run.cp(wave, 0, 0, 2)
    run.new_burst(quiet)
    run.wait()
    run.idle(12)
    run.cp(wave, 0, 0, 2)

    # 30 bursts of one carrier-port, the least start-to-start time apart
    spacing = burst_change_cycles(period_ns)
    for burst in range(30):
        run.next_burst()
        run.cp(wave, 0, 0, 2, spacing=spacing)
    run.next_burst()
    run.cp(quiet, 3, 7, spacing=spacing)
    run.wait(timeout_us=200)
    return run


def run_config_first_beat(name, seed, period_ns):
    run = Run(name, seed, auto_wait=False, period_ns=period_ns)
    waves = [run.wave([run.cell(733, hyp, (6.0,))], snr_db=22.0) for hyp in (1, 4, 6)]
    quiet = run.wave([])
    run.setup({(0, 0): 733}, det=32, confirm=1, period=1)

    # Each burst: CP1 at the threshold of 32, then a packet that raises it
    # to 1000 for CP2 and one that lowers it again for CP3. Every packet
    # lies between two carrier-ports. The phase of the lane's frame at CP1
    # moves by an eighth from burst to burst, with CP2 1.9 us after CP1 in
    # the first eight bursts and right after the packet in the last four.
    step = phase_step(run)
    for burst in range(PHASES + 4):
        run.next_burst()
        run.cp(quiet, 3, 7, spacing=CP_SPACING)
        run.wait()
        run.idle(5)
        run.schedule.append(Idle((burst % PHASES) * step))
        run.cp(waves[0], 0, 0, 0, spacing=0)
        run.config([detect_word(1000, 1, 2, 16), COMMIT_WORD])
        run.cp(waves[1], 0, 0, 1, spacing=CP_SPACING if burst < PHASES else BEATS)
        run.config([detect_word(32, 1, 2, 16), COMMIT_WORD])
        run.cp(waves[2], 0, 0, 2)
    run.next_burst()
    run.cp(quiet, 3, 7, spacing=CP_SPACING)
    run.wait()
    return run


def run_reassign_state():
    run = Run("reassign_state", 122)
    waves = [run.single(455, hyp, 2.0) for hyp in range(8)]
    quiet = run.wave([])
    run.setup({(0, 0): 455}, confirm=1, period=1)

    # 64 beams of one cell, one carrier-port each, take slots 0 to 63 in
    # SSB order
    def all_beams():
        for position in range(8):
            for hyp in range(8):
                run.cp(waves[hyp], 0, hyp, position)

    all_beams()
    run.new_burst(quiet)
    run.idle(12)
    all_beams()

    # A burst of the opener and one carrier-port, closed at the least
    # start-to-start time while the walk of the 64 slots still runs. Its
    # report lists the 64 slots, 63 of them empty.
    run.auto_wait = False
    run.new_burst(quiet)
    run.cp(waves[3], 0, 3, 5)
    run.next_burst()
    run.cp(quiet, 3, 7, spacing=burst_change_cycles(CORE_PERIOD_NS))
    run.wait(timeout_us=200)
    run.auto_wait = True
    for _ in range(2):
        run.idle(12)
        run.cp(waves[3], 0, 3, 5)
        run.new_burst(quiet)
    return run


def run_reassign_hold():
    run = Run("reassign_hold", 123)
    beam_x = run.single(321, 2, 4.5)
    fillers = [run.single(722, hyp, 4.5) for hyp in range(8)]
    quiet = run.wave([])
    cells = {(0, 0): 321}
    cells.update({(1, slot): 722 for slot in range(LANE_CELLS)})
    run.setup(cells, confirm=1, period=1)

    # X takes slot 0. Carrier 1 carries N_ID 722 in all five cell slots,
    # so its eight carrier-ports give 40 beams in slots 1 to 40, and the
    # walk takes well over 2.7 us.
    def burst(with_x):
        if with_x:
            run.cp(beam_x, 0, 0, 0)
        for position, wave in enumerate(fillers):
            run.cp(wave, 1, position, position)

    burst(True)
    run.new_burst(quiet)
    run.idle(12)
    burst(True)
    run.idle(10)

    # The walk of B1 starts within 2.6 us of the opener and has passed
    # slot 0 when rpt_tready falls 3 us after it, long before the walk
    # ends. X's add of B2 reaches slot 0 after that. B3 has no X, and B2
    # and B3 both end while the walk is held.
    run.auto_wait = False
    run.new_burst(quiet)
    run.cp(beam_x, 0, 0, 0)
    run.idle(0.32)
    run.tready(1, HOLD_DRAW_LIMIT, 0)
    burst(False)
    run.next_burst()
    burst(False)
    run.new_burst(quiet)
    run.tready(0)
    run.wait(timeout_us=200)
    run.auto_wait = True
    run.idle(120000 * CORE_PERIOD_NS / 1000)

    # B4 has no X either, so the report of B2 to B4 lists X with its add
    # of B2 and frees its slot. Then X comes back.
    burst(False)
    for _ in range(2):
        run.new_burst(quiet)
        run.idle(12)
        burst(True)
    run.new_burst(quiet)
    return run


def run_search_displace():
    run = Run("search_displace", 129, auto_wait=False)
    holder_ids = {cell: 101 + 113 * cell for cell in range(LANE_CELLS)}
    displacer_id = 689
    power = 7.5e7

    def port_wave(n_id, hypothesis, level):
        amplitude = re_amplitude(level)
        return run.wave([run.cell(n_id, hypothesis, (10.5,), amplitude=amplitude)],
                        snr_db=22.0, amplitude=amplitude)

    holder_waves = {(cell, hyp): port_wave(n_id, hyp, power)
                    for cell, n_id in holder_ids.items() for hyp in range(8)}
    displacer_waves = [port_wave(displacer_id, hyp, 4 * power) for hyp in range(2)]
    quiet = run.wave([])
    cells = {(0, cell): n_id for cell, n_id in holder_ids.items()}
    cells.update({(1, cell): displacer_id for cell in range(LANE_CELLS)})
    run.setup(cells, det=32, confirm=1, filt=0, margin=16, period=1, rel=5, first=64)

    # Carrier-port k of carrier 0 carries cell k mod 5 with SSB index
    # floor(k / 5), 128 beams in all. Ten of them lie 2 to 20 dB down in
    # 2 dB steps, which keeps the weakest holder to one slot at each
    # displacement. All five cells of carrier 1 take one N_ID, and each of
    # its two carrier-ports gives five beams 6 dB over the rest.
    weak = [6 + 13 * step for step in range(10)]

    def send_holders():
        for k in range(128):
            db = -2.0 * (weak.index(k) + 1) if k in weak else 0.0
            ssb = k // 5
            run.cp(holder_waves[(k % 5, ssb % 8)], 0, k % 8, ssb // 8,
                   gain=int(round(4096 * 10 ** (db / 20))))

    def send_displacers(spacing):
        for hyp, wave in enumerate(displacer_waves):
            run.cp(wave, 1, hyp, 0, spacing=spacing if hyp == 0 else CP_SPACING)

    # Burst A0 gives the holders their slots. Burst A sends them again with
    # the ten displacers, after the search of A0 has ended.
    run.cp(quiet, 0, 7, 0)
    send_holders()
    run.next_burst()
    run.cp(quiet, 0, 7, 0)
    run.wait()
    run.idle(12)
    send_holders()
    send_displacers(CP_SPACING)

    # Burst S1 repeats the displacers at the least start-to-start time and
    # makes the boundary of A. The walk reads 128 slots, and the search then
    # displaces ten holders, each after a search of every slot. S2, noise
    # alone on carrier 0, starts when the walk ends, and S1 ends early in
    # the search. Its update must not wait for the search, because the
    # carrier-ports of S2 come at the full rate. S1 keeps the confirmation
    # and the level of every beam that the search compares.
    run.next_burst()
    send_displacers(burst_change_cycles(run.period_ns))
    run.wait(timeout_us=200)
    run.next_burst()
    for index in range(6):
        run.cp(quiet, 0, 7, 0, spacing=0 if index == 0 else CP_SPACING)

    # S2 ends well after the search
    run.idle(40)
    run.next_burst()
    run.cp(quiet, 0, 7, 0)
    run.wait(timeout_us=200)
    return run


def run_reset_read(name="reset_read", seed=130, leads=(205, 206, 207, 208, 209, 210, 231, 232, 233, 234)):
    run = Run(name, seed)
    ids = {(0, 0): 137, (1, 2): 602}
    waves = [run.single(137, 2, 3.0), run.single(602, 5, 9.5)]
    quiet = run.wave([])
    run.setup(ids)

    # Each core reset follows a carrier-port of cell (0, 0) by a lead of
    # clk_rx cycles, so that it lands while the lane feeds that cell's
    # transform and reads SSS words (bc 64 to 188, one issue every four
    # clk_core cycles). Leads 205 to 210 reach bc 114 to 132 at 606 ps and
    # leads 231 to 234 reach bc 120 to 129 at 678 ps. Steps of three or more
    # clk_core cycles a lead put at least one reset of each group on an
    # issue cycle, which scripts/reset_issue_monitor.sv counts.
    def measured_burst():
        run.cp(waves[0], 0, 0, 1, spacing=0)
        run.cp(waves[1], 1, 1, 1)
        run.new_burst(quiet)

    measured_burst()
    for lead in leads:
        run.cp(waves[0], 0, 0, 1, spacing=0)
        run.schedule.append(Idle(lead))
        run.schedule.append(Reset("core"))
        run.setup(ids, nops=RESET_END_BEATS)
        measured_burst()
        measured_burst()
    return run


RELEASED_RUNS = ("workload", "reset_core", "reset_rx", "overflow", "backpressure", "config",
                 "profile_rmw", "delay", "levels", "burst_end", "slots", "even_pacing")

RUNS = {
    "workload": run_workload,
    "reset_core": lambda: run_reset("core", 102),
    "reset_rx": lambda: run_reset("rx", 103),
    "overflow": run_overflow,
    "backpressure": run_backpressure,
    "config": run_config,
    "profile_rmw": run_profile_rmw,
    "race_profile_rmw": run_race_profile_rmw,
    "delay": run_delay,
    "levels": run_levels,
    "burst_end": run_burst_end,
    "slots": run_slots,
    "even_pacing": run_even_pacing,
    "mixed_pacing": lambda: run_mixed_pacing("mixed_pacing", 113, CORE_PERIOD_NS, LANE_CELLS),
    "mixed_pacing_six": lambda: run_mixed_pacing("mixed_pacing_six", 114, FAST_PERIOD_NS, FAST_CELLS),
    "burst_gap": lambda: run_burst_gap("burst_gap", 116, CORE_PERIOD_NS, LANE_CELLS),
    "burst_gap_six": lambda: run_burst_gap("burst_gap_six", 117, FAST_PERIOD_NS, FAST_CELLS),
    "workload_six": lambda: run_workload(
        "workload_six", 115, FAST_PERIOD_NS, FAST_CELLS, paced=(0, 4, 8),
        closing=math.ceil(BURST_CHANGE_NS[FAST_PERIOD_NS] / RX_PERIOD_NS), locked_spans=True),
    "level_range": run_level_range,
    "origin_image": run_origin_image,
    "origin_tail": run_origin_tail,
    # Cell 1 of carrier 1, index 9, takes the same origin step
    "origin_tail_cell9": lambda: run_origin_tail("origin_tail_cell9", 124, cell=(1, 1), lead_us=0.5),
    # Cell 2 of carrier 1, index 10
    "origin_tail_cell10": lambda: run_origin_tail("origin_tail_cell10", 125, cell=(1, 2), lead_us=0.5),
    # Cell 3 of carrier 1, index 11
    "origin_tail_cell11": lambda: run_origin_tail("origin_tail_cell11", 128, cell=(1, 3), lead_us=1.0),
    "confirm_zero": run_confirm_zero,
    "parser_word": run_parser_word,
    "held_walk_origin": run_held_walk_origin,
    "walk_origin_steady": lambda: run_walk_origin("walk_origin_steady", 126, (12.0,)),
    # A path more than 8 bins before the origin lies outside the window, so
    # X's path falls by only 10 bins from burst to burst
    "walk_origin_alternate": lambda: run_walk_origin("walk_origin_alternate", 127, (10.5, 20.5)),
    "short_bursts": lambda: run_short_bursts("short_bursts", 119, CORE_PERIOD_NS),
    "short_bursts_fast": lambda: run_short_bursts("short_bursts_fast", 120, FAST_PERIOD_NS),
    "config_first_beat": lambda: run_config_first_beat("config_first_beat", 121, CORE_PERIOD_NS),
    "reassign_state": run_reassign_state,
    "reassign_hold": run_reassign_hold,
    "search_displace": run_search_displace,
    "reset_read": run_reset_read,
}


def main(names):
    if selftest.run(None, quiet=True):
        sys.exit("sequence self-test failed")
    for name in names or RUNS:
        write_run(RUNS[name]())


if __name__ == "__main__":
    main(sys.argv[1:])
