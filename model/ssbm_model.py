# ============================================================================
# ssbm_model.py : reference model of the measurement and report
# ============================================================================
"""Expected report of a stimulus schedule, with the accuracy bounds.

Values that the block estimates (rsrp, noise, delays) are carried as integer
intervals: the ideal floating-point value widened by the tolerance of the
interface specification, section 8. Decisions taken on such values
(detection, slot ranking) must be decided by the intervals, otherwise the
schedule is rejected with AmbiguousCase, so that every expected beat follows
from the specification alone. Cells checked on their exact origin follow the
lane unit datasheet bit for bit instead where the intervals leave detection
open. Counters are exact; the count of clipped RE
components follows the arithmetic of the fft256 unit datasheet, section 4,
through the bit-accurate transform of fft_model.py.
"""

import math
from dataclasses import dataclass, field, replace

import numpy as np

import fft_model
import lane_model
import nr

LOG_TOLERANCE = 0.5 * 16 / (10 * math.log10(2))
NOISE_TOLERANCE = 1.5 * 16 / (10 * math.log10(2))
DELAY_TOLERANCE = 0.5
# Widest spread of paths, in bins, that the delay tolerance holds for
DELAY_SPREAD_MAX = 25
SPAN_BINS = 128
BIN_SLACK_DB = 0.5
PROFILE_UNIT = 4096.0
SLOTS = 128
COUNTER_MAX = 0xFFFF
SATURATION_MAX = 0x3FFF

# Profile scale: the model takes the unnormalised sum over subcarriers, and
# trusts a profile only when it does not vanish at 2^-18 of that scale (a
# 1/512-normalised transform).
PROFILE_GAIN_RANGE = (1.0, float(1 << 18))

# Profile bin word {E[5:0], M[25:0]}, value M 2^(max(E, 1) - 1) units
BIN_MANTISSA_BITS = 26
BIN_EXPONENT_MAX = 63
BIN_SATURATED = (BIN_EXPONENT_MAX << BIN_MANTISSA_BITS) | ((1 << BIN_MANTISSA_BITS) - 1)

# Band-edge taper w_k of the lane's transform input
EDGE_DISTANCE = np.minimum(np.arange(nr.SUBCARRIERS), nr.SUBCARRIERS - 1 - np.arange(nr.SUBCARRIERS))
BAND_TAPER = np.where(EDGE_DISTANCE < 8, (2 * EDGE_DISTANCE + 1) / 16, 1.0)

# Delay origin, interface section 5.5, as a signed byte
ORIGIN_RANGE = (-128, 127)
ORIGIN_STEP = 64

# Slot search after a walk, interface section 5.4, in clk_core cycles after
# the status beat of the walk. The model does not follow the search. A
# result of a beam that the search gives a slot adds nothing when it arrives
# SEARCH_MARGIN cycles before the earliest time the search can reach the
# beam, and is refused when it may arrive before that time with less margin.
# A later result adds. A beam that displaces the weakest holder takes the
# slot only after a search of every slot, and its result is refused when it
# may come before the search has ended.
RX_PERIOD_NS = 2.0345
CORE_PERIOD_NS = 0.678
RESULT_LATENCY = (1805, 2131)
JOB_CYCLES = 512
SEARCH_START = 300
SEARCH_PER_BEAM = 5
SEARCH_MARGIN = 2000

# Report boundaries, interface section 6.1. A burst end is a boundary only
# once the walk of the last boundary and the slot search after it have
# ended. A burst end before that belongs to the next period, and one that
# may fall on either side is refused. Times are clk_core cycles on the scale
# of carrier-port starts (a burst end taken at the start of the carrier-port
# that ends it). The walk starts at its boundary and ends WALK_DONE after
# it, plus WALK_DONE_PER_SLOT for each slot walked (marking pass included,
# low end only past the slots that the report pipeline holds), plus
# ADD_WAIT when it reads a slot whose add is in flight.
# The search's reads end SEARCH_DONE after the walk, plus up to
# SEARCH_PER_BEAM_READ for each tracked beam, SEARCH_PER_TAKE for each slot
# it gives and WEAKEST_SEARCH for each search of the weakest holder. A
# weakest-holder search reads all 128 held slots, WEAKEST_PER_SLOT cycles
# each at least, and one comes before each displacement. Its result serves
# every later beam that finds no free slot, up to the next take. A burst
# update does not wait for the search. It costs the search up to
# SWEEP_CYCLES, and a weakest-holder search that it meets, or whose result
# it clears, runs again. The search reads each beam once in the state it
# finds it, so an update during the walk or the search must leave its takes
# as the model has them (check_search). Its
# pace, which opens the slots it gives (SEARCH_START, SEARCH_PER_BEAM), goes
# on after the reads, and the next walk does not wait for it. A slot that
# the pace has not passed at the next boundary opens at the end of that
# boundary's walk, so a result of its beam before the pace would have passed
# it is refused. A result of a beam that the search gives a slot adds
# nothing when it arrives before the walk can have ended. A
# walk whose results race is taken as open until the high end of
# BOUNDARY_WALK plus WALK_PER_SLOT for each slot, and a slot as passed only
# after the high end of BOUNDARY_WALK, MARK_PER_SLOT for each held slot (the
# marking pass before walk_start) and WALK_PER_SLOT for each slot up to it. While rpt_tready is held
# (a Tready item without high stretches), no walk ends. After a wait for the
# walk, its search ends no earlier than SEARCH_AFTER_WAIT after the wait,
# plus the time of its weakest-holder searches. The bench goes on one clk_rx
# cycle after the first clk_rx slot past the walk's status beat, which comes
# STATUS_DRAIN or more after the walk's end, so the search ends by SEARCH_DONE
# and its terms after that point less the lead of the status beat and the
# wait. A carrier-port's burst end reaches the tracker BURST_END_NS or more
# after its start, taken as no more than BURST_END_LATENCY.
BURST_END_LATENCY = 1436
BURST_END_AFTER_JOB = 86 - BURST_END_LATENCY
JOB_READY = (RESULT_LATENCY[0] - JOB_CYCLES, RESULT_LATENCY[1] - JOB_CYCLES)
LANE_QUEUE = 3
WALK_DONE = (1795, 1815)
WALK_READ = (890, 920)
SWEEP_CYCLES = 520
ADD_WAIT = 512
ADD_CYCLES = 520
WALK_DONE_PER_SLOT = (100, 240)
WALK_PIPELINE_SLOTS = 3
WALK_PIPELINE_PER_SLOT = 10
SEARCH_DONE = (1281, 1285)
SEARCH_PER_BEAM_READ = 8
SEARCH_PER_TAKE = 50
BOUNDARY_WALK = (200, 1500)
WALK_PER_SLOT = (100, 200)
MARK_PER_SLOT = 8
WEAKEST_SEARCH = 2500
WEAKEST_PER_SLOT = 7
SEARCH_AFTER_WAIT = -954
STATUS_DRAIN = 2
BURST_END_NS = 950

RESET_CONFIG = dict(det_threshold=64, confirm_count=2, filter_shift=2,
                    margin=16, report_period=4, rel_threshold=5,
                    first_threshold=64)


class AmbiguousCase(Exception):
    pass


def log16(power):
    return 16.0 * math.log2(power) if power > 0 else -1e9


def log_interval(values, tolerance=LOG_TOLERANCE):
    low = math.ceil(min(log16(v) for v in values) - tolerance)
    high = math.floor(max(log16(v) for v in values) + tolerance)
    return (max(0, min(1023, low)), max(0, min(1023, high)))


def hull(a, b):
    if a is None:
        return b
    if b is None:
        return a
    return (min(a[0], b[0]), max(a[1], b[1]))


def add(counter, low, high=None):
    return (counter[0] + low, counter[1] + (low if high is None else high))


# ----------------------------------------------------------------------------
# Profile bin words
# ----------------------------------------------------------------------------

def bin_base(word):
    return max(word >> BIN_MANTISSA_BITS, 1)


def bin_mantissa(word):
    return word & ((1 << BIN_MANTISSA_BITS) - 1)


def bin_value(word):
    return bin_mantissa(word) << (bin_base(word) - 1)


def bin_encode(value):
    """Word of a value in units of 2^12 LSB^2, exact below 2^25."""
    if value < 1 << (BIN_MANTISSA_BITS - 1):
        return value
    exponent = value.bit_length() - (BIN_MANTISSA_BITS - 1)
    if exponent > BIN_EXPONENT_MAX:
        return BIN_SATURATED
    return (exponent << BIN_MANTISSA_BITS) | (value >> (exponent - 1))


def bin_add(a, b):
    """The accumulator's sum of two words, the smaller aligned and truncated."""
    if bin_base(b) > bin_base(a):
        a, b = b, a
    base = bin_base(a)
    shift = base - bin_base(b)
    total = bin_mantissa(a) + (bin_mantissa(b) >> shift if shift < BIN_MANTISSA_BITS else 0)
    if total >= 1 << BIN_MANTISSA_BITS:
        total >>= 1
        base += 1
    if base == 1 and total < 1 << (BIN_MANTISSA_BITS - 1):
        return total
    if base > BIN_EXPONENT_MAX:
        return BIN_SATURATED
    return (base << BIN_MANTISSA_BITS) | total


def bin_fractions(words):
    """Bins on the scale of the peak word, as the report takes them."""
    peak = bin_base(max(words))
    fractions = []
    for word in words:
        shift = peak - bin_base(word)
        fractions.append(bin_mantissa(word) >> shift if shift < BIN_MANTISSA_BITS else 0)
    return fractions


# ----------------------------------------------------------------------------
# Waveforms
# ----------------------------------------------------------------------------

@dataclass
class Cell:
    n_id: int
    hypothesis: int
    paths: list
    amplitude: float


class Waveform:
    """Samples of one carrier-port: cells, channels, noise, 16-bit rounding."""

    def __init__(self, cells, noise_rms, seed):
        rng = np.random.default_rng(seed)
        self.cells = cells
        self.clean = {}
        total = np.zeros((3, nr.FFT_SIZE), dtype=np.complex128)
        for cell in cells:
            response = nr.channel_response(cell.paths) * cell.amplitude
            res = nr.block_grid(cell.n_id, cell.hypothesis, rng) * response[None, :]
            self.clean[cell.n_id] = (cell, response, res)
            total += nr.grid_to_time(res)
        noise = (rng.standard_normal((3, nr.FFT_SIZE))
                 + 1j * rng.standard_normal((3, nr.FFT_SIZE))) * noise_rms / math.sqrt(2)
        total += noise
        self.i = np.clip(np.floor(total.real + 0.5), -32768, 32767).astype(np.int64)
        self.q = np.clip(np.floor(total.imag + 0.5), -32768, 32767).astype(np.int64)

    def beats(self):
        words = []
        for symbol in range(3):
            for pair in range(128):
                word = 0
                for half in range(2):
                    n = 2 * pair + half
                    word |= (int(self.i[symbol, n]) & 0xFFFF) << (32 * half)
                    word |= (int(self.q[symbol, n]) & 0xFFFF) << (32 * half + 16)
                words.append(word)
        return words


class ToneWaveform(Waveform):
    """A few strong subcarriers at 45 degrees, no cell and no noise.

    Every other RE is 0. A tone's components may lie far above the RE
    clipping level or within a fraction of an LSB of it: the saturation
    count is exact either way (Measurer.saturations).
    """

    def __init__(self, subcarriers, amplitude):
        self.cells = []
        self.clean = {}
        grid = np.zeros((3, nr.SUBCARRIERS), dtype=np.complex128)
        for symbol in range(3):
            for index, k in enumerate(subcarriers):
                grid[symbol, k] = amplitude * np.exp(1j * np.pi * (0.25 + 0.5 * ((index + symbol) % 4)))
        total = nr.grid_to_time(grid)
        self.i = np.clip(np.floor(total.real + 0.5), -32768, 32767).astype(np.int64)
        self.q = np.clip(np.floor(total.imag + 0.5), -32768, 32767).astype(np.int64)


def apply_gain(values, gain):
    """Sample scaling of the testbench: (s g + 2048) >> 12, saturated."""
    scaled = (values * gain + 2048) >> 12
    return np.clip(scaled, -32768, 32767)


# ----------------------------------------------------------------------------
# One cell-port
# ----------------------------------------------------------------------------

@dataclass
class CellPort:
    hypothesis: int
    rsrp: tuple
    noise: tuple
    profile: np.ndarray
    paths: list
    detected: bool
    # the 64 window bin words as the lane and the bin scaling compute
    # them, for cells checked on their exact origin
    exact_bins: list = None
    # filter_shift of the carrier-port's configuration
    filter_shift: int = None
    # delay origin of the cell when it was measured
    origin: int = None


def re_sets(n_id):
    sss = [(s - 1, k) for s, k in nr.sss_positions()]
    pilots = [(s - 1, k) for s, k in nr.dmrs_positions(n_id)]
    return {"sss": sss, "dmrs": pilots, "both": sss + pilots}


def mean_power(values, places):
    return float(np.mean([abs(values[s, k]) ** 2 for s, k in places]))


def span_power(response, origin):
    """Channel power per RE from the bins origin - 64 to origin + 63."""
    padded = np.zeros(nr.PROFILE_SIZE, dtype=np.complex128)
    padded[:nr.SUBCARRIERS] = response
    power = np.abs(np.fft.ifft(padded) * nr.PROFILE_SIZE) ** 2
    span = np.arange(origin - SPAN_BINS // 2, origin + SPAN_BINS // 2) % nr.PROFILE_SIZE
    return float(np.sum(power[span])) / (nr.PROFILE_SIZE * nr.SUBCARRIERS)


class Measurer:
    def __init__(self, waveforms):
        self.waveforms = waveforms
        self.cache = {}

    def grid(self, wave_index, gain):
        key = ("grid", wave_index, gain)
        if key not in self.cache:
            wave = self.waveforms[wave_index]
            samples = apply_gain(wave.i, gain) + 1j * apply_gain(wave.q, gain)
            self.cache[key] = (nr.time_to_grid(samples), samples)
        return self.cache[key]

    def saturations(self, wave_index, gain):
        """RE components clipped at 127 after the energy shift, exactly.

        The fft256 unit datasheet (section 4) fixes the transform's
        arithmetic: the coefficient table, the fraction bits after each
        twiddle, the shift max(0, floor((floor(log2 E) + 1) / 2) - 5) of the
        symbol energy E and the rounding of the output. fft_model.py follows
        it bit for bit, so the count is exact (returned as a range of one).
        """
        key = ("saturation", wave_index, gain)
        if key not in self.cache:
            _, samples = self.grid(wave_index, gain)
            count = 0
            for symbol in range(3):
                writes, _ = fft_model.resource_elements(list(samples[symbol]))
                count += sum(clipped for _, _, _, clipped in writes)
            self.cache[key] = (count, count)
        return self.cache[key]

    def elements(self, wave_index, gain):
        """The 8-bit REs and shifts of the forward transform, bit for bit."""
        key = ("elements", wave_index, gain)
        if key not in self.cache:
            _, samples = self.grid(wave_index, gain)
            symbols, shifts = [], []
            for symbol in range(3):
                writes, shift = fft_model.resource_elements(list(samples[symbol]))
                row = [None] * nr.SUBCARRIERS
                for k, i, q, _ in writes:
                    row[k] = (i, q)
                symbols.append(row)
                shifts.append(shift)
            self.cache[key] = (symbols, shifts)
        return self.cache[key]

    def first_path(self, wave_index, gain, n_id, origin, first_threshold):
        """First path of a cell-port in absolute bins, or None without one.

        The interface leaves the estimate whose bins the peak / 128 and noise
        tests of section 5.5 judge to the design, and sidelobes of a path sit
        near peak / 128, so the ideal channel cannot place the first path to
        the bin. The lane unit datasheet (sections 5 to 7) fixes that
        estimate and the test bit for bit; lane_model.py follows it on the
        REs of fft_model.py.
        """
        job = self.lane_job(wave_index, gain, n_id, origin, first_threshold)
        return origin + job["first_bin"] if job["first_valid"] else None

    def lane_job(self, wave_index, gain, n_id, origin, first_threshold):
        key = ("lane", wave_index, gain, n_id, origin, first_threshold)
        if key not in self.cache:
            symbols, shifts = self.elements(wave_index, gain)
            self.cache[key] = lane_model.run_job(symbols, n_id, origin, shifts, first_threshold)
        return self.cache[key]

    def window_bins(self, wave_index, gain, n_id, origin, first_threshold):
        """The lane's 64 bins as the back end's words of floor(m 2^bin_exp / 2^12)."""
        job = self.lane_job(wave_index, gain, n_id, origin, first_threshold)
        return [bin_encode((m << job["bin_exp"]) >> 12) for m in job["bins"]]

    def measure(self, wave_index, gain, n_id, det_threshold, origin=None):
        """A cell-port's results; origin, when the model knows it exactly,
        places the RSRP span, which otherwise may sit at 0 or at the path."""
        key = ("cell", wave_index, gain, n_id, det_threshold, origin)
        if key in self.cache:
            return self.cache[key]
        wave = self.waveforms[wave_index]
        result = None
        if n_id not in wave.clean and det_threshold < 32:
            raise AmbiguousCase(f"absent N_ID {n_id} with det_threshold {det_threshold}")
        if n_id in wave.clean:
            cell, response, res = wave.clean[n_id]
            scale = gain / 4096.0
            grid, _ = self.grid(wave_index, gain)
            own = res * scale
            noise = grid - own
            places = re_sets(n_id)
            paths = [delay for gain_, delay in cell.paths if abs(gain_) > 0]

            # the span sits at origin 0 until the first report boundary
            # that the cell is detected in, then at its first path
            origins = {0, math.floor(min(paths))} if origin is None else {origin}
            rsrp = log_interval([mean_power(own, places["sss"]),
                                 mean_power(own, places["both"])]
                                + [span_power(response * scale, o) for o in sorted(origins)])
            noise_power = log_interval([mean_power(noise, places[name])
                                        for name in ("sss", "dmrs", "both")],
                                       NOISE_TOLERANCE)
            margin = (rsrp[0] - noise_power[1], rsrp[1] - noise_power[0])
            if margin[0] >= det_threshold:
                detected = True
            elif margin[1] < det_threshold:
                detected = False
            elif origin is not None:
                # Paths outside the span (tail bins) leave the ideal margin
                # open. On an exact origin the lane's own rsrp and noise
                # decide it, as lane_model gives them bit for bit.
                job = self.lane_job(wave_index, gain, n_id, origin, RESET_CONFIG["first_threshold"])
                detected = job["rsrp"] >= job["noise"] + det_threshold
                rsrp = hull(rsrp, (job["rsrp"], job["rsrp"]))
                noise_power = hull(noise_power, (job["noise"], job["noise"]))
            else:
                raise AmbiguousCase(f"detection of N_ID {n_id} on waveform {wave_index}"
                                    f" gain {gain}: rsrp - noise {margin}, threshold {det_threshold}")
            padded = np.zeros(nr.PROFILE_SIZE, dtype=np.complex128)
            padded[:nr.SUBCARRIERS] = response * scale * BAND_TAPER
            profile = np.abs(np.fft.ifft(padded) * nr.PROFILE_SIZE) ** 2 / PROFILE_UNIT
            result = CellPort(cell.hypothesis, rsrp, noise_power, profile, paths, detected)
        self.cache[key] = result
        return result


# ----------------------------------------------------------------------------
# Profile moments
# ----------------------------------------------------------------------------

@dataclass
class Moments:
    empty: int
    bins: tuple
    mean: tuple
    spread: tuple
    checked: bool


def report_fields(profile, delays, rel_threshold):
    """Interface section 6.2 on integer bins, delays being absolute bins."""
    peak = max(profile)
    threshold = peak >> rel_threshold
    m0 = m1 = m2 = 0
    for power, n in zip(profile, delays):
        if power >= threshold:
            m0 += power
            m1 += n * power
            m2 += n * n * power
    if m0 == 0:
        return 0, 0
    variance = m0 * m2 - m1 * m1
    return (m1 << 16) // m0, math.isqrt(variance << 32) // m0


def shared_window(contribution, aligned):
    """Delays kept by an add measured on one origin and aligned to another."""
    return (max(contribution.origin, aligned) - 8, min(contribution.origin, aligned) + 55)


def moved(contribution, aligned):
    return aligned is not None and contribution.origin is not None and contribution.origin != aligned


def aligned_words(contribution, aligned):
    """Window words of an add, bin n moved to bin n + d with zero fill."""
    if not moved(contribution, aligned):
        return contribution.exact_bins
    shift = contribution.origin - aligned
    words = [0] * 64
    for n, word in enumerate(contribution.exact_bins):
        if 0 <= n + shift < 64:
            words[n + shift] = word
    return words


def aligned_profile(contribution, aligned):
    """Ideal profile of an add, cut to the delays that both windows hold."""
    # An add on the report's own origin keeps its whole profile, because
    # the first-path window of an inexact origin may reach past its window
    if not moved(contribution, aligned):
        return contribution.profile
    low, high = shared_window(contribution, aligned)
    kept = np.zeros_like(contribution.profile)
    if low <= high:
        delays = np.arange(low, high + 1) % nr.PROFILE_SIZE
        kept[delays] = contribution.profile[delays]
    return kept


def moments(contributions, rel_threshold, settled=True, origin=None, aligned=None):
    """Expected fields of beats A and B for a sum of cell-port profiles.

    The model's own profile is P[n] of section 5.2 on the true channel,
    band-edge taper included, in units of 2^12 LSB^2, and the moments are
    the exact integer arithmetic of section 6.2 on it. With the period's
    origin known exactly, the 64 bins are those of the window, origin - 8
    to origin + 55, wherever the paths lie. An add measured on another
    origin than the report's (aligned) moves by the difference, and keeps
    only the delays that both windows hold.
    """
    if not contributions:
        # every bin is at least P_max / 2^rel_threshold = 0, so all 64 count
        return Moments(1, (64, 64), (0, 0), (0, 0), True)
    if origin is not None and all(c.exact_bins is not None for c in contributions):
        # exact: the slot's words summed in arrival order, then taken on the
        # peak word's scale
        words = [0] * 64
        for contribution in contributions:
            words = [bin_add(w, b) for w, b in zip(words, aligned_words(contribution, aligned))]
        delays = list(range(origin - 8, origin + 56))
        if max(words) == 0:
            return Moments(1, (64, 64), (0, 0), (0, 0), True)
        profile = bin_fractions(words)
        mean, spread = report_fields(profile, delays, rel_threshold)
        counted = sum(1 for p in profile if p >= max(profile) >> rel_threshold)
        return Moments(0, (counted, counted), (mean, mean), (spread, spread), True)
    total = sum(aligned_profile(c, aligned) for c in contributions)
    paths = sorted({d for c in contributions for d in c.paths})

    # A moved add whose path lies outside the shared delays leaves only a
    # cut profile, which the ideal channel does not give
    cut = any(not shared_window(c, aligned)[0] <= d <= shared_window(c, aligned)[1]
              for c in contributions if moved(c, aligned) for d in c.paths)
    first = math.floor(min(paths))
    if origin is None:
        delays = list(range(first - 8, first + 41))
    else:
        delays = list(range(origin - 8, origin + 56))
    power = total[np.array(delays) % nr.PROFILE_SIZE]
    bins = [int(p) for p in power]
    peak = max(bins)
    low_gain, high_gain = PROFILE_GAIN_RANGE
    trusted = (peak / high_gain * low_gain >= 64 and not cut
               and (origin is not None
                    or (max(paths) - min(paths) <= DELAY_SPREAD_MAX
                        and (settled or (min(paths) >= -5 and max(paths) <= 50)))))
    mean, spread = report_fields(bins, delays, rel_threshold)
    threshold = peak / 2 ** rel_threshold
    slack = 10 ** (BIN_SLACK_DB / 10)
    bins_low = int(sum(p >= threshold * slack for p in power)) - 2 * len(paths)
    bins_high = int(sum(p >= threshold / slack for p in power)) + 2 * len(paths)
    half = int(DELAY_TOLERANCE * 65536)
    return Moments(0 if trusted else 3,
                   (max(1, bins_low), min(64, bins_high)),
                   (mean - half, mean + half),
                   (max(0, spread - half), spread + half),
                   trusted)


# ----------------------------------------------------------------------------
# Schedule items
# ----------------------------------------------------------------------------

@dataclass
class CarrierPort:
    wave: int
    carrier: int
    port: int
    burst_pos: int
    parity: int
    gain: int = 4096
    spacing: int = 934
    pacing: int = 0
    first_beat: int = 0
    last_beat: int = 384
    event: str = ""
    event_beat: int = 0
    event_length: int = 0
    may_drop: bool = False
    mark: bool = False


@dataclass
class Reset:
    kind: str
    cycles: int = 10


@dataclass
class Config:
    words: list


@dataclass
class Idle:
    cycles: int


@dataclass
class WaitWalk:
    walks: int
    timeout_us: int = 60
    latency_ns: int = 0


@dataclass
class Tready:
    mode: int
    low_max: int = 0
    high_max: int = 0


def cell_word(carrier, slot, enable, n_id):
    return (0x1 << 60) | (carrier << 56) | (slot << 52) | (enable << 48) | n_id


def detect_word(det_threshold=64, confirm_count=2, filter_shift=2, margin=16):
    return ((0x2 << 60) | (margin << 32) | (filter_shift << 24)
            | (confirm_count << 16) | det_threshold)


def report_word(report_period=4, rel_threshold=5, first_threshold=64):
    return (0x3 << 60) | (first_threshold << 16) | (rel_threshold << 8) | report_period


COMMIT_WORD = 0xF << 60
NOP_WORD = 0


# ----------------------------------------------------------------------------
# Expected walks
# ----------------------------------------------------------------------------

@dataclass
class BeamRecord:
    slot: int
    carrier: int
    cell: int
    ssb: int
    n_id: int
    rsrp: tuple
    noise: tuple
    groups: list
    alternatives: list


@dataclass
class StatusRecord:
    received: tuple
    dropped: tuple
    computed: tuple
    saturated: tuple
    relation: tuple = None
    figure: int = 0


@dataclass
class Walk:
    beams: list
    status: StatusRecord = None


@dataclass
class Beam:
    filtered: dict = field(default_factory=dict)
    run: int = 0
    confirmed: bool = False
    slot: int = None
    noise: tuple = None
    slot_noise: tuple = None
    seen_once: bool = False


def filter_step(y, x, shift):
    return y + ((x - y) >> shift)


class BlockModel:
    """Beam tracker, slots, profiles and report walks of sections 5 and 6."""

    def __init__(self, waveforms, track_beams=True, exact_cells=(), core_period_ns=CORE_PERIOD_NS):
        self.measurer = Measurer(waveforms)
        self.core_per_rx = RX_PERIOD_NS / core_period_ns
        self.track_beams = track_beams
        # cells (carrier, cell slot) whose profiles are checked on the
        # window of their exact origin
        self.exact_cells = set(exact_cells)
        self.walks = []
        self.notes = []
        self.group_count = 0
        self.received = (0, 0)
        self.rx_dropped = (0, 0)
        self.now = 0.0
        self.last_start = -1e9
        self.held = False
        self.released = None
        self.core_reset()

    # ------------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------------

    def core_reset(self):
        self.config = dict(RESET_CONFIG)
        self.cells = {(c, s): (0, 0) for c in range(4) for s in range(8)}
        self.shadow = None
        self.pending = None
        self.beams = {}
        self.slots = [None] * SLOTS
        self.accumulated = [[] for _ in range(SLOTS)]
        self.burst_seen = {}
        self.period_cells = set()
        self.settled = set()
        self.origin = {(c, s): 0 for c in range(4) for s in range(8)}
        self.period_first = {}
        self.period_seen = set()
        self.parity = None
        self.bursts = 0
        self.computed = (0, 0)
        self.core_dropped = (0, 0)
        self.saturated = (0, 0)
        self.open_walk = None
        self.counting = []
        self.search = None
        self.overtaken = set()
        self.search_clock = 0.0
        self.unslotted = set()
        self.walk_done = None
        self.search_done = None
        self.resume = None
        self.lane_done = (-math.inf, -math.inf)
        self.search_extra = 0
        self.search_least = 0
        self.search_from = None
        self.walk_end = None
        self.walk_start = None
        self.hold_start = None
        self.burst_time = 0.0

    def rx_reset(self):
        self.received = (0, 0)
        self.rx_dropped = (0, 0)
        self.end_packet()

    # ------------------------------------------------------------------------
    # Configuration
    # ------------------------------------------------------------------------

    def config_word(self, word):
        if self.shadow is None:
            # a packet behind a waiting COMMIT builds on its shadow set
            base = self.pending or dict(config=self.config, cells=self.cells)
            self.shadow = dict(config=dict(base["config"]), cells=dict(base["cells"]))
        opcode = word >> 60
        if opcode == 1:
            key = ((word >> 56) & 3, (word >> 52) & 7)
            self.shadow["cells"][key] = ((word >> 48) & 1, word & 0x3FF)
        elif opcode == 2:
            self.shadow["config"].update(det_threshold=word & 0x3FF,
                                         confirm_count=(word >> 16) & 0xF,
                                         filter_shift=(word >> 24) & 7,
                                         margin=(word >> 32) & 0x3FF)
        elif opcode == 3:
            self.shadow["config"].update(report_period=word & 0xF,
                                         rel_threshold=(word >> 8) & 0xF,
                                         first_threshold=(word >> 16) & 0x3FF)
        elif opcode == 0xF:
            self.pending = self.shadow
            self.shadow = None

    def end_packet(self):
        """A sample beat or a reset cuts an open packet and a waiting COMMIT."""
        if self.shadow is not None:
            self.shadow = None
            self.pending = None

    def apply_pending(self):
        if self.pending is None:
            return False
        new = self.pending
        self.pending = None
        if new["config"]["report_period"] != self.config["report_period"] and self.bursts:
            raise AmbiguousCase("report_period changed inside a report period")
        changed = [key for key in self.cells if new["cells"][key] != self.cells[key]]
        self.config = new["config"]
        self.cells = new["cells"]
        for carrier, slot in changed:
            self.clear_cell(carrier, slot)
        return bool(changed)

    def clear_cell(self, carrier, cell):
        for key in [k for k in self.beams if k[0] == carrier and k[1] == cell]:
            beam = self.beams.pop(key)
            if beam.slot is not None:
                self.slots[beam.slot] = None
                self.accumulated[beam.slot] = []
        for key in [k for k in self.burst_seen if k[0] == carrier and k[1] == cell]:
            del self.burst_seen[key]
        self.settled.discard((carrier, cell))
        self.period_cells.discard((carrier, cell))
        self.origin[(carrier, cell)] = 0
        self.period_first.pop((carrier, cell), None)
        self.period_seen.discard((carrier, cell))

    # ------------------------------------------------------------------------
    # Carrier-ports
    # ------------------------------------------------------------------------

    def carrier_port(self, cp, lost=False):
        if lost:
            if self.pending is not None:
                raise AmbiguousCase("configuration pending on a dropped carrier-port")
            self.received = add(self.received, 1)
            self.rx_dropped = add(self.rx_dropped, 1)
            self.end_packet()
            return

        self.end_packet()
        changed = self.apply_pending()
        jobs = [(cell, n_id) for (carrier, cell), (enable, n_id) in sorted(self.cells.items())
                if carrier == cp.carrier and enable]

        # only a carrier-port with an enabled cell takes part in the parity
        if jobs:
            if self.parity is not None and cp.parity != self.parity:
                if changed:
                    raise AmbiguousCase("configuration change on the first carrier-port of a burst")
                self.burst_end()
            self.parity = cp.parity

        # The lane's jobs in arrival order, for the time at which the burst
        # ends. No more than the RE buffer's halves and the lane's own
        # carrier-port wait, as a later one is dropped.
        end = self.now + (cp.last_beat - cp.first_beat) * self.core_per_rx
        queued = JOB_CYCLES * len(jobs)
        self.lane_done = (max(self.lane_done[0], end + JOB_READY[0]) + (0 if cp.may_drop else queued),
                          min(max(self.lane_done[1], end + JOB_READY[1]) + queued,
                              end + JOB_READY[1] + LANE_QUEUE * queued))

        self.received = add(self.received, 1)
        if cp.may_drop:
            self.rx_dropped = add(self.rx_dropped, 0, 1)
        low, high = self.measurer.saturations(cp.wave, cp.gain)
        self.saturated = (min(self.saturated[0] + low, SATURATION_MAX),
                          min(self.saturated[1] + high, SATURATION_MAX))
        self.computed = add(self.computed, 0 if cp.may_drop else len(jobs), len(jobs))
        if not self.track_beams:
            return
        if cp.may_drop:
            raise AmbiguousCase("a carrier-port that may be dropped while beams are tracked")

        last_beat = self.search_clock + (cp.last_beat - cp.first_beat) * self.core_per_rx
        for order, (cell, n_id) in enumerate(jobs):
            exact = (cp.carrier, cell) in self.exact_cells
            result = self.measurer.measure(cp.wave, cp.gain, n_id, self.config["det_threshold"],
                                           self.origin[(cp.carrier, cell)] if exact else None)
            first = self.measurer.first_path(cp.wave, cp.gain, n_id, self.origin[(cp.carrier, cell)],
                                             self.config["first_threshold"])
            if result is None or not result.detected:
                if first is not None:
                    self.period_seen.add((cp.carrier, cell))
                continue
            if first is not None:
                self.period_first.setdefault((cp.carrier, cell), []).append(first)
            if exact:
                job = self.measurer.lane_job(cp.wave, cp.gain, n_id, self.origin[(cp.carrier, cell)],
                                             self.config["first_threshold"])
                if job["hyp"] != result.hypothesis:
                    raise AmbiguousCase(f"cell {cp.carrier},{cell}: the lane's hypothesis"
                                        f" {job['hyp']} is not the transmitted one")
                result = replace(result, exact_bins=self.measurer.window_bins(
                    cp.wave, cp.gain, n_id, self.origin[(cp.carrier, cell)],
                    self.config["first_threshold"]))
            result = replace(result, filter_shift=self.config["filter_shift"],
                             origin=self.origin[(cp.carrier, cell)])
            key = (cp.carrier, cell, cp.burst_pos * 8 + result.hypothesis)
            self.burst_seen.setdefault(key, []).append(result)
            self.period_cells.add((cp.carrier, cell))
            beam = self.beams.get(key)
            arrival = (last_beat + RESULT_LATENCY[0] + JOB_CYCLES * order,
                       last_beat + RESULT_LATENCY[1] + JOB_CYCLES * (order + 1))
            if self.open_walk is not None and key in self.open_walk[1]:
                self.walk_add((end + RESULT_LATENCY[0] + JOB_CYCLES * order,
                               end + RESULT_LATENCY[1] + JOB_CYCLES * (order + 1)))
            latest = end + RESULT_LATENCY[1] + JOB_CYCLES * (order + 1) - BURST_END_LATENCY
            if self.walk_done is not None and self.before_read(key, latest):
                self.walk_contribution(key, result)
            elif self.before_take(key, (end + RESULT_LATENCY[0] + JOB_CYCLES * order
                                        - BURST_END_LATENCY, latest)):
                self.unslotted.add(key)
            elif self.racing(key, self.now + (cp.last_beat - cp.first_beat) * self.core_per_rx
                             + RESULT_LATENCY[0] + JOB_CYCLES * order):
                self.racing_contribution(key, result)
            elif beam is not None and beam.slot is not None:
                if self.before_search(key, arrival):
                    self.unslotted.add(key)
                else:
                    self.accumulated[beam.slot].append((result, None, None))

    def before_search(self, key, arrival):
        """Section 5.4: a result that the slot search has not yet met adds nothing."""
        beam_index = (key[0] << 9) | (key[1] << 6) | key[2]
        reach = SEARCH_START + SEARCH_PER_BEAM * beam_index
        if key in self.overtaken and arrival[0] < reach:
            raise AmbiguousCase(f"beam {key}: result at {arrival[0]:.0f} to {arrival[1]:.0f} cycles,"
                                f" before the pace of {reach} that a later walk's end cuts short")
        if self.search is None or key not in self.search:
            return False
        if arrival[1] + SEARCH_MARGIN <= reach:
            return True
        if arrival[0] < reach:
            raise AmbiguousCase(f"beam {key}: result at {arrival[0]:.0f} to {arrival[1]:.0f} cycles,"
                                f" slot search from {reach}")
        return False

    def before_take(self, key, arrival):
        """A result of a beam that the last search gives a slot, sure to come before the take."""
        if self.search is None or key not in self.search or self.search_done is None:
            return False
        if self.open_walk is not None and key in self.open_walk[1]:
            return False
        if self.walk_done is not None and arrival[1] < self.walk_done[0]:
            return True
        if key in self.search_from["displacing"] and arrival[0] < self.search_done[1]:
            raise AmbiguousCase(f"beam {key}: result at {arrival[0]:.0f} to {arrival[1]:.0f} cycles,"
                                f" slot given by a weakest-holder search that ends by"
                                f" {self.search_done[1]:.0f}")
        return False

    def racing(self, key, arrival):
        """A result that may arrive before the open walk has passed its beam's slot."""
        if self.open_walk is None:
            return False
        if arrival >= self.walk_end:
            self.close_walk()
            return False
        walk, snapshot = self.open_walk
        if key in snapshot:
            index = [record.slot for record in walk.beams].index(snapshot[key])
            passed = (self.walk_start + BOUNDARY_WALK[1] + MARK_PER_SLOT * len(walk.beams)
                      + WALK_PER_SLOT[1] * (index + 1))
            if arrival >= passed and (self.hold_start is None or self.hold_start >= passed):
                return False
        return True

    def before_read(self, key, latest):
        """A result that surely reaches the tracker before the open walk starts reading."""
        return (self.open_walk is not None and key in self.open_walk[1]
                and latest < self.walk_reads[0])

    def walk_contribution(self, key, result):
        """Section 6.1: the walk waits for an add to a slot it has not reached.

        The add counts in the walk's report on the record's origin, also
        when the cell's origin moved at the boundary (moments aligns it).
        """
        walk, snapshot = self.open_walk
        for record in walk.beams:
            if record.slot == snapshot[key]:
                record.pending.append((result, None, None))
                record.noise = hull(record.noise, result.noise)

    def racing_contribution(self, key, result):
        """A profile finishing during a walk lands before or after its read.

        Group bit 1 means before the read, in the open walk; bit 0 means
        after it, in the next period, or nowhere when the beam has no slot
        at that time. Either report aligns the add to its own origin, so an
        origin moved at the boundary shifts the add in the walk's report.
        """
        walk, snapshot = self.open_walk
        old_slot = snapshot.get(key)
        beam = self.beams.get(key)
        new_slot = beam.slot if beam is not None else None
        if old_slot is None and new_slot is None:
            return
        if old_slot is not None and new_slot is not None and old_slot != new_slot:
            raise AmbiguousCase(f"beam {key} changes slot while its profile races the walk")
        group = self.group_count
        self.group_count += 1
        if old_slot is not None:
            for record in walk.beams:
                if record.slot == old_slot:
                    record.pending.append((result, group, 1))
                    record.noise = hull(record.noise, result.noise)
        if new_slot is not None:
            self.accumulated[new_slot].append((result, group, 0))

    # ------------------------------------------------------------------------
    # Bursts and report boundaries
    # ------------------------------------------------------------------------

    def burst_end(self):
        config = self.config
        searching = self.search_open()
        for key, beam in self.beams.items():
            if key not in self.burst_seen:
                beam.run = 0
                beam.confirmed = False
        for key, results in self.burst_seen.items():
            beam = self.beams.setdefault(key, Beam())
            x = (max(r.rsrp[0] for r in results), max(r.rsrp[1] for r in results))
            if not beam.seen_once:
                beam.filtered = {"restart": x, "continue": x}
            else:
                # the largest proposal over the burst's cell-ports, each
                # with the filter_shift of its own carrier-port
                def step(y):
                    return (max(filter_step(y[0], r.rsrp[0], r.filter_shift) for r in results),
                            max(filter_step(y[1], r.rsrp[1], r.filter_shift) for r in results))
                beam.filtered["continue"] = step(beam.filtered["continue"])
                if beam.run == 0:
                    beam.filtered["restart"] = x
                else:
                    beam.filtered["restart"] = step(beam.filtered["restart"])
            beam.seen_once = True
            beam.run = min(beam.run + 1, 7)
            beam.confirmed = beam.run >= max(1, config["confirm_count"])
            noise = None
            for r in results:
                noise = hull(noise, r.noise)
            beam.noise = noise
            if beam.slot is not None and key not in self.unslotted:
                beam.slot_noise = noise
        if searching:
            self.check_search()
        self.burst_seen = {}
        self.unslotted = set()
        self.bursts += 1
        if self.bursts >= max(1, config["report_period"]) and self.boundary_free():
            self.bursts = 0
            self.report_boundary()

    def burst_end_time(self):
        """The burst ends at its opener, or later when the lane still measures it."""
        return (max(self.burst_time, self.lane_done[0] + BURST_END_AFTER_JOB),
                max(self.burst_time, self.lane_done[1] + BURST_END_AFTER_JOB))

    def boundary_free(self):
        """A burst end is a boundary only after the last walk and the slot search after it."""
        end = self.burst_end_time()
        if self.walk_done is not None and end[0] >= self.walk_done[1]:
            self.walk_done = None
        if self.search_done is None:
            return True
        low, high = self.search_done
        if end[0] >= high:
            self.search_done = None
            return True
        if end[1] < low or self.held:
            return False
        raise AmbiguousCase(f"burst end at {end[0]:.0f} to {end[1]:.0f} cycles, last slot search"
                            f" over between {low:.0f} and {high:.0f}")

    def search_open(self):
        """The walk of the last boundary or its slot search may still run at this burst end.

        The update then costs the search a sweep, and restarts a
        weakest-holder search that it meets.
        """
        if self.search_done is None:
            return False
        end = self.burst_end_time()
        if end[0] >= self.search_done[1]:
            return False
        if self.walk_done is None or end[1] >= self.walk_done[0]:
            restart = SWEEP_CYCLES + (WEAKEST_SEARCH if self.search_from["weakest"] else 0)
            self.search_extra += restart
            self.search_done = (self.search_done[0], self.search_done[1] + restart)
        return True

    def filtered(self, beam):
        return hull(beam.filtered["restart"], beam.filtered["continue"])

    def report_boundary(self):
        self.close_walk()
        walk = Walk([])
        snapshot = {}
        for slot, key in enumerate(self.slots):
            if key is None:
                continue
            beam = self.beams[key]
            snapshot[key] = slot
            record = BeamRecord(slot, key[0], key[1], key[2],
                                self.cells[(key[0], key[1])][1],
                                self.filtered(beam),
                                beam.slot_noise if beam.slot_noise is not None else (0, 0),
                                [], [])
            record.base = self.accumulated[slot]
            record.pending = []
            record.rel_threshold = self.config["rel_threshold"]
            record.settled = (key[0], key[1]) in self.settled
            record.origin = self.origin[(key[0], key[1])]
            record.exact = (key[0], key[1]) in self.exact_cells
            walk.beams.append(record)
        walk.status = StatusRecord(self.received, self.total_dropped(),
                                   self.computed, self.saturated)
        self.walks.append(walk)
        self.counting.append(walk)
        self.accumulated = [[] for _ in range(SLOTS)]

        self.settled |= self.period_cells
        self.period_cells = set()
        self.move_origins()
        self.search_overtaken()
        weakest, takes = self.assign_slots()
        self.open_walk = (walk, snapshot)
        slots = len(walk.beams)

        start = self.burst_end_time()
        self.walk_start = start[1]
        self.hold_start = start[1] if self.held else None
        self.walk_end = (math.inf if self.held else
                         start[1] + BOUNDARY_WALK[1] + WALK_PER_SLOT[1] * slots)
        self.walk_done = (start[0] + WALK_DONE[0]
                          + WALK_DONE_PER_SLOT[0] * max(0, slots - WALK_PIPELINE_SLOTS),
                          math.inf if self.held else
                          start[1] + WALK_DONE[1] + WALK_PIPELINE_PER_SLOT * slots
                          + WALK_DONE_PER_SLOT[1] * max(0, slots - WALK_PIPELINE_SLOTS))
        self.search_extra = (SEARCH_PER_TAKE * takes + WEAKEST_SEARCH * weakest
                             + SEARCH_PER_BEAM_READ * len(self.beams))
        self.search_least = WEAKEST_PER_SLOT * SLOTS * len(self.search_from["displacing"])
        self.walk_reads = (start[0] + WALK_READ[0],
                           start[1] + WALK_READ[1] + WALK_DONE_PER_SLOT[1] * slots)
        self.walk_wait = 0
        self.set_search_done()

    def search_overtaken(self):
        """A slot still closed at the next walk's end opens there, which the model does not follow.

        A result of such a beam before the pace would have passed it is
        refused; a later one adds.
        """
        for key in self.search or ():
            beam_index = (key[0] << 9) | (key[1] << 6) | key[2]
            if self.search_clock < SEARCH_START + SEARCH_PER_BEAM * beam_index + SEARCH_MARGIN:
                self.overtaken.add(key)

    def resume_search(self, push):
        """The search's end after a wait, bounded from the walk's status beat.

        The model runs on from the wait as if the bench went on there. A
        carrier-port that its spacing holds back (push) starts as late on
        the bench only when the bench went on before, so the bound moves
        with it.
        """
        wait, extra = self.resume
        self.resume = None
        if self.search_done is None:
            return
        latency = min(BURST_END_LATENCY, BURST_END_NS * self.core_per_rx / RX_PERIOD_NS)
        low, high = self.search_done
        high = min(high, wait + push + SEARCH_DONE[1] + extra - STATUS_DRAIN
                   - self.core_per_rx - latency)
        self.search_done = (min(low, high), high)

    def set_search_done(self):
        self.search_done = (self.walk_done[0] + SEARCH_DONE[0] + self.search_least,
                            self.walk_done[1] + SEARCH_DONE[1] + self.search_extra)

    def walk_add(self, arrival):
        """A walked slot's add in flight when the walk reads it makes the walk wait."""
        if self.walk_done is None or self.walk_wait:
            return
        arrival = (arrival[0] - BURST_END_LATENCY, arrival[1] - BURST_END_LATENCY)
        if arrival[1] + ADD_CYCLES < self.walk_reads[0] or arrival[0] > self.walk_reads[1]:
            return
        self.walk_wait = 1
        self.walk_done = (self.walk_done[0], self.walk_done[1] + ADD_WAIT)
        self.set_search_done()

    def move_origins(self):
        """Section 5.5: each cell's origin moves to its earliest first path.

        A cell with first paths in the period, but none in a detected
        cell-port, steps 64 bins later as a signed byte instead.
        """
        for cell_key, firsts in self.period_first.items():
            self.origin[cell_key] = max(ORIGIN_RANGE[0], min(ORIGIN_RANGE[1], min(firsts)))
        for cell_key in self.period_seen - set(self.period_first):
            self.origin[cell_key] = (self.origin[cell_key] + ORIGIN_STEP + 128) % 256 - 128
        self.period_first = {}
        self.period_seen = set()

    def total_dropped(self):
        return add(self.rx_dropped, *self.core_dropped)

    def close_counters(self):
        """Carrier-ports sent before the bench waits may reach any open status."""
        for walk in self.counting:
            walk.status.received = (walk.status.received[0], self.received[1])
            walk.status.dropped = (walk.status.dropped[0], self.total_dropped()[1])
            walk.status.computed = (walk.status.computed[0], self.computed[1])
            walk.status.saturated = (walk.status.saturated[0], self.saturated[1])
        self.counting = []

    def close_walk(self):
        if self.open_walk is None:
            return
        walk, _ = self.open_walk
        for record in walk.beams:
            self.finish_record(record)
        self.open_walk = None

    def finish_record(self, record):
        contributions = record.base + record.pending
        groups = sorted({g for _, g, _ in contributions if g is not None})
        if len(groups) > 2:
            raise AmbiguousCase(f"slot {record.slot} has more than two racing profiles")
        record.groups = groups
        origin = None
        if record.exact:
            if groups:
                raise AmbiguousCase(f"slot {record.slot}: racing profile on an exact origin")
            origin = record.origin
        for choice in range(1 << len(groups)):
            bits = {g: (choice >> i) & 1 for i, g in enumerate(groups)}
            chosen = [r for r, g, want in contributions if g is None or bits[g] == want]
            record.alternatives.append(moments(chosen, record.rel_threshold, record.settled,
                                               origin, record.origin))

    # ------------------------------------------------------------------------
    # Slot assignment, section 5.4
    # ------------------------------------------------------------------------

    def assign_slots(self):
        """Frees and takes of the slot search; returns its weakest-holder searches and takes."""
        for slot, key in enumerate(self.slots):
            if key is not None and not self.beams[key].confirmed:
                self.beams[key].slot = None
                self.slots[slot] = None
        levels = {key: self.filtered(beam) for key, beam in self.beams.items()}
        confirmed = {key: beam.confirmed for key, beam in self.beams.items()}
        margin = self.config["margin"]
        takes, weakest_searches = self.plan_search(self.slots, levels, confirmed, margin)

        # Beams that the search reads with a slot: the holders, less those
        # that a beam earlier in beam order displaces
        displaced = {holder for key, _, holder in takes if holder is not None and key < holder}
        self.search_from = dict(slots=list(self.slots), levels=levels, confirmed=confirmed,
                                margin=margin, takes=takes, weakest=weakest_searches,
                                held={key for key in self.slots if key is not None} - displaced,
                                displacing={key for key, _, holder in takes if holder is not None})
        self.search = set()
        for key, slot, holder in takes:
            if holder is not None:
                self.beams[holder].slot = None
            self.take_slot(key, slot)
            self.search.add(key)
        return weakest_searches, len(takes)

    def plan_search(self, slots, levels, confirmed, margin):
        """Takes in beam order, as (beam, slot, holder displaced), and weakest-holder searches."""
        slots = list(slots)
        owners = {key for key in slots if key is not None}
        takes = []
        weakest_searches = 0
        weakest_known = False
        for key in sorted(confirmed):
            if not confirmed[key] or key in owners:
                continue
            if None in slots:
                slot = slots.index(None)
                takes.append((key, slot, None))
            else:
                # One search serves every beam up to the next take
                if not weakest_known:
                    weakest_searches += 1
                    weakest_known = True
                strength = levels[key]
                holders = [(levels[k], s) for s, k in enumerate(slots)]
                floor_high = min(h[0][1] for h in holders)
                bottom = [h for h in holders if h[0][0] <= floor_high]
                if all(strength[1] - h[0][0] <= margin for h in bottom):
                    continue
                if len(bottom) != 1:
                    raise AmbiguousCase(f"beam {key}: weakest holder not unique")
                (weakest, slot), = bottom
                if strength[0] - weakest[1] <= margin:
                    if strength[1] - weakest[0] > margin:
                        raise AmbiguousCase(f"beam {key} against slot {slot}: margin undecided")
                    continue
                owners.discard(slots[slot])
                takes.append((key, slot, slots[slot]))
            weakest_known = False
            slots[slot] = key
            owners.add(key)
        return takes, weakest_searches

    def check_search(self):
        """A burst update that the slot search may meet must leave its takes as they are.

        The model has run the search at the boundary, but the search reads
        each beam once, in beam order, as it finds it, and a weakest-holder
        search that an update meets starts again on the new levels. No beam
        that the search reads without a slot may change its confirmation,
        and the takes must stand with each level widened over every update
        that the search may meet.
        """
        start = self.search_from
        for key, beam in self.beams.items():
            if key not in start["held"] and beam.confirmed != start["confirmed"].get(key, False):
                raise AmbiguousCase(f"beam {key} changes confirmation before the slot search"
                                    " may read it")
        for key, level in start["levels"].items():
            if key in self.beams:
                start["levels"][key] = hull(level, self.filtered(self.beams[key]))
        if self.config["margin"] != start["margin"]:
            raise AmbiguousCase("margin changed while the slot search may run")
        takes, _ = self.plan_search(start["slots"], start["levels"], start["confirmed"],
                                    start["margin"])
        if takes != start["takes"]:
            raise AmbiguousCase("a burst update may change the takes of the slot search")

    def take_slot(self, key, slot):
        self.slots[slot] = key
        self.beams[key].slot = slot
        self.beams[key].slot_noise = None
        self.accumulated[slot] = []

    # ------------------------------------------------------------------------
    # Schedule
    # ------------------------------------------------------------------------

    def run(self, schedule):
        for item in schedule:
            if isinstance(item, Config):
                for word in item.words:
                    self.config_word(word)
                self.search_clock += len(item.words) * self.core_per_rx
                self.now += len(item.words) * self.core_per_rx
            elif isinstance(item, Idle):
                self.search_clock += item.cycles * self.core_per_rx
                self.now += item.cycles * self.core_per_rx
            elif isinstance(item, Tready):
                held = item.mode != 0 and item.high_max == 0
                if self.held and not held:
                    self.released = self.now
                if held and not self.held and self.open_walk is not None:
                    self.hold_start = self.now
                    self.walk_end = math.inf
                    if self.walk_done is not None:
                        self.walk_done = (self.walk_done[0], math.inf)
                        self.search_done = (self.search_done[0], math.inf)
                self.held = held
            elif isinstance(item, WaitWalk):
                if self.open_walk is None:
                    self.search = None
                # the walk waited for has ended, so every slot it cut short is open
                self.overtaken = set()
                self.close_walk()
                self.close_counters()
                self.search_clock = 0.0
                if self.held:
                    raise AmbiguousCase("wait for a walk while rpt_tready is held")
                if self.walk_done is not None:
                    # the walk has ended, after any hold, and its search
                    # ends at its own pace from there
                    low, high = self.search_done
                    low = min(low, self.now + SEARCH_AFTER_WAIT + self.search_least)
                    if self.released is not None:
                        low = max(low, self.released + SEARCH_AFTER_WAIT)
                    self.search_done = (low, high)
                    self.resume = (self.now, self.search_extra)
                    self.walk_done = None
                self.released = None
                item.walks = len(self.walks)
            elif isinstance(item, Reset):
                if self.open_walk is not None:
                    raise AmbiguousCase("reset while a walk is open")
                if item.kind == "core":
                    self.core_reset()
                else:
                    self.rx_reset()
            elif isinstance(item, CarrierPort):
                # the bench starts a carrier-port spacing clk_rx cycles after
                # the last one's start, or at once when that time has passed
                start = max(self.now, self.last_start + item.spacing * self.core_per_rx)
                if self.resume is not None:
                    self.resume_search(start - self.now)
                self.now = start
                self.last_start = self.now
                self.burst_time = self.now
                self.schedule_carrier_port(item)
                self.search_clock += max(item.spacing, item.last_beat - item.first_beat) * self.core_per_rx
                self.now += (item.last_beat - item.first_beat) * self.core_per_rx
        self.close_walk()
        self.close_counters()
        return self.walks

    def schedule_carrier_port(self, cp):
        if cp.first_beat > 0:
            # leftover beats of a cut carrier-port: no symbol 1, so no new
            # carrier-port, but a count is not excluded
            self.received = add(self.received, 0, 1)
            self.rx_dropped = add(self.rx_dropped, 0, 1)
            self.end_packet()
            return
        if cp.event == "core_reset":
            if self.open_walk is not None or self.counting:
                raise AmbiguousCase("core reset while a walk is open")
            self.received = add(self.received, 0, 1)
            self.rx_dropped = add(self.rx_dropped, 0, 1)
            self.core_reset()
            return
        if cp.event == "rx_reset":
            if self.open_walk is not None:
                raise AmbiguousCase("rx reset while a walk is open")
            if self.parity is not None and cp.parity != self.parity:
                raise AmbiguousCase("rx reset on the first carrier-port of a burst")
            self.core_dropped = add(self.core_dropped, 0, 1)
            self.rx_reset()
            return
        if cp.event == "core_hold":
            if self.parity is not None and cp.parity != self.parity:
                raise AmbiguousCase("overflow on the first carrier-port of a burst")
            self.carrier_port(cp, lost=True)
            return
        self.carrier_port(cp)
