"""Reference model of Ventnor-ILA, bit-exact where the specification fixes the arithmetic."""

import numpy as np

SAMPLES = 8
SAMPLE_BITS = 16
OBS_BITS = 12
TRIM_INT_MAX = 4095
TRIM_FRAC_STEPS = 256
LATENCY = 9
BINS = 1024
WINDOW_BINS = 256
WINDOW_START_MAX = BINS - WINDOW_BINS
ACC_BITS = 40
BIN_BITS = 32
HISTORY_CYCLES = 4096
OBS_DELAY = 8
REF_LATENCY = 4
REF_WINDOW_SAMPLES = 15
POSITION_BITS = 24

TERN_ZERO = 0b00
TERN_POS = 0b10
TERN_NEG = 0b11


def wrap_signed(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# word packing

def pack_word(samples, bits):
    word = 0
    for k, sample in enumerate(samples):
        word |= to_unsigned(int(sample), bits) << (bits * k)
    return word


def unpack_word(word, bits, count=SAMPLES):
    return [wrap_signed(word >> (bits * k), bits) for k in range(count)]


# trim path

def interpolate(x, x_prev, frac):
    if not 0 <= frac < TRIM_FRAC_STEPS:
        raise ValueError("fraction out of range")
    return ((TRIM_FRAC_STEPS - frac) * x + frac * x_prev + 128) >> 8


def trimmed_sample(x, s, trim_int, trim_frac):
    """Output sample at output sample time s; x maps input sample time to value (0 before time 0)."""
    newer = s - SAMPLES * LATENCY - trim_int
    return interpolate(x(newer), x(newer - 1), trim_frac)


class TrimPath:
    """Cycle model of the trim path: one call to step() per core cycle, from the first cycle after reset."""

    def __init__(self, fill_cycle=0):
        self.fill_cycle = fill_cycle
        self.samples = []
        self.cycle = 0
        self.update_seen = False
        self.schedule = [(0, 0, 0)]

    def input_sample(self, s):
        if s < 0 or s >= len(self.samples):
            return 0
        return self.samples[s]

    def active_trim(self, cycle):
        trim = self.schedule[0]
        for entry in self.schedule:
            if entry[0] <= cycle:
                trim = entry
        return trim[1], trim[2]

    def step(self, in_samples, in_update=False, pend_valid=False, pend_int=0, pend_frac=0):
        """Returns (out_samples, trim_taken, filled) for this cycle."""
        cycle = self.cycle
        self.samples.extend(int(v) for v in in_samples)

        # strobe registered at stage 1, taken one cycle later
        trim_taken = False
        if self.update_seen and pend_valid:
            if not (0 <= pend_int <= TRIM_INT_MAX and 0 <= pend_frac < TRIM_FRAC_STEPS):
                raise ValueError("pending trim out of range")
            trim_taken = True
            self.schedule.append((cycle - 1 + LATENCY, pend_int, pend_frac))
        self.update_seen = bool(in_update)

        filled = cycle >= self.fill_cycle
        if filled:
            trim_int, trim_frac = self.active_trim(cycle)
            out = [trimmed_sample(self.input_sample, SAMPLES * cycle + k, trim_int, trim_frac)
                   for k in range(SAMPLES)]
        else:
            out = [0] * SAMPLES
        self.cycle += 1
        return out, trim_taken, filled


# ternary quantizer

def ternary(x, threshold):
    if x > threshold:
        return 1
    if x < -threshold:
        return -1
    return 0


def ternary_code(value):
    return {0: TERN_ZERO, 1: TERN_POS, -1: TERN_NEG}[value]


def code_value(code):
    if code == TERN_POS:
        return 1
    if code == TERN_NEG:
        return -1
    if code == TERN_ZERO:
        return 0
    raise ValueError("undefined ternary code %d" % code)


def ternary_word(samples, threshold):
    word = 0
    for k, x in enumerate(samples):
        word |= ternary_code(ternary(x, threshold)) << (2 * k)
    return word


# reference history

class History:
    """Ternary own-output samples by out_data port time, and the reference window read."""

    def __init__(self, threshold):
        self.threshold = threshold
        self.words = {}
        self.hist_cycles = 0

    def write(self, port_cycle, out_samples):
        """Record the output word that out_data shows in port_cycle (hist_valid high two cycles earlier)."""
        self.words[port_cycle] = [ternary(x, self.threshold) for x in out_samples]
        self.hist_cycles = min(self.hist_cycles + 1, HISTORY_CYCLES)

    def sample(self, s):
        word = self.words.get(s // SAMPLES)
        if word is None:
            raise KeyError("own-output sample %d is not in the history" % s)
        return word[s % SAMPLES]

    def reference_window(self, cycle, lag):
        """Values of ref_window in core cycle `cycle` for the ref_lag given REF_LATENCY cycles before."""
        t = cycle - OBS_DELAY
        first = SAMPLES * t - lag - (SAMPLES - 1)
        return [self.sample(first + i) for i in range(REF_WINDOW_SAMPLES)]


def pack_reference_window(values):
    return pack_word([ternary_code(v) for v in values], 2)


def tile_sums(obs_samples, window):
    """Products of one tile: lag L + j for j = 0..7 against a window read with lag L."""
    return [sum(obs_samples[k] * window[k - j + SAMPLES - 1] for k in range(SAMPLES))
            for j in range(SAMPLES)]


# correlator

def pass_count(lags):
    return -(-BINS // lags)


def window_ready(hist_cycles, lag_base, lags):
    return SAMPLES * hist_cycles >= lag_base + pass_count(lags) * lags + 16


def scale_bin(total, scale):
    if not 0 <= scale <= 8:
        raise ValueError("scale out of range")
    return saturate(wrap_signed(total, ACC_BITS) >> scale, BIN_BITS)


def lag_sums(obs, ref, word_times, lags):
    """Direct 40-bit sums for each lag over the given observation words.

    obs maps a port cycle to its 8 observation samples; ref maps an own-output sample time to -1, 0 or +1.
    """
    totals = []
    for lag in lags:
        total = 0
        for t in word_times:
            samples = obs(t)
            for k in range(SAMPLES):
                s = SAMPLES * t + k
                total += samples[k] * ref(s - lag)
        totals.append(wrap_signed(total, ACC_BITS))
    return totals


def window_bins(obs, ref, lag_base, pass_words, lags, scale):
    """Bins of a window; pass_words[p] is the list of port cycles that pass p sums."""
    passes = pass_count(lags)
    if len(pass_words) != passes:
        raise ValueError("expected %d passes" % passes)
    bins = []
    for p in range(passes):
        count = min(lags, BINS - p * lags)
        lag_list = [lag_base + p * lags + j for j in range(count)]
        bins.extend(scale_bin(total, scale) for total in lag_sums(obs, ref, pass_words[p], lag_list))
    return bins


def circular_correlation(obs_samples, ref_values, lags):
    """One-period sums of obs[s] * ref[s - L] for periodic sequences of equal length."""
    obs_array = np.asarray(obs_samples, dtype=np.int64)
    ref_array = np.asarray(ref_values, dtype=np.int64)
    if obs_array.shape != ref_array.shape:
        raise ValueError("period mismatch")
    return [int(np.dot(obs_array, np.roll(ref_array, lag))) for lag in lags]


def periodic_bins(obs_samples, ref_values, lag_base, int_length, scale):
    """Bins when observation and reference repeat every len/8 cycles and int_length is a multiple of it."""
    period = len(obs_samples) // SAMPLES
    if int_length % period:
        raise ValueError("integration length is not a multiple of the period")
    repeats = int_length // period
    sums = circular_correlation(obs_samples, ref_values, range(lag_base, lag_base + BINS))
    return [scale_bin(repeats * total, scale) for total in sums]


# statistics engine

def peak_search(bins):
    peak = 0
    for index, value in enumerate(bins):
        if value > bins[peak]:
            peak = index
    return peak


def window_start(peak):
    return max(0, min(WINDOW_START_MAX, peak - WINDOW_BINS // 2))


def refine(bins, peak):
    if peak in (0, BINS - 1):
        return 0
    y0 = bins[peak]
    ym = bins[peak - 1]
    yp = bins[peak + 1]
    n = yp - ym
    d = 2 * y0 - ym - yp
    if d == 0:
        return 0
    if d < 0:
        raise ValueError("bin %d is not a peak" % peak)
    magnitude = (128 * abs(n)) // d
    return -magnitude if n < 0 else magnitude


def position(lag_base, peak, delta):
    return (lag_base + peak) * TRIM_FRAC_STEPS + delta


def measure(bins, lag_base):
    """Returns (peak, window start, delta, position) of a full bank."""
    peak = peak_search(bins)
    delta = refine(bins, peak)
    return peak, window_start(peak), delta, position(lag_base, peak, delta)


def solve(positions, own):
    """Trim of chip `own` from the positions of a complete set: (int, frac, rejected).

    A set is rejected on every chip when its largest trim, the latest position minus the earliest, exceeds
    4,095 + 255/256 samples. The trim of a rejected set is returned as zero.
    """
    if len(positions) == 1:
        return 0, 0, False
    limit = (TRIM_INT_MAX + 1) * TRIM_FRAC_STEPS
    if max(positions) - min(positions) >= limit:
        return 0, 0, True
    trim = max(positions) - positions[own]
    return trim >> 8, trim & (TRIM_FRAC_STEPS - 1), False


# frames

def frame_header(source, hops, window_number, own_position, start):
    if not (0 <= source < 8 and 0 <= hops < 8 and 0 <= start <= WINDOW_START_MAX):
        raise ValueError("header field out of range")
    return ((source << 61) | (hops << 58) | (to_unsigned(window_number, 16) << 42)
            | (to_unsigned(own_position, POSITION_BITS) << 18) | (start << 8))


def parse_header(word):
    return {
        "source": (word >> 61) & 7,
        "hops": (word >> 58) & 7,
        "window": (word >> 42) & 0xFFFF,
        "position": (word >> 18) & 0xFFFFFF,
        "start": (word >> 8) & 0x3FF,
        "low": word & 0xFF,
    }


def frame_words(bins, start):
    window = bins[start:start + WINDOW_BINS]
    return [to_unsigned(window[2 * j], 32) | (to_unsigned(window[2 * j + 1], 32) << 32)
            for j in range(WINDOW_BINS // 2)]


def frame(source, hops, window_number, bins, lag_base):
    _, start, _, own_position = measure(bins, lag_base)
    return [frame_header(source, hops, window_number, own_position, start)] + frame_words(bins, start)
