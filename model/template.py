# ============================================================================
# template.py : lateral shower profile and template table
# ============================================================================

import math

from .sft_model import TEMPLATE_WORDS, sat, template_address

# ----------------------------------------------------------------------------
# Profile
# ----------------------------------------------------------------------------

# Core and halo of the lateral profile, widths in strips at normal incidence
CORE_FRACTION = 0.80
CORE_WIDTH    = 0.40
HALO_WIDTH    = 1.20

# Each angle bin widens the projected profile by this fraction
ANGLE_SPREAD  = 0.06

# Change of the profile in 1/256 for a move of one strip, times this scale
SLOPE_SCALE   = 1.25

ANGLES = 8
SUBS   = 16


def widths(angle):
    spread = 1.0 + ANGLE_SPREAD * angle
    return CORE_WIDTH * spread, HALO_WIDTH * spread


def cumulative(x, angle):
    """Fraction of the shower's energy left of x strips from its axis."""
    core, halo = widths(angle)
    return 0.5 + (CORE_FRACTION * math.atan(x / core)
                  + (1.0 - CORE_FRACTION) * math.atan(x / halo)) / math.pi


def strip_fraction(r, offset, angle):
    """Energy fraction in strip r for an axis at offset strips into strip 0."""
    return cumulative(r + 1 - offset, angle) - cumulative(r - offset, angle)


def shower_strips(energy, axis, angle, count):
    """Energies of strips 0 to count - 1 for a shower with its axis at axis."""
    return [energy * (cumulative(k + 1 - axis, angle) - cumulative(k - axis, angle))
            for k in range(count)]


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def entry(r, sub, angle):
    offset = sub / SUBS
    profile = round(256 * strip_fraction(r, offset, angle))
    slope = 256 * (strip_fraction(r, offset + 0.5, angle)
                   - strip_fraction(r, offset - 0.5, angle))
    return sat(profile, 0, 255), sat(round(SLOPE_SCALE * slope), -128, 127)


def make_table():
    table = [0] * TEMPLATE_WORDS
    for angle in range(ANGLES):
        for sub in range(SUBS):
            for half in range(2):
                word = 0
                for q in range(4):
                    r = q - 3 if half == 0 else q + 1
                    profile, slope = entry(r, sub, angle)
                    word |= (profile | ((slope & 0xFF) << 8)) << (16 * q)
                table[template_address(angle, sub, half)] = word
    return table


# ----------------------------------------------------------------------------
# Gains
# ----------------------------------------------------------------------------

# Chosen for this table: four passes bring single showers from 100 to 30,000
# counts within 3% in amplitude and 2/16 strip in position
AMP_GAIN = 224
POS_GAIN = 40
