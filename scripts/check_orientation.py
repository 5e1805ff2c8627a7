#!/usr/bin/env python3
# ============================================================================
# check_orientation.py : placed block against the chip's tracks and rows
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_lef_def import Library, read_lef  # noqa: E402

# Pins and straps whose position across their layer's direction is held
HELD = {"M5": ("SIGNAL",), "M9": ("POWER", "GROUND")}
CORNERS = {(False, False): "southwest", (False, True): "southeast", (True, False): "northwest", (True, True): "northeast"}


class Placed:
    def __init__(self, scale, size, location, orient):
        self.scale = scale
        self.width, self.height = (round(value * scale) for value in size)
        self.x, self.y = location
        self.orient = orient

    def box(self, box):
        x1, y1, x2, y2 = box
        if self.orient in ("FN", "S"):
            x1, x2 = self.width - x2, self.width - x1
        if self.orient in ("FS", "S"):
            y1, y2 = self.height - y2, self.height - y1
        if self.orient not in ("N", "FN", "FS", "S"):
            raise SystemExit(f"check_orientation: orientation {self.orient} turns the block across its tracks")
        return (x1 + self.x, y1 + self.y, x2 + self.x, y2 + self.y)

    # Rails follow the mirror about the x axis alone, so a row is named by it
    def row_flipped(self, orient):
        return (orient in ("FS", "S")) != (self.orient in ("FS", "S"))


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

def read_def(path, instance=None):
    found = {"scale": None, "tracks": {}, "rows": [], "placement": [], "component": None}
    text_lines = open(path, errors="replace")
    in_components = False
    for line in text_lines:
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            found["scale"] = int(words[3])
        elif words[0] == "TRACKS" and words[1] == "X":
            found["tracks"].setdefault(words[-2], (int(words[2]), int(words[4]), int(words[6])))
        elif words[0] == "ROW":
            found["rows"].append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
        elif words[:2] == ["-", "PLACEMENT"]:
            values = [int(value) for value in re.findall(r"-?\d+", line)]
            found["placement"].append(tuple(values[:4]))
        elif words[0] == "COMPONENTS":
            in_components = True
        elif words[:2] == ["END", "COMPONENTS"]:
            in_components = False
        elif in_components and instance and words[:2] == ["-", instance]:
            match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
            if match is None:
                raise SystemExit(f"check_orientation: {instance} is not placed in {path}")
            found["component"] = ((int(match.group(1)), int(match.group(2))), match.group(3))
        elif words[0] in ("NETS", "SPECIALNETS") and not instance:
            break
    if found["scale"] is None:
        raise SystemExit(f"check_orientation: {path} has no UNITS")
    return found


# In half units, so that a centre between two grid points stays whole
def centre_phase(box, track):
    offset, _, step = track
    return (box[0] + box[2] - 2 * offset) % (2 * step)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold a placed block's pins, straps, rows and corner to the chip.")
    parser.add_argument("--chip-def", required=True, help="chip DEF with the block placed")
    parser.add_argument("--instance", default="u_block")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--block-def", required=True, help="final DEF of the block")
    parser.add_argument("--corner-at", required=True, choices=sorted(CORNERS.values()))
    args = parser.parse_args()

    library = Library()
    read_lef(args.lef, library)
    chip = read_def(args.chip_def, args.instance)
    block = read_def(args.block_def)
    if chip["component"] is None:
        raise SystemExit(f"check_orientation: no component {args.instance} in {args.chip_def}")
    if chip["scale"] != block["scale"]:
        raise SystemExit("check_orientation: the chip and block DEFs differ in units")
    scale = chip["scale"]
    macro = next(iter(library.macros.values()))
    location, orient = chip["component"]
    placed = Placed(scale, macro.size, location, orient)
    lines = [f"block {macro.name} placed {orient} at {location[0] / scale:g} {location[1] / scale:g} um"]
    failed = 0

    def item(name, passed, text, details=()):
        nonlocal failed
        failed += not passed
        lines.append(f"{'PASS' if passed else 'FAIL'}  {name:8s} {text}")
        lines.extend(f"      {detail}" for detail in details[:6])

    # Pins and straps keep the phase to the tracks that they have in the block
    for layer, uses in HELD.items():
        if layer not in chip["tracks"] or layer not in block["tracks"]:
            raise SystemExit(f"check_orientation: no {layer} tracks in both DEFs")
        shapes = 0
        off = []
        for name, pin in sorted(macro.pins.items()):
            if pin["use"] not in uses:
                continue
            for pin_layer, rect in pin["shapes"]:
                if pin_layer != layer:
                    continue
                shapes += 1
                own = tuple(round(value * scale) for value in rect)
                moved = placed.box(own)
                wanted = centre_phase(own, block["tracks"][layer])
                got = centre_phase(moved, chip["tracks"][layer])
                if wanted != got:
                    off.append(f"{name} {moved[0] / scale:g} to {moved[2] / scale:g} um, centre {got / 2 / scale:g} um "
                               f"from a track, {wanted / 2 / scale:g} um in the block")
        kind = "signal pins" if layer == "M5" else "supply straps"
        item(layer, shapes > 0 and not off, f"{shapes} {kind}, {len(off)} off the chip's {layer} grid", off)

    # Rows on the chip's sites, with matching orientation
    chip_rows = sorted(chip["rows"], key=lambda row: row[1])
    row_y0, row_x0, site_x = chip_rows[0][1], chip_rows[0][0], chip_rows[0][4]
    row_height = chip_rows[1][1] - chip_rows[0][1]
    first_flipped = chip_rows[0][2] in ("FS", "S")
    bad = []
    for x, y, row_orient, count, step in block["rows"]:
        moved = placed.box((x, y, x + count * step, y + row_height))
        steps, rest = divmod(moved[1] - row_y0, row_height)
        wanted = first_flipped != (steps % 2 == 1)
        got = placed.row_flipped(row_orient)
        if rest or (moved[0] - row_x0) % site_x or got != wanted:
            bad.append(f"row at {x / scale:g} {y / scale:g} um goes to {moved[0] / scale:g} {moved[1] / scale:g} um "
                       f"{'flipped' if got else 'upright'}, the chip's row there is {'flipped' if wanted else 'upright'}")
    item("rows", bool(block["rows"]) and not bad,
         f"{len(block['rows'])} rows, {len(bad)} off the chip's sites or against its row orientation", bad)

    # Reserved corner
    if len(block["placement"]) != 1:
        raise SystemExit(f"check_orientation: {len(block['placement'])} placement blockages in {args.block_def}")
    corner = placed.box(block["placement"][0])
    outline = placed.box((0, 0, placed.width, placed.height))
    north = corner[3] == outline[3] and corner[1] > outline[1]
    east = corner[2] == outline[2] and corner[0] > outline[0]
    where = CORNERS[(north, east)]
    item("corner", where == args.corner_at,
         f"reserved corner at the {where} of the placed block, "
         f"{' '.join(f'{value / scale:g}' for value in corner)} um")

    lines.append(f"{len(HELD) + 2 - failed} passed, {failed} failed")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
