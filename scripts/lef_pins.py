#!/usr/bin/env python3
# ============================================================================
# lef_pins.py : pin table of a level from its hand-off views
# ============================================================================

import argparse
import difflib
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

from check_lef_def import read_lef
from check_views import parse_liberty

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_OUT = ROOT / "doc" / "integration_pins.rst"
EDGES = ["south", "north", "west", "east"]
TOLERANCE_NM = 1

# Clock of a pin that has no timing arc
UNTIMED = {
    "clk": "clk",
    "pclk": "pclk",
    "scan_en": "none (case analysis)",
    "test_mode": "none (case analysis)",
}

# Arcs whose related pin is a clock
CLOCKED_ARCS = re.compile(r"^(setup|hold|recovery|removal|nochange|rising_edge|falling_edge|preset|clear)")


# ----------------------------------------------------------------------------
# Liberty reading
# ----------------------------------------------------------------------------

def expand(name):
    match = re.match(r"^(.*)\[(\d+):(\d+)\]$", name)
    if not match:
        return [name]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{base}[{bit}]" for bit in range(first, last + step, step)]


def clocks_of(group):
    found = set()
    for timing in (child for child in group.groups if child.kind == "timing"):
        if CLOCKED_ARCS.match(timing.attributes.get("timing_type", "combinational")):
            found.update(timing.attributes.get("related_pin", "").split())
    return found


def liberty_pins(path, cell_name):
    root = parse_liberty(Path(path).read_text(errors="replace"))
    cells = [group for library in root.groups for group in library.groups if group.kind == "cell"]
    cell = next((group for group in cells if group.args and group.args[0] == cell_name), None)
    if cell is None:
        raise SystemExit(f"lef_pins: {path} has no cell {cell_name}")
    pins = {}

    def add(group, direction, clocks, is_clock):
        direction = group.attributes.get("direction", direction)
        clocks = clocks | clocks_of(group)
        is_clock = is_clock or group.attributes.get("clock") == "true"
        for name in group.args:
            for bit in expand(name):
                pins[bit] = {"direction": direction, "clocks": clocks, "clock_pin": is_clock}

    for group in cell.groups:
        if group.kind == "pin":
            add(group, None, set(), False)
        elif group.kind in ("bus", "bundle"):
            direction = group.attributes.get("direction")
            clocks = clocks_of(group)
            members = [child for child in group.groups if child.kind == "pin"]
            for member in members:
                add(member, direction, clocks, False)
            if not members:
                add(group, direction, set(), False)
    return pins


# ----------------------------------------------------------------------------
# Pin geometry
# ----------------------------------------------------------------------------

def nm(value):
    return int(round(value * 1000))


def um(value):
    return f"{value / 1000:.3f}"


def split_name(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def edge_of(name, shapes, width, height):
    boxes = [tuple(nm(value) for value in rect) for _, rect in shapes]
    x1, y1 = min(box[0] for box in boxes), min(box[1] for box in boxes)
    x2, y2 = max(box[2] for box in boxes), max(box[3] for box in boxes)
    touching = [edge for edge, touches in [("south", y1 <= TOLERANCE_NM), ("north", y2 >= height - TOLERANCE_NM),
                                           ("west", x1 <= TOLERANCE_NM), ("east", x2 >= width - TOLERANCE_NM)]
                if touches]
    if len(touching) != 1:
        raise SystemExit(f"lef_pins: pin {name} touches {' and '.join(touching) or 'no'} die edge")
    edge = touching[0]
    offset = (x1 + x2) / 2.0 if edge in ("south", "north") else (y1 + y2) / 2.0
    return edge, offset


def signal_rows(macro, liberty):
    width, height = (nm(value) for value in macro.size)
    bits = []
    problems = []
    for name, pin in macro.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name not in liberty:
            problems.append(f"{name} is not in the Liberty view")
            continue
        view = liberty[name]
        lef_direction = (pin["direction"] or "").split()[0].lower() if pin["direction"] else None
        if lef_direction != view["direction"]:
            problems.append(f"{name} is {lef_direction} in the LEF and {view['direction']} in the Liberty view")
        if view["clocks"]:
            clock = ", ".join(sorted(view["clocks"]))
        else:
            clock = UNTIMED.get(name, "none")
        edge, offset = edge_of(name, pin["shapes"], width, height)
        layer = ",".join(sorted({layer for layer, _ in pin["shapes"]}))
        base, index = split_name(name)
        bits.append({"base": base, "index": index, "edge": edge, "offset": offset, "layer": layer,
                     "direction": view["direction"], "clock": clock})
    signals = {name for name, pin in macro.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    problems.extend(f"{name} is in the Liberty view but not in the LEF" for name in sorted(set(liberty) - signals))
    if problems:
        raise SystemExit("lef_pins: the views disagree\n  " + "\n  ".join(problems))

    runs = []
    grouped = defaultdict(list)
    for bit in bits:
        grouped[bit["base"]].append(bit)
    for base, members in grouped.items():
        members.sort(key=lambda bit: -1 if bit["index"] is None else bit["index"])
        run = [members[0]]
        for bit in members[1:]:
            last = run[-1]
            same = all(bit[key] == last[key] for key in ("edge", "layer", "direction", "clock"))
            pitch_ok = len(run) < 2 or abs((bit["offset"] - last["offset"]) - (last["offset"] - run[-2]["offset"])) \
                <= TOLERANCE_NM
            if same and bit["index"] == last["index"] + 1 and bit["offset"] != last["offset"] and pitch_ok:
                run.append(bit)
            else:
                runs.append(run)
                run = [bit]
        runs.append(run)

    rows = []
    for run in runs:
        first, last = run[0], run[-1]
        if first["index"] is None:
            name = first["base"]
        elif len(run) == 1:
            name = f"{first['base']}[{first['index']}]"
        else:
            name = f"{first['base']}[{last['index']}:{first['index']}]"
        pitch = abs(run[1]["offset"] - run[0]["offset"]) if len(run) > 1 else None
        rows.append({"edge": first["edge"], "name": name, "direction": first["direction"], "layer": first["layer"],
                     "first": first["offset"], "last": last["offset"] if len(run) > 1 else None, "pitch": pitch,
                     "clock": first["clock"], "low": min(bit["offset"] for bit in run)})
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["low"], row["name"]))
    return rows


def supply_rows(macro):
    rows = []
    for name in sorted(name for name, pin in macro.pins.items() if pin["use"] in ("POWER", "GROUND")):
        boxes = sorted({(layer, tuple(nm(value) for value in rect)) for layer, rect in macro.pins[name]["shapes"]})
        kept = [(layer, box) for layer, box in boxes
                if not any(other != box and other_layer == layer and other[0] <= box[0] and other[1] <= box[1]
                           and other[2] >= box[2] and other[3] >= box[3] for other_layer, other in boxes)]
        straps = defaultdict(list)
        for layer, (x1, y1, x2, y2) in kept:
            if y2 - y1 >= x2 - x1:
                straps[(layer, "vertical", x2 - x1)].append((x1 + x2) / 2.0)
            else:
                straps[(layer, "horizontal", y2 - y1)].append((y1 + y2) / 2.0)
        for (layer, direction, width), offsets in sorted(straps.items()):
            offsets.sort()
            run = [offsets[0]]
            for offset in offsets[1:]:
                if len(run) < 2 or abs((offset - run[-1]) - (run[-1] - run[-2])) <= TOLERANCE_NM:
                    run.append(offset)
                else:
                    rows.append((name, layer, direction, width, run))
                    run = [offset]
            rows.append((name, layer, direction, width, run))
    return rows


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def paragraph(text):
    return textwrap.fill(text, 78)


def listed(items):
    items = list(items)
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def document(macro, signals, supplies):
    supply_nets = sorted({row[0] for row in supplies})
    lines = [
        ".. " + "=" * 76,
        f".. integration_pins.rst : pins of {macro.name} by die edge",
        ".. " + "=" * 76,
        "",
        ".. This file is generated by scripts/lef_pins.py from the hand-off LEF and",
        ".. Liberty views and must not be edited by hand.",
        "",
        paragraph("An offset is measured to the centre of a pin box, from the west end of the south and north "
                  "edges and from the south end of the west and east edges. A bus is split into runs of "
                  "consecutive bits at one pitch, and first and last give the offsets of the lowest and the "
                  "highest bit of a run. The clock is the related pin of the pin's setup, hold and "
                  "clock-to-output arcs in the Liberty view. A pin without such arcs takes its clock from a "
                  "short table of the generator (the clock inputs and the test inputs held by case analysis), "
                  "and any other pin reads none."),
        "",
        f"The signal pins of {macro.name} are listed below by edge.",
        "",
    ]
    header = ["Edge", "Pin or bus", "Direction", "Layer", "First (um)", "Last (um)", "Pitch (um)", "Clock"]
    body = [[row["edge"], row["name"], row["direction"], row["layer"], um(row["first"]),
             um(row["last"]) if row["last"] is not None else "-", um(row["pitch"]) if row["pitch"] is not None else "-",
             row["clock"]] for row in signals]
    lines += table(header, body)
    lines += [
        "",
        paragraph(f"The supply pins {listed(supply_nets)} are straps. The offset of a vertical strap is measured "
                  "from the west edge to its centre line, and that of a horizontal strap from the south edge. "
                  "The straps are listed below by net."),
        "",
    ]
    header = ["Net", "Layer", "Straps", "Width (um)", "Count", "First (um)", "Pitch (um)"]
    body = [[name, layer, direction, um(width), len(run), um(run[0]), um(run[1] - run[0]) if len(run) > 1 else "-"]
            for name, layer, direction, width, run in supplies]
    lines += table(header, body)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the pin table of a level from its hand-off LEF and Liberty.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", "--lib", dest="lib", required=True)
    parser.add_argument("--macro", help="LEF macro, the only one in the LEF by default")
    parser.add_argument("--out", default=str(DEFAULT_OUT))
    parser.add_argument("--check", action="store_true", help="fail when the file at --out differs from the views")
    args = parser.parse_args()

    library = read_lef(args.lef)
    if args.macro:
        macro = library.macros.get(args.macro)
    elif len(library.macros) == 1:
        macro = next(iter(library.macros.values()))
    else:
        macro = None
    if macro is None or macro.size is None:
        raise SystemExit(f"lef_pins: no macro with a SIZE to take from {args.lef}")
    if macro.unsupported:
        raise SystemExit("lef_pins: shapes not read: " + "; ".join(macro.unsupported[:4]))
    signals = signal_rows(macro, liberty_pins(args.lib, macro.name))
    supplies = supply_rows(macro)
    text = document(macro, signals, supplies)

    out = Path(args.out)
    if args.check:
        if not out.exists():
            print(f"lef_pins: FAIL, {out} does not exist")
            return 1
        committed = out.read_text()
        if committed == text:
            print(f"lef_pins: PASS, {out} matches the views ({len(signals)} signal rows, {len(supplies)} supply rows)")
            return 0
        diff = list(difflib.unified_diff(committed.splitlines(), text.splitlines(), "committed", "from the views",
                                         lineterm="", n=0))
        removed = sum(1 for line in diff if line.startswith("-") and not line.startswith("---"))
        added = sum(1 for line in diff if line.startswith("+") and not line.startswith("+++"))
        print(f"lef_pins: FAIL, {out} differs from the views, {removed} lines out and {added} in")
        print("\n".join(diff[:12]))
        return 1
    out.write_text(text)
    print(f"lef_pins: wrote {out} ({len(signals)} signal rows, {len(supplies)} supply rows)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
