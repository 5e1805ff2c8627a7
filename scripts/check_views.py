#!/usr/bin/env python3
# ============================================================================
# check_views.py : Liberty views of a level against its layout
# ============================================================================

import argparse
import bisect
import re
import sys
from pathlib import Path

LIMIT_PS = 5.0

# Arc of the view for each measured arc
TIMING_TYPES = {
    "setup": "setup_rising",
    "hold": "hold_rising",
    "late": "rising_edge",
    "early": "rising_edge",
}
TABLES = {
    ("setup", "rise"): "rise_constraint",
    ("setup", "fall"): "fall_constraint",
    ("hold", "rise"): "rise_constraint",
    ("hold", "fall"): "fall_constraint",
    ("late", "rise"): "cell_rise",
    ("late", "fall"): "cell_fall",
    ("early", "rise"): "cell_rise",
    ("early", "fall"): "cell_fall",
}
DELAY_TYPES = ("rising_edge", "combinational")


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        name = token
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            value = tokens[index + 2]
            stack[-1].attributes[name] = unquote(value)
            index += 3
            continue
        if following == "(":
            close = tokens.index(")", index + 2)
            args = [unquote(item) for item in tokens[index + 2:close] if item != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ""
            if after == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1].complex.setdefault(name, []).append(args)
                index = close + 1
            continue
        index += 1
    return root


def numbers(args):
    return [float(value) for arg in args for value in arg.split(",") if value.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0] if group.args else "scalar")
        self.variables = []
        self.indexes = []
        for position in (1, 2):
            variable = template.attributes.get(f"variable_{position}") if template else None
            if variable is None:
                break
            key = f"index_{position}"
            source = group.complex.get(key) or template.complex.get(key)
            self.variables.append(variable)
            self.indexes.append(numbers(source[0]))
        self.values = [numbers([row]) for row in group.complex["values"][0]]

    def lookup(self, **axes):
        points = [axes[variable] for variable in self.variables]
        if not points:
            return self.values[0][0]
        if len(points) == 1:
            row = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            return interpolate(self.indexes[0], row, points[0])
        across = [interpolate(self.indexes[1], row, points[1]) for row in self.values]
        return interpolate(self.indexes[0], across, points[0])


# Linear between the bracketing points, and along the outer pair beyond the
# ends, as the timer does
def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(index, point), 1), len(index) - 1)
    low, high = index[upper - 1], index[upper]
    share = (point - low) / (high - low)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


def bus_pins(group):
    for child in group.groups:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            yield from bus_pins(child)


# Delay arcs come in two groups, the early times in the one with an
# sdf_cond. A combinational arc has a group for each sense, and the worst of
# them is taken.
def read_view(path):
    library = parse_liberty(path.read_text()).children("library")[0]
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    cell = library.children("cell")[0]
    arcs = {}
    capacitance = {}
    for pin in bus_pins(cell):
        name = pin.args[0]
        capacitance[name] = float(pin.attributes.get("capacitance", 0.0))
        for timing in pin.children("timing"):
            timing_type = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            for (arc, edge), table_name in TABLES.items():
                if timing_type in DELAY_TYPES:
                    if arc not in ("late", "early") or (arc == "early") != ("sdf_cond" in timing.attributes):
                        continue
                elif TIMING_TYPES[arc] != timing_type:
                    continue
                tables = timing.children(table_name)
                if tables:
                    arcs.setdefault((name, related, arc, edge), []).append(Table(tables[0], templates))
    return arcs, capacitance


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# The block applies its cell derates to the view's delay arcs, so the view
# holds those arcs without them. Only derates without an object list are read.
def cell_derates(sdc_path):
    derates = {"early": 1.0, "late": 1.0}
    pattern = re.compile(r"^\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-cell_delay\s*$")
    for line in sdc_path.read_text().splitlines():
        match = pattern.match(line)
        if match:
            derates[match.group(1)] = float(match.group(2))
    return derates


def read_timing(path):
    measured = {}
    lines = path.read_text().splitlines()
    header = lines[0].split("\t")
    for line in lines[1:]:
        row = dict(zip(header, line.split("\t")))
        key = (row["port"], row["related"], row["arc"], row["edge"])
        point = (float(row["slew_ps"]), float(row["load_ff"]))
        measured.setdefault(key, {})[point] = float(row["value_ps"])
    return measured


def view_value(tables, arc, slew, load, pin_capacitance, derates):
    if arc in ("setup", "hold"):
        return max(table.lookup(related_pin_transition=slew, constrained_pin_transition=slew) for table in tables)
    # The block's timer counts the view pin's own capacitance into the load
    total = load + pin_capacitance
    values = [table.lookup(input_net_transition=slew, total_output_net_capacitance=total) for table in tables]
    value = min(values) if arc == "early" else max(values)
    return value * derates[arc]


# Ports whose bound the view cannot hold (a maximum delay of the SDC) are
# named with their reason, and their arcs are listed but not compared
def compare_corner(corner, lib_path, sdc_path, timing_path, unmodelled):
    arcs, capacitance = read_view(lib_path)
    measured = read_timing(timing_path)
    derates = cell_derates(sdc_path)
    results = []
    for key in sorted(set(arcs) | set(measured)):
        port, related, arc, edge = key
        if port in unmodelled:
            side = "layout" if key in measured else "view"
            results.append((corner, port, related, arc, edge, None, None, None, f"only in the {side}: {unmodelled[port]}"))
            continue
        if key not in arcs:
            results.append((corner, port, related, arc, edge, None, None, None, "missing in the view"))
            continue
        if key not in measured:
            results.append((corner, port, related, arc, edge, None, None, None, "not timed in the layout"))
            continue
        worst = None
        for (slew, load), value in measured[key].items():
            expected = view_value(arcs[key], arc, slew, load, capacitance.get(port, 0.0), derates)
            error = expected - value
            if worst is None or abs(error) > abs(worst[2]):
                worst = (value, expected, error, slew, load)
        value, expected, error, slew, load = worst
        status = "" if abs(error) <= LIMIT_PS else f"over {LIMIT_PS:g} ps at {slew:g} ps, {load:g} fF"
        results.append((corner, port, related, arc, edge, value, expected, error, status))
    return results


def failed(result):
    return bool(result[8]) and not result[8].startswith("only in the")


def print_report(results, rows):
    print(f"{'corner':6s} {'port':24s} {'related':14s} {'arc':6s} {'edge':5s} {'layout_ps':>10s} {'view_ps':>10s} "
          f"{'error_ps':>9s}  note")
    for corner in dict.fromkeys(result[0] for result in results):
        ranked = sorted((result for result in results if result[0] == corner),
                        key=lambda result: -1.0 if result[7] is None else abs(result[7]), reverse=True)
        shown = [result for result in ranked if result[8]]
        shown += [result for result in ranked if not result[8]][:rows]
        for corner_name, port, related, arc, edge, value, expected, error, status in shown:
            if error is None:
                print(f"{corner_name:6s} {port:24s} {related:14s} {arc:6s} {edge:5s} {'':>10s} {'':>10s} {'':>9s}  {status}")
            else:
                print(f"{corner_name:6s} {port:24s} {related:14s} {arc:6s} {edge:5s} {value:10.1f} {expected:10.1f} "
                      f"{error:+9.1f}  {status}")
        arcs = [result for result in results if result[0] == corner]
        errors = [(abs(result[7]), result) for result in arcs if result[7] is not None]
        if errors:
            size, worst = max(errors, key=lambda item: item[0])
            print(f"{corner:6s} {len(arcs)} arcs, worst error {size:.1f} ps ({worst[1]} from {worst[2]}, "
                  f"{worst[3]} {worst[4]})")
        else:
            print(f"{corner:6s} {len(arcs)} arcs, none compared")
        print()


# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------

# Adds a fixed shift to one table of one pin in a copy of a view
def shift_table(source, target, pin, arc, edge, shift):
    timing_type = TIMING_TYPES[arc]
    table_name = TABLES[(arc, edge)]
    lines = source.read_text().splitlines(keepends=True)
    in_pin = in_timing = in_table = False
    timing_matches = False
    shifted = 0
    result = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("pin("):
            in_pin = stripped.startswith(f'pin("{pin}")')
        elif in_pin and stripped.startswith("timing()"):
            in_timing, timing_matches = True, False
        elif in_timing and stripped.startswith("timing_type"):
            timing_matches = stripped.split(":")[1].strip(" ;") == timing_type
        elif in_timing and timing_matches and stripped.startswith(f"{table_name}(") and not shifted:
            in_table = True
        elif in_table and (stripped.startswith("values(") or stripped.startswith('"')):
            line = re.sub(r"-?\d+(?:\.\d+)?", lambda match: f"{float(match.group()) + shift:.2f}", line)
        elif in_table and stripped == "}":
            in_table, in_timing = False, False
            shifted += 1
        result.append(line)
    if not shifted:
        raise SystemExit(f"no {table_name} table of {timing_type} on pin {pin} in {source}")
    target.write_text("".join(result))
    print(f"{table_name} of {timing_type} on pin {pin} shifted by {shift:g} ps in {target}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    compare = commands.add_parser("compare")
    compare.add_argument("--corner", nargs=4, action="append", required=True,
                         metavar=("NAME", "LIB", "SDC", "TIMING"))
    compare.add_argument("--rows", type=int, default=5)
    compare.add_argument("--unmodelled", nargs=2, action="append", default=[], metavar=("PORT", "REASON"))

    shift = commands.add_parser("shift")
    shift.add_argument("source", type=Path)
    shift.add_argument("target", type=Path)
    shift.add_argument("--pin", required=True)
    shift.add_argument("--arc", choices=sorted(TIMING_TYPES), required=True)
    shift.add_argument("--edge", choices=["rise", "fall"], required=True)
    shift.add_argument("--ps", type=float, default=10.0)

    args = parser.parse_args()
    if args.command == "shift":
        shift_table(args.source, args.target, args.pin, args.arc, args.edge, args.ps)
        return 0

    results = []
    for name, lib, sdc, timing in args.corner:
        for path in (lib, sdc, timing):
            if not Path(path).is_file():
                print(f"FAIL  {name}: {path} is missing")
                print("0 passed, 1 failed")
                return 1
        results += compare_corner(name, Path(lib), Path(sdc), Path(timing), dict(args.unmodelled))

    print_report(results, args.rows)
    failures = sum(1 for result in results if failed(result))
    listed = sum(1 for result in results if result[8] and not failed(result))
    summary = f"{len(results) - failures - listed} passed, {failures} failed"
    print(summary + (f", {listed} listed without comparison" if listed else ""))
    return 1 if failures or not results else 0


if __name__ == "__main__":
    sys.exit(main())
