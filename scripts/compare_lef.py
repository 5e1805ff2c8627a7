#!/usr/bin/env python3
# ============================================================================
# compare_lef.py : candidate abstract LEF against a reference one
# ============================================================================

import argparse
import re
import sys
from collections import Counter, defaultdict
from decimal import Decimal
from pathlib import Path

from lef_reader import LefError, read_lef

NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
SIDES = ("reference", "candidate")


def normalized(words):
    return tuple(Decimal(word) if NUMBER.match(word) else word for word in words)


def written(words):
    return " ".join(str(word) for word in words) if words else "none"


def counted(number, word, plural=None):
    return f"{number} {word}" if number == 1 else f"{number} {plural or word + 's'}"


def layer_order(name):
    return (len(name), name)


def shape_key(shape):
    return (shape.layer, normalized(shape.options), shape.kind, shape.mask, shape.values)


def shape_text(key):
    layer, options, kind, mask, values = key
    parts = [layer, *map(str, options)] + (["MASK", mask] if mask else []) + [kind, *map(str, values)]
    return " ".join(parts)


def by_keyword(statements):
    grouped = defaultdict(list)
    for words in statements:
        grouped[words[0]].append(normalized(words[1:]))
    return grouped


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

# Every statement inside a MACRO must be read, and the file must reach its
# END LIBRARY. Statements outside the macros (VERSION, BUSBITCHARS, UNITS)
# and comments are the header and are not compared.
def load(path):
    if not Path(path).is_file():
        return None, [f"{path} does not exist"]
    try:
        library = read_lef(path)
    except LefError as error:
        return None, [str(error.code)]
    problems = [f"not parsed in {path}, {text}" for text in library.unparsed]
    if not library.ended:
        problems.append(f"{path} has no END LIBRARY")
    if not library.macros:
        problems.append(f"{path} has no MACRO")
    return library, problems


# ----------------------------------------------------------------------------
# Comparison of one macro
# ----------------------------------------------------------------------------

def compare_statements(problems, owner, reference, candidate):
    first, second = by_keyword(reference), by_keyword(candidate)
    for keyword in list(first) + [keyword for keyword in second if keyword not in first]:
        if first.get(keyword) != second.get(keyword):
            texts = [" / ".join(written(words) for words in side.get(keyword, [])) or "none"
                     for side in (first, second)]
            problems.append(f"{owner}{keyword} {texts[0]} in the reference, {texts[1]} in the candidate")


def compare_shapes(problems, owner, reference, candidate):
    first = Counter(shape_key(shape) for shape in reference)
    second = Counter(shape_key(shape) for shape in candidate)
    for key in first:
        for _ in range(first[key] - second[key]):
            problems.append(f"{owner}{shape_text(key)} only in the reference")
    for key in second:
        for _ in range(second[key] - first[key]):
            problems.append(f"{owner}{shape_text(key)} only in the candidate")


def compare_pin(problems, name, reference, candidate):
    owner = f"pin {name}: "
    compare_statements(problems, owner, reference["statements"], candidate["statements"])
    ports = (reference["ports"], candidate["ports"])
    if len(ports[0]) != len(ports[1]):
        problems.append(f"{owner}{counted(len(ports[0]), 'port')} in the reference, {len(ports[1])} in the candidate")
    empty = {"class": None, "shapes": []}
    for index in range(max(len(ports[0]), len(ports[1]))):
        first, second = (side[index] if index < len(side) else empty for side in ports)
        port_owner = f"{owner}port {index + 1} " if max(len(ports[0]), len(ports[1])) > 1 else owner
        if first["class"] != second["class"]:
            problems.append(f"{port_owner}CLASS {written(first['class'])} in the reference, "
                            f"{written(second['class'])} in the candidate")
        compare_shapes(problems, port_owner, first["shapes"], second["shapes"])
    return sum(len(port["shapes"]) for port in ports[0])


def compare_order(problems, reference, candidate):
    first = [name for name in reference.pins if name in candidate.pins]
    second = [name for name in candidate.pins if name in reference.pins]
    if first == second:
        return
    moved = sum(1 for one, other in zip(first, second) if one != other)
    index = next(index for index, (one, other) in enumerate(zip(first, second)) if one != other)
    position = list(reference.pins).index(first[index]) + 1
    problems.append(f"pin order: position {position} holds {first[index]} in the reference and {second[index]} "
                    f"in the candidate, {moved} of {len(first)} shared pins out of place")


def compare_macro(reference, candidate):
    problems = []
    compare_statements(problems, "", reference.statements, candidate.statements)

    # Pins
    for side, macro in zip(SIDES, (reference, candidate)):
        if not macro.pins:
            problems.append(f"the {side} has no pins")
    names = [name for name in reference.pins if name in candidate.pins]
    problems.extend(f"pin {name} only in the reference" for name in reference.pins if name not in candidate.pins)
    problems.extend(f"pin {name} only in the candidate" for name in candidate.pins if name not in reference.pins)
    compare_order(problems, reference, candidate)
    pin_shapes = sum(compare_pin(problems, name, reference.pins[name], candidate.pins[name]) for name in names)

    # Obstructions and layers
    compare_shapes(problems, "OBS ", reference.obs_shapes, candidate.obs_shapes)
    for side, one, other in (("reference", reference, candidate), ("candidate", candidate, reference)):
        only = sorted(one.layer_names - other.layer_names, key=layer_order)
        if only:
            problems.append(f"layers {','.join(only)} named only in the {side}")

    layers = sorted(reference.layer_names | candidate.layer_names, key=layer_order)
    summary = (f"{len(names)} pins, {pin_shapes} pin shapes, {len(reference.obs_shapes)} OBS shapes and "
               f"{len(layers)} layers compared, {counted(len(problems), 'mismatch', 'mismatches')}")
    return summary, layers, problems


# ----------------------------------------------------------------------------
# Pairs
# ----------------------------------------------------------------------------

def compare_pair(reference_path, candidate_path, lines):
    lines.append(f"reference  {reference_path}")
    lines.append(f"candidate  {candidate_path}")
    (reference, first), (candidate, second) = load(reference_path), load(candidate_path)
    failures = first + second
    lines.extend(f"FAIL  {text}" for text in failures)
    if reference is None or candidate is None:
        lines.append("")
        return 0, 0, len(failures)

    macros = 0
    mismatches = 0
    for name in reference.macros:
        if name not in candidate.macros:
            lines.append(f"FAIL  MACRO {name} is only in the reference")
            mismatches += 1
    for name in candidate.macros:
        if name not in reference.macros:
            lines.append(f"FAIL  MACRO {name} is only in the candidate")
            mismatches += 1
    unread = len(failures)
    for name in (name for name in reference.macros if name in candidate.macros):
        pair = (reference.macros[name], candidate.macros[name])
        summary, layers, problems = compare_macro(*pair)
        unparsed = [f"not parsed in the {side}, {text}" for side, macro in zip(SIDES, pair) for text in macro.unparsed]
        macros += 1
        mismatches += len(problems)
        unread += len(unparsed)
        lines.append(f"{'FAIL' if problems or unparsed or failures else 'PASS'}  MACRO {name}: {summary}")
        lines.append(f"      layers {','.join(layers) or 'none'}")
        lines.extend(f"      {problem}" for problem in unparsed + problems)
    lines.append("")
    return macros, mismatches, unread


def main():
    parser = argparse.ArgumentParser(description="Compare the macros of candidate abstract LEFs with reference ones.")
    parser.add_argument("--reference", action="append", required=True, help="reference LEF, once a pair")
    parser.add_argument("--candidate", action="append", required=True, help="candidate LEF, once a pair")
    args = parser.parse_args()
    if len(args.reference) != len(args.candidate):
        parser.error(f"{len(args.reference)} references and {len(args.candidate)} candidates, give them in pairs")

    lines = []
    totals = Counter()
    for reference, candidate in zip(args.reference, args.candidate):
        found, wrong, unread = compare_pair(reference, candidate, lines)
        totals.update(macros=found, mismatches=wrong, unread=unread)
    passed = totals["mismatches"] == 0 and totals["unread"] == 0 and totals["macros"] > 0
    lines.append(f"compare_lef: {counted(len(args.reference), 'pair')}, {counted(totals['macros'], 'macro')} "
                 f"compared, {counted(totals['mismatches'], 'mismatch', 'mismatches')}, "
                 f"{counted(totals['unread'], 'reading problem')}, {'passed' if passed else 'failed'}")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
