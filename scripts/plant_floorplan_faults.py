#!/usr/bin/env python3
# ============================================================================
# plant_floorplan_faults.py : faulty copy of a placed block DEF
# ============================================================================

import re
import sys
from pathlib import Path

source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

# Strip buffers turned round
turned = 0


def turn(match):
    global turned
    turned += 1
    flipped = {"N": "FN", "FN": "N"}.get(match.group(3), match.group(3))
    return f"{match.group(1)}( {match.group(2)} ) {flipped}"


text = re.sub(r"(-\s+\S*u_strip_buf\d\S*\s+fakeram_256x128\s+\+\s+(?:PLACED|FIXED)\s+)\(\s*(-?\d+\s+-?\d+)\s*\)\s+(\w+)",
              turn, text)

# A standard cell moved into the northeast keep-out
die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
right, top = int(die.group(3)), int(die.group(4))
units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
moved = re.subn(r"(-\s+\S+\s+(?:INV|BUF)\w+\s+\+\s+PLACED\s+)\(\s*-?\d+\s+-?\d+\s*\)",
                lambda match: f"{match.group(1)}( {right - 10 * units} {top - 10 * units} )", text, count=1)
text = moved[0]

# Result valid pin moved to the south edge
pin = re.subn(r"(-\s+res_valid\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)\s+(-?\d+)", lambda match: f"{match.group(1)}{match.group(2)} 0",
              text, count=1, flags=re.S)
text = pin[0]

if turned != 2 or moved[1] != 1 or pin[1] != 1:
    raise SystemExit(f"plant_floorplan_faults: planted {turned} turns, {moved[1]} moves, {pin[1]} pin moves")
Path(target).write_text(text)
print(f"planted: 2 strip buffers turned, 1 cell in the keep-out, res_valid on the south edge")
