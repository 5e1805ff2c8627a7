#!/usr/bin/env python3
# ==============================================================================
# compare_port_slack.py : port group slacks of two SDCs compared
# ==============================================================================

import argparse
import sys

COLUMNS = ["group", "ports", "setup_ps", "hold_ps"]
WORDS = ("no path", "clock")


def read_table(path):
    try:
        with open(path) as table:
            lines = [line.rstrip("\n") for line in table if line.strip()]
    except OSError as error:
        sys.exit(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != COLUMNS:
        sys.exit(f"{path}: the header is not {' '.join(COLUMNS)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            sys.exit(f"{path}, line {number}: {len(fields)} fields, not {len(COLUMNS)}")
        group, ports, setup, hold = fields
        if group in rows:
            sys.exit(f"{path}, line {number}: group {group} a second time")
        try:
            rows[group] = (int(ports), parse_slack(setup), parse_slack(hold))
        except ValueError:
            sys.exit(f"{path}, line {number}: cannot read '{line}'")
    if not rows:
        sys.exit(f"{path}: no groups")
    return rows


def parse_slack(text):
    return text if text in WORDS else float(text)


def difference(first, second):
    """The difference in ps, or None when the two cannot be compared."""
    if isinstance(first, str) or isinstance(second, str):
        return 0.0 if first == second else None
    return first - second


def show(value):
    return value if isinstance(value, str) else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Compares the port group slacks of two SDCs.")
    parser.add_argument("first", help="table of the first SDC")
    parser.add_argument("second", help="table of the second SDC")
    parser.add_argument("--labels", nargs=2, default=["first", "second"], metavar=("FIRST", "SECOND"))
    parser.add_argument("--tolerance", type=float, default=0.1, help="largest difference in ps")
    args = parser.parse_args()

    first = read_table(args.first)
    second = read_table(args.second)
    names = list(first) + [name for name in second if name not in first]

    header = ["group", "ports"] + [f"{kind} {label}" for kind in ("setup", "hold") for label in args.labels]
    header += ["setup diff", "hold diff", ""]
    rows = []
    failed = 0
    for name in names:
        if name not in first or name not in second:
            rows.append([name, "", "", "", "", "", "", "", f"only in {'second' if name in second else 'first'}"])
            failed += 1
            continue
        (ports, first_setup, first_hold), (other_ports, second_setup, second_hold) = first[name], second[name]
        setup = difference(first_setup, second_setup)
        hold = difference(first_hold, second_hold)
        problems = []
        if ports != other_ports:
            problems.append(f"{ports} against {other_ports} ports")
        for kind, value in (("setup", setup), ("hold", hold)):
            if value is None:
                problems.append(f"{kind} not comparable")
            elif abs(value) > args.tolerance:
                problems.append(f"{kind} over {args.tolerance} ps")
        if problems:
            failed += 1
        rows.append([name, str(ports), show(first_setup), show(second_setup), show(first_hold), show(second_hold),
                     "-" if setup is None else f"{setup:+.3f}", "-" if hold is None else f"{hold:+.3f}",
                     "; ".join(problems)])

    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:-1], widths[1:-1])]
        print("  ".join(cells + [row[-1]]).rstrip())

    differences = [abs(value) for name in names if name in first and name in second
                   for value in (difference(first[name][1], second[name][1]), difference(first[name][2], second[name][2]))
                   if value is not None]
    worst = max(differences, default=0.0)
    print(f"{len(names) - failed} groups agree, {failed} differ, largest difference {worst:.3f} ps "
          f"(tolerance {args.tolerance} ps)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
