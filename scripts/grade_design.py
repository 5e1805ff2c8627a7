#!/usr/bin/env python3
# ==============================================================================
# grade_design.py : design description of a speed grade
# ==============================================================================

import argparse
import json
import re
import sys
import tomllib


def limits_period(path):
    with open(path, "rb") as limits:
        table = tomllib.load(limits)
    periods = [clock["period_ns"] for clock in table.get("timing", {}).get("clock", [])
               if "clk" in clock.get("name", []) and "func" in clock.get("modes", [])]
    if len(periods) != 1:
        sys.exit(f"{path}: {len(periods)} functional periods of clk, one expected")
    return periods[0]


def table_period(path, grade):
    with open(path) as table:
        text = table.read()
    block = re.search(r"set grade_periods \[dict create((?:[^\]])*)\]", text)
    if not block:
        sys.exit(f"{path}: no table of grade periods")
    entries = re.findall(r"(\S+)\s+([0-9.]+)\s*\\?\s*$", block.group(1), re.MULTILINE)
    periods = {name: float(value) for name, value in entries}
    if grade not in periods:
        sys.exit(f"{path}: grade {grade} is not in the table {sorted(periods)}")
    return periods[grade] / 1000.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="design description of the first grade")
    parser.add_argument("--limits", required=True, help="locked limits of the grade")
    parser.add_argument("--grade-table", required=True, help="constraints/grade.tcl")
    parser.add_argument("--grade", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    period = limits_period(arguments.limits)
    constrained = table_period(arguments.grade_table, arguments.grade)
    if abs(period - constrained) > 1e-6:
        sys.exit(f"grade {arguments.grade}: the limits give {period} ns, the constraints {constrained} ns")

    with open(arguments.base) as base:
        design = json.load(base)
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk"]
    if len(clocks) != 1:
        sys.exit(f"{arguments.base}: {len(clocks)} entries for clk, one expected")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period

    # The bench runs clk at its own default unless a run names the period
    runs = design.get("bench", {}).get("plusargs", [])
    if not runs or any("period_ns=" in run for run in runs):
        sys.exit(f"{arguments.base}: the bench has no runs, or a run that sets its own period")
    design["bench"]["plusargs"] = [f"{run} +period_ns={period}" for run in runs]

    with open(arguments.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"{arguments.out}: clk at {period} ns, from {arguments.base}")


if __name__ == "__main__":
    main()
