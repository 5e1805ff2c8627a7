#!/usr/bin/env python3
# ==============================================================================
# drop_fitting.py : static drop of both levels in sustained fitting
# ==============================================================================

import argparse
import csv
import json
import pathlib
import re
import sys
import tomllib

TILES = 8
TILE_SHARE_PCT = 1.0
BLOCK_SHARE_PCT = 2.0
RAIL_BUDGET_PCT = 3.0
SUPPLY_NETS = ("VDD", "VSS")

# Each SRAM counts at least the power that the drop budget assumes
SRAM_BUDGET_MW = {"fakeram_256x64": 2.0, "fakeram_256x128": 3.0}

WINDOW_LINE = re.compile(r"^window (opens|closes)\s+\d+\s+([\d.]+)\s*$")
TILE_LINE = re.compile(r"^(u_tile\d+)\s+([\d.]+)\s+([\d.]+)\s*$")


class Problems(list):
    def add(self, text):
        self.append(text)


def read_config(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    power = config.get("power", {})
    if "from_ns" not in power or "to_ns" not in power:
        sys.exit(f"{path}: no power.from_ns and power.to_ns")
    return config.get("name", pathlib.Path(path).stem), power


def read_window(path):
    window = {}
    tiles = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = WINDOW_LINE.match(line)
        if match:
            window[match.group(1)] = float(match.group(2))
        match = TILE_LINE.match(line)
        if match:
            tiles[match.group(1)] = float(match.group(3))
    if set(window) != {"opens", "closes"} or len(tiles) != TILES:
        sys.exit(f"{path}: no window times or not {TILES} tile rows in the sustained-fitting report")
    return window, tiles


def read_run(folder, problems):
    folder = pathlib.Path(folder)
    path = folder / "report.json"
    if not path.is_file():
        sys.exit(f"{folder}: no report.json")
    report = json.loads(path.read_text())
    for check in ("power", "ir"):
        status = report.get("checks", {}).get(check, {}).get("status")
        if status is None:
            sys.exit(f"{folder}: the run has no {check} check")
        if status != "pass":
            problems.add(f"{report['name']}: the sign-off's {check} check reads {status}")
    figures = report["figures"]
    for key in ("power_mw", "macro_power_mw", "workload_ns", "ir_drop_pct", "ir_drop_mv"):
        if key not in figures:
            sys.exit(f"{folder}: the report has no {key}")
    return report, folder


def rail_drops(folder, figures):
    supply_v = figures["ir_drop_mv"] / figures["ir_drop_pct"] / 10.0
    drops = {}
    for net in SUPPLY_NETS:
        path = folder / "ir" / f"{net}.voltage.csv"
        if not path.is_file():
            sys.exit(f"{folder}: no {path.name}")
        with open(path, newline="") as table:
            volts = [float(row["Voltage"]) for row in csv.DictReader(table)]
        if not volts:
            sys.exit(f"{path}: no nodes")
        worst_v = supply_v - min(volts) if net == "VDD" else max(volts)
        drops[net] = 100.0 * worst_v / supply_v
    worst_mv = 1e3 * supply_v * max(drops.values()) / 100.0
    if abs(worst_mv - figures["ir_drop_mv"]) > 0.01:
        sys.exit(f"{folder}: the voltage files give {worst_mv:.3f} mV, the report {figures['ir_drop_mv']:.3f} mV")
    return supply_v, drops


def instance_powers(folder):
    with open(folder / "power" / "instances.tsv", newline="") as table:
        return [(row["instance"], row["cell"], 1e3 * float(row["total_w"]))
                for row in csv.DictReader(table, delimiter="\t")]


def listed_rows(path, key):
    rows = []
    if path and pathlib.Path(path).is_file():
        for line in pathlib.Path(path).read_text().splitlines():
            if line.split(maxsplit=1)[:1] == [key]:
                rows.append(line.split(maxsplit=1)[1] if len(line.split(maxsplit=1)) > 1 else "")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="folder of the tile's run in sustained fitting")
    parser.add_argument("--block", required=True, help="folder of the block's run in sustained fitting")
    parser.add_argument("--tile-config", required=True)
    parser.add_argument("--block-config", required=True)
    parser.add_argument("--window", required=True, help="sustained-fitting power report of the block")
    parser.add_argument("--pending", help="pending list that may hold a listed miss of the summed drop")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    problems = Problems()
    tile_name, tile_power = read_config(args.tile_config)
    block_name, block_power = read_config(args.block_config)
    window, inplace = read_window(args.window)
    tile_report, tile_folder = read_run(args.tile, problems)
    block_report, block_folder = read_run(args.block, problems)

    # Window
    for name, power in ((tile_name, tile_power), (block_name, block_power)):
        if abs(power["from_ns"] - window["opens"]) > 0.001 or abs(power["to_ns"] - window["closes"]) > 0.001:
            problems.add(f"{name}: window {power['from_ns']} to {power['to_ns']} ns, the measurement gives "
                         f"{window['opens']} to {window['closes']} ns")
    for report in (tile_report, block_report):
        length = report["figures"]["workload_ns"]
        if abs(length - (window["closes"] - window["opens"])) > 0.001:
            problems.add(f"{report['name']}: power counted over {length} ns, not the window")

    # Tiles
    tile_mw = tile_report["figures"]["power_mw"]
    counted_mw = block_power.get("macro_mw", {}).get("sft_tile")
    if counted_mw is None:
        problems.add(f"{block_name}: no power.macro_mw.sft_tile, so each tile counts its own run's whole workload")
        counted_mw = 0.0
    hottest = max(inplace, key=inplace.get)
    for label, value in (("the tile's run in the window", tile_mw), (f"{hottest} in place", inplace[hottest])):
        if counted_mw < value:
            problems.add(f"{block_name}: each tile counts {counted_mw:.3f} mW, below {label}, {value:.3f} mW")

    # SRAMs
    instances = instance_powers(block_folder)
    srams = [(name, cell, power) for name, cell, power in instances if cell in SRAM_BUDGET_MW]
    tiles = [(name, cell, power) for name, cell, power in instances if cell == "sft_tile"]
    if len(srams) != 10 or len(tiles) != TILES:
        sys.exit(f"{block_folder}: {len(srams)} SRAMs and {len(tiles)} tiles in the power table")
    added = block_power.get("macro_mw", {})
    sram_rows = []
    for name, cell, power in sorted(srams):
        counted = power + added.get(cell, 0.0)
        sram_rows.append((name, cell, power, counted))
        if counted < SRAM_BUDGET_MW[cell] - 1e-6:
            problems.add(f"{block_name}: {name} counts {counted:.3f} mW, below the {SRAM_BUDGET_MW[cell]:.1f} mW "
                         f"of a {cell}")
    macro_mw = block_report["figures"]["macro_power_mw"]
    expected_mw = sum(row[3] for row in sram_rows) + sum(power + counted_mw for _, _, power in tiles)
    if abs(macro_mw - expected_mw) > 0.01:
        problems.add(f"{block_name}: macros count {macro_mw:.3f} mW, the SRAMs and tiles above give "
                     f"{expected_mw:.3f} mW")

    # Drop on each rail
    supply_v, tile_drops = rail_drops(tile_folder, tile_report["figures"])
    _, block_drops = rail_drops(block_folder, block_report["figures"])
    listed = listed_rows(args.pending, f"{block_name}:rail_sum")
    over = []
    lines = [f"Static drop in sustained fitting, generated by scripts/drop_fitting.py",
             "",
             f"tile   {tile_name}, {tile_mw:.3f} mW over {tile_report['figures']['workload_ns']:.1f} ns",
             f"block  {block_name}, {block_report['figures']['power_mw']:.3f} mW, each tile at {counted_mw:.3f} mW",
             f"window {window['opens']:.3f} to {window['closes']:.3f} ns of the workload run",
             "",
             f"{'rail':6} {'tile_%':>7} {'block_%':>8} {'sum_%':>6} {'budget_%':>9}  result"]
    for net in SUPPLY_NETS:
        total = tile_drops[net] + block_drops[net]
        shares = []
        if tile_drops[net] > TILE_SHARE_PCT:
            shares.append(f"tile share over {TILE_SHARE_PCT:.0f}%")
        if block_drops[net] > BLOCK_SHARE_PCT:
            shares.append(f"block share over {BLOCK_SHARE_PCT:.0f}%")
        if total > RAIL_BUDGET_PCT:
            over.append(net)
            result = "MISS"
        else:
            result = "met" + (f", {' and '.join(shares)}" if shares else "")
        lines.append(f"{net:6} {tile_drops[net]:7.3f} {block_drops[net]:8.3f} {total:6.3f} {RAIL_BUDGET_PCT:9.1f}  "
                     f"{result}")
    lines += ["",
              f"The tile's and the block's worst points lie in different places, so each sum is an upper bound.",
              f"Supply {supply_v:.2f} V. The shares of the plan are {TILE_SHARE_PCT:.0f}% in the tile and "
              f"{BLOCK_SHARE_PCT:.0f}% at the block, which the sign-off runs judge.",
              "",
              f"{'SRAM':36} {'cell':16} {'window_mW':>10} {'counted_mW':>11}"]
    lines += [f"{name:36} {cell:16} {power:10.3f} {counted:11.3f}" for name, cell, power, counted in sram_rows]

    if over and listed:
        lines += ["", f"listed miss: {block_name}:rail_sum {listed[0]}"]
    elif over:
        problems.add(f"summed drop over {RAIL_BUDGET_PCT:.0f}% on {', '.join(over)}")
    elif listed:
        problems.add(f"signoff/pending lists {block_name}:rail_sum, but no rail misses")
    lines += [""] + [f"problem {text}" for text in problems]
    lines.append(f"result      {'FAIL' if problems else 'PASS'}")

    text = "\n".join(lines) + "\n"
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text(text)
    print(text, end="")
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
