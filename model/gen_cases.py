# ============================================================================
# gen_cases.py : writes the test cases in tests/cases
# ============================================================================

import argparse
import math
import random
import sys
import tempfile
from dataclasses import dataclass
from pathlib import Path

from . import sft_model as model
from .template import AMP_GAIN, POS_GAIN, make_table, shower_strips

CASES_DIR = Path(__file__).resolve().parents[1] / "tests" / "cases"
CASE_FILES = ("config.hex", "template.hex", "beats.hex", "results.hex",
              "sizes.hex")


# ----------------------------------------------------------------------------
# Planes and beats
# ----------------------------------------------------------------------------

@dataclass
class Case:
    threshold: int
    beats:     list
    amp_gain:  int = AMP_GAIN
    pos_gain:  int = POS_GAIN


class Draft:
    """Strip energies of one plane, built up shower by shower."""

    def __init__(self, strips=model.STRIPS):
        self.energy = [0.0] * strips
        self.fixed = {}

    def shower(self, energy, axis):
        angle = (int(axis) >> 8) & 7
        low = max(0, int(axis) - 8)
        high = min(len(self.energy), int(axis) + 9)
        for k, value in enumerate(shower_strips(energy, axis - low, angle,
                                                high - low)):
            self.energy[low + k] += value

    def place(self, start, values):
        for k, value in enumerate(values):
            self.fixed[start + k] = value

    def strips(self, rng=None, noise=0.0):
        result = []
        for value in self.energy:
            if noise:
                value += rng.gauss(0.0, noise)
            result.append(model.sat(round(value), model.STRIP_MIN,
                                    model.STRIP_MAX))
        for index, value in self.fixed.items():
            result[index] = value
        return result


def plane_beats(strips):
    """Beats of a strip list, with strip_last on its final beat."""
    count = len(strips) // model.BEAT_STRIPS
    beats = []
    for b in range(count):
        data = 0
        for k in range(model.BEAT_STRIPS):
            data |= (strips[8 * b + k] & 0xFFFF) << (16 * k)
        beats.append((int(b == count - 1), data))
    return beats


def stream(planes):
    beats = []
    for strips in planes:
        beats.extend(plane_beats(strips))
    return beats


def log_uniform(rng, low, high):
    return math.exp(rng.uniform(math.log(low), math.log(high)))


def count_windows(strips, threshold):
    return len(model.make_windows(strips, model.find_seeds(strips, threshold)))


def random_plane(rng, showers, noise, low=100, high=30000):
    draft = Draft()
    for _ in range(showers):
        draft.shower(log_uniform(rng, low, high), rng.uniform(0.0, model.STRIPS))
    return draft.strips(rng, noise)


def quiet_plane(rng, threshold, noise):
    strips = Draft().strips(rng, noise)
    return [min(value, threshold) for value in strips]


# ----------------------------------------------------------------------------
# Case basic
# ----------------------------------------------------------------------------

BASIC_THRESHOLD = 30


def basic_singles(rng):
    draft = Draft()
    energies = (100, 160, 250, 400, 650, 1000, 1600, 2500, 4000, 6500,
                10000, 16000, 24000, 30000)
    for index, energy in enumerate(energies):
        draft.shower(energy, 70 + 140 * index + rng.random())
    return draft.strips()


def basic_pairs_and_ends(rng):
    draft = Draft()

    # Pairs at seed distances 2 to 5, two of each
    axis = 100.5
    for distance in (2, 3, 4, 5):
        for first, second in ((3000, 2000), (800, 1500)):
            draft.shower(first, axis)
            draft.shower(second, axis + distance)
            axis += 60

    # Seeds at the plane's first and last strips
    draft.shower(5000, 0.4)
    draft.shower(5000, 2047.6)

    # Noise below the pedestal beside a shower, down to the strip minimum
    draft.shower(8000, 900.5)
    strips = draft.strips()
    strips[897:900] = [-32768, -20000, -2]
    strips[902:906] = [-2, -32768, -5000, -2]

    # Strips just below the pedestal, with local maxima
    strips[1200:1300] = [-2] * 100
    strips[1250] = -1
    strips[1300:1310] = [-32768, -1, -32768, -2, -300, -2, -32768, 0, -1, -2]
    return strips


def basic_shapes(rng):
    draft = Draft()
    draft.shower(4000, 1.5)
    draft.shower(4000, 2046.5)
    draft.shower(3000, 1024.3)

    # Plateaus and flat tops
    draft.place(300, [0, 100, 900, 300, 300, 100, 0])
    draft.place(400, [0, 50, 200, 500, 500, 500, 100, 0])
    draft.place(600, [0, 200, 200, 200, 200, 0])
    draft.place(700, [0, 400, 300, 300, 350, 350, 100, 0])

    # Strips at and just above the threshold
    draft.place(500, [0, BASIC_THRESHOLD, 0])
    draft.place(510, [0, BASIC_THRESHOLD + 1, 0])
    draft.place(520, [0, BASIC_THRESHOLD, BASIC_THRESHOLD, 0])
    return draft.strips()


def basic_limits(rng):
    draft = Draft()

    # Strips at the maximum, so the amplitude reaches its ceiling
    draft.shower(200000, 300.5)
    draft.shower(120000, 700.2)

    # Narrow spikes in deep negative strips, so the amplitude reaches zero
    strips = draft.strips()
    strips[1000:1007] = [0, -32768, -32768, 600, -32768, -32768, 0]
    strips[1100:1109] = [0, 3000, 2000, -32768, 500, -32768, -32768, 0, 0]

    # Shoulders that pull the position by more than one strip a pass
    strips[1300:1310] = [0, 0, 0, 1000, 999, 998, 997, 996, 0, 0]
    strips[1400:1410] = [0, 0, 996, 997, 998, 999, 1000, 0, 0, 0]

    # Collapsed showers that meet on one position, in one window and in two
    strips[1500:1507] = [0, -32768, 500, 100, 500, -32768, 0]
    strips[1600:1608] = [0, 500, -32768, 500, 100, 500, -32768, 0]
    return strips


def basic_ties(rng):
    draft = Draft()
    for index in range(10):
        draft.shower(5000, 2 * 256 + 20 * index + 8.3)
    for index in range(10):
        draft.shower(3000, 5 * 256 + 20 * index + 8.3)
    for index in range(6):
        draft.shower(log_uniform(rng, 200, 2000), 1700 + 40 * index + rng.random())
    return draft.strips()


def basic_mix(rng):
    draft = Draft()
    draft.shower(6000, 0.5)
    draft.shower(3000, 3.5)
    draft.shower(2500, 2043.5)
    draft.shower(4000, 2047.5)
    strips = random_plane(rng, 12, 0.0, 300, 8000)
    return [a + b for a, b in zip(strips, draft.strips())]


def basic_tiles(rng):
    """Eight copies each of two windows, so that every tile fits both."""
    strips = [0] * model.STRIPS

    # Seed 21,000 at angle 0, with a slope sum of -65,472 in the first pass.
    # The position product is then -(2**29) + 2**9, which rounds to 0 and
    # only just misses the tie at -0.5.
    near_tie = [410, 820, 2871, 21000, 2135, 820, 410, 262]

    # Strips of -32,768 in all four lanes, where the residual is limited
    floor = [-32768, -32768, -32768, 24000, 3469, 1031, 469, -32768]

    for index in range(8):
        strips[16 + 24 * index:24 + 24 * index] = near_tie
        strips[517 + 24 * index:525 + 24 * index] = floor
    return strips


def basic_full(rng):
    """Seeds on every second strip, the most windows a plane can hold."""
    strips = [0] * model.STRIPS
    for i in range(0, model.STRIPS, 2):
        strips[i] = rng.randrange(100, 30000)
    return strips


def basic():
    rng = random.Random(101)
    planes = [basic_singles(rng), basic_pairs_and_ends(rng), basic_shapes(rng),
              basic_limits(rng), basic_ties(rng), basic_mix(rng),
              basic_tiles(rng), basic_full(rng)]
    return Case(BASIC_THRESHOLD, stream(planes))


# ----------------------------------------------------------------------------
# Cases random, workload and burst
# ----------------------------------------------------------------------------

NOISE_THRESHOLD = 60

# Dense planes are drawn again until noise leaves the window count exact
ATTEMPTS = 20


def random_case():
    rng = random.Random(202)
    planes = []
    for _ in range(8):
        strips = random_plane(rng, rng.randrange(10, 160), 12.0)
        for _ in range(rng.randrange(0, 20)):
            strips[rng.randrange(model.STRIPS)] = rng.randrange(-32768, 0)
        planes.append(strips)
    return Case(NOISE_THRESHOLD, stream(planes))


def dense_plane(rng, windows=256):
    """A plane of exactly one window every eight strips, pairs and singles."""
    for _ in range(ATTEMPTS):
        draft = Draft()
        for block in range(windows):
            base = 8 * block
            if rng.random() < 0.5:
                for centre in (1.5, 4.5):
                    energy = log_uniform(rng, 400, 4000)
                    draft.shower(energy, base + centre + rng.uniform(-0.3, 0.3))
            else:
                energy = log_uniform(rng, 200, 8000)
                draft.shower(energy, base + 3.5 + rng.uniform(-0.3, 0.3))
        strips = draft.strips(rng, 2.0)
        if count_windows(strips, NOISE_THRESHOLD) == windows:
            return strips
    raise RuntimeError(f"no plane of {windows} windows in {ATTEMPTS} attempts")


def workload():
    rng = random.Random(303)
    return Case(NOISE_THRESHOLD, stream([dense_plane(rng) for _ in range(12)]))


def burst_plane(rng, busy_beats=100):
    draft = Draft()
    for beat in range(busy_beats):
        if rng.random() < 0.95:
            for centre in (1.5, 4.5):
                energy = log_uniform(rng, 500, 6000)
                draft.shower(energy, 8 * beat + centre + rng.uniform(-0.3, 0.3))
    strips = draft.strips(rng, 2.0)
    tail = quiet_plane(rng, NOISE_THRESHOLD, 10.0)
    quiet_start = 8 * busy_beats + 8
    return strips[:quiet_start] + tail[quiet_start:]


def burst():
    rng = random.Random(404)
    return Case(NOISE_THRESHOLD, stream([burst_plane(rng) for _ in range(4)]))


# ----------------------------------------------------------------------------
# Cases framing, empty and lanes
# ----------------------------------------------------------------------------

def framing():
    rng = random.Random(505)

    def normal():
        return plane_beats(random_plane(rng, 20, 8.0))

    # Plane of 255 beats
    short = random_plane(rng, 20, 8.0)[:8 * 255]
    short[2030:2040] = [0, 0, 100, 2000, 5000, 3000, 1200, 900, 1500, 2500]

    # Plane of 257 beats, with a shower in the beat that is dropped
    extra = Draft(model.STRIPS + 8)
    for _ in range(20):
        extra.shower(log_uniform(rng, 100, 30000), rng.uniform(0.0, model.STRIPS))
    extra.shower(20000, model.STRIPS + 3.5)
    overlong = extra.strips(rng, 8.0)

    # Plane of one beat
    single = Draft(8)
    single.shower(5000, 3.5)

    beats = normal()
    beats += plane_beats(short) + normal()
    beats += plane_beats(overlong) + normal()
    beats += plane_beats(single.strips()) + normal()
    return Case(40, beats)


def empty():
    rng = random.Random(606)
    threshold = NOISE_THRESHOLD

    at_threshold = [0] * model.STRIPS
    at_threshold[100:103] = [0, threshold, 0]
    at_threshold[200:204] = [0, threshold, threshold, 0]
    at_threshold[2047] = threshold
    at_threshold[0] = threshold

    negative = quiet_plane(rng, -1, 400.0)
    negative[50:60] = [-2] * 10
    negative[1000:1003] = [-32768, -1, -32768]

    seeded = Draft()
    seeded.shower(3000, 3.5)

    planes = [
        [0] * model.STRIPS,
        quiet_plane(rng, threshold, 20.0),
        at_threshold,
        negative,
        seeded.strips(rng, 5.0),
        quiet_plane(rng, threshold, 30.0),
        [0] * model.STRIPS,
    ]
    return Case(threshold, stream(planes))


def late_plane(rng, windows=80, busy_beats=100):
    """A plane whose windows all lie in its last busy_beats beats."""
    first = model.STRIPS - 8 * busy_beats
    spacing = 8 * busy_beats / windows
    for _ in range(ATTEMPTS):
        draft = Draft()
        for index in range(windows):
            base = first + spacing * index
            if rng.random() < 0.4:
                draft.shower(log_uniform(rng, 300, 5000), base + 3.5)
                draft.shower(log_uniform(rng, 300, 5000), base + 6.5)
            else:
                energy = log_uniform(rng, 200, 20000)
                draft.shower(energy, base + 5.5 + rng.uniform(-0.3, 0.3))
        strips = draft.strips(rng, 2.0)
        if count_windows(strips, NOISE_THRESHOLD) == windows:
            return strips
    raise RuntimeError(f"no plane of {windows} windows in {ATTEMPTS} attempts")


def lanes():
    rng = random.Random(707)
    planes = []
    for _ in range(2):
        planes.append(late_plane(rng))
        planes.append(quiet_plane(rng, NOISE_THRESHOLD, 10.0))
        planes.append(random_plane(rng, 30, 8.0))
    return Case(NOISE_THRESHOLD, stream(planes))


CASES = {
    "basic":    basic,
    "random":   random_case,
    "workload": workload,
    "framing":  framing,
    "empty":    empty,
    "burst":    burst,
    "lanes":    lanes,
}


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def write_case(folder, case, template):
    results = model.run(case.beats, case.threshold, template, case.amp_gain,
                        case.pos_gain)
    folder.mkdir(parents=True, exist_ok=True)

    def lines(name, values):
        (folder / name).write_text("".join(f"{value}\n" for value in values))

    lines("config.hex", [f"{case.threshold:04x}", f"{case.amp_gain:02x}",
                         f"{case.pos_gain:02x}"])
    lines("template.hex", [f"{word:016x}" for word in template])
    lines("beats.hex", [f"{(last << 128) | data:033x}" for last, data in case.beats])
    lines("results.hex", [f"{(last << 64) | data:017x}" for last, data in results])
    lines("sizes.hex", [f"{len(case.beats):08x}", f"{len(results):08x}"])
    return len(case.beats), len(results)


def generate(root):
    template = make_table()
    sizes = {}
    for name, build in CASES.items():
        sizes[name] = write_case(root / name, build(), template)
    return sizes


def compare(expected, actual):
    differences = []
    if actual.is_dir():
        for entry in sorted(actual.iterdir()):
            if entry.is_dir() and entry.name not in CASES:
                differences.append(f"{entry.name} is not a case")
    for name in CASES:
        for file_name in CASE_FILES:
            wanted = expected / name / file_name
            found = actual / name / file_name
            if not found.is_file():
                differences.append(f"{name}/{file_name} is missing")
            elif found.read_bytes() != wanted.read_bytes():
                differences.append(f"{name}/{file_name} differs")
    return differences


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.gen_cases")
    parser.add_argument("--out", type=Path, default=CASES_DIR,
                        help="case folder (default tests/cases)")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare")
    args = parser.parse_args(argv)

    if args.check:
        with tempfile.TemporaryDirectory() as scratch:
            generate(Path(scratch))
            differences = compare(Path(scratch), args.out)
        for line in differences:
            print(f"gen_cases: {line}")
        print(f"gen_cases: {len(CASES)} cases checked, "
              f"{len(differences)} differences")
        return 1 if differences else 0

    for name, (beats, words) in generate(args.out).items():
        print(f"{name:10s} {beats:6d} beats {words:5d} result words")
    return 0


if __name__ == "__main__":
    sys.exit(main())
