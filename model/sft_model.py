# ============================================================================
# sft_model.py : bit-exact reference model of ypsilanti-SFT
# ============================================================================

from collections import Counter
from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

STRIPS       = 2048
BEATS        = 256
BEAT_STRIPS  = 8
WIN_STRIPS   = 8
LAST_START   = STRIPS - WIN_STRIPS
PAIR_SPAN    = 4
PASS_SLOTS   = 8
RESULT_DEPTH = 16

AMP_SHIFT    = 14
POS_SHIFT    = 16
POS_STEP_MAX = 16
POS_MAX      = 127
AMP_MAX      = 65535
STRIP_MIN    = -32768
STRIP_MAX    = 32767

TEMPLATE_WORDS = 256
RECIPROCAL     = (255, 228, 205, 186, 171, 158, 146, 137)
LANE_CHOICES   = (1, 2, 4, 8)

# Signed widths that the datapath holds exactly
WIDTH_ERROR       = 19
WIDTH_PRODUCT     = 25
WIDTH_SUM         = 28
WIDTH_AMP_PRODUCT = 37
WIDTH_POS_PRODUCT = 45


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def rna(value, shift):
    half = 1 << (shift - 1)
    return (value + half - (1 if value < 0 else 0)) >> shift


def sat(value, low, high):
    return max(low, min(high, value))


def check_width(value, bits):
    limit = 1 << (bits - 1)
    if not -limit <= value < limit:
        raise OverflowError(f"{value} does not fit {bits} signed bits")
    return value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def leading_bit(value):
    return value.bit_length() - 1


def mantissa(value):
    lead = leading_bit(value)
    return ((value << 3) >> lead) & 7


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

@dataclass
class Plane:
    sequence:    int
    strips:      list
    frame_error: bool


@dataclass
class Window:
    number: int
    start:  int
    off_a:  int
    off_b:  int
    pair:   bool
    angle:  int
    strips: list


@dataclass
class Shower:
    pos:  int
    amp:  int
    pred: list = field(default_factory=lambda: [0] * WIN_STRIPS)


@dataclass(frozen=True)
class Cluster:
    amp:      int
    position: int
    number:   int
    shower:   int

    def key(self):
        return (-self.amp, self.position, self.number, self.shower)


# ----------------------------------------------------------------------------
# Plane framing
# ----------------------------------------------------------------------------

def beat_strips(data):
    return [to_signed(data >> (16 * k), 16) for k in range(BEAT_STRIPS)]


def frame_planes(beats):
    """Split (last, data) beats into planes, as after a reset with run set."""
    planes = []
    strips = []
    dropping = False

    for last, data in beats:
        if dropping:
            dropping = not last
            continue

        strips.extend(beat_strips(data))
        full = len(strips) == STRIPS
        if not (last or full):
            continue

        frame_error = not (last and full)
        strips.extend([0] * (STRIPS - len(strips)))
        planes.append(Plane(len(planes) & 0xFFFF, strips, frame_error))
        strips = []

        # Beat 255 without strip_last closes the plane and starts a drop
        dropping = full and not last

    return planes


# ----------------------------------------------------------------------------
# Seeds and windows
# ----------------------------------------------------------------------------

def find_seeds(strips, threshold):
    seeds = []
    rise = 0
    previous = 0

    for i, value in enumerate(strips):
        following = strips[i + 1] if i + 1 < len(strips) else 0
        if value > previous:
            rise = 1
        elif value < previous:
            rise = 0

        if value > threshold and value > following and rise:
            seeds.append(i)
        previous = value

    return seeds


def make_windows(strips, seeds):
    windows = []
    i = 0

    while i < len(seeds):
        first = seeds[i]
        pair = i + 1 < len(seeds) and seeds[i + 1] - first <= PAIR_SPAN
        second = seeds[i + 1] if pair else None
        i += 2 if pair else 1

        start = sat(first - 3, 0, LAST_START)
        windows.append(Window(
            number=len(windows),
            start=start,
            off_a=first - start,
            off_b=second - start if pair else 0,
            pair=pair,
            angle=(first >> 8) & 7,
            strips=list(strips[start:start + WIN_STRIPS]),
        ))

    return windows


# ----------------------------------------------------------------------------
# Template lookup
# ----------------------------------------------------------------------------

def template_address(angle, sub, half):
    return (angle << 5) | (sub << 1) | half


def template_entry(template, angle, sub, r):
    """Profile and derivative of the strip at r from the shower's strip."""
    if not -3 <= r <= 4:
        return 0, 0

    half = 0 if r <= 0 else 1
    q = r + 3 if half == 0 else r - 1
    word = template[template_address(angle, sub, half)] >> (16 * q)
    return word & 0xFF, to_signed(word >> 8, 8)


# ----------------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------------

def group_sum(products, lanes):
    groups = [sum(products[g:g + lanes]) for g in range(0, WIN_STRIPS, lanes)]
    for partial in groups:
        check_width(partial, WIDTH_SUM)
    return check_width(sum(groups), WIDTH_SUM)


def fit_pass(window, shower, partner, template, amp_gain, pos_gain,
             lanes=4, events=None):
    events = events if events is not None else Counter()
    cell = shower.pos >> 4
    sub = shower.pos & 15

    # Prediction and residual
    predicted = []
    profile_terms = []
    slope_terms = []
    for k in range(WIN_STRIPS):
        p, d = template_entry(template, window.angle, sub, k - cell)
        q = rna(shower.amp * p, 8)
        raw = check_width(window.strips[k] - q - partner.pred[k], WIDTH_ERROR)
        e = sat(raw, STRIP_MIN, STRIP_MAX)
        if e != raw:
            events["residual_saturated"] += 1
        predicted.append(q)
        profile_terms.append(check_width(e * p, WIDTH_PRODUCT))
        slope_terms.append(check_width(e * d, WIDTH_PRODUCT))

    sp = group_sum(profile_terms, lanes)
    sd = group_sum(slope_terms, lanes)

    # Amplitude step
    amp_product = check_width(sp * amp_gain, WIDTH_AMP_PRODUCT)
    raw_da = rna(amp_product, AMP_SHIFT)
    da = sat(raw_da, STRIP_MIN, STRIP_MAX)
    if da != raw_da:
        events["amp_step_saturated"] += 1
    amp = sat(shower.amp + da, 0, AMP_MAX)
    if amp == 0 and shower.amp + da < 0:
        events["amp_floor"] += 1
    if amp == AMP_MAX and shower.amp + da > AMP_MAX:
        events["amp_ceiling"] += 1

    # Position step, scaled by the reciprocal of the amplitude
    if shower.amp == 0:
        dpos = 0
        events["zero_amp_pass"] += 1
    else:
        lead = leading_bit(shower.amp)
        reciprocal = RECIPROCAL[mantissa(shower.amp)]
        pos_product = check_width(sd * pos_gain * reciprocal, WIDTH_POS_PRODUCT)
        raw_step = rna(pos_product, POS_SHIFT + lead)
        dpos = sat(raw_step, -POS_STEP_MAX, POS_STEP_MAX)
        if dpos != raw_step:
            events["pos_step_saturated"] += 1
    pos = sat(shower.pos + dpos, 0, POS_MAX)
    if pos != shower.pos + dpos:
        events["pos_limited"] += 1

    shower.pred = predicted
    shower.amp = amp
    shower.pos = pos
    return shower


def fit_window(window, template, amp_gain, pos_gain, lanes=4, events=None):
    if lanes not in LANE_CHOICES:
        raise ValueError(f"lanes must be one of {LANE_CHOICES}")

    offsets = [window.off_a, window.off_b] if window.pair else [window.off_a]
    showers = [Shower(pos=16 * off + 8, amp=window.strips[off]) for off in offsets]
    absent = Shower(pos=0, amp=0)

    # Even slots fit shower A, odd slots shower B
    for slot in range(PASS_SLOTS):
        index = slot & 1
        if index >= len(showers):
            continue
        partner = showers[1 - index] if len(showers) == 2 else absent
        fit_pass(window, showers[index], partner, template, amp_gain, pos_gain,
                 lanes, events)

    return [Cluster(amp=shower.amp,
                    position=16 * window.start + shower.pos,
                    number=window.number,
                    shower=index)
            for index, shower in enumerate(showers)]


# ----------------------------------------------------------------------------
# Collector and result words
# ----------------------------------------------------------------------------

def collect(clusters):
    return sorted(clusters, key=Cluster.key)[:RESULT_DEPTH]


def header_word(sequence, windows, count, frame_error):
    return ((sequence & 0xFFFF)
            | (windows << 16)
            | (count << 27)
            | (int(frame_error) << 32))


def cluster_word(cluster):
    return (cluster.amp
            | (cluster.position << 16)
            | (cluster.number << 32)
            | (cluster.shower << 42))


def plane_results(plane, threshold, template, amp_gain, pos_gain,
                  lanes=4, events=None):
    seeds = find_seeds(plane.strips, threshold)
    windows = make_windows(plane.strips, seeds)

    clusters = []
    for window in windows:
        clusters.extend(fit_window(window, template, amp_gain, pos_gain,
                                   lanes, events))
    kept = collect(clusters)

    words = [header_word(plane.sequence, len(windows), len(kept),
                         plane.frame_error)]
    words.extend(cluster_word(cluster) for cluster in kept)
    return [(int(i == len(words) - 1), word) for i, word in enumerate(words)]


def run(beats, threshold, template, amp_gain, pos_gain, lanes=4, events=None):
    """Result words (last, data) of an uninterrupted run from reset."""
    results = []
    for plane in frame_planes(beats):
        results.extend(plane_results(plane, threshold, template, amp_gain,
                                     pos_gain, lanes, events))
    return results


# ----------------------------------------------------------------------------
# Tile records
# ----------------------------------------------------------------------------

def window_record(window, tag):
    strips = 0
    for k, value in enumerate(window.strips):
        strips |= (value & 0xFFFF) << (16 * k)
    return (strips
            | (int(window.pair) << 128)
            | (window.off_a << 129)
            | (window.off_b << 132)
            | (window.start << 135)
            | ((tag & 1) << 146)
            | (window.number << 147))


def cluster_record(cluster, last, tag):
    return (cluster.amp
            | (cluster.position << 16)
            | (cluster.number << 31)
            | (cluster.shower << 41)
            | (int(last) << 42)
            | ((tag & 1) << 43))
