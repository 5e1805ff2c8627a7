# ============================================================================
# test_model.py : tests of the reference model and its cases
# ============================================================================

import math
import random
from collections import Counter

import pytest

from . import gen_cases
from . import sft_model as model
from .template import AMP_GAIN, POS_GAIN, make_table, shower_strips

TEMPLATE = make_table()


# ----------------------------------------------------------------------------
# Planes, windows and beats
# ----------------------------------------------------------------------------

def plane_with(values, at=100):
    strips = [0] * model.STRIPS
    strips[at:at + len(values)] = values
    return strips


def shower_window(energy, axis):
    """The window of one noise-free shower, with its axis in plane strips."""
    angle = (int(axis) >> 8) & 7
    low = int(axis) - 8
    strips = [0] * model.STRIPS
    for k, value in enumerate(shower_strips(energy, axis - low, angle, 17)):
        strips[low + k] = min(model.STRIP_MAX, round(value))
    windows = model.make_windows(strips, model.find_seeds(strips, 10))
    assert len(windows) == 1
    return windows[0]


def first_step(window):
    start = 16 * window.off_a + 8
    shower = model.Shower(pos=start, amp=window.strips[window.off_a])
    absent = model.Shower(pos=0, amp=0)
    model.fit_pass(window, shower, absent, TEMPLATE, AMP_GAIN, POS_GAIN)
    return shower.pos - start


def beat(strips, last=0):
    data = 0
    for k, value in enumerate(strips):
        data |= (value & 0xFFFF) << (16 * k)
    return (last, data)


def beats_of(count, last_at, fill):
    return [beat([fill] * 8, int(b == last_at)) for b in range(count)]


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def test_rna_ties_go_away_from_zero():
    assert [model.rna(v, 1) for v in (1, 3, 5, -1, -3, -5)] == [1, 2, 3, -1, -2, -3]
    assert [model.rna(v, 8) for v in (128, 384, -128, -384)] == [1, 2, -1, -2]
    assert [model.rna(v, 8) for v in (127, -127, 129, -129)] == [0, 0, 1, -1]


def test_rna_matches_definition():
    for shift in range(1, 17):
        for value in range(-3000, 3001):
            magnitude = (abs(value) + (1 << (shift - 1))) >> shift
            assert model.rna(value, shift) == (magnitude if value >= 0 else -magnitude)


def test_reciprocal_table():
    expected = [min(255, round(2048 / (8 + m))) for m in range(8)]
    assert list(model.RECIPROCAL) == expected
    for amp in range(1, 65536):
        lead = model.leading_bit(amp)
        estimate = model.RECIPROCAL[model.mantissa(amp)] / 256 / 2 ** lead
        assert abs(estimate * amp - 1) < 0.125


# ----------------------------------------------------------------------------
# Seeds and windows
# ----------------------------------------------------------------------------

def test_falling_plateau_gives_one_seed():
    strips = plane_with([100, 900, 300, 300, 100])
    assert model.find_seeds(strips, 200) == [101]


def test_flat_top_gives_seed_at_right_end():
    strips = plane_with([50, 200, 500, 500, 500, 100])
    assert model.find_seeds(strips, 40) == [104]


def test_negative_strips_are_never_seeds():
    assert model.beat_strips(0xFFFE) == [-2, 0, 0, 0, 0, 0, 0, 0]

    values = [-2, -1, -2, -32768, -2, -1, -3] * 20
    beats = [beat(values[i:i + 8]) for i in range(0, len(values) - 7, 8)]
    beats += [beat([0xFFFE] * 8)] * (model.BEATS - len(beats) - 1)
    beats.append(beat([0xFFFE] * 8, last=1))
    plane = model.frame_planes(beats)[0]

    assert plane.strips[-1] == -2
    assert model.find_seeds(plane.strips, 0) == []


def test_threshold_is_unsigned():
    strips = plane_with([32767])
    assert model.find_seeds(strips, 0x7FFE) == [100]
    assert model.find_seeds(strips, 0x7FFF) == []
    assert model.find_seeds(strips, 0xFFFF) == []


@pytest.mark.parametrize("seed, start", [
    (0, 0), (1, 0), (2, 0), (3, 0), (4, 1),
    (2042, 2039), (2043, 2040), (2046, 2040), (2047, 2040),
])
def test_window_start_is_clamped(seed, start):
    strips = [0] * model.STRIPS
    strips[seed] = 1000
    window, = model.make_windows(strips, model.find_seeds(strips, 0))
    assert (window.start, window.off_a) == (start, seed - start)
    assert window.strips == strips[start:start + 8]


@pytest.mark.parametrize("distance, windows", [(2, 1), (3, 1), (4, 1), (5, 2)])
def test_pair_distance(distance, windows):
    found = model.make_windows([0] * model.STRIPS, [500, 500 + distance])
    assert len(found) == windows
    assert found[0].pair == (windows == 1)
    if windows == 1:
        assert (found[0].off_a, found[0].off_b) == (3, 3 + distance)


def test_pairing_is_greedy():
    found = model.make_windows([0] * model.STRIPS, [10, 13, 16, 30, 35, 38])
    assert [(w.start + w.off_a, w.pair) for w in found] == [
        (10, True), (16, False), (30, False), (35, True)]
    assert [w.number for w in found] == [0, 1, 2, 3]
    assert found[3].off_b == 6


def test_angle_bin_comes_from_first_seed():
    found = model.make_windows([0] * model.STRIPS, [255, 258])
    assert found[0].angle == 0
    found = model.make_windows([0] * model.STRIPS, [256])
    assert found[0].angle == 1


# ----------------------------------------------------------------------------
# Plane framing
# ----------------------------------------------------------------------------

def test_framing():
    stream = (beats_of(256, 255, 1)       # normal
              + beats_of(255, 254, 2)     # short
              + beats_of(256, 255, 3)
              + beats_of(257, 256, 4)     # long, beat 256 dropped
              + beats_of(256, 255, 5)
              + beats_of(1, 0, 6)         # one beat
              + beats_of(256, 255, 7)
              + beats_of(100, None, 8))   # unfinished
    planes = model.frame_planes(stream)

    assert [p.sequence for p in planes] == list(range(7))
    assert [p.frame_error for p in planes] == [False, True, False, True, False, True, False]
    assert [p.strips[0] for p in planes] == [1, 2, 3, 4, 5, 6, 7]
    assert planes[1].strips[2039] == 2 and planes[1].strips[2040] == 0
    assert planes[3].strips[2047] == 4
    assert planes[5].strips[7] == 6 and planes[5].strips[8:] == [0] * 2040
    assert all(len(p.strips) == model.STRIPS for p in planes)


def test_long_plane_drops_until_strip_last():
    stream = beats_of(256, None, 1) + beats_of(3, None, 9) + beats_of(1, 0, 9)
    stream += beats_of(256, 255, 2)
    planes = model.frame_planes(stream)
    assert [(p.strips[0], p.frame_error) for p in planes] == [(1, True), (2, False)]


# ----------------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------------

def test_single_showers_converge():
    rng = random.Random(5)
    worst_amp = worst_pos = 0.0
    for _ in range(300):
        energy = math.exp(rng.uniform(math.log(100), math.log(30000)))
        axis = 256 * rng.randrange(8) + rng.uniform(20, 236)
        window = shower_window(energy, axis)
        cluster, = model.fit_window(window, TEMPLATE, AMP_GAIN, POS_GAIN)
        worst_amp = max(worst_amp, abs(cluster.amp / energy - 1))
        worst_pos = max(worst_pos, abs(cluster.position - 16 * axis))
    assert worst_amp < 0.03
    assert worst_pos <= 2.0


def test_position_step_does_not_grow_with_energy():
    for angle in (0, 3, 7):
        for offset in (0.1, 0.25, 0.4, 0.6, 0.75, 0.9):
            axis = 256 * angle + 100 + offset
            steps = [first_step(shower_window(energy, axis))
                     for energy in (100, 300, 1000, 3000, 10000, 30000)]
            assert max(steps) - min(steps) <= 2, steps
            assert all((step > 0) == (offset > 0.5) for step in steps), steps


@pytest.mark.parametrize("case", ["basic", "random", "workload"])
def test_results_do_not_depend_on_lanes(case):
    built = gen_cases.CASES[case]()
    results = {lanes: model.run(built.beats, built.threshold, TEMPLATE,
                                built.amp_gain, built.pos_gain, lanes=lanes)
               for lanes in model.LANE_CHOICES}
    assert all(results[lanes] == results[4] for lanes in model.LANE_CHOICES)


def test_lanes_must_divide_window():
    window = shower_window(1000, 100.5)
    with pytest.raises(ValueError):
        model.fit_window(window, TEMPLATE, AMP_GAIN, POS_GAIN, lanes=3)


def test_single_window_gives_one_cluster():
    window = shower_window(2000, 600.5)
    assert not window.pair
    clusters = model.fit_window(window, TEMPLATE, AMP_GAIN, POS_GAIN)
    assert [c.shower for c in clusters] == [0]

    pair = model.Window(number=0, start=597, off_a=3, off_b=6, pair=True,
                        angle=2, strips=[0, 0, 0, 900, 100, 50, 800, 0])
    clusters = model.fit_window(pair, TEMPLATE, AMP_GAIN, POS_GAIN)
    assert [(c.number, c.shower) for c in clusters] == [(0, 0), (0, 1)]


def test_partner_prediction_is_subtracted():
    window = model.Window(number=0, start=100, off_a=3, off_b=5, pair=True,
                          angle=0, strips=[0, 0, 10, 900, 300, 700, 20, 0])
    with_partner = model.fit_window(window, TEMPLATE, AMP_GAIN, POS_GAIN)
    alone = model.Window(**{**window.__dict__, "pair": False, "off_b": 0})
    without = model.fit_window(alone, TEMPLATE, AMP_GAIN, POS_GAIN)
    assert with_partner[0].amp < without[0].amp


def test_widths_hold_at_extremes():
    rng = random.Random(9)
    extremes = (-32768, -32767, -1, 0, 1, 32766, 32767)
    for _ in range(400):
        template = [rng.getrandbits(64) for _ in range(model.TEMPLATE_WORDS)]
        for index in rng.sample(range(model.TEMPLATE_WORDS), 32):
            template[index] = rng.choice((0x80FF80FF80FF80FF, 0x7FFF7FFF7FFF7FFF))
        strips = [rng.choice(extremes) if rng.random() < 0.7 else rng.randrange(-32768, 32768)
                  for _ in range(8)]
        pair = rng.random() < 0.5
        window = model.Window(number=0, start=rng.randrange(2041), off_a=rng.randrange(8),
                              off_b=rng.randrange(8), pair=pair, angle=rng.randrange(8),
                              strips=strips)
        window.strips[window.off_a] = rng.randrange(1, 32768)
        if pair:
            window.strips[window.off_b] = rng.randrange(1, 32768)
        model.fit_window(window, template, 255, 255)


def test_amplitude_and_position_limits():
    events = Counter()
    built = gen_cases.CASES["basic"]()
    model.run(built.beats, built.threshold, TEMPLATE, built.amp_gain,
              built.pos_gain, events=events)
    for name in ("residual_saturated", "amp_step_saturated", "amp_ceiling",
                 "amp_floor", "zero_amp_pass", "pos_step_saturated",
                 "pos_limited"):
        assert events[name] > 0, name


# ----------------------------------------------------------------------------
# Collector and words
# ----------------------------------------------------------------------------

def test_collector_order():
    clusters = [
        model.Cluster(amp=700, position=50, number=3, shower=0),
        model.Cluster(amp=700, position=40, number=4, shower=0),
        model.Cluster(amp=700, position=50, number=2, shower=1),
        model.Cluster(amp=900, position=90, number=1, shower=0),
        model.Cluster(amp=700, position=50, number=2, shower=0),
    ]
    ordered = model.collect(clusters)
    assert [(c.amp, c.position, c.number, c.shower) for c in ordered] == [
        (900, 90, 1, 0), (700, 40, 4, 0), (700, 50, 2, 0), (700, 50, 2, 1),
        (700, 50, 3, 0)]


def test_collector_keeps_sixteen_largest():
    clusters = [model.Cluster(amp=1000 - 10 * i, position=i, number=i, shower=0)
                for i in range(40)]
    random.Random(3).shuffle(clusters)
    kept = model.collect(clusters)
    assert [c.number for c in kept] == list(range(16))


def test_result_words():
    assert model.header_word(0x1_2345, 512, 16, True) == (
        0x2345 | (512 << 16) | (16 << 27) | (1 << 32))
    assert model.header_word(7, 1024, 0, False) == 7 | (1 << 26)
    cluster = model.Cluster(amp=0xBEEF, position=0x7FFF, number=1023, shower=1)
    assert model.cluster_word(cluster) == 0xBEEF | (0x7FFF << 16) | (1023 << 32) | (1 << 42)


def test_plane_results_end_with_last():
    strips = plane_with([0, 900, 0, 0, 0, 0, 0, 700, 0])
    plane = model.Plane(sequence=3, strips=strips, frame_error=False)
    words = model.plane_results(plane, 100, TEMPLATE, AMP_GAIN, POS_GAIN)
    assert [last for last, _ in words] == [0, 0, 1]
    assert words[0][1] == 3 | (2 << 16) | (2 << 27)

    empty = model.Plane(sequence=4, strips=[0] * model.STRIPS, frame_error=True)
    assert model.plane_results(empty, 100, TEMPLATE, AMP_GAIN, POS_GAIN) == [
        (1, 4 | (1 << 32))]


def test_tile_records():
    window = model.Window(number=1023, start=2040, off_a=4, off_b=7, pair=True,
                          angle=7, strips=[-1, 0, 1, 2, 3, 4, 5, -32768])
    record = model.window_record(window, tag=3)
    assert record >> 157 == 0
    assert record & 0xFFFF == 0xFFFF
    assert (record >> 112) & 0xFFFF == 0x8000
    assert (record >> 128) & 1 == 1
    assert (record >> 129) & 7 == 4
    assert (record >> 132) & 7 == 7
    assert (record >> 135) & 0x7FF == 2040
    assert (record >> 146) & 1 == 1
    assert record >> 147 == 1023

    cluster = model.Cluster(amp=0xFFFF, position=0x7FFF, number=1023, shower=1)
    assert model.cluster_record(cluster, last=True, tag=1) == (1 << 44) - 1
    assert model.cluster_record(cluster, last=False, tag=0) == (1 << 42) - 1


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_planes(name):
    built = gen_cases.CASES[name]()
    planes = model.frame_planes(built.beats)
    windows = [model.make_windows(p.strips, model.find_seeds(p.strips, built.threshold))
               for p in planes]
    return planes, windows


def test_committed_cases_match_generator(tmp_path):
    gen_cases.generate(tmp_path)
    assert gen_cases.compare(tmp_path, gen_cases.CASES_DIR) == []


def test_basic_case_features():
    planes, windows = case_planes("basic")
    seeds = set()
    distances = Counter()
    for plane_windows in windows:
        for w in plane_windows:
            seeds.add(w.start + w.off_a)
            if w.pair:
                seeds.add(w.start + w.off_b)
                distances[w.off_b - w.off_a] += 1
    strips = [value for plane in planes for value in plane.strips]

    assert {0, 1, 2046, 2047} <= seeds
    assert all(distances[d] > 0 for d in (2, 3, 4))
    assert {-32768, -2, 32767} <= set(strips)
    assert any(len(w) > 16 for w in windows)
    assert max(len(w) for w in windows) == 512


def test_workload_case_is_dense():
    planes, windows = case_planes("workload")
    assert len(planes) >= 10
    assert all(len(w) == 256 for w in windows)
    pairs = sum(w.pair for plane_windows in windows for w in plane_windows)
    assert 0.3 < pairs / (256 * len(planes)) < 0.7


def test_framing_case():
    built = gen_cases.CASES["framing"]()
    planes = model.frame_planes(built.beats)
    assert [p.frame_error for p in planes] == [False, True, False, True, False, True, False]
    assert len(built.beats) == 4 * 256 + 255 + 257 + 1


def test_empty_case():
    _, windows = case_planes("empty")
    assert [len(w) for w in windows] == [0, 0, 0, 0, 1, 0, 0]
    assert windows[4][0].start + windows[4][0].off_a == 3


def test_burst_case():
    _, windows = case_planes("burst")
    for plane_windows in windows:
        busy = {w.start + w.off_a >> 3 for w in plane_windows if w.pair}
        assert len(busy & set(range(100))) >= 90
        assert all(w.start + w.off_a < 8 * 101 for w in plane_windows)


def test_lanes_case():
    _, windows = case_planes("lanes")
    assert [len(w) for w in windows][:2] == [80, 0]
    assert all(w.start >= model.STRIPS - 8 * 100 for w in windows[0])
    assert len(windows[2]) > 0
