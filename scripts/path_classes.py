#!/usr/bin/env python3
# ==============================================================================
# path_classes.py : worst paths of a layout sorted into path classes
# ==============================================================================

import argparse
import collections
import csv
import re
import sys

CLASSES = ("lanes and update", "template read and channel", "strip buffer", "ports",
           "clock-gating checks", "other")

GATE_PIN = re.compile(r"/(ENA|SE)$")
TEMPLATE = re.compile(r"(^|[./])(u_template_store|tpl_(rd|addr|data))")
STRIP = re.compile(r"u_peak_finder\.u_strip_buf")
LANES = re.compile(r"(^|[./])u_(lanes|update)[./]")
PORT = re.compile(r"^[^/.]+(\[\d+\])?$")


def path_class(endpoint, startpoint):
    if GATE_PIN.search(endpoint):
        return "clock-gating checks"
    if TEMPLATE.search(endpoint) or TEMPLATE.search(startpoint):
        return "template read and channel"
    if STRIP.search(endpoint) or STRIP.search(startpoint):
        return "strip buffer"
    if LANES.search(endpoint) or LANES.search(startpoint):
        return "lanes and update"
    if PORT.match(endpoint) or PORT.match(startpoint):
        return "ports"
    return "other"


def read_paths(path):
    with open(path, newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        rows = list(reader)
        columns = set(reader.fieldnames or [])
    expected = {"endpoint", "startpoint", "slack_ps"}
    if not expected <= columns:
        sys.exit(f"{path}: no header with the columns {sorted(expected)}")
    paths = []
    for number, row in enumerate(rows, start=2):
        try:
            slack = float(row["slack_ps"])
        except (TypeError, ValueError):
            sys.exit(f"{path}, line {number}: unparsed slack '{row['slack_ps']}'")
        paths.append((row["endpoint"], row["startpoint"], slack))
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="LABEL=TABLE of scripts/grade_paths.tcl")
    parser.add_argument("--examples", type=int, default=2, help="worst paths listed for each class")
    arguments = parser.parse_args()

    print(f"{'layout':<20} {'class':<27} {'endpoints':>9} {'failing':>8} {'worst_ps':>9} {'tns_ps':>10}")
    examples = []
    for item in arguments.tables:
        label, _, path = item.partition("=")
        if not path:
            sys.exit(f"{item}: give LABEL=TABLE")
        groups = collections.defaultdict(list)
        for endpoint, startpoint, slack in read_paths(path):
            groups[path_class(endpoint, startpoint)].append((slack, endpoint, startpoint))
        for name in CLASSES:
            rows = sorted(groups.get(name, []))
            if not rows:
                print(f"{label:<20} {name:<27} {0:>9} {0:>8} {'-':>9} {'-':>10}")
                continue
            failing = [row for row in rows if row[0] < 0]
            tns = sum(row[0] for row in failing)
            print(f"{label:<20} {name:<27} {len(rows):>9} {len(failing):>8} {rows[0][0]:>9.1f} {tns:>10.1f}")
            for slack, endpoint, startpoint in rows[:arguments.examples]:
                examples.append(f"{label:<20} {name:<27} {slack:>7.1f}  {startpoint} -> {endpoint}")
    print()
    print("\n".join(examples))


if __name__ == "__main__":
    main()
