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

# Spare groups a level, and the farthest a cell may lie from a group
SPARE_GROUPS      = {"tile": 28, "top": 244}
SPARE_DISTANCE_UM = 17.0
SPARE_ROLES       = {
    "flop":  "SDFHx1_ASAP7_75t_R",
    "ao22":  "AO22x1_ASAP7_75t_R",
    "ao21a": "AO21x1_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_R",
    "tielo": "TIELOx1_ASAP7_75t_R",
    "nor2":  "NOR2x1_ASAP7_75t_R",
    "ao21b": "AO21x1_ASAP7_75t_R",
    "buf":   "BUFx2_ASAP7_75t_R",
    "inv0":  "INVx1_ASAP7_75t_R",
    "inv1":  "INVx1_ASAP7_75t_R",
}
SPARE_TIE         = ("tielo", "L")
SPARE_NAME        = re.compile(r"spare_g(\d{3,})_(\S+)$")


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

def read_lef(paths):
    sizes = {}
    classes = {}
    pins = {}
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
            pins[match.group(1)] = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.M)
                use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
                pins[match.group(1)][pin.group(1)] = (direction.group(1) if direction else None,
                                                      use.group(1) if use else "SIGNAL")
    return sizes, classes, pins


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

    # Connections only, since routing follows the first plus sign outside the parentheses
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.M | re.S)
    layout["nets"] = None
    layout["pin_net"] = {}
    if nets:
        layout["nets"] = {}
        for match in re.finditer(r"^\s*-\s+(\S+)((?:\s*\([^()]*\))*)", nets.group(1), re.M):
            name = match.group(1).replace("\\", "")
            connections = [(instance.replace("\\", ""), pin.replace("\\", ""))
                           for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)", match.group(2))]
            layout["nets"][name] = connections
            for connection in connections:
                layout["pin_net"][connection] = name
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


def standard_cells(layout, classes):
    masters = {component["master"] for component in layout["components"]}
    wanted = {master for master in masters if classes.get(master, "CORE") == "CORE"
              and not re.match(r"(TAPCELL|FILLER|DECAP|FILLERxp)", master)}
    return [component for component in layout["components"] if component["master"] in wanted]


def scan_share(layout):
    flops = [component for component in layout["components"] if re.match(r"(S?DFF|SDF|DHL|DLL|ASYNC|DFFASRH)", component["master"])
             and not SPARE_NAME.match(component["name"])]
    plain = [component["name"] for component in flops if not component["master"].startswith("SDF")
             and not component["master"].startswith("DFFASRH")]
    return flops, plain


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

def spare_groups(layout):
    groups = {}
    for component in layout["components"]:
        match = SPARE_NAME.match(component["name"])
        if match:
            groups.setdefault(match.group(1), {})[match.group(2)] = component
    return groups


def check_spare_groups(result, groups, level, args):
    wanted = args.spare_groups if args.spare_groups is not None else SPARE_GROUPS[level]
    wrong = []
    for number, cells in sorted(groups.items()):
        missing = [role for role in SPARE_ROLES if role not in cells]
        extra = sorted(role for role in cells if role not in SPARE_ROLES)
        masters = [f"{role} is {cells[role]['master']}" for role in SPARE_ROLES
                   if role in cells and cells[role]["master"] != SPARE_ROLES[role]]
        faults = ([f"no {', '.join(missing)}"] if missing else []) + masters
        if extra:
            faults.append(f"{len(extra)} extra ({', '.join(extra[:3])}{', ...' if len(extra) > 3 else ''})")
        if faults:
            wrong.append(f"spare_g{number} {'; '.join(faults)}")
    mix = f"{len(wrong)} with a wrong mix" + (f": {' | '.join(wrong[:3])}" if wrong else "")
    if wanted is None:
        result.item("spares/groups", False, f"{len(groups)} groups, {mix}, but the plan gives no count for the {level} "
                    "(SPARE_GROUPS or --spare-groups)")
        return
    result.item("spares/groups", len(groups) == wanted and not wrong, f"{len(groups)} groups, plan {wanted}, {mix}")


def group_centres(groups, sizes):
    centres = []
    for cells in groups.values():
        boxes = [box_of(component, sizes) for role, component in cells.items()
                 if role in SPARE_ROLES and component["place"] is not None]
        if boxes:
            centres.append(((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2.0,
                            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2.0))
    return centres


def ring(column, row, radius):
    if radius == 0:
        yield column, row
        return
    for step in range(-radius, radius + 1):
        yield column + step, row - radius
        yield column + step, row + radius
    for step in range(-radius + 1, radius):
        yield column - radius, row + step
        yield column + radius, row + step


def check_spare_distance(result, layout, groups, sizes, classes):
    centres = group_centres(groups, sizes)
    if not centres:
        result.item("spares/distance", False, "no placed spare group, nothing to measure")
        return
    cells = [component for component in standard_cells(layout, classes)
             if component["place"] is not None and not SPARE_NAME.match(component["name"])]
    if not cells:
        result.item("spares/distance", False, "no placed standard cell, nothing to measure")
        return

    # Groups in square buckets of the limit's size. Once ring r of buckets
    # round a cell is searched, every group farther out lies more than r
    # buckets away, so the search stops when the best is within that.
    bucket = SPARE_DISTANCE_UM
    grid = {}
    for x, y in centres:
        grid.setdefault((int(x // bucket), int(y // bucket)), []).append((x, y))
    left, bottom, right, top = layout["die"]
    reach = int((right - left + top - bottom) / bucket) + 2
    worst, worst_name = -1.0, None
    for component in cells:
        box = box_of(component, sizes)
        x, y = (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0
        column, row = int(x // bucket), int(y // bucket)
        best = float("inf")
        for radius in range(reach + 1):
            for key in ring(column, row, radius):
                for group_x, group_y in grid.get(key, ()):
                    best = min(best, abs(group_x - x) + abs(group_y - y))
            if best <= radius * bucket:
                break
        if best > worst:
            worst, worst_name = best, component["name"]
    result.item("spares/distance", worst <= SPARE_DISTANCE_UM,
                f"{worst_name} at {worst:.2f} um from the nearest of {len(centres)} groups, {len(cells)} cells, "
                f"limit {SPARE_DISTANCE_UM} um")


def check_spare_ties(result, layout, groups, pins):
    if layout["nets"] is None or not groups:
        result.item("spares/ties", False, "the DEF has no NETS section" if layout["nets"] is None else "no spare cells")
        return
    nets = layout["nets"]
    pin_net = layout["pin_net"]
    masters = {component["name"]: component["master"] for component in layout["components"]}
    wrong = []
    undefined = []
    inputs = outputs = 0
    for number, cells in sorted(groups.items()):
        tie_net = f"spare_g{number}_lo"
        members = {component["name"] for role, component in cells.items() if role in SPARE_ROLES}
        for role, component in sorted(cells.items()):
            name = component["name"]
            signals = {pin: kind for pin, kind in pins.get(component["master"], {}).items() if kind[1] not in ("POWER", "GROUND")}
            if not signals:
                undefined.append(f"{component['master']} pins")
            for pin, (direction, use) in sorted(signals.items()):
                net = pin_net.get((name, pin))
                if direction is None:
                    undefined.append(f"{component['master']}/{pin}")
                elif direction == "INPUT":
                    inputs += 1
                    if net != tie_net:
                        wrong.append(f"{name}/{pin} on {net or 'no net'}")
                elif (role, pin) == SPARE_TIE:
                    if net != tie_net:
                        wrong.append(f"{name}/{pin} drives {net or 'no net'}")
                else:
                    outputs += 1
                    if net is not None and len(nets[net]) > 1:
                        wrong.append(f"{name}/{pin} drives {net}")

        # The tie net itself: its own tie cell as the one driver, and no other pin
        connections = nets.get(tie_net)
        if connections is None:
            wrong.append(f"{tie_net} missing")
            continue
        tie = cells.get(SPARE_TIE[0])
        drivers = [f"{instance}/{pin}" for instance, pin in connections if instance != "PIN"
                   and pins.get(masters.get(instance), {}).get(pin, (None, None))[0] != "INPUT"]
        if tie is None or drivers != [f"{tie['name']}/{SPARE_TIE[1]}"]:
            wrong.append(f"{tie_net} driven by {', '.join(drivers) or 'nothing'}")
        strangers = [f"port {pin}" if instance == "PIN" else f"{instance}/{pin}" for instance, pin in connections
                     if instance not in members]
        if strangers:
            wrong.append(f"{tie_net} holds {', '.join(strangers[:3])}")
    if undefined:
        result.item("spares/ties", False, f"no LEF direction for {', '.join(sorted(set(undefined))[:5])}")
        return
    result.item("spares/ties", not wrong, f"{len(wrong)} fault{'' if len(wrong) == 1 else 's'}: {'; '.join(wrong[:5])}" if wrong
                else f"{inputs} inputs of {len(groups)} groups on their tie nets, {outputs} outputs open")


def check_spare_isolation(result, layout, groups, sizes, pins, keepout=None):
    if layout["nets"] is None or not groups:
        result.item("spares/isolation", False, "the DEF has no NETS section" if layout["nets"] is None else "no spare cells")
        return
    spares = {component["name"] for cells in groups.values() for component in cells.values()}
    shared = []
    for name, connections in layout["nets"].items():
        if any(instance in spares for instance, pin in connections):
            others = [f"port {pin}" if instance == "PIN" else f"{instance}/{pin}" for instance, pin in connections
                      if instance not in spares]
            if others:
                shared.append(f"{name} with {', '.join(others[:2])}")

    clocks = []
    for number, cells in sorted(groups.items()):
        flop = cells.get("flop")
        if flop is None:
            continue
        clock_pins = [pin for pin, (direction, use) in pins.get(flop["master"], {}).items() if use == "CLOCK"]
        if not clock_pins:
            clocks.append(f"{flop['name']} has no clock pin")
        for pin in clock_pins:
            net = layout["pin_net"].get((flop["name"], pin))
            if net != f"spare_g{number}_lo":
                clocks.append(f"{flop['name']}/{pin} on {net or 'no net'}")

    inside = []
    if keepout is not None:
        for cells in groups.values():
            for component in cells.values():
                if component["place"] is None:
                    continue
                box = box_of(component, sizes)
                if box[0] < keepout[2] and box[2] > keepout[0] and box[1] < keepout[3] and box[3] > keepout[1]:
                    inside.append(component["name"])
    faults = shared[:3] + clocks[:3] + [f"{name} in the keep-out" for name in inside[:3]]
    counts = f"{len(shared)} shared nets, {len(clocks)} untied clocks" + (f", {len(inside)} in the keep-out" if keepout else "")
    result.item("spares/isolation", not faults, f"{counts}: {'; '.join(faults)}" if faults
                else f"{len(spares)} spares apart from the design, every spare clock tied"
                + (", none in the keep-out" if keepout else ""))


def check_spares(result, layout, sizes, classes, pins, level, args, keepout=None):
    groups = spare_groups(layout)
    check_spare_groups(result, groups, level, args)
    check_spare_distance(result, layout, groups, sizes, classes)
    check_spare_ties(result, layout, groups, pins)
    check_spare_isolation(result, layout, groups, sizes, pins, keepout)


# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

def check_tile(result, layout, sizes, classes, pins, args):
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

    cells = standard_cells(layout, classes)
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
    check_spares(result, layout, sizes, classes, pins, "tile", args)


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

def check_top(result, layout, sizes, classes, pins, args):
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
    check_spares(result, layout, sizes, classes, pins, "top", args, keepout)


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", required=True, help="the level's flow settings, which name the top routing layer")
    parser.add_argument("--routed", action="store_true", help="the layout is routed, so utilization is final")
    parser.add_argument("--spare-groups", type=int, help="spare groups wanted, in place of the plan's count for the level")
    args = parser.parse_args()

    sizes, classes, pins = read_lef(args.lef)
    layout = read_def(args.def_file)
    unknown = sorted({component["master"] for component in layout["components"]} - set(sizes))
    if unknown:
        raise SystemExit(f"check_floorplan: no LEF for {', '.join(unknown[:5])}")

    result = Failures()
    if args.level == "tile":
        check_tile(result, layout, sizes, classes, pins, args)
        check_layer(result, flow_top_layer(args.settings), TILE_TOP_LAYER)
    else:
        check_top(result, layout, sizes, classes, pins, args)
        check_layer(result, flow_top_layer(args.settings), TOP_TOP_LAYER)

    print("\n".join(result.lines))
    print(f"{len(result.lines) - result.failed} passed, {result.failed} failed")
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
