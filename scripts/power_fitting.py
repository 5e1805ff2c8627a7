#!/usr/bin/env python3
# ==============================================================================
# power_fitting.py : block power measured in the workload and in fitting
# ==============================================================================

import argparse
import csv
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

import sram_duty

PORT = re.compile(r"^\s*(?:input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|\w+)\s*;", re.MULTILINE)
WIRE = re.compile(r"^\s*wire\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|\w+)\s*;", re.MULTILINE)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=", re.MULTILINE)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
SPINE_LINE = re.compile(r"^(\d+) (\d+) (\d+) (-?\d+) (-?\d+)$")
POWER_LINE = re.compile(r"^\s*([-+.\deE]+)\s+([-+.\deE]+)\s+([-+.\deE]+)\s+([-+.\deE]+)\s+(\S+)\s*$")
TOTAL_LINE = re.compile(r"^Total\s+([-+.\deE]+)\s+([-+.\deE]+)\s+([-+.\deE]+)\s+([-+.\deE]+)")

DUT = "probe.bench.dut"
TOP = "power_fitting_top"
# Scope of the block in each dump, as the router reads it
DUMP_SCOPE = f"{TOP}/probe/bench/dut"


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True, help="block folder with final.v and final.tt.spef")
    parser.add_argument("--tile", required=True, help="tile folder with final.v and final.tt.spef")
    parser.add_argument("--design", required=True, help="design description that lists the bench")
    parser.add_argument("--sdc", required=True, help="functional SDC of the block")
    parser.add_argument("--period-ns", type=float, required=True, help="fit clock period of the simulation")
    parser.add_argument("--signoff", required=True, help="sign-off folder of the block, which may be absent")
    parser.add_argument("--tile-signoff", required=True, help="sign-off folder of the tile, which may be absent")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--model", action="append", default=[], help="own cell model, used in place of the kit's")
    parser.add_argument("--probe", required=True, help="probe that wraps the bench and marks the window")
    parser.add_argument("--run", default="+test=workload", help="plusargs of the bench run")
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with @FILES@ for the file list and @TOP@ for the top")
    parser.add_argument("--layout", required=True, help="router command that runs a Tcl script")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each simulation and analysis")
    parser.add_argument("--keep-dumps", action="store_true", help="keep the tiles' dumps after the analysis")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


class Failure(Exception):
    pass


# ==============================================================================
# Netlists
# ==============================================================================

def bits(matches):
    names = []
    for high, low, name in matches:
        name = name.lstrip("\\")
        if high == "":
            names.append(name)
            continue
        step = 1 if int(high) < int(low) else -1
        names += [f"{name}[{index}]" for index in range(int(high), int(low) + step, step)]
    return names


def read_netlists(block_netlist, tile_netlist):
    tile_text = tile_netlist.read_text()
    modules = MODULE.findall(tile_text)
    if len(modules) != 1:
        raise Failure(f"{tile_netlist}: {len(modules)} modules, one expected")
    tile_module = modules[0]

    block_text = block_netlist.read_text()
    if MODULE.findall(block_text) != ["sft_top"]:
        raise Failure(f"{block_netlist}: not the netlist of sft_top alone")
    tiles = re.findall(rf"^\s*{tile_module}\s+(\\\S+|\w+)\s*\(", block_text, re.MULTILINE)
    if not tiles:
        raise Failure(f"{block_netlist}: no instance of {tile_module}")

    # A port bit that an assign ties to a net is that net to the router
    aliases = {name.strip().lstrip("\\") for name in ASSIGN.findall(block_text)}
    nets = [name for name in bits(PORT.findall(block_text) + WIRE.findall(block_text)) if name not in aliases]
    if len(set(nets)) != len(nets):
        raise Failure(f"{block_netlist}: a net is declared twice")
    tile_nets = len(bits(PORT.findall(tile_text) + WIRE.findall(tile_text)))
    return tiles, tile_nets, nets


def reference(name):
    if re.fullmatch(r"\w+(\[\d+\])?", name):
        return f"{DUT}.{name}"
    return f"{DUT}.\\{name} "


# ==============================================================================
# Simulation tops
# ==============================================================================

# Every watched spine net counts its toggles between 0 and 1 and its time at
# 1. Changes within one time step count as one, because the cells have no
# delay, so that the others are glitches, which the sign-off leaves out too.
# The counts are kept at the end of every plane, half a clock period after
# the edge that took the plane's last result word.
def simulation_top(nets, tiles):
    watchers = "\n".join(f"  always @({reference(name)}) note({index}, {reference(name)});"
                         for index, name in enumerate(nets))
    scopes = "\n".join(f"      $dumpvars(1, {DUT}.{tile});" for tile in tiles)
    return f"""// ============================================================================
// {TOP}.sv : toggle counts of some spine nets and dump of some tiles
// ============================================================================

module {TOP};

  timeunit 1ps;
  timeprecision 1ps;

  sram_duty_probe probe ();

  localparam int  NETS = {len(nets)};

  typedef longint  counts_t [];

  longint  toggles [NETS];
  longint  high    [NETS];
  longint  since   [NETS];
  logic    state   [NETS];
  logic    prior   [NETS];
  bit      counted [NETS];

  longint   mark_cycle   [$];
  longint   mark_time    [$];
  counts_t  mark_toggles [$];
  counts_t  mark_high    [$];

  function automatic void note(int index, logic value);
    longint  now;
    now = $time;
    if (now != since[index]) begin
      if (state[index] === 1'b1) begin
        high[index] += now - since[index];
      end
      prior[index]   = state[index];
      counted[index] = 1'b0;
    end
    if (counted[index]) begin
      toggles[index]--;
    end
    counted[index] = (prior[index] === 1'b0 && value === 1'b1) || (prior[index] === 1'b1 && value === 1'b0);
    if (counted[index]) begin
      toggles[index]++;
    end
    state[index] = value;
    since[index] = now;
  endfunction

  function automatic longint high_until(int index, longint now);
    return high[index] + (state[index] === 1'b1 ? now - since[index] : 0);
  endfunction

  function automatic void mark();
    longint   now;
    counts_t  marked_toggles;
    counts_t  marked_high;
    now            = $time;
    marked_toggles = new[NETS];
    marked_high    = new[NETS];
    for (int index = 0; index < NETS; index++) begin
      marked_toggles[index] = toggles[index];
      marked_high[index]    = high_until(index, now);
    end
    mark_cycle.push_back(probe.bench.plane_done_cycle[probe.bench.plane_done_cycle.size() - 1]);
    mark_time.push_back(now);
    mark_toggles.push_back(marked_toggles);
    mark_high.push_back(marked_high);
  endfunction

  always @(negedge probe.bench.clk) begin
    if (probe.bench.plane_done_cycle.size() > mark_cycle.size()) begin
      mark();
    end
  end

{watchers}

  initial begin
    string  path;
    if ({len(tiles)} > 0) begin
      if (!$value$plusargs("dump=%s", path)) begin
        $display("POWER_FITTING no +dump=FILE given");
      end else begin
        $dumpfile(path);
{scopes}
      end
    end
  end

  // The window runs from the mark of the second plane to that of the last,
  // as the probe's SRAM_DUTY_WINDOW does
  final begin
    string   path;
    int      channel;
    int      first;
    int      last;
    longint  now;
    now = $time;
    if (!$value$plusargs("activity=%s", path)) begin
      $display("POWER_FITTING no +activity=FILE given");
    end else begin
      channel = $fopen(path, "w");
      $fdisplay(channel, "run %0d", now);
      $fdisplay(channel, "first_beat %0d", probe.bench.first_beat_cycle);
      first = 1;
      last  = mark_cycle.size() - 1;
      if (last > first) begin
        $fdisplay(channel, "window %0d %0d %0d %0d", mark_cycle[first], mark_cycle[last],
                  mark_time[first], mark_time[last]);
      end
      for (int index = 0; index < NETS; index++) begin
        if (last > first) begin
          $fdisplay(channel, "%0d %0d %0d %0d %0d", index, toggles[index], high_until(index, now),
                    mark_toggles[last][index] - mark_toggles[first][index],
                    mark_high[last][index] - mark_high[first][index]);
        end else begin
          $fdisplay(channel, "%0d %0d %0d -1 -1", index, toggles[index], high_until(index, now));
        end
      end
      $fclose(channel);
    end
  end

endmodule
"""


# Observing a net slows the simulator down, a net of the spine about twice
# as much as one of a tile, and a dump of the spine's nets took longer than
# counting them. So the spine's nets are counted and the tiles are dumped,
# and both are shared out over the runs by that weight. Every run repeats
# the same bench on a CPU of its own.
SPINE_NET_WEIGHT = 2


def plan_runs(tiles, tile_nets, nets, threads):
    count = max(1, min(threads, len(tiles)))
    groups = [tiles[index::count] for index in range(count)]
    share = (len(tiles) * tile_nets + SPINE_NET_WEIGHT * len(nets)) / count
    quotas = [max(1.0, share - len(group) * tile_nets) for group in groups]

    # Nets of one kind lie together in the netlist, so each run takes every
    # few nets in the ratio of its quota
    shares = [[] for _ in groups]
    for index in range(len(nets)):
        run = max(range(count), key=lambda number: (quotas[number] - len(shares[number]) * SPINE_NET_WEIGHT)
                  / quotas[number])
        shares[run].append(index)
    return [(f"run{number}", shares[number], groups[number]) for number in range(count)]


# ==============================================================================
# Steps
# ==============================================================================

def run_words(arguments):
    """The bench run's plusargs without its period, which the simulations set."""
    return " ".join(word for word in shlex.split(arguments.run) if not word.startswith("+period_ns="))


def check_run_period(arguments):
    """A run that names its own period must name the simulated one."""
    for word in shlex.split(arguments.run):
        if word.startswith("+period_ns="):
            value = word.split("=", 1)[1]
            try:
                same = abs(float(value) - arguments.period_ns) < 1e-9
            except ValueError:
                same = False
            if not same:
                raise Failure(f"the run '{arguments.run}' sets a period of {value} ns, "
                              f"the simulation {arguments.period_ns} ns")


def run_simulations(arguments, bench_files, out, tiles, tile_nets, nets):
    settings = argparse.Namespace(
        netlist=str(pathlib.Path(arguments.block) / "final.v"),
        tile_netlist=str(pathlib.Path(arguments.tile) / "final.v"),
        cell_models=arguments.cell_models, model=arguments.model, probe=arguments.probe,
        simulate=arguments.simulate, run=run_words(arguments), timeout=arguments.timeout, threads=1)
    base_files = sram_duty.prepare(settings, bench_files, out).read_text()

    runs = []
    cpus = sorted(os.sched_getaffinity(0))
    for index, (name, share, group) in enumerate(plan_runs(tiles, tile_nets, nets, arguments.threads)):
        folder = out / name
        folder.mkdir(exist_ok=True)
        for stale in ("spine.activity", "tiles.vcd"):
            (folder / stale).unlink(missing_ok=True)
        source = folder / f"{TOP}.sv"
        source.write_text(simulation_top([nets[net] for net in share], group))
        files = folder / "files.f"
        files.write_text(base_files + f"{source.resolve()}\n")
        plusargs = [f"+period_ns={arguments.period_ns}", f"+activity={(folder / 'spine.activity').resolve()}"]
        if group:
            plusargs.append(f"+dump={(folder / 'tiles.vcd').resolve()}")
        runs.append({"name": name, "folder": folder, "files": files, "plusargs": plusargs,
                     "cpus": [cpus[index % len(cpus)]], "tiles": group, "nets": share})

    def simulate(run):
        return sram_duty.simulate(settings, run["files"], run["folder"], top=TOP,
                                  plusargs=run["plusargs"], cpus=run["cpus"])

    with ThreadPoolExecutor(max_workers=len(runs)) as pool:
        outcomes = list(pool.map(simulate, runs))

    problems = []
    windows = set()
    for run, (log, status, seconds) in zip(runs, outcomes):
        print(f"  simulation {run['name']} ({len(run['nets'])} spine nets, "
              f"{len(run['tiles'])} tiles): {'time-out' if status is None else f'exit {status}'} "
              f"after {seconds:.0f} s, {log}")
        if status is None:
            problems.append(f"simulation {run['name']} timed out after {arguments.timeout} s")
        elif status != 0:
            problems.append(f"simulation {run['name']} exited with {status}")
        _, window, found = sram_duty.read_probe(log)
        problems += [f"simulation {run['name']}: {problem}" for problem in found]
        windows.add(window)
        if run["tiles"] and not (run["folder"] / "tiles.vcd").is_file():
            problems.append(f"simulation {run['name']} wrote no dump")
    if len(windows) > 1:
        problems.append(f"the runs disagree on the window: {sorted(windows, key=str)}")
    if problems:
        raise Failure("; ".join(problems))
    return runs, windows.pop()


def read_spine(runs, nets, window):
    headers = []
    counts = [None] * len(nets)
    for run in runs:
        path = run["folder"] / "spine.activity"
        if not path.is_file():
            raise Failure(f"simulation {run['name']} wrote no activity file {path}")
        header = {}
        rows = []
        for line in path.read_text().splitlines():
            match = SPINE_LINE.match(line)
            if match:
                rows.append([int(value) for value in match.groups()])
                continue
            words = line.split()
            if words and words[0] in ("run", "first_beat", "window") and words[0] not in header:
                header[words[0]] = [int(value) for value in words[1:]]
                continue
            raise Failure(f"{path}: unparsed line: {line}")
        if [row[0] for row in rows] != list(range(len(run["nets"]))):
            raise Failure(f"{path}: {len(rows)} spine nets counted, {len(run['nets'])} watched")
        for net, row in zip(run["nets"], rows):
            counts[net] = row
        headers.append(header)
    header = headers[0]
    if any(other != header for other in headers[1:]):
        raise Failure(f"the runs disagree on the run's length or window: {headers}")
    if "run" not in header or header["run"][0] <= 0:
        raise Failure("no length of the run in the activity files")
    if "window" not in header:
        raise Failure("the bench never opened the fitting window: fewer than two planes completed")
    first_cycle, last_cycle, begin_ps, end_ps = header["window"]
    if (first_cycle, last_cycle) != (window[0], window[1]):
        raise Failure(f"window cycles {first_cycle} to {last_cycle} in the counts, "
                      f"{window[0]} to {window[1]} in SRAM_DUTY_WINDOW")
    if end_ps <= begin_ps:
        raise Failure(f"empty window, {begin_ps} ps to {end_ps} ps")
    if any(row is None for row in counts):
        raise Failure(f"{counts.count(None)} spine nets were not counted")
    if not any(row[1] for row in counts) or not any(row[3] for row in counts):
        raise Failure("no spine net toggled")
    return header, counts


def write_spine_activity(path, nets, counts, column, duration):
    lines = []
    for name, row in zip(nets, counts):
        toggles, high = row[column], row[column + 1]
        lines.append(f"{{{name}}} {toggles / duration:.6e} {high / duration:.6f}")
    path.write_text("\n".join(lines) + "\n")


def analyse(arguments, out, name, spine_file, dumps, begin_ps, end_ps, scope):
    environment = dict(os.environ)
    environment.update({
        "POWER_BLOCK_NETLIST": str(pathlib.Path(arguments.block) / "final.v"),
        "POWER_BLOCK_SPEF": str(pathlib.Path(arguments.block) / "final.tt.spef"),
        "POWER_TILE_NETLIST": str(pathlib.Path(arguments.tile) / "final.v"),
        "POWER_TILE_SPEF": str(pathlib.Path(arguments.tile) / "final.tt.spef"),
        "POWER_SDC": arguments.sdc,
        "POWER_PERIOD_PS": f"{round(arguments.period_ns * 1000)}",
        "POWER_OUT": str(out / name),
        "POWER_SPINE": str(spine_file) if spine_file else "",
        "POWER_DUMPS": " ".join(str(path) for path in dumps),
        "POWER_SCOPE": scope,
        "POWER_BEGIN_PS": "" if begin_ps is None else str(begin_ps),
        "POWER_END_PS": "" if end_ps is None else str(end_ps),
        "THREADS": str(max(1, arguments.threads // 2)),
    })
    words = shlex.split(arguments.layout) + ["scripts/power_fitting.tcl"]
    log = out / f"{name}.log"
    start = time.monotonic()
    try:
        with log.open("w") as handle:
            status = subprocess.run(words, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        raise Failure(f"power analysis {name} timed out after {arguments.timeout} s")
    seconds = time.monotonic() - start
    text = log.read_text(errors="replace")
    reasons = re.findall(r"^POWER_FITTING_FAIL (.*)$", text, re.MULTILINE)
    if reasons:
        raise Failure(f"power analysis {name}: {reasons[0]}")
    marker = "POWER_FITTING_READY" if spine_file is None else "POWER_FITTING_DONE"
    if status != 0 or marker not in text:
        errors = re.findall(r"^(?:\[ERROR.*|Error.*)$", text, re.MULTILINE)
        raise Failure(f"power analysis {name} exited with {status}: {errors[0] if errors else 'see ' + str(log)}")
    print(f"  power analysis {name}: {seconds:.0f} s, {log}")
    return seconds


def read_results(out, name):
    results = {"tile": [], "sram": []}
    for line in (out / f"{name}.results").read_text().splitlines():
        key, _, value = line.partition(" ")
        if key in ("tile", "sram"):
            results[key].append(value)
        else:
            results[key] = float(value)
    return results


def read_power(out, name, results):
    total = None
    for line in (out / f"{name}.power.rpt").read_text().splitlines():
        match = TOTAL_LINE.match(line)
        if match:
            total = float(match.group(4))
    if total is None:
        raise Failure(f"{out / (name + '.power.rpt')}: no Total line")

    tiles = {tile: 0.0 for tile in results["tile"]}
    srams = set(results["sram"])
    parts = {"srams": 0.0, "tiles": 0.0, "spine": 0.0}
    count = 0
    for line in (out / f"{name}.instances.rpt").read_text().splitlines():
        match = POWER_LINE.match(line)
        if not match:
            continue
        power = float(match.group(4))
        instance = match.group(5)
        count += 1
        tile = instance.split("/")[0]
        if instance in srams:
            parts["srams"] += power
        elif "/" in instance and tile in tiles:
            parts["tiles"] += power
            tiles[tile] += power
        else:
            parts["spine"] += power
    if count == 0:
        raise Failure(f"{out / (name + '.instances.rpt')}: no instance lines")
    if abs(sum(parts.values()) - total) > 1e-3 * total:
        raise Failure(f"{name}: instances add up to {sum(parts.values()) * 1e3:.3f} mW, "
                      f"the total is {total * 1e3:.3f} mW")
    return {key: value * 1e3 for key, value in parts.items()} | {"block": total * 1e3}, \
        {tile: value * 1e3 for tile, value in tiles.items()}, count


def read_signoff(arguments):
    folder = pathlib.Path(arguments.signoff)
    if not (folder / "report.json").is_file():
        return None
    report = json.loads((folder / "report.json").read_text())
    figures = report.get("figures", {})
    signoff = {"verdict": report.get("verdict"), "block": figures.get("power_mw"), "tile_mw": None}
    if signoff["block"] is None:
        raise Failure(f"{folder / 'report.json'}: no power_mw")
    if signoff["verdict"] == "PARTIAL":
        return signoff
    if "macro_power_mw" not in figures:
        raise Failure(f"{folder / 'report.json'}: no macro_power_mw")
    with open(folder / "power" / "instances.tsv", newline="") as table:
        rows = [row for row in csv.DictReader(table, delimiter="\t") if row["cell"].startswith("fakeram_")]
    if not rows:
        raise Failure(f"{folder / 'power' / 'instances.tsv'}: no SRAM rows")
    signoff["srams"] = 1e3 * sum(float(row["total_w"]) for row in rows)
    signoff["tiles"] = figures["macro_power_mw"] - signoff["srams"]
    signoff["spine"] = figures["power_mw"] - figures["macro_power_mw"]
    tile_report = pathlib.Path(arguments.tile_signoff) / "report.json"
    if tile_report.is_file():
        signoff["tile_mw"] = json.loads(tile_report.read_text()).get("figures", {}).get("power_mw")
    return signoff


# ==============================================================================
# Report
# ==============================================================================

def write_report(path, lines_before, problems):
    lines = list(lines_before)
    lines += [f"problem     {problem}" for problem in problems]
    lines.append(f"result      {'FAIL' if problems else 'PASS'}")
    path.write_text("\n".join(lines) + "\n")


def heading(arguments):
    return [
        "Block power at TT in the workload and in sustained fitting, generated by scripts/power_fitting.py",
        "",
        f"block       {arguments.block}, final.v and final.tt.spef",
        f"tile        {arguments.tile}, final.v and final.tt.spef in every tile instance",
        f"run         {run_words(arguments)} +period_ns={arguments.period_ns}, bench of {arguments.design}",
        f"constraints {arguments.sdc}",
    ]


def figures_table(whole, window):
    lines = [f"{'Part':<14} {'Whole workload':>15} {'Fitting window':>15}"]
    for key, label in (("srams", "ten SRAMs"), ("tiles", "tiles"), ("spine", "spine cells"),
                       ("block", "block")):
        lines.append(f"{label:<14} {whole[key]:>15.2f} {window[key]:>15.2f}")
    return lines


def main():
    arguments = parse_arguments()
    started = time.monotonic()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    report = out / "power_fitting.rpt"
    report.unlink(missing_ok=True)
    lines = heading(arguments)
    timings = []

    try:
        bench_files = sram_duty.read_bench(arguments)
        check_run_period(arguments)
        block_netlist = pathlib.Path(arguments.block) / "final.v"
        tile_netlist = pathlib.Path(arguments.tile) / "final.v"
        for path in [block_netlist, tile_netlist, pathlib.Path(arguments.block) / "final.tt.spef",
                     pathlib.Path(arguments.tile) / "final.tt.spef", pathlib.Path(arguments.sdc),
                     pathlib.Path(arguments.probe)] + [pathlib.Path(model) for model in arguments.model]:
            if not path.is_file():
                raise Failure(f"no file {path}")
        tiles, tile_nets, nets = read_netlists(block_netlist, tile_netlist)
        signoff = read_signoff(arguments)

        # Design, constraints and parasitics first, so that a bad input fails
        # before the long simulation
        seconds = analyse(arguments, out, "check", None, [], None, None, "")
        timings.append(("design check", seconds))
        results = read_results(out, "check")
        if sorted(results["tile"]) != sorted(tiles):
            raise Failure(f"the router links tiles {results['tile']}, the netlist has {tiles}")
        lines.append(f"clock       clk {results['sdc_period_ps']:.1f} ps in the SDC, "
                     f"{round(arguments.period_ns * 1000)} ps simulated")

        start = time.monotonic()
        runs, window = run_simulations(arguments, bench_files, out, tiles, tile_nets, nets)
        timings.append((f"simulation, {len(runs)} runs side by side", time.monotonic() - start))

        header, counts = read_spine(runs, nets, window)
        run_ps = header["run"][0]
        first_cycle, last_cycle, begin_ps, end_ps = header["window"]
        write_spine_activity(out / "whole.spine", nets, counts, 1, run_ps)
        write_spine_activity(out / "window.spine", nets, counts, 3, end_ps - begin_ps)
        dumps = [run["folder"] / "tiles.vcd" for run in runs if run["tiles"]]

        start = time.monotonic()
        with ThreadPoolExecutor(max_workers=2) as pool:
            jobs = [pool.submit(analyse, arguments, out, name, spine, dumps, begin, end, DUMP_SCOPE)
                    for name, spine, begin, end in (("whole", out / "whole.spine", 0, run_ps),
                                                    ("window", out / "window.spine", begin_ps, end_ps))]
            for job in jobs:
                job.result()
        timings.append(("power analysis, whole and window side by side", time.monotonic() - start))
        if not arguments.keep_dumps:
            for dump in dumps:
                dump.unlink()

        power = {}
        for name in ("whole", "window"):
            results = read_results(out, name)
            power[name] = read_power(out, name, results) + (results,)
    except Failure as failure:
        write_report(report, lines, [str(failure)])
        print(report.read_text(), end="")
        sys.exit(f"power measurement failed: {failure}")

    period_ps = round(arguments.period_ns * 1000)
    whole, whole_tiles, _, whole_results = power["whole"]
    window_power, window_tiles, _, _ = power["window"]
    annotated = whole_results["annotated_pins"]
    total_pins = annotated + whole_results["unannotated_pins"]
    lines += [
        f"activity    every net of the block and of each tile, from X, without cell delays; "
        f"{annotated:.0f} of {total_pins:.0f} pins",
        "",
        "1. Window",
        "",
        "The fitting window is the bench's own measure of the sustained rate: the cycles after the",
        "clock edge that takes the last result word of the second plane, up to and including the edge",
        "that takes the last word of the last plane. It is read from the bench's plane ends, as the",
        "SRAM duty count reads it, and starts and ends half a clock period after those edges.",
        "",
        f"{'Item':<28} {'Cycle':>8} {'Time ns':>10}",
        f"{'first strip beat taken':<28} {header['first_beat'][0]:>8}",
        f"{'window opens':<28} {first_cycle:>8} {begin_ps / 1000:>10.3f}",
        f"{'window closes':<28} {last_cycle:>8} {end_ps / 1000:>10.3f}",
        f"{'end of the run':<28} {window[3]:>8} {run_ps / 1000:>10.3f}",
        "",
        f"The window holds {last_cycle - first_cycle} cycles ({(end_ps - begin_ps) / 1000:.3f} ns at "
        f"{period_ps} ps) of {window[3]} in the run, over {window[2] - 2} planes.",
        "",
        "2. Power",
        "",
        "The parts are given in mW at TT, 0.70 V and 25 C.",
        "",
    ]
    lines += figures_table(whole, window_power)
    lines += [
        "",
        f"{'Tile':<14} {'Whole workload':>15} {'Fitting window':>15}",
    ]
    for tile in sorted(whole_tiles):
        lines.append(f"{tile:<14} {whole_tiles[tile]:>15.3f} {window_tiles[tile]:>15.3f}")
    lines += ["", "3. Sign-off", ""]
    if signoff is None:
        lines.append(f"No sign-off report in {arguments.signoff}, so nothing is compared.")
    elif signoff["verdict"] == "PARTIAL":
        lines += [f"The sign-off report in {arguments.signoff} comes from a partial run (PARTIAL, power_mw",
                  f"{signoff['block']:.2f}), which is not the block's sign-off figure, so nothing is compared."]
    else:
        lines += [
            f"The sign-off ({arguments.signoff}, {signoff['verdict']}) simulates the same workload and adds",
            "each tile's own sign-off power in place of its cells. Its parts are set beside the whole",
            "workload of this measurement, in mW.",
            "",
            f"{'Part':<14} {'Sign-off':>9} {'Measured':>9} {'Difference':>11}",
        ]
        for key, label in (("srams", "ten SRAMs"), ("tiles", "tiles"), ("spine", "spine cells"),
                           ("block", "block")):
            difference = whole[key] - signoff[key]
            lines.append(f"{label:<14} {signoff[key]:>9.2f} {whole[key]:>9.2f} {difference:>+11.2f}")
        share = 100 * (whole["block"] / signoff["block"] - 1)
        lines += ["", f"The measured block is {abs(share):.1f}% {'above' if share > 0 else 'below'} "
                      f"the sign-off's power_mw."]
        if signoff["tile_mw"] is not None:
            lines.append(f"The sign-off takes {signoff['tile_mw']:.3f} mW for each tile, from the tile's own "
                         f"run; the tiles measured here take {min(whole_tiles.values()):.3f} to "
                         f"{max(whole_tiles.values()):.3f} mW each over the workload.")
    lines += ["", "4. Run", ""]
    lines += [f"{label:<48} {seconds:>6.0f} s" for label, seconds in timings]
    lines.append(f"{'whole measurement':<48} {time.monotonic() - started:>6.0f} s")
    lines.append("")
    write_report(report, lines, [])
    print(report.read_text(), end="")


if __name__ == "__main__":
    main()
