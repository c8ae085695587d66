import filecmp
import os
import random
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
import ila_model as m  # noqa: E402

PERIOD = 160
LENGTH = 8 * PERIOD


def ramp(s):
    return s if s >= 0 else 0


def symmetric_source(seed):
    """Periodic source with y[u] = y[-u], whose ternary autocorrelation is symmetric about every peak."""
    rng = random.Random(seed)
    half = [m.wrap_signed(rng.getrandbits(16), 16) for _ in range(LENGTH // 2 + 1)]
    return [half[u] if u <= LENGTH // 2 else half[LENGTH - u] for u in range(LENGTH)]


def own_output(source, trim_int, trim_frac):
    def x(s):
        return source[s % LENGTH]
    return [m.trimmed_sample(x, s, trim_int, trim_frac) for s in range(LENGTH)]


def measure_chip(output, delay, lag_base, threshold=8192):
    observation = [output[(s - delay) % LENGTH] >> 4 for s in range(LENGTH)]
    reference = [m.ternary(y, threshold) for y in output]
    bins = m.periodic_bins(observation, reference, lag_base, 2 * PERIOD, 2)
    return bins, m.measure(bins, lag_base)


# interpolator

@pytest.mark.parametrize("x, x_prev, frac, expected", [
    (1000, -500, 0, 1000),
    (1000, -500, 128, 250),
    (1000, -500, 255, -494),
    (-1, 0, 128, 0),
    (-1, -2, 128, -1),
    (-3, 5, 255, 5),
    (32767, 32767, 255, 32767),
    (-32768, -32768, 1, -32768),
    (-32768, 32767, 128, 0),
])
def test_interpolator(x, x_prev, frac, expected):
    assert m.interpolate(x, x_prev, frac) == expected


# trim path

def run_trim_path(cycles, strobes=(), pending=None, fill_cycle=0):
    path = m.TrimPath(fill_cycle=fill_cycle)
    outputs = []
    taken = []
    for cycle in range(cycles):
        word = [8 * cycle + k for k in range(8)]
        pend = pending(cycle) if pending else None
        out, trim_taken, _ = path.step(word, cycle in strobes, pend is not None, *(pend or (0, 0)))
        outputs.append(out)
        taken.append(trim_taken)
    return outputs, taken


def test_zero_trim_latency():
    outputs, _ = run_trim_path(20)
    assert outputs[9] == [0, 1, 2, 3, 4, 5, 6, 7]
    assert outputs[15] == [48, 49, 50, 51, 52, 53, 54, 55]


def test_trim_strobe_timing():
    outputs, taken = run_trim_path(40, strobes={20}, pending=lambda c: (5, 0) if c >= 21 else None)
    assert taken[21] and taken.count(True) == 1
    assert outputs[28][0] == 152
    assert outputs[29][0] == 155
    assert outputs[29] == [155, 156, 157, 158, 159, 160, 161, 162]


def test_trim_fraction_on_ramp():
    outputs, _ = run_trim_path(40, strobes={2}, pending=lambda c: (3, 200) if c == 3 else None)
    assert outputs[25][0] == 124
    assert outputs[25][7] == 131


def test_strobe_without_pending_changes_nothing():
    outputs, taken = run_trim_path(30, strobes={5, 6, 7})
    assert not any(taken)
    assert outputs[25][0] == 128


def test_output_zero_until_filled():
    outputs, _ = run_trim_path(30, fill_cycle=24)
    assert outputs[23] == [0] * 8
    assert outputs[24][0] == 120


def test_deepest_trim():
    x = ramp
    assert m.trimmed_sample(x, 8 * 600, 4095, 0) == 633
    assert m.trimmed_sample(x, 8 * 600, 4095, 128) == 633
    assert m.trimmed_sample(x, 8 * 600, 4095, 129) == 632


# quantizer and history

def test_ternary():
    assert [m.ternary(x, 100) for x in (101, 100, 0, -100, -101)] == [1, 0, 0, 0, -1]
    assert m.ternary_word([9000, -9000, 0, 8192, -8193, 8193, 0, -32768], 8192) == 0xCB0E


def test_reference_window():
    history = m.History(threshold=0)
    for cycle in range(4, 20):
        history.write(cycle, [1 if (8 * cycle + k) % 3 == 0 else -1 for k in range(8)])
    window = history.reference_window(20, 3)
    assert window == [-1, 1, -1, -1, 1, -1, -1, 1, -1, -1, 1, -1, -1, 1, -1]
    assert m.pack_reference_window(window[:3]) == 0x3B
    with pytest.raises(KeyError):
        history.reference_window(20, 60)


def test_tile_matches_direct_sum():
    rng = random.Random(7)
    history = m.History(threshold=0)
    for cycle in range(40):
        history.write(cycle, [rng.choice((-1, 0, 1)) for _ in range(8)])
    obs = {t: [rng.randint(-2048, 2047) for _ in range(8)] for t in range(30, 33)}
    tiles = [0] * 8
    for t in obs:
        window = history.reference_window(t + m.OBS_DELAY, 16)
        tiles = [a + b for a, b in zip(tiles, m.tile_sums(obs[t], window))]
    assert any(tiles)
    assert tiles == m.lag_sums(lambda t: obs[t], history.sample, list(obs), [16 + j for j in range(8)])


# correlator

def test_single_term_bins():
    def obs(t):
        return [0, 0, 0, 100, 0, 0, 0, 0] if t == 10 else [0] * 8

    def ref(s):
        return {50: 1, 60: -1}.get(s, 0)

    sums = m.lag_sums(obs, ref, range(8, 13), range(40))
    assert sums[33] == 100
    assert sums[23] == -100
    assert sum(abs(v) for v in sums) == 200


def test_scale_and_saturation():
    assert m.scale_bin(-5, 1) == -3
    assert m.scale_bin(1000, 3) == 125
    assert m.scale_bin(2 ** 31, 0) == 2 ** 31 - 1
    assert m.scale_bin(2 ** 33, 2) == 2 ** 31 - 1
    assert m.scale_bin(2 ** 33 - 4, 2) == 2 ** 31 - 1
    assert m.scale_bin(2 ** 33 - 8, 2) == 2 ** 31 - 2
    assert m.scale_bin(-2 ** 31 - 1, 0) == -2 ** 31
    assert m.scale_bin(-2 ** 39, 8) == -2 ** 31
    assert m.scale_bin(2 ** 39, 8) == -2 ** 31


def test_pass_count_and_window_ready():
    assert [m.pass_count(lags) for lags in (16, 40, 48, 64)] == [64, 26, 22, 16]
    assert m.window_ready(134, 0, 48)
    assert not m.window_ready(133, 0, 48)
    assert not m.window_ready(259, 1003, 48)
    assert m.window_ready(260, 1003, 48)
    assert m.window_ready(130, 0, 64)
    assert not m.window_ready(129, 0, 64)


def periodic_case():
    _, observation, reference = gen_cases.make_stimulus(seed=0xB22B, delay=1578, near=5, far=3, shift=7)
    return observation, reference


def pass_words(first, count, gaps):
    """Port cycles of `count` valid words from cycle `first`, skipping whole gaps (start, length)."""
    words = []
    t = first
    while len(words) < count:
        if not any(start <= t < start + length for start, length in gaps):
            words.append(t)
        t += 1
    return words


def direct_bins(observation, reference, words, lags):
    def obs(t):
        return observation[8 * (t % PERIOD):8 * (t % PERIOD) + 8]

    def ref(s):
        return reference[s % LENGTH]

    return m.lag_sums(obs, ref, words, lags)


@pytest.mark.parametrize("first, gaps", [(0, []), (1234, [(1300, 160), (1500, 320)]), (77, [(100, 160)])])
def test_periodic_bins_equal_direct_sum(first, gaps):
    observation, reference = periodic_case()
    lags = [1003 + b for b in (0, 1, 47, 48, 574, 575, 576, 1023)]
    expected = m.periodic_bins(observation, reference, 1003, 320, 0)
    direct = direct_bins(observation, reference, pass_words(first, 320, gaps), lags)
    assert direct == [expected[lag - 1003] for lag in lags]


def test_partial_gap_breaks_periodic_bins():
    observation, reference = periodic_case()
    expected = m.periodic_bins(observation, reference, 1003, 320, 0)
    direct = direct_bins(observation, reference, pass_words(50, 320, [(100, 37)]), [1578])
    assert direct[0] != expected[575]


def test_window_bins_by_pass():
    observation, reference = periodic_case()

    def obs(t):
        return observation[8 * (t % PERIOD):8 * (t % PERIOD) + 8]

    def ref(s):
        return reference[s % LENGTH]

    lag_base = 1003
    lags = 64
    starts = [500 + 330 * p for p in range(m.pass_count(lags))]
    words = [pass_words(start, 160, []) for start in starts]
    bins = m.window_bins(obs, ref, lag_base, words, lags, 3)
    assert bins == m.periodic_bins(observation, reference, lag_base, 160, 3)


# statistics engine

def test_peak_search_ties_and_negatives():
    assert m.peak_search([5, 9, 9, 3]) == 1
    assert m.peak_search([-5, -3, -3, -4]) == 1
    assert m.peak_search([7] + [0] * 1022 + [7]) == 0


@pytest.mark.parametrize("peak, start", [(0, 0), (100, 0), (128, 0), (129, 1), (500, 372), (896, 768), (1023, 768)])
def test_window_start(peak, start):
    assert m.window_start(peak) == start


def parabola(vertex_quarters, peak, height=10 ** 6):
    bins = [0] * 1024
    for x in (peak - 1, peak, peak + 1):
        bins[x] = height - (4 * x - vertex_quarters) ** 2
    return bins


def test_parabolic_refinement():
    assert m.refine(parabola(401, 100), 100) == 64
    assert m.refine(parabola(399, 100), 100) == -64
    assert m.refine(parabola(400, 100), 100) == 0
    assert m.refine([0] * 1023 + [5], 1023) == 0
    assert m.refine([5] + [1] * 1023, 0) == 0
    assert m.refine([0, 3, 3, 3, 0], 2) == 0
    assert m.refine([0, 10, 12, 11, 0], 2) == 42
    assert m.refine([0, 11, 12, 10, 0], 2) == -42


def test_position():
    bins = parabola(399, 100)
    assert m.measure(bins, 1000) == (100, 0, -64, 281536)
    assert m.position(31680, 1023, 0) == 8371968


# trim solver

def test_solver_two_chips():
    assert m.solve([25600, 26368], 0) == (3, 0, False)
    assert m.solve([25600, 26368], 1) == (0, 0, False)
    assert m.solve([25600, 26400, 25700], 0) == (3, 32, False)
    assert m.solve([25600, 26400, 25700], 2) == (2, 188, False)


def test_solver_single_chip():
    assert m.solve([123456], 0) == (0, 0, False)


def test_solver_rejects_4200_on_every_chip():
    positions = [25600, 25600 + 4200 * 256]
    assert m.solve(positions, 0) == (0, 0, True)
    assert m.solve(positions, 1) == (0, 0, True)
    assert m.solve([0, 4095 * 256 + 255], 0) == (4095, 255, False)
    assert m.solve([0, 4096 * 256], 0)[2]


@pytest.mark.parametrize("delays, positions_expected", [([100, 103], [25600, 26368]), ([300, 303], [76800, 77568])])
def test_solver_holds_trims_over_five_windows(delays, positions_expected):
    sources = [symmetric_source(11), symmetric_source(12)]
    trims = [(200, 128), (7, 0)]
    history = []
    for window in range(5):
        positions = []
        for chip in range(2):
            output = own_output(sources[chip], *trims[chip])
            _, (_, _, delta, own_position) = measure_chip(output, delays[chip], 0)
            assert delta == 0
            positions.append(own_position)
        assert positions == positions_expected
        solved = [m.solve(positions, chip) for chip in range(2)]
        trims = [(trim_int, trim_frac) for trim_int, trim_frac, _ in solved]
        history.append(trims)
    assert history == [[(3, 0), (0, 0)]] * 5


def test_two_lag_bases_agree():
    sources = [symmetric_source(21), symmetric_source(22)]
    delays = [500, 2500]
    lag_bases = [0, 2000]
    headers = []
    for chip in range(2):
        output = own_output(sources[chip], 0, 0)
        bins, (peak, start, _, _) = measure_chip(output, delays[chip], lag_bases[chip])
        assert peak == 500
        headers.append(m.frame(chip, 1, 9, bins, lag_bases[chip])[0])
    positions = [m.parse_header(word)["position"] for word in headers]
    assert positions == [128000, 640000]
    sets = [[m.solve(positions, chip) for chip in range(2)] for _ in range(2)]
    assert sets[0] == sets[1] == [(2000, 0, False), (0, 0, False)]


# frames

def test_frame_header():
    assert m.frame_header(5, 2, 0x1234, 0x0ABCDE, 447) == 0xA848D02AF379BF00
    assert m.frame_header(7, 7, 0xFFFF, 0xFFFFFF, 768) == 0xFFFFFFFFFFFF0000
    assert m.parse_header(0xA848D02AF379BF00) == {
        "source": 5, "hops": 2, "window": 0x1234, "position": 0x0ABCDE, "start": 447, "low": 0}


def test_frame_words():
    bins = list(range(1024))
    bins[300] = -2
    words = m.frame_words(bins, 300)
    assert len(words) == 128
    assert words[0] == 0x0000012DFFFFFFFE
    assert words[127] == 0x0000022B0000022A


def test_frame_length_and_header():
    bins = parabola(2401, 600)
    frame = m.frame(3, 1, 42, bins, 1000)
    assert len(frame) == 129
    assert m.parse_header(frame[0]) == {
        "source": 3, "hops": 1, "window": 42, "position": 1600 * 256 + 64, "start": 472, "low": 0}
    assert frame[65] == (999991 << 32) | 999999


# case files

def read_hex(name):
    with open(os.path.join(ROOT, "tests", "cases", name)) as handle:
        lines = [line.strip() for line in handle]
    assert lines[0].startswith("// generated by model/gen_cases.py")
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


def test_case_stimulus_timing():
    inputs = read_hex("stim_a_input.hex")
    references = read_hex("stim_a_ref.hex")
    assert len(inputs) == len(references) == PERIOD
    for n in (9, 10, 100, 170):
        samples = m.unpack_word(inputs[(n - 9) % PERIOD], 16)
        assert references[n % PERIOD] == m.ternary_word(samples, 8192)
    params = read_hex("window_a_param.hex")
    assert params[:9] == [160, 8192, 2, 320, 0, 100, 100, 0, 25622]
    bins = [m.wrap_signed(v, 32) for v in read_hex("window_a_bins.hex")]
    assert m.measure(bins, 0) == (100, 0, 22, 25622)


def test_case_files_are_current(tmp_path):
    gen_cases.build(str(tmp_path))
    committed = os.path.join(ROOT, "tests", "cases")
    names = sorted(name for name in os.listdir(tmp_path))
    assert names
    match, mismatch, errors = filecmp.cmpfiles(committed, str(tmp_path), names, shallow=False)
    assert mismatch == [] and errors == []
