#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed layout against floorplan and scan targets
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

TILE_UTIL_TARGET = 58.0
TILE_UTIL_BAND = 2.0
ROUTED_GROWTH = 1.20
CHANNEL_MAX_UM = 12.0
KEEPOUT_UM = 25.0
TILE_TOP_LAYER = "M5"
TOP_TOP_LAYER = "M7"

# Pin sides
TILE_SIDES = {
    "E": ["clk", "rst_n", "scan_en", "win_valid", "win_data", "win_credit", "tpl_rd", "tpl_addr", "tpl_data",
          "cfg_amp_gain", "cfg_pos_gain"],
    "S": ["chain_in_valid", "chain_in_data", "scan_in"],
    "N": ["chain_out_valid", "chain_out_data", "scan_out"],
}
TOP_SIDES = {
    "S": ["clk", "rst_n", "pclk", "presetn", "strip_valid", "strip_ready", "strip_data", "strip_last", "paddr", "psel",
          "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr", "test_mode", "scan_en", "scan_in"],
    "N": ["res_valid", "res_ready", "res_data", "res_last", "scan_out"],
}
MATCHED_PAIRS = [("chain_in_valid", "chain_out_valid"), ("chain_in_data", "chain_out_data"), ("scan_in", "scan_out")]


class Failures:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def item(self, name, passed, text):
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {name:28s} {text}")
        self.failed += 0 if passed else 1


# ----------------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
            if kind:
                classes[match.group(1)] = kind.group(1)
    return sizes, classes


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    if not match:
        raise SystemExit(f"check_floorplan: the DEF has no {name} section")
    return match.group(1)


def read_def(path):
    text = Path(path).read_text(errors="replace")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise SystemExit("check_floorplan: the DEF has no UNITS or DIEAREA")
    scale = float(units.group(1))
    layout = {"die": tuple(int(value) / scale for value in die.groups()), "components": [], "pins": {}, "blockages": [],
              "rows": []}
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)", text, re.M):
        layout["rows"].append((int(match.group(1)) / scale, int(match.group(2)) / scale))
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+))?",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            place = (int(x) / scale, int(y) / scale) if x is not None else None
            layout["components"].append({"name": name.replace("\\", ""), "master": master, "status": status,
                                         "place": place, "orient": orient})
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        if name and place:
            layout["pins"][name.group(1)] = {"place": (int(place.group(1)) / scale, int(place.group(2)) / scale),
                                             "layer": layer.group(1) if layer else None}
    blocks = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END\s+BLOCKAGES", text, re.M | re.S)
    for entry in (blocks.group(1).split(";") if blocks else []):
        kind = "placement" if "PLACEMENT" in entry else "routing"
        layer = re.search(r"LAYER\s+(\S+)", entry)
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if rect:
            layout["blockages"].append({"kind": kind, "layer": layer.group(1) if layer else None,
                                        "rect": tuple(int(value) / scale for value in rect.groups())})
    return layout


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["place"]
    return (x, y, x + width, y + height)


def pin_side(place, die, tolerance=1.0):
    x, y = place
    left, bottom, right, top = die
    if abs(x - left) < tolerance:
        return "W"
    if abs(x - right) < tolerance:
        return "E"
    if abs(y - bottom) < tolerance:
        return "S"
    if abs(y - top) < tolerance:
        return "N"
    return "inside"


def bus_of(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def check_sides(result, layout, sides):
    wrong = []
    for pin, data in layout["pins"].items():
        expected = [side for side, names in sides.items() if bus_of(pin) in names]
        side = pin_side(data["place"], layout["die"])
        if expected and side != expected[0]:
            wrong.append(f"{pin} on {side}, wanted {expected[0]}")
    missing = [name for names in sides.values() for name in names
               if not any(bus_of(pin) == name for pin in layout["pins"])]
    result.item("pins/sides", not wrong and not missing,
                "; ".join(wrong[:6] + [f"{name} missing" for name in missing[:6]]) or f"{len(layout['pins'])} pins on their edges")


def check_layer(result, layer, wanted):
    result.item("routing/top_layer", layer == wanted, f"flow routes signals up to {layer}, wanted {wanted}")


def flow_top_layer(settings):
    text = Path(settings).read_text()
    values = dict(re.findall(r"^\s*set\s+(\w+)\s+(\S+)", text, re.M))
    if "signal_layers" not in values:
        raise SystemExit(f"check_floorplan: {settings} sets no signal_layers")
    layers = re.sub(r"\$(\w+)", lambda match: values.get(match.group(1), match.group(0)), values["signal_layers"])
    return layers.split("-")[-1]


def scan_share(layout):
    flops = [component for component in layout["components"] if re.match(r"(S?DFF|SDF|DHL|DLL|ASYNC|DFFASRH)", component["master"])]
    plain = [component["name"] for component in flops if not component["master"].startswith("SDF")
             and not component["master"].startswith("DFFASRH")]
    return flops, plain


# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

def check_tile(result, layout, sizes, classes, args):
    left, bottom, right, top = layout["die"]
    check_sides(result, layout, TILE_SIDES)

    offsets = []
    for south, north in MATCHED_PAIRS:
        for pin, data in layout["pins"].items():
            if bus_of(pin) == south:
                partner = layout["pins"].get(north + pin[len(south):])
                if partner is None or abs(partner["place"][0] - data["place"][0]) > 0.001:
                    offsets.append(pin)
    result.item("pins/matched_offsets", not offsets, f"{len(offsets)} south pins without a north pin at the same x"
                + (f" ({', '.join(offsets[:4])})" if offsets else ""))

    cells = [component for component in layout["components"] if classes.get(component["master"], "CORE") == "CORE"
             and not re.match(r"(TAPCELL|FILLER|DECAP|FILLERxp)", component["master"])]
    area = sum(sizes[component["master"]][0] * sizes[component["master"]][1] for component in cells)
    rows = layout["rows"]
    core = (right - left) * (top - bottom)
    if rows:
        xs = [row[0] for row in rows]
        ys = [row[1] for row in rows]
        site_height = min(abs(b - a) for a, b in zip(sorted(ys), sorted(ys)[1:])) if len(ys) > 1 else 0.27
        core = (right - min(xs) - (min(xs) - left)) * (max(ys) + site_height - min(ys))
    utilization = 100.0 * area / core
    projected = utilization * (1.0 if args.routed else ROUTED_GROWTH)
    label = "routed" if args.routed else f"placed {utilization:.1f}%, projected at {round(100 * (ROUTED_GROWTH - 1))}% growth"
    result.item("utilization", abs(projected - TILE_UTIL_TARGET) <= TILE_UTIL_BAND,
                f"{projected:.1f}% ({label}), target {TILE_UTIL_TARGET}% within {TILE_UTIL_BAND} points")

    flops, plain = scan_share(layout)
    result.item("scan/flops", flops and not plain, f"{len(flops) - len(plain)} of {len(flops)} flops are scan flops"
                + (f", plain: {', '.join(plain[:4])}" if plain else ""))


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

def check_top(result, layout, sizes, classes, args):
    left, bottom, right, top = layout["die"]
    check_sides(result, layout, TOP_SIDES)
    middle = (left + right) / 2.0

    macros = [component for component in layout["components"] if classes.get(component["master"]) == "BLOCK"]
    wanted = {"sft_tile": ("R0", "MY"), "fakeram_256x64": ("R0", "MY"), "fakeram_256x128": ("MY", "R0")}
    defs_orient = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
    wrong = []
    for macro in macros:
        if macro["master"] not in wanted or macro["place"] is None:
            continue
        box = box_of(macro, sizes)
        west = (box[0] + box[2]) / 2.0 < middle
        expected = wanted[macro["master"]][0 if west else 1]
        orient = defs_orient.get(macro["orient"], macro["orient"])
        if orient != expected:
            wrong.append(f"{macro['name']} {orient}, wanted {expected}")
    counts = {master: sum(1 for macro in macros if macro["master"] == master) for master in wanted}
    result.item("macros/orientation", not wrong and counts == {"sft_tile": 8, "fakeram_256x64": 8, "fakeram_256x128": 2},
                "; ".join(wrong[:6]) or f"counts {counts}")

    tiles = [box_of(macro, sizes) for macro in macros if macro["master"] == "sft_tile"]
    gaps = []
    for box in tiles:
        below = [box[1] - other[3] for other in tiles if abs(other[0] - box[0]) < 1.0 and other[3] <= box[1]]
        if below:
            gaps.append(min(below))
    srams = [box_of(macro, sizes) for macro in macros if macro["master"] == "fakeram_256x64"]
    for box in tiles:
        beside = [min(abs(sram[0] - box[2]), abs(box[0] - sram[2])) for sram in srams
                  if sram[1] < box[3] and sram[3] > box[1]]
        if beside:
            gaps.append(min(beside))
    result.item("channels", bool(gaps) and max(gaps) <= CHANNEL_MAX_UM,
                f"widest channel {max(gaps) if gaps else 0:.2f} um of {len(gaps)}, limit {CHANNEL_MAX_UM} um")

    keepout = (right - KEEPOUT_UM, top - KEEPOUT_UM, right, top)
    inside = []
    for component in layout["components"]:
        if component["place"] is None or component["master"] not in sizes:
            continue
        box = box_of(component, sizes)
        if box[0] < keepout[2] and box[2] > keepout[0] and box[1] < keepout[3] and box[3] > keepout[1]:
            inside.append(component["name"])
    covered = lambda kind, layer: any(block["kind"] == kind and (layer is None or block["layer"] == layer)
                                      and block["rect"][0] <= keepout[0] + 0.01 and block["rect"][1] <= keepout[1] + 0.01
                                      and block["rect"][2] >= keepout[2] - 0.01 and block["rect"][3] >= keepout[3] - 0.01
                                      for block in layout["blockages"])
    layers = [f"M{number}" for number in range(1, 8)]
    open_layers = [layer for layer in layers if not covered("routing", layer)]
    result.item("keepout", not inside and covered("placement", None) and not open_layers,
                f"{len(inside)} cells inside, placement blockage {'present' if covered('placement', None) else 'missing'}, "
                f"routing blockage missing on {','.join(open_layers) or 'no layer'}")

    flops, plain = scan_share(layout)
    result.item("scan/flops", flops and not plain, f"{len(flops) - len(plain)} of {len(flops)} flops are scan flops"
                + (f", plain: {', '.join(plain[:4])}" if plain else ""))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", required=True, help="the level's flow settings, which name the top routing layer")
    parser.add_argument("--routed", action="store_true", help="the layout is routed, so utilization is final")
    args = parser.parse_args()

    sizes, classes = read_lef_sizes(args.lef)
    layout = read_def(args.def_file)
    unknown = sorted({component["master"] for component in layout["components"]} - set(sizes))
    if unknown:
        raise SystemExit(f"check_floorplan: no LEF for {', '.join(unknown[:5])}")

    result = Failures()
    if args.level == "tile":
        check_tile(result, layout, sizes, classes, args)
        check_layer(result, flow_top_layer(args.settings), TILE_TOP_LAYER)
    else:
        check_top(result, layout, sizes, classes, args)
        check_layer(result, flow_top_layer(args.settings), TOP_TOP_LAYER)

    print("\n".join(result.lines))
    print(f"{len(result.lines) - result.failed} passed, {result.failed} failed")
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
