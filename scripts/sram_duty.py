#!/usr/bin/env python3
# ==============================================================================
# sram_duty.py : SRAM chip-enable duty and clock gate saving
# ==============================================================================

import argparse
import json
import math
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

from cell_models import copy_cell_models

MACRO = re.compile(r"^\s*(fakeram_256x(?:64|128))\s+\\?(\S+)\s*\(", re.MULTILINE)

MACROS = {
    "u_template_store.u_tpl0.u_ram": "fakeram_256x64",
    "u_template_store.u_tpl1.u_ram": "fakeram_256x64",
    "u_template_store.u_tpl2.u_ram": "fakeram_256x64",
    "u_template_store.u_tpl3.u_ram": "fakeram_256x64",
    "u_template_store.u_tpl4.u_ram": "fakeram_256x64",
    "u_template_store.u_tpl5.u_ram": "fakeram_256x64",
    "u_template_store.u_tpl6.u_ram": "fakeram_256x64",
    "u_template_store.u_tpl7.u_ram": "fakeram_256x64",
    "u_peak_finder.u_strip_buf0.u_ram": "fakeram_256x128",
    "u_peak_finder.u_strip_buf1.u_ram": "fakeram_256x128",
}

COUNTS = ("edges", "enabled", "unknown", "ram_edges", "ram_disabled", "ram_unknown",
          "window_edges", "window_enabled", "window_ram_edges", "window_ram_disabled")
DUTY_LINE = re.compile(r"^SRAM_DUTY (\S+)" + "".join(rf" {name}=(-?\d+)" for name in COUNTS) + r"\s*$")
WINDOW_LINE = re.compile(r"^SRAM_DUTY_WINDOW first=(-?\d+) last=(-?\d+) planes=(\d+) cycles=(\d+)\s*$")

PROBE_TOP = "sram_duty_probe"
BENCH_TOP = "sft_tb"


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist of the block")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--model", action="append", default=[], help="own cell model, used in place of the kit's")
    parser.add_argument("--design", required=True, help="design description that lists the bench")
    parser.add_argument("--probe", required=True)
    parser.add_argument("--run", default="+test=workload", help="plusargs of the bench run")
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with @FILES@ for the file list and @TOP@ for the top")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--threads", type=int, default=4, help="CPUs that the simulation may use")
    parser.add_argument("--clocking", choices=("free", "gated"), required=True,
                        help="free: every clk edge reaches the macros; gated: only edges with ce_in high")
    parser.add_argument("--ram-liberty", action="append", default=[], help="Liberty view of an SRAM macro")
    parser.add_argument("--gate-liberty", required=True, help="Liberty at TT that holds the clock gate")
    parser.add_argument("--gate-cell", default="ICGx1_ASAP7_75t_R")
    parser.add_argument("--block-power-mw", type=float, required=True, help="sign-off power before the change")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--cells-power-mw", type=float, required=True,
                        help="power of the block's own cells, less tiles and SRAMs, before the change")
    parser.add_argument("--margin-mw", type=float, default=2.0, help="margin of the power goal")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# ==============================================================================
# Simulation
# ==============================================================================

def read_bench(arguments):
    bench = json.loads(pathlib.Path(arguments.design).read_text())["bench"]
    if bench["top"] != BENCH_TOP:
        sys.exit(f"{arguments.design}: the probe wraps {BENCH_TOP}, the bench top is {bench['top']}")
    if arguments.run not in bench["plusargs"]:
        sys.exit(f"{arguments.design}: the bench has no run {arguments.run}")
    for folder in bench["data"]:
        if not pathlib.Path(folder).is_dir():
            sys.exit(f"no folder {folder}: run from the top of the repository")
    for path in bench["files"]:
        if not pathlib.Path(path).is_file():
            sys.exit(f"{arguments.design}: no bench file {path}")
    return bench["files"]


def prepare(arguments, bench_files, out):
    netlist = pathlib.Path(arguments.netlist).read_text()
    found = {}
    for cell, name in MACRO.findall(netlist):
        found[name] = cell
    if found != MACROS:
        missing = sorted(set(MACROS) - set(found))
        extra = sorted(set(found) - set(MACROS))
        sys.exit(f"{arguments.netlist}: SRAM macros differ, missing {missing or 'none'}, unexpected {extra or 'none'}")

    # Every threshold voltage takes the function of the RVT cell, the only
    # one that the kit models
    text = netlist + "\n" + pathlib.Path(arguments.tile_netlist).read_text()
    text = re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", text)
    (out / "netlist.v").write_text(text)

    # The delayed register outputs also let the probe read each chip enable
    # as its macro does
    models = copy_cell_models(arguments.cell_models, arguments.model, out)

    files = [str(path.resolve()) for path in models]
    files += [str(pathlib.Path(path).resolve()) for path in arguments.model]
    files += [str((out / "netlist.v").resolve())]
    files += [str(pathlib.Path(path).resolve()) for path in bench_files]
    files += [str(pathlib.Path(arguments.probe).resolve())]
    files_path = out / "files.f"
    files_path.write_text("\n".join(files) + "\n")
    return files_path


def simulate(arguments, files_path, out, top=PROBE_TOP, plusargs=(), cpus=None):
    words = shlex.split(arguments.simulate)
    if "@FILES@" not in words or "@TOP@" not in words:
        sys.exit("the simulator command needs @FILES@ and @TOP@")
    words = [str(files_path) if word == "@FILES@" else top if word == "@TOP@" else word
             for word in words]
    words += shlex.split(arguments.run) + list(plusargs)
    (out / "simulation.cmd").write_text(shlex.join(words) + "\n")

    # The simulator sizes its pool of threads by the CPUs that it may run
    # on, so it is pinned to a few of them
    if cpus is None:
        cpus = sorted(os.sched_getaffinity(0))[:arguments.threads]

    log = out / "simulation.log"
    start = time.monotonic()
    try:
        with log.open("w") as handle:
            result = subprocess.run(words, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout,
                                    preexec_fn=lambda: os.sched_setaffinity(0, cpus))
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = None
    seconds = time.monotonic() - start
    return log, status, seconds


# ==============================================================================
# Probe lines
# ==============================================================================

def read_probe(log):
    problems = []
    rows = {}
    window = None
    passed = False
    for line in log.read_text(errors="replace").splitlines():
        if line.strip() == "BENCH PASS":
            passed = True
        if not line.startswith("SRAM_DUTY"):
            continue
        match = DUTY_LINE.match(line)
        if match:
            name = match.group(1)
            if name in rows:
                problems.append(f"{name}: reported twice")
            rows[name] = dict(zip(COUNTS, (int(value) for value in match.groups()[1:])))
            continue
        match = WINDOW_LINE.match(line)
        if match and window is None:
            window = tuple(int(value) for value in match.groups())
            continue
        problems.append(f"unparsed probe line: {line.strip()}")
    if not passed:
        problems.append("the bench did not print BENCH PASS")
    if window is None:
        problems.append("no SRAM_DUTY_WINDOW line")
    elif window[0] < 0 or window[1] <= window[0]:
        problems.append(f"the bench marked no measured part (first {window[0]}, last {window[1]})")
    for name in MACROS:
        if name not in rows:
            problems.append(f"{name}: no probe line")
    for name in rows:
        if name not in MACROS:
            problems.append(f"{name}: not an SRAM macro of the block")
    return rows, window, problems


def check_rows(rows, clocking):
    problems = []
    for name, row in rows.items():
        if row["edges"] == 0:
            problems.append(f"{name}: no clk edge after reset release")
        if row["ram_edges"] == 0:
            problems.append(f"{name}: never clocked")
        if row["enabled"] == 0:
            problems.append(f"{name}: ce_in never high")
        if row["unknown"] or row["ram_unknown"]:
            problems.append(f"{name}: ce_in unknown at {row['unknown']} clk edges, "
                            f"{row['ram_unknown']} macro clk edges")
        if min(row["window_edges"], row["window_enabled"], row["window_ram_edges"],
               row["window_ram_disabled"]) < 0 or row["window_edges"] == 0:
            problems.append(f"{name}: no counts for the measured part")
        if clocking == "free" and row["ram_edges"] != row["edges"]:
            problems.append(f"{name}: {row['ram_edges']} macro clk edges of {row['edges']} clk edges, "
                            "the free-running clock misses some")
        if clocking == "gated":
            if row["ram_disabled"]:
                problems.append(f"{name}: {row['ram_disabled']} macro clk edges with ce_in low")
            if row["ram_edges"] != row["enabled"]:
                problems.append(f"{name}: {row['ram_edges']} macro clk edges for {row['enabled']} "
                                "enabled cycles")
    return problems


# ==============================================================================
# Liberty
# ==============================================================================

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.DOTALL)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind, argument=None):
        return [group for group in self.groups
                if group.kind == kind and (argument is None or argument in group.arguments)]


def tokenize(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token.strip('"') if token.startswith('"') else token


def parse_liberty(text):
    tokens = list(tokenize(text))
    position = 0

    def statement(parent):
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == ":":
            value = tokens[position + 1]
            position += 2
            if tokens[position] == ";":
                position += 1
            parent.attributes[name] = value
            return
        if tokens[position] != "(":
            raise ValueError(f"unexpected {tokens[position]!r} after {name!r}")
        position += 1
        values = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position])
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            position += 1
            group = Group(name, values)
            while tokens[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            parent.complex.setdefault(name, []).append(values)

    root = Group("root", [])
    while position < len(tokens):
        statement(root)
    if len(root.groups) != 1 or root.groups[0].kind != "library":
        raise ValueError("no library group")
    return root.groups[0]


def cell_text(text, cell):
    match = re.search(rf"^\s*cell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)\s*\{{", text, re.MULTILINE)
    if not match:
        raise ValueError(f"no cell {cell}")
    depth = 0
    for index in range(match.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[match.start():index + 1]
    raise ValueError(f"cell {cell} is not closed")


# Only the library's header and the one cell are parsed, to keep a large
# library quick
def read_cell(path, cell):
    text = pathlib.Path(path).read_text()
    first = re.search(r"^\s*cell\s*\(", text, re.MULTILINE)
    header = text[:first.start()] if first else text
    library = parse_liberty(header + cell_text(text, cell) + "\n}\n")
    return library, library.find("cell", cell)[0]


SCALE = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


def unit(text, base):
    match = re.fullmatch(rf"(\d+(?:\.\d+)?)\s*([fpnum]?){base}", text.strip(), re.IGNORECASE)
    if not match:
        raise ValueError(f"unit {text!r} is not in {base}")
    return float(match.group(1)) * SCALE[match.group(2).lower()]


def capacitance_unit(library):
    number, prefix = library.complex["capacitive_load_unit"][0]
    if not prefix.lower().endswith("f"):
        raise ValueError(f"capacitive load unit {prefix!r} is not in farad")
    return float(number) * SCALE[prefix.lower()[:-1]]


def energy_unit(library):
    """Joules of one internal power value: capacitance unit times volt squared."""
    farads = capacitance_unit(library)
    volts = unit(library.attributes["voltage_unit"], "V")
    return farads * volts * volts


def table_largest(group):
    values = [float(value) for row in group.complex.get("values", []) for text in row
              for value in text.split(",") if value.strip()]
    if not values:
        raise ValueError(f"{group.kind} has no values")
    return max(values)


def ram_clock_energy(path):
    library = parse_liberty(pathlib.Path(path).read_text())
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, one expected")
    cell = cells[0]
    pins = cell.find("pin", "clk")
    if len(pins) != 1:
        raise ValueError(f"{path}: no pin clk")
    powers = pins[0].find("internal_power")
    if len(powers) != 1:
        raise ValueError(f"{path}: pin clk has {len(powers)} internal_power groups, one expected")
    scale = energy_unit(library)
    rise = table_largest(powers[0].find("rise_power")[0]) * scale
    fall = table_largest(powers[0].find("fall_power")[0]) * scale
    return cell.arguments[0], rise, fall


def gate_energies(path, cell_name):
    """Clock gate energies per state, each the sum over the supply pins."""
    library, cell = read_cell(path, cell_name)
    scale = energy_unit(library)

    def edge_energy(power, kind):
        groups = power.find(kind)
        return table_largest(groups[0]) * scale if groups else 0.0

    def enabled_state(when):
        return "!ENA * !SE" not in when

    # Supply pins of one state add up, and the costliest state of each kind
    # is taken
    clock = {True: {}, False: {}}
    for power in cell.find("pin", "CLK")[0].find("internal_power"):
        when = power.attributes.get("when", "")
        energies = clock[enabled_state(when)]
        energies[when] = energies.get(when, 0.0) + (edge_energy(power, "rise_power")
                                                    + edge_energy(power, "fall_power")) / 2
    if not clock[True] or not clock[False]:
        raise ValueError(f"{cell_name}: CLK has no internal power for one of its states")
    clock = {state: max(energies.values()) for state, energies in clock.items()}

    output = {True: 0.0, False: 0.0}
    for power in cell.find("pin", "GCLK")[0].find("internal_power"):
        if power.attributes.get("related_pin") != "CLK":
            continue
        when = power.attributes.get("when", "")
        output[enabled_state(when)] += edge_energy(power, "rise_power") + edge_energy(power, "fall_power")

    leakage_scale = unit(library.attributes["leakage_power_unit"], "W")
    leakage = max(float(group.attributes["value"]) for group in cell.find("leakage_power")) * leakage_scale
    capacitance = float(cell.find("pin", "CLK")[0].attributes["capacitance"])
    capacitance *= capacitance_unit(library)
    voltage = float(library.complex["voltage_map"][0][1]) if "voltage_map" in library.complex \
        else float(library.attributes["nom_voltage"])
    return {"clock": clock, "output": output, "leakage": leakage, "capacitance": capacitance,
            "voltage": voltage}


# ==============================================================================
# Reports
# ==============================================================================

def duty(enabled, edges):
    return enabled / edges if edges > 0 else float("nan")


def write_duty(path, arguments, rows, window, problems, status, seconds):
    lines = [
        "SRAM chip-enable duty, generated by scripts/sram_duty.py",
        "",
        f"netlist     {arguments.netlist}",
        f"tile        {arguments.tile_netlist}",
        f"run         {arguments.run}, bench of {arguments.design}",
        f"clocking    {arguments.clocking}",
        f"simulation  {'time-out' if status is None else f'exit {status}'} after {seconds:.0f} s",
    ]
    if window:
        lines += [
            f"whole run   every clk edge from reset release to the end of the run "
            f"(bench cycle {window[3]} at the end)",
            f"measured    bench cycles {window[0] + 1} to {window[1]}, after the last result word of "
            f"plane 1 up to that of the last plane ({window[2]} planes)",
        ]
    lines += [
        "",
        f"{'Macro':<34} {'Edges':>7} {'Enabled':>7} {'Duty':>7}   {'Window':>6} {'Enabled':>7} {'Duty':>7}"
        f"   {'Clocked':>7} {'ce low':>6} {'Window':>7} {'ce low':>6}",
    ]
    for name in MACROS:
        row = rows.get(name)
        if row is None:
            lines.append(f"{name:<34} missing")
            continue
        lines.append(
            f"{name:<34} {row['edges']:>7} {row['enabled']:>7} {duty(row['enabled'], row['edges']):>7.4f}"
            f"   {row['window_edges']:>6} {row['window_enabled']:>7}"
            f" {duty(row['window_enabled'], row['window_edges']):>7.4f}"
            f"   {row['ram_edges']:>7} {row['ram_disabled']:>6}"
            f" {row['window_ram_edges']:>7} {row['window_ram_disabled']:>6}")
    lines += [
        "",
        "Edges and Enabled count clk rising edges and those with ce_in at 1. Clocked counts rising",
        "edges at the macro's own clk pin, and ce low those of them with ce_in at 0.",
        "",
    ]
    if arguments.clocking == "free":
        lines.append("check       every clk edge reaches each macro (Clocked equals Edges)")
    else:
        lines.append("check       no macro clk edge with ce_in low, and Clocked equals Enabled")
    lines += [f"problem     {problem}" for problem in problems]
    lines.append(f"result      {'FAIL' if problems else 'PASS'}")
    path.write_text("\n".join(lines) + "\n")


def write_estimate(path, arguments, rows, window, rams, gate):
    frequency = 1e9 / arguments.period_ns
    lines = [
        "Power estimate of the SRAM clock gates, generated by scripts/sram_duty.py",
        "",
        f"duty from   {arguments.netlist}, {arguments.run}",
        f"clock       {arguments.period_ns} ns, {frequency / 1e9:.4f} GHz, {2 * frequency / 1e9:.4f}e9 clock toggles/s",
        f"before      {arguments.block_power_mw:.2f} mW, sign-off power at TT on the workload run",
        "",
        "1. Macro clock energy",
        "",
        f"{'Macro':<18} {'Rise pJ':>8} {'Fall pJ':>8} {'Per cycle pJ':>13} {'Free-running mW':>16}",
    ]
    for cell, (rise, fall) in sorted(rams.items()):
        lines.append(f"{cell:<18} {rise * 1e12:>8.3f} {fall * 1e12:>8.3f} {(rise + fall) * 1e12:>13.3f}"
                     f" {(rise + fall) * frequency * 1e3:>16.4f}")
    lines += [
        "",
        "Each value is the largest entry of the clk pin's rise_power and fall_power tables. The energy",
        "unit is the capacitive load unit times the voltage unit squared.",
        "",
        "2. Saving per macro",
        "",
        "saving = (1 - duty) x (rise + fall) x f, for the whole run and for the measured part.",
        "",
        f"{'Macro':<34} {'Duty run':>8} {'Saving mW':>9}   {'Duty measured':>13} {'Saving mW':>9}",
    ]
    total = {"run": 0.0, "measured": 0.0}
    gates = {"run": 0.0, "measured": 0.0}
    for name, cell in MACROS.items():
        row = rows[name]
        rise, fall = rams[cell]
        run_duty = duty(row["enabled"], row["edges"])
        measured_duty = duty(row["window_enabled"], row["window_edges"])
        run_saving = (1 - run_duty) * (rise + fall) * frequency
        measured_saving = (1 - measured_duty) * (rise + fall) * frequency
        total["run"] += run_saving
        total["measured"] += measured_saving
        gates["run"] += gate_power(gate, run_duty, frequency)
        gates["measured"] += gate_power(gate, measured_duty, frequency)
        lines.append(f"{name:<34} {run_duty:>8.4f} {run_saving * 1e3:>9.4f}"
                     f"   {measured_duty:>13.4f} {measured_saving * 1e3:>9.4f}")
    lines.append(f"{'ten macros':<34} {'':>8} {total['run'] * 1e3:>9.4f}   {'':>13} {total['measured'] * 1e3:>9.4f}")

    clock, output = gate["clock"], gate["output"]
    lines += [
        "",
        f"3. Clock gate {arguments.gate_cell}",
        "",
        "Each energy below is the largest table entry, summed over the supply pins, so that neither the",
        "slew nor the load of the final tree is needed.",
        "",
        f"CLK pin, enabled      {clock[True] * 1e15:8.4f} fJ per CLK toggle",
        f"CLK pin, disabled     {clock[False] * 1e15:8.4f} fJ per CLK toggle",
        f"GCLK, enabled         {output[True] * 1e15:8.4f} fJ per enabled cycle (rise plus fall)",
        f"GCLK, disabled        {output[False] * 1e15:8.4f} fJ per disabled cycle (charged though GCLK holds)",
        f"CLK pin load          {gate['capacitance'] * 1e15:8.4f} fF at {gate['voltage']:.2f} V, C x V^2 per cycle",
        f"leakage               {gate['leakage'] * 1e12:8.2f} pW, largest state",
        "",
        "gate = 2f x (duty x CLK enabled + (1 - duty) x CLK disabled)",
        "     + f x (duty x GCLK enabled + (1 - duty) x GCLK disabled) + f x C x V^2 + leakage",
        "",
        f"{'Window':<10} {'Ten gates mW':>12}",
        f"{'run':<10} {gates['run'] * 1e3:>12.4f}",
        f"{'measured':<10} {gates['measured'] * 1e3:>12.4f}",
        "",
        "4. Block power after the change",
        "",
        f"{'Window':<10} {'Before mW':>9} {'Saving mW':>9} {'Gates mW':>9} {'After mW':>9} {'Change':>7}",
    ]
    after = {}
    for key in ("run", "measured"):
        after[key] = arguments.block_power_mw - total[key] * 1e3 + gates[key] * 1e3
        lines.append(f"{key:<10} {arguments.block_power_mw:>9.2f} {total[key] * 1e3:>9.2f}"
                     f" {gates[key] * 1e3:>9.3f} {after[key]:>9.2f}"
                     f" {100 * (after[key] / arguments.block_power_mw - 1):>6.1f}%")

    smallest = min((1 - duty(rows[name]["enabled"], rows[name]["edges"])) * sum(rams[cell]) * frequency * 1e3
                   for name, cell in MACROS.items())
    goal = math.ceil((after["run"] + arguments.margin_mw) * 10) / 10
    lines += [
        "",
        "5. Power goal",
        "",
        f"goal        power_mw at most {goal:.1f} mW, workload run at TT",
        f"base        {after['run']:.2f} mW, the whole run",
        f"margin      {arguments.margin_mw:.1f} mW, {100 * arguments.margin_mw / arguments.cells_power_mw:.0f}% of the "
        f"{arguments.cells_power_mw:.1f} mW of the block's own cells",
        f"smallest    {smallest:.2f} mW saved by one macro on the whole run",
        "",
        "The goal rests on the whole run because the sign-off power averages the activity over the",
        "whole workload run. The margin covers the block's own cells, whose placement, clock tree and",
        "routing the change alters, and the ten gates' enable nets. The tiles keep the power of their",
        "own run and the SRAMs follow their Liberty views, so neither needs a margin.",
    ]
    if arguments.margin_mw < smallest:
        lines += [
            "The margin is below the saving of any one macro, so a gate that leaves its macro clocked in",
            "every cycle fails the goal.",
        ]
    else:
        lines += [
            "The margin is not below the saving of every macro, so one macro left clocked in every",
            "cycle can still pass the goal.",
        ]
    lines += [
        "",
        f"In sustained fitting (the measured part) the block draws about {after['measured']:.1f} mW. The whole run",
        "reads less because the template load, in which the macros are seldom enabled, takes most of it.",
    ]
    path.write_text("\n".join(lines) + "\n")
    return after, goal


def gate_power(gate, gate_duty, frequency):
    clock = 2 * frequency * (gate_duty * gate["clock"][True] + (1 - gate_duty) * gate["clock"][False])
    output = frequency * (gate_duty * gate["output"][True] + (1 - gate_duty) * gate["output"][False])
    load = frequency * gate["capacitance"] * gate["voltage"] ** 2
    return clock + output + load + gate["leakage"]


# ==============================================================================
# Main
# ==============================================================================

def main():
    arguments = parse_arguments()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in ("duty.rpt", "estimate.rpt"):
        (out / name).unlink(missing_ok=True)
    bench_files = read_bench(arguments)
    for path in [arguments.netlist, arguments.tile_netlist, arguments.probe] + arguments.model:
        if not pathlib.Path(path).is_file():
            sys.exit(f"no file {path}")

    # Liberty first, so that an unreadable view fails before the simulation
    rams = {}
    for path in arguments.ram_liberty:
        try:
            cell, rise, fall = ram_clock_energy(path)
        except (ValueError, KeyError, IndexError) as error:
            sys.exit(f"{path}: {error}")
        rams[cell] = (rise, fall)
    missing = sorted(set(MACROS.values()) - set(rams))
    if missing:
        sys.exit(f"no Liberty view for {', '.join(missing)}")
    try:
        gate = gate_energies(arguments.gate_liberty, arguments.gate_cell)
    except (ValueError, KeyError, IndexError) as error:
        sys.exit(f"{arguments.gate_liberty}: {error}")

    files_path = prepare(arguments, bench_files, out)
    log, status, seconds = simulate(arguments, files_path, out)
    print(f"simulation: {'time-out' if status is None else f'exit {status}'} after {seconds:.0f} s, {log}")

    rows, window, problems = read_probe(log)
    if status is None:
        problems.insert(0, f"the simulation timed out after {arguments.timeout} s")
    elif status != 0:
        problems.insert(0, f"the simulation exited with {status}")
    problems += check_rows(rows, arguments.clocking)
    write_duty(out / "duty.rpt", arguments, rows, window, problems, status, seconds)
    print((out / "duty.rpt").read_text(), end="")
    if problems:
        sys.exit(f"SRAM duty check failed, see {out / 'duty.rpt'}")

    after, goal = write_estimate(out / "estimate.rpt", arguments, rows, window, rams, gate)
    print(f"estimate: {after['run']:.2f} mW on the whole run, {after['measured']:.2f} mW on the measured part, "
          f"goal {goal:.1f} mW, see {out / 'estimate.rpt'}")


if __name__ == "__main__":
    main()
