#!/usr/bin/env python3
# ============================================================================
# handoff_lef.py : block abstract with the reserved corner left free
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_lef_def import Inside, Library, read_def, read_lef, technology_lef  # noqa: E402

MESH_LAYERS = ("M8", "M9")


class MeshShapes(Inside):
    def __init__(self, macro, library, scale):
        super().__init__(macro, library, scale, False)
        self.found = []

    def shape(self, layer, box, net, from_via):
        if layer in MESH_LAYERS:
            self.found.append((layer, box, net))


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def clip(box, window):
    x1, y1 = max(box[0], window[0]), max(box[1], window[1])
    x2, y2 = min(box[2], window[2]), min(box[3], window[3])
    return (x1, y1, x2, y2) if x1 < x2 and y1 < y2 else None


def outside_corner(outline, corner):
    width, height = outline[2], outline[3]
    if (corner[2], corner[3]) != (width, height):
        raise SystemExit(f"handoff_lef: the keep-out {corner} is not at the northeast corner of {outline}")
    return [(0, 0, width, corner[1]), (0, corner[1], corner[0], height)]


def merged_spans(spans):
    spans = sorted(spans)
    merged = []
    for low, high in spans:
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def spacing_rule(tech_path, layer):
    text = re.sub(r"#[^\n]*", "", Path(tech_path).read_text())
    match = re.search(rf"\bLAYER\s+{layer}\b(.*?)\bEND\s+{layer}\b", text, re.S)
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH([^;]*);", match.group(1)) if match else None
    if table is None:
        raise SystemExit(f"handoff_lef: no spacing table for {layer} in {tech_path}")
    words = table.group(1).split()
    first = words.index("WIDTH")
    lengths = [float(value) for value in words[:first]]
    rows = []
    for row in " ".join(words[first:]).split("WIDTH")[1:]:
        values = [float(value) for value in row.split()]
        rows.append((values[0], values[1:]))
    pitch = re.search(r"\bPITCH\s+([\d.]+)", match.group(1))
    width = re.search(r"\bWIDTH\s+([\d.]+)\s*;", match.group(1))
    return rows, lengths, float(pitch.group(1)), float(width.group(1))


def spacing(rule, width, run):
    rows, lengths, _, _ = rule
    row = [values for limit, values in rows if width > limit] or [rows[0][1]]
    column = [index for index, length in enumerate(lengths) if run > length] or [0]
    return row[-1][column[-1]]


# ----------------------------------------------------------------------------
# Free tracks in the corner
# ----------------------------------------------------------------------------

def free_spans(layer, shapes, corner, rule):
    _, _, pitch, width = rule
    vertical = layer == "M9"
    low_edge, high_edge = (corner[0], corner[2]) if vertical else (corner[1], corner[3])
    run = (corner[3] - corner[1]) if vertical else (corner[2] - corner[0])
    blocked = [(low_edge - 1.0, low_edge)]
    for box in shapes:
        across = (box[0], box[2]) if vertical else (box[1], box[3])
        along = (box[3] - box[1]) if vertical else (box[2] - box[0])
        gap = spacing(rule, across[1] - across[0], min(run, along))
        blocked.append((across[0] - gap - width / 2, across[1] + gap + width / 2))
    edge_gap = spacing(rule, width, run)
    blocked[0] = (low_edge - 1.0, low_edge + edge_gap + width / 2)
    free = []
    reach = low_edge
    for low, high in merged_spans(blocked):
        if low > reach:
            free.append((reach, low))
        reach = max(reach, high)
    if reach < high_edge:
        free.append((reach, high_edge))
    tracks = sum(int((high - low) / pitch + 1e-9) + 1 for low, high in free)
    return free, tracks, pitch


# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------

def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def rect_line(box):
    return "     RECT  " + " ".join(number(value) for value in box) + " ;\n"


def rewrite(lines, obs, symmetry, header):
    output = list(header)
    in_obs = False
    sized = False
    for line in lines:
        words = line.split()
        if words[:1] == ["SYMMETRY"]:
            raise SystemExit("handoff_lef: the abstract already states a SYMMETRY")
        if words[:1] == ["OBS"]:
            in_obs = True
            output.append(line)
            for layer, rects in obs:
                output.append(f"    LAYER {layer} ;\n")
                output.extend(rect_line(rect) for rect in rects)
            continue
        if in_obs:
            if words[:1] == ["END"]:
                in_obs = False
                output.append(line)
            continue
        output.append(line)
        if words[:1] == ["SIZE"] and symmetry:
            output.append(f"  SYMMETRY {symmetry} ;\n")
            sized = True
    if symmetry and not sized:
        raise SystemExit("handoff_lef: the abstract has no SIZE to follow with SYMMETRY")
    return output


def main():
    parser = argparse.ArgumentParser(description="Write the block's hand-off abstract from the router's one.")
    parser.add_argument("--lef", required=True, help="abstract written by the router")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the block")
    parser.add_argument("--tech-lef")
    parser.add_argument("--symmetry", default="", help="SYMMETRY statement, e.g. X")
    parser.add_argument("--release", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    tech = technology_lef(args.tech_lef)
    library = Library()
    read_lef(tech, library)
    read_lef(args.lef, library)
    holder = {}

    def make_inside(layout):
        holder["macro"] = library.macros[layout.design]
        holder["mesh"] = MeshShapes(holder["macro"], library, layout.scale)
        return holder["mesh"]

    layout, _ = read_def(args.def_file, library, make_inside)
    macro, scale = holder["macro"], layout.scale
    width, height = macro.size
    outline = (0.0, 0.0, width, height)

    # Keep-out of the final layout
    placement = [block["rect"] for block in layout.blockages if block["kind"] == "placement"]
    if len(placement) != 1:
        raise SystemExit(f"handoff_lef: expected one placement blockage in {args.def_file}, found {len(placement)}")
    corner = tuple(value / scale for value in placement[0])
    routing = {block["layer"] for block in layout.blockages
               if block["kind"] == "routing" and tuple(value / scale for value in block["rect"]) == corner}
    rest = outside_corner(outline, corner)

    # Obstructions
    obs = []
    for layer, rects in macro.obs.items():
        if rects != [outline]:
            raise SystemExit(f"handoff_lef: OBS of {layer} is not the outline: {rects}")
        if layer in MESH_LAYERS:
            inner = sorted({clip(tuple(value / scale for value in box), corner) for found, box, _ in
                            holder["mesh"].found if found == layer} - {None})
            obs.append((layer, rest + inner))
        elif layer in routing or library.layers.get(layer, {}).get("type") == "IMPLANT":
            obs.append((layer, rest))
        else:
            raise SystemExit(f"handoff_lef: OBS layer {layer} is neither blocked in the corner nor a mesh layer")
    missing = sorted(routing - {layer for layer, _ in obs})
    if missing:
        raise SystemExit(f"handoff_lef: the abstract has no OBS on the blocked layers {missing}")
    obs.append(("OVERLAP", rest))

    header = [
        f"# {macro.name} abstract, release {args.release}\n",
        f"# Generated by scripts/handoff_lef.py from {args.lef} and {args.def_file}\n",
    ]
    lines = Path(args.lef).read_text().splitlines(keepends=True)
    Path(args.out).write_text("".join(rewrite(lines, obs, args.symmetry, header)))

    # Corner figures
    report = [f"corner {' '.join(number(value) for value in corner)} um, "
              f"{number(corner[2] - corner[0])} x {number(corner[3] - corner[1])} um",
              f"free of obstructions: {','.join(sorted(routing, key=lambda name: (len(name), name)))} "
              f"and the implant layers",
              f"symmetry {args.symmetry or 'none'}"]
    for layer, rects in obs:
        if layer in MESH_LAYERS:
            inner = rects[len(rest):]
            rule = spacing_rule(tech, layer)
            free, tracks, pitch = free_spans(layer, inner, corner, rule)
            report.append(f"{layer} obstructed in the corner over {len(inner)} shapes of the mesh:")
            report.extend(f"  {' '.join(number(value) for value in box)}" for box in inner)
            spans = ", ".join(f"{number(low)} to {number(high)}" for low, high in free) or "none"
            axis = "x" if layer == "M9" else "y"
            report.append(f"{layer} centre lines clear of the mesh and the edges ({axis}): {spans}, "
                          f"{tracks} tracks at {number(pitch)} um")
    signal = []
    for name, pin in macro.pins.items():
        for layer, box in pin["shapes"]:
            if pin["use"] == "SIGNAL" and box[3] >= height - 1e-6:
                signal.append((corner[0] - box[2], name, layer, box))
    nearest = sorted(entry for entry in signal if entry[0] >= 0)[:1]
    for gap, name, layer, box in nearest:
        report.append(f"nearest north pin {name} on {layer} at x {number(box[0])} to {number(box[2])}, "
                      f"{number(gap)} um west of the corner")
    east = [name for name, pin in macro.pins.items() for _, box in pin["shapes"] if box[2] >= width - 1e-6]
    report.append(f"east edge pins: {len(east)}")
    for name in ("VDD", "VSS"):
        for layer, box in sorted(macro.pins[name]["shapes"], key=lambda entry: entry[1][0]):
            if box[2] > corner[0] - 25.0:
                where = "inside" if box[0] >= corner[0] else ("across the west edge" if box[2] > corner[0] else
                                                               f"{number(corner[0] - box[2])} um west")
                report.append(f"{name} strap {layer} x {number(box[0])} to {number(box[2])}, {where}")
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
