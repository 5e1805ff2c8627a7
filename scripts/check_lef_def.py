#!/usr/bin/env python3
# ============================================================================
# check_lef_def.py : abstract LEF of a level against its final DEF
# ============================================================================

import argparse
import glob
import math
import os
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

from lef_reader import Library, read_lef

TOLERANCE_UM = 0.001
BIN_UM = 5.0
EXAMPLES = 5

ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SKIPPED_SECTIONS = {"COMPONENTS", "REGIONS", "GROUPS", "SCANCHAINS", "PROPERTYDEFINITIONS", "STYLES", "SLOTS",
                    "PINPROPERTIES"}
READ_SECTIONS = {"VIAS", "NONDEFAULTRULES", "PINS", "BLOCKAGES", "FILLS"}


class Result:
    def __init__(self):
        self.lines = []
        self.counts = Counter()

    def item(self, name, state, text, details=()):
        label = {True: "PASS", False: "FAIL", None: "N/A "}[state]
        self.lines.append(f"{label}  {name:16s} {text}")
        self.lines.extend(f"      {line}" for line in details)
        self.counts[label.strip()] += 1


def um(value, scale):
    return f"{value / scale:.3f}".rstrip("0").rstrip(".")


def counted(number, word, plural=None):
    return f"{number} {word}" if number == 1 else f"{number} {plural or word + 's'}"


def box_text(box, scale):
    return "(" + " ".join(um(value, scale) for value in box) + ")"


def transform(box, orient):
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    mapping = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
    }[orient]
    points = [mapping(x, y) for x, y in corners]
    return (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))


# ----------------------------------------------------------------------------
# Coverage of shapes by rectangles
# ----------------------------------------------------------------------------

class Region:
    def __init__(self, rects, bin_size):
        self.rects = rects
        self.bin = bin_size
        self.bins = defaultdict(list)
        for rect in rects:
            for column in range(int(rect[0] // bin_size), int(rect[2] // bin_size) + 1):
                for row in range(int(rect[1] // bin_size), int(rect[3] // bin_size) + 1):
                    self.bins[(column, row)].append(rect)

    def covers(self, box):
        x1, y1, x2, y2 = box
        for rect in self.bins.get((int(x1 // self.bin), int(y1 // self.bin)), ()):
            if rect[0] <= x1 and rect[1] <= y1 and rect[2] >= x2 and rect[3] >= y2:
                return True
        found = set()
        for column in range(int(x1 // self.bin), int(x2 // self.bin) + 1):
            for row in range(int(y1 // self.bin), int(y2 // self.bin) + 1):
                for rect in self.bins.get((column, row), ()):
                    if rect[0] <= x2 and rect[2] >= x1 and rect[1] <= y2 and rect[3] >= y1:
                        found.add(rect)
        return union_covers(box, found)


def union_covers(box, rects):
    x1, y1, x2, y2 = box
    if not rects:
        return False
    if x1 == x2:
        slabs = [(x1, x1)]
    else:
        edges = sorted({x1, x2} | {value for rect in rects for value in (rect[0], rect[2]) if x1 < value < x2})
        slabs = list(zip(edges, edges[1:]))
    for left, right in slabs:
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        reach = y1
        for low, high in spans:
            if low > reach:
                break
            reach = max(reach, high)
        if reach < y2:
            return False
    return True


def shrink(box, tolerance):
    x1, y1, x2, y2 = box
    if x2 - x1 > 2 * tolerance:
        x1, x2 = x1 + tolerance, x2 - tolerance
    else:
        x1 = x2 = (x1 + x2) / 2.0
    if y2 - y1 > 2 * tolerance:
        y1, y2 = y1 + tolerance, y2 - tolerance
    else:
        y1 = y2 = (y1 + y2) / 2.0
    return (x1, y1, x2, y2)


class Inside:
    def __init__(self, macro, library, scale, cut_layers, layout=None):
        self.scale = scale
        self.layout = layout
        self.corner = None
        self.corner_gap = {}
        self.corner_inside = Counter()
        self.corner_problem = None
        self.tolerance = TOLERANCE_UM * scale
        self.cut_layers = cut_layers
        self.types = {name: entry["type"] for name, entry in library.layers.items()}
        bin_size = BIN_UM * scale
        to_units = lambda rect: tuple(round(value * scale) for value in rect)
        self.obs = {layer: Region([to_units(rect) for rect in rects], bin_size) for layer, rects in macro.obs.items()}
        pins = defaultdict(list)
        for pin in macro.pins.values():
            for layer, rect in pin["shapes"]:
                pins[layer].append(to_units(rect))
        self.with_pins = {layer: Region(self.obs[layer].rects + rects if layer in self.obs else rects, bin_size)
                          for layer, rects in pins.items()}
        self.wires = Counter()
        self.via_shapes = Counter()
        self.cuts = Counter()
        self.in_pins = Counter()
        self.uncovered = Counter()
        self.examples = []
        self.unresolved = Counter()
        self.unknown_width = Counter()
        self.polygons = 0

    def is_cut(self, layer):
        kind = self.types.get(layer)
        return kind == "CUT" if kind else bool(re.match(r"V\d", layer))

    def shape(self, layer, box, net, from_via):
        if self.is_cut(layer):
            self.cuts[layer] += 1
            if not self.cut_layers:
                return
        elif from_via:
            self.via_shapes[layer] += 1
        else:
            self.wires[layer] += 1
        self.near_corner(layer, box)
        probe = shrink(box, self.tolerance)
        region = self.obs.get(layer)
        if region is not None and region.covers(probe):
            return
        region = self.with_pins.get(layer)
        if region is not None and region.covers(probe):
            self.in_pins[layer] += 1
            return
        self.uncovered[layer] += 1
        if len(self.examples) < EXAMPLES:
            self.examples.append(f"{net} {layer} {box_text(box, self.scale)}")


    def near_corner(self, layer, box):
        if self.layout is None or self.corner is False:
            return
        if self.corner is None:
            rects = [block["rect"] for block in self.layout.blockages if block["kind"] == "placement"]
            if "BLOCKAGES" not in self.layout.sections:
                self.corner_problem = "the DEF has routing before its BLOCKAGES, distances to the keep-out not measured"
            self.corner = rects[0] if len(rects) == 1 and "BLOCKAGES" in self.layout.sections else False
            if self.corner is False:
                return
        x1, y1, x2, y2 = self.corner
        gap_x = max(x1 - box[2], box[0] - x2, 0)
        gap_y = max(y1 - box[3], box[1] - y2, 0)
        if gap_x == 0 and gap_y == 0 and box[0] < x2 and box[2] > x1 and box[1] < y2 and box[3] > y1:
            self.corner_inside[layer] += 1
            return
        gap = math.hypot(gap_x, gap_y)
        if gap < self.corner_gap.get(layer, (math.inf,))[0]:
            self.corner_gap[layer] = (gap, box)


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

class Layout:
    def __init__(self):
        self.design = None
        self.scale = None
        self.die = None
        self.die_polygon = False
        self.vias = {}
        self.rules = defaultdict(dict)
        self.pins = {}
        self.blockages = []
        self.fills = []
        self.sections = set()


def section_lines(stream, name):
    lines = []
    for line in stream:
        words = line.split()
        if words[:2] == ["END", name]:
            return lines
        lines.append(line)
    raise SystemExit(f"check_lef_def: the DEF ends inside its {name} section")


def section_tokens(stream, name, back):
    for line in stream:
        words = line.split()
        if words[:2] == ["END", name]:
            return
        for word in words:
            while back:
                yield back.pop()
            yield word
    raise SystemExit(f"check_lef_def: the DEF ends inside its {name} section")


def statements(lines):
    current = []
    for word in " ".join(lines).split():
        if word == ";":
            if current:
                yield current
            current = []
        else:
            current.append(word)
    if current:
        yield current


def read_points(words, index):
    points = []
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        points.append([int(value) if value != "*" else None for value in words[index + 1:close]])
        index = close + 1
    return points, index


def parse_def_via(words, layout):
    name = words[1]
    shapes = []
    fields = {}
    index = 2
    while index < len(words):
        if words[index] == "+" and index + 1 < len(words):
            key = words[index + 1]
            if key == "RECT":
                layer = words[index + 2]
                index += 3
                if words[index] == "+":
                    index += 3
                points, index = read_points(words, index)
                (x1, y1), (x2, y2) = points[0][:2], points[1][:2]
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                continue
            if key == "POLYGON":
                layer = words[index + 2]
                points, index = read_points(words, index + 3)
                xs, ys = [point[0] for point in points], [point[1] for point in points]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                continue
            values = []
            index += 2
            while index < len(words) and words[index] != "+":
                values.append(words[index])
                index += 1
            fields[key] = values
            continue
        index += 1
    if "VIARULE" in fields:
        cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
        bottom, cut, top = fields["LAYERS"]
        space_x, space_y = (int(value) for value in fields["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
        offsets = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2.0
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2.0
        bottom_dx, bottom_dy = origin_x + offsets[0], origin_y + offsets[1]
        top_dx, top_dy = origin_x + offsets[2], origin_y + offsets[3]
        shapes = [
            (bottom, (bottom_dx - half_x - bottom_x, bottom_dy - half_y - bottom_y,
                      bottom_dx + half_x + bottom_x, bottom_dy + half_y + bottom_y)),
            (cut, (origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y)),
            (top, (top_dx - half_x - top_x, top_dy - half_y - top_y, top_dx + half_x + top_x, top_dy + half_y + top_y)),
        ]
    layout.vias[name] = shapes


def parse_rule(words, layout):
    name = words[1]
    for index in range(len(words) - 3):
        if words[index] == "+" and words[index + 1] == "LAYER" and words[index + 3] == "WIDTH":
            layout.rules[name][words[index + 2]] = int(words[index + 4])


def parse_def_pin(words, layout, resolver):
    name = words[1].replace("\\", "")
    pin = {"direction": None, "use": "SIGNAL", "special": False, "ports": [], "problems": []}
    port = None

    def current():
        nonlocal port
        if port is None:
            port = {"shapes": [], "place": None, "orient": "N"}
            pin["ports"].append(port)
        return port

    index = 2
    while index < len(words):
        if words[index] != "+":
            index += 1
            continue
        key = words[index + 1]
        index += 2
        if key == "PORT":
            port = None
            current()
        elif key == "SPECIAL":
            pin["special"] = True
        elif key == "DIRECTION":
            pin["direction"] = words[index]
            index += 1
        elif key == "USE":
            pin["use"] = words[index]
            index += 1
        elif key == "LAYER":
            layer = words[index]
            while words[index] != "(":
                index += 1
            points, index = read_points(words, index)
            (x1, y1), (x2, y2) = points[0], points[1]
            current()["shapes"].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif key == "POLYGON":
            pin["problems"].append("polygon shape not compared")
            while index < len(words) and words[index] != "+":
                index += 1
        elif key == "VIA":
            via = words[index]
            while words[index] != "(":
                index += 1
            points, index = read_points(words, index)
            shapes = resolver(via)
            if shapes is None:
                pin["problems"].append(f"via {via} unknown")
            else:
                x, y = points[0][:2]
                for layer, rect in shapes:
                    current()["shapes"].append((layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)))
        elif key in ("PLACED", "FIXED", "COVER"):
            points, index = read_points(words, index)
            current()["place"] = tuple(points[0][:2])
            current()["orient"] = words[index]
            index += 1
        elif key == "NET":
            index += 1
    shapes = []
    for entry in pin["ports"]:
        if entry["shapes"] and entry["place"] is None:
            pin["problems"].append("port not placed")
            continue
        for layer, rect in entry["shapes"]:
            x, y = entry["place"]
            moved = transform(rect, entry["orient"])
            shapes.append((layer, (moved[0] + x, moved[1] + y, moved[2] + x, moved[3] + y)))
    pin["shapes"] = shapes
    layout.pins[name] = pin


def parse_blockage(words, layout):
    kind = "placement" if words[1] == "PLACEMENT" else "routing"
    layer = words[2] if words[1] == "LAYER" else None
    index = 2
    while index < len(words):
        if words[index] in ("RECT", "POLYGON"):
            points, index = read_points(words, index + 1)
            xs, ys = [point[0] for point in points], [point[1] for point in points]
            layout.blockages.append({"kind": kind, "layer": layer, "rect": (min(xs), min(ys), max(xs), max(ys)),
                                     "polygon": len(points) > 2})
            continue
        index += 1


def parse_fill(words, layout):
    if words[1] != "LAYER":
        layout.fills.append(("via", words[2], words))
        return
    index = 3
    while index < len(words):
        if words[index] in ("RECT", "POLYGON"):
            points, index = read_points(words, index + 1)
            xs, ys = [point[0] for point in points], [point[1] for point in points]
            layout.fills.append(("rect", words[2], (min(xs), min(ys), max(xs), max(ys))))
            continue
        index += 1


class Router:

    def __init__(self, layout, library, inside):
        self.layout = layout
        self.library = library
        self.inside = inside
        scale = layout.scale
        self.widths = {name: round(entry["width"] * scale) for name, entry in library.layers.items()
                       if entry["width"] is not None}
        self.order = {name: index for index, name in enumerate(library.layer_order)}
        self.resolved = {}

    def via(self, name):
        if name in self.resolved:
            return self.resolved[name]
        shapes = self.layout.vias.get(name)
        if shapes is None and name in self.library.vias:
            scale = self.layout.scale
            shapes = [(layer, tuple(round(value * scale) for value in rect)) for layer, rect in self.library.vias[name]]
        self.resolved[name] = shapes
        return shapes

    def other_layer(self, name, layer):
        shapes = self.via(name) or []
        metals = sorted({shape[0] for shape in shapes if not self.inside.is_cut(shape[0])},
                        key=lambda item: self.order.get(item, 0))
        if len(metals) == 2:
            return metals[1] if layer == metals[0] else metals[0]
        return layer

    def place_via(self, name, x, y, orient, net):
        shapes = self.via(name)
        if shapes is None:
            self.inside.unresolved[name] += 1
            return
        for layer, rect in shapes:
            moved = transform(rect, orient) if orient != "N" else rect
            self.inside.shape(layer, (moved[0] + x, moved[1] + y, moved[2] + x, moved[3] + y), net, True)

    def wire(self, layer, start, end, width, start_ext, end_ext, net):
        half = width / 2.0
        (x1, y1), (x2, y2) = start, end
        if y1 == y2 and x1 != x2:
            if x1 > x2:
                x1, x2, start_ext, end_ext = x2, x1, end_ext, start_ext
            box = (x1 - start_ext, y1 - half, x2 + end_ext, y1 + half)
        elif x1 == x2 and y1 != y2:
            if y1 > y2:
                y1, y2, start_ext, end_ext = y2, y1, end_ext, start_ext
            box = (x1 - half, y1 - start_ext, x1 + half, y2 + end_ext)
        else:
            box = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
        self.inside.shape(layer, box, net, False)

    def finish(self, net, rule, pending):
        for layer, start, end, start_ext, end_ext, tapered in pending:
            width = self.layout.rules.get(rule, {}).get(layer) if rule and not tapered else None
            width = width or self.widths.get(layer)
            if width is None:
                self.inside.unknown_width[layer] += 1
                continue
            half = width / 2.0
            self.wire(layer, start, end, width, half if start_ext is None else start_ext,
                      half if end_ext is None else end_ext, net)

    def special_shape(self, keyword, tokens, back, net):
        name = next(tokens)
        token = next(tokens)
        if token == "+":
            next(tokens)
            next(tokens)
            token = next(tokens)
        orient = "N"
        if keyword == "VIA" and token in ORIENTS:
            orient = token
            token = next(tokens)
        points = []
        while token == "(":
            values = []
            token = next(tokens)
            while token != ")":
                values.append(token)
                token = next(tokens)
            last = points[-1] if points else (0, 0)
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            token = next(tokens)
        back.append(token)
        if keyword == "VIA":
            for x, y in points:
                self.place_via(name, x, y, orient, net)
            return
        if keyword == "POLYGON":
            self.inside.polygons += 1
        xs, ys = [point[0] for point in points], [point[1] for point in points]
        self.inside.shape(name, (min(xs), min(ys), max(xs), max(ys)), net, False)

    def read(self, tokens, back, special):
        net = None
        rule = None
        pending = []
        layer = None
        width = 0
        point = None
        point_ext = None
        in_path = False
        tapered = False
        virtual = False
        via = None
        for token in tokens:
            if via is not None and token not in ORIENTS and token != "DO":
                self.place_via(via[0], via[1], via[2], via[3], net)
                via = None
            if token == ";":
                if net is not None and pending:
                    self.finish(net, rule, pending)
                net, rule, pending, in_path = None, None, [], False
                continue
            if net is None:
                if token == "-":
                    net = next(tokens)
                continue
            if token == "+":
                keyword = next(tokens)
                if keyword in ROUTE_KEYWORDS:
                    if keyword == "SHIELD":
                        next(tokens)
                    layer = next(tokens)
                    width = int(next(tokens)) if special else 0
                    point, in_path, tapered, virtual = None, True, False, False
                elif keyword in ("SHAPE", "STYLE", "MASK") and in_path:
                    next(tokens)
                elif keyword == "NONDEFAULTRULE":
                    rule = next(tokens)
                elif keyword in ("RECT", "POLYGON", "VIA") and special:
                    self.special_shape(keyword, tokens, back, net)
                    in_path = False
                else:
                    in_path = False
                continue
            if not in_path:
                continue
            if token == "NEW":
                layer = next(tokens)
                width = int(next(tokens)) if special else 0
                point, tapered, virtual = None, False, False
            elif token == "(":
                values = []
                token = next(tokens)
                while token != ")":
                    values.append(token)
                    token = next(tokens)
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                ext = int(values[2]) if len(values) > 2 else None
                if point is not None and not virtual:
                    if special:
                        if width > 0:
                            self.wire(layer, point, (x, y), width, point_ext or 0, ext or 0, net)
                    else:
                        pending.append((layer, point, (x, y), point_ext, ext, tapered))
                point, point_ext, virtual = (x, y), ext, False
            elif token in ("MASK", "STYLE"):
                next(tokens)
            elif token == "TAPER":
                tapered = True
            elif token == "TAPERRULE":
                next(tokens)
                tapered = True
            elif token == "VIRTUAL":
                virtual = True
            elif token == "RECT":
                values = [next(tokens) for _ in range(6)]
                dx1, dy1, dx2, dy2 = (int(value) for value in values[1:5])
                x, y = point
                self.inside.shape(layer, (x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2)),
                                  net, False)
            elif token in ORIENTS and via is not None:
                via[3] = token
            elif token == "DO" and via is not None:
                columns, _, rows, _, step_x, step_y = (next(tokens) for _ in range(6))
                name, x, y, orient = via
                for column in range(int(columns)):
                    for row in range(int(rows)):
                        self.place_via(name, x + column * int(step_x), y + row * int(step_y), orient, net)
                via = None
            else:
                if point is None:
                    self.inside.unresolved[f"{token} without a point"] += 1
                    continue
                via = [token, point[0], point[1], "N"]
                layer = self.other_layer(token, layer)
        if via is not None:
            self.place_via(via[0], via[1], via[2], via[3], net)


def read_def(path, library, make_inside):
    layout = Layout()
    inside = None
    router = None
    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "DESIGN":
                layout.design = words[1]
            elif keyword == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                layout.scale = int(words[3])
                inside = make_inside(layout)
                router = Router(layout, library, inside)
            elif keyword == "DIEAREA":
                text = line
                while ";" not in text:
                    text += next(stream)
                points, _ = read_points(text.replace(";", " ").split(), 1)
                xs, ys = [point[0] for point in points], [point[1] for point in points]
                layout.die = (min(xs), min(ys), max(xs), max(ys))
                layout.die_polygon = len(points) > 2 and (len(points) != 4 or len(set(xs)) != 2 or len(set(ys)) != 2)
            elif keyword in READ_SECTIONS:
                layout.sections.add(keyword)
                for words in statements(section_lines(stream, keyword)):
                    if words[0] != "-":
                        continue
                    if keyword == "VIAS":
                        parse_def_via(words, layout)
                    elif keyword == "NONDEFAULTRULES":
                        parse_rule(words, layout)
                    elif keyword == "PINS":
                        if router is None:
                            raise SystemExit("check_lef_def: the DEF has pins before its UNITS")
                        parse_def_pin(words, layout, router.via)
                    elif keyword == "BLOCKAGES":
                        parse_blockage(words, layout)
                    else:
                        parse_fill(words, layout)
            elif keyword in ("NETS", "SPECIALNETS"):
                if inside is None:
                    raise SystemExit("check_lef_def: the DEF has routing before its UNITS")
                layout.sections.add(keyword)
                back = []
                router.read(section_tokens(stream, keyword, back), back, keyword == "SPECIALNETS")
            elif keyword in SKIPPED_SECTIONS and (len(words) == 1 or words[1].isdigit()):
                for inner in stream:
                    if inner.lstrip().startswith("END ") and inner.split()[:2] == ["END", keyword]:
                        break
    if layout.scale is None or layout.die is None:
        raise SystemExit("check_lef_def: the DEF has no UNITS or DIEAREA")
    for kind, layer, data in layout.fills:
        if kind == "rect":
            inside.shape(layer, data, "fill", False)
        else:
            points, _ = read_points(data, data.index("("))
            for x, y in points:
                router.place_via(layer, x, y, "N", "fill")
    return layout, inside


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_outline(result, macro, layout):
    scale = layout.scale
    tolerance = TOLERANCE_UM * scale
    width, height = macro.size if macro.size else (None, None)
    x1, y1, x2, y2 = layout.die
    problems = []
    if macro.size is None:
        problems.append("the LEF macro has no SIZE")
    else:
        if abs(width * scale - (x2 - x1)) > tolerance or abs(height * scale - (y2 - y1)) > tolerance:
            problems.append(f"SIZE {width:g} x {height:g} um, DIEAREA {um(x2 - x1, scale)} x {um(y2 - y1, scale)} um")
    if (x1, y1) != (0, 0):
        problems.append(f"DIEAREA starts at ({um(x1, scale)} {um(y1, scale)})")
    if macro.origin != (0.0, 0.0) or macro.foreign != (0.0, 0.0):
        problems.append(f"LEF ORIGIN {macro.origin}, FOREIGN at {macro.foreign}")
    if layout.die_polygon:
        problems.append("DIEAREA is a polygon, not a rectangle")
    text = "; ".join(problems) if problems else (
        f"SIZE {width:g} x {height:g} um equals DIEAREA ({x1} {y1}) ({x2} {y2}) at {scale} units/um, origin 0 0")
    result.item("outline", not problems, text)


def same_shapes(def_shapes, lef_shapes, tolerance):
    remaining = list(lef_shapes)
    unmatched = []
    for layer, rect in def_shapes:
        for index, (other_layer, other) in enumerate(remaining):
            if other_layer == layer and all(abs(a - b) <= tolerance for a, b in zip(rect, other)):
                del remaining[index]
                break
        else:
            unmatched.append((layer, rect))
    return unmatched, remaining


def check_pins(result, macro, layout):
    scale = layout.scale
    tolerance = TOLERANCE_UM * scale + 1e-6
    problems = []
    shapes = 0
    for name in sorted(layout.pins):
        pin = layout.pins[name]
        problems.extend(f"{name}: {problem}" for problem in pin["problems"])
        shapes += len(pin["shapes"])
        lef = macro.pins.get(name)
        if lef is None:
            problems.append(f"{name}: no LEF pin")
            continue
        if not pin["shapes"]:
            problems.append(f"{name}: the DEF pin has no placed shape")
        lef_shapes = [(layer, tuple(value * scale for value in rect)) for layer, rect in lef["shapes"]]
        unmatched, remaining = same_shapes(pin["shapes"], lef_shapes, tolerance)
        for layer, rect in unmatched:
            problems.append(f"{name}: DEF {layer} {box_text(rect, scale)} has no LEF box")
        for layer, rect in remaining:
            problems.append(f"{name}: LEF {layer} {box_text(rect, scale)} has no DEF box")
        lef_direction = (lef["direction"] or "none").split()[0]
        if (pin["direction"] or "none") != lef_direction:
            problems.append(f"{name}: direction DEF {pin['direction']}, LEF {lef_direction}")
        if pin["use"] != lef["use"]:
            problems.append(f"{name}: use DEF {pin['use']}, LEF {lef['use']}")
    extra = sorted(set(macro.pins) - set(layout.pins))
    problems.extend(f"{name}: LEF pin not in the DEF" for name in extra)
    problems.extend(macro.unsupported)
    supply = sum(1 for pin in layout.pins.values() if pin["use"] in ("POWER", "GROUND"))
    text = (f"{len(layout.pins)} DEF pins ({len(layout.pins) - supply} signal, {supply} supply, {shapes} shapes) "
            f"against {len(macro.pins)} LEF pins, {counted(len(problems), 'mismatch', 'mismatches')}")
    result.item("pins", not problems and bool(layout.pins), text, problems[:8] + (
        [f"... and {len(problems) - 8} more"] if len(problems) > 8 else []))


def overlap_area(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0


# The keep-out belongs to the chip: no OBS of its blocked layers may reach
# into it, and the placement footprint (OVERLAP) is the outline without it.
def check_keepout(result, macro, layout, inside, wanted_layers):
    scale = layout.scale
    tolerance = TOLERANCE_UM * scale
    if not layout.blockages and not wanted_layers:
        result.item("keepout", None, "the DEF has no blockages and no --keepout-layers was given, "
                                     "so the keep-out is not applicable to this level")
        return
    obs = {layer: [tuple(round(value * scale) for value in rect) for rect in rects]
           for layer, rects in macro.obs.items()}
    width, height = macro.size if macro.size else (0.0, 0.0)
    outline = (0, 0, round(width * scale), round(height * scale))
    problems = []
    layers = set()
    placement = []
    for block in layout.blockages:
        if block["polygon"]:
            problems.append(f"{block['kind']} blockage {box_text(block['rect'], scale)} is a polygon, held by its box")
        if block["kind"] == "placement":
            placement.append(block["rect"])
            if not union_covers(shrink(block["rect"], tolerance), [outline]):
                problems.append(f"placement blockage {box_text(block['rect'], scale)} outside the outline")
            continue
        layers.add(block["layer"])
        for rect in obs.get(block["layer"], []):
            if overlap_area(rect, shrink(block["rect"], tolerance)):
                problems.append(f"{block['layer']} OBS {box_text(rect, scale)} reaches into the keep-out "
                                f"{box_text(block['rect'], scale)}")
    missing = [layer for layer in wanted_layers if layer not in layers]
    if missing:
        problems.append(f"no routing blockage on {','.join(missing)}")
    if len(placement) != 1:
        problems.append(f"{len(placement)} placement blockages, one keep-out expected")
    details = list(problems[:8])
    if inside.corner_problem:
        problems.append(inside.corner_problem)
        details.append(inside.corner_problem)
    order = lambda name: (len(name), name)
    for layer in sorted(set(inside.corner_gap) | set(inside.corner_inside), key=order):
        gap = inside.corner_gap.get(layer)
        text = f"{layer}: nearest shape outside {um(gap[0], scale)} um away {box_text(gap[1], scale)}" if gap else \
            f"{layer}: no shape outside"
        if inside.corner_inside[layer]:
            text += f", {inside.corner_inside[layer]} shapes inside"
            if layer in layers:
                problems.append(f"{layer} has {inside.corner_inside[layer]} shapes inside the keep-out")
        details.append(text)
    ordered = sorted(layers, key=order)
    text = (f"{len(layout.blockages)} blockages ({len(placement)} placement, routing on "
            f"{','.join(ordered) or 'no layer'}), free of OBS on those layers, {counted(len(problems), 'problem')}")
    result.item("keepout", not problems, text, details)


def check_footprint(result, macro, layout):
    scale = layout.scale
    width, height = macro.size if macro.size else (0.0, 0.0)
    outline = (0, 0, round(width * scale), round(height * scale))
    keepouts = [block["rect"] for block in layout.blockages if block["kind"] == "placement"]
    footprint = [tuple(round(value * scale) for value in rect) for rect in macro.obs.get("OVERLAP", [])]
    symmetry = " ".join(macro.symmetry) or "none"
    if not footprint:
        state = None if not keepouts else False
        result.item("footprint", state, f"no OVERLAP, the footprint is the SIZE rectangle; symmetry {symmetry}" +
                    ("" if state is None else ", but the DEF has a placement keep-out that the chip must get"))
        return
    problems = []
    area = sum((rect[2] - rect[0]) * (rect[3] - rect[1]) for rect in footprint)
    overlaps = sum(overlap_area(first, second) for index, first in enumerate(footprint)
                   for second in footprint[index + 1:])
    wanted = (outline[2] * outline[3]) - sum(overlap_area(outline, keepout) for keepout in keepouts)
    for rect in footprint:
        if not union_covers(rect, [outline]):
            problems.append(f"OVERLAP {box_text(rect, scale)} outside the outline")
        for keepout in keepouts:
            if overlap_area(rect, keepout):
                problems.append(f"OVERLAP {box_text(rect, scale)} reaches into the keep-out {box_text(keepout, scale)}")
    if overlaps or area != wanted:
        problems.append(f"OVERLAP covers {um(area - overlaps, scale * scale)} um2 once, the outline without the "
                        f"keep-out is {um(wanted, scale * scale)} um2")
    text = (f"OVERLAP of {len(footprint)} rectangles, {um(area, scale * scale)} um2, is the outline without "
            f"{counted(len(keepouts), 'keep-out')}; symmetry {symmetry}") if not problems else \
        f"{counted(len(problems), 'problem')} in the OVERLAP footprint; symmetry {symmetry}"
    result.item("footprint", not problems, text, problems[:8])


def check_inside(result, macro, layout, inside):
    order = lambda name: (len(name), name)
    metals = sorted(set(inside.wires) | set(inside.via_shapes), key=order)
    found = ", ".join(f"{layer} {inside.wires[layer]}+{inside.via_shapes[layer]}" for layer in metals)
    missing_obs = [layer for layer in metals if layer not in macro.obs]
    uncovered = sum(inside.uncovered.values())
    details = [f"layers with wires+via shapes: {found or 'none'}"]
    cuts = sorted(inside.cuts, key=order)
    if cuts:
        held = "held to OBS" if inside.cut_layers else "not held to OBS, use --cut-layers"
        details.append(f"cut layers with vias: {','.join(cuts)} ({held})")
    if missing_obs:
        details.append(f"no OBS on {','.join(missing_obs)}")
    if uncovered:
        details.append("uncovered: " + ", ".join(f"{layer} {count}" for layer, count in
                                                 sorted(inside.uncovered.items(), key=lambda item: order(item[0]))))
        details.extend(f"  {example}" for example in inside.examples)
    if inside.unresolved:
        details.append("vias not resolved: " + ", ".join(f"{name} x{count}" for name, count in
                                                         sorted(inside.unresolved.items())[:6]))
    if inside.unknown_width:
        details.append("no default width for " + ", ".join(sorted(inside.unknown_width)) + ", give --tech-lef")
    if inside.polygons:
        details.append(f"{inside.polygons} polygons held by their boxes")
    routed = {"NETS", "SPECIALNETS"} & layout.sections
    if not metals:
        details.append("the DEF carries no routing")
    passed = bool(metals) and bool(routed) and not uncovered and not inside.unresolved and not inside.unknown_width
    shapes = sum(inside.wires.values()) + sum(inside.via_shapes.values())
    text = (f"{shapes} shapes on {len(metals)} layers, {uncovered} not covered by OBS or a pin, "
            f"{sum(inside.in_pins.values())} covered only by a pin")
    result.item("layers_inside", passed, text, details)


def technology_lef(given):
    if given:
        return given
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    found = sorted(glob.glob(os.path.join(home, "platforms", "asap7", "lef", "*tech*.lef")))
    return found[0] if found else None


def run_check(args):
    start = time.monotonic()
    library = Library()
    tech = technology_lef(args.tech_lef)
    if tech:
        read_lef(tech, library)
    read_lef(args.lef, library)
    wanted_layers = [layer for layer in (args.keepout_layers or "").split(",") if layer]
    holder = {}

    def make_inside(layout):
        name = args.macro or layout.design
        if name not in library.macros:
            raise SystemExit(f"check_lef_def: {args.lef} has no MACRO {name}")
        holder["macro"] = library.macros[name]
        return Inside(holder["macro"], library, layout.scale, args.cut_layers, layout)

    layout, inside = read_def(args.def_file, library, make_inside)
    macro = holder["macro"]

    result = Result()
    check_outline(result, macro, layout)
    check_pins(result, macro, layout)
    check_keepout(result, macro, layout, inside, wanted_layers)
    check_footprint(result, macro, layout)
    check_inside(result, macro, layout, inside)

    print(f"macro {macro.name}, technology LEF {tech or 'none'}")
    print("\n".join(result.lines))
    print(f"time {time.monotonic() - start:.1f} s")
    summary = f"{result.counts['PASS']} passed, {result.counts['FAIL']} failed"
    if result.counts["N/A"]:
        summary += f", {result.counts['N/A']} not applicable"
    print(summary)
    return 1 if result.counts["FAIL"] else 0


# ----------------------------------------------------------------------------
# Damaged copies for the planted faults
# ----------------------------------------------------------------------------

def shifted(line, dx, dy):
    match = re.match(r"(\s*(?:RECT|POLYGON)\s+(?:MASK\s+\d+\s+)?)([-\d.\s]+?)(\s*;.*)$", line, re.S)
    values = [float(value) for value in match.group(2).split()]
    moved = [value + (dx if index % 2 == 0 else dy) for index, value in enumerate(values)]
    text = " ".join(f"{value:.4f}".rstrip("0").rstrip(".") for value in moved)
    return f"{match.group(1)}{text}{match.group(3)}"


def run_damage(args):
    lines = Path(args.lef).read_text().splitlines(keepends=True)
    output = []
    found = {"pin": False, "drop": False, "obs": False}
    in_pin = None
    in_obs = False
    dropping = False
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"] and len(words) > 1:
            in_pin = words[1]
        if in_pin is not None and in_pin == args.drop_pin:
            found["drop"] = True
            if words[:2] == ["END", in_pin]:
                in_pin = None
            continue
        if in_pin is not None and in_pin == args.move_pin and words[:1] in (["RECT"], ["POLYGON"]):
            line = shifted(line, args.dx, args.dy)
            found["pin"] = True
        if words[:2] == ["END", in_pin]:
            in_pin = None
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
            dropping = False
        elif in_obs and words[:1] == ["LAYER"]:
            dropping = words[1] == args.drop_obs
            found["obs"] |= dropping
        if dropping:
            continue
        output.append(line)
    wanted = {"pin": args.move_pin and f"pin {args.move_pin}", "drop": args.drop_pin and f"pin {args.drop_pin}",
              "obs": args.drop_obs and f"OBS layer {args.drop_obs}"}
    missing = [text for key, text in wanted.items() if text and not found[key]]
    if missing:
        raise SystemExit(f"check_lef_def: {args.lef} has no {', '.join(missing)}")
    Path(args.out).write_text("".join(output))
    print(f"wrote {args.out}")
    return 0


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "damage":
        parser = argparse.ArgumentParser(prog="check_lef_def.py damage",
                                         description="Write a damaged copy of a LEF for a planted fault.")
        parser.add_argument("--lef", required=True)
        parser.add_argument("--out", required=True)
        parser.add_argument("--move-pin", help="shift every box of this pin by --dx and --dy um")
        parser.add_argument("--dx", type=float, default=0.0)
        parser.add_argument("--dy", type=float, default=0.0)
        parser.add_argument("--drop-obs", help="remove the OBS of this layer")
        parser.add_argument("--drop-pin", help="remove this pin")
        args = parser.parse_args(sys.argv[2:])
        if not (args.move_pin or args.drop_obs or args.drop_pin):
            parser.error("give --move-pin, --drop-obs or --drop-pin")
        return run_damage(args)

    parser = argparse.ArgumentParser(description="Hold the abstract LEF of a level to its final DEF.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", help="technology LEF for via shapes and wire widths, "
                                           "found under $FLOW_HOME when not given")
    parser.add_argument("--macro", help="LEF macro to check, the DEF design by default")
    parser.add_argument("--keepout-layers", help="layers that must carry a routing blockage, e.g. M1,M2,M3")
    parser.add_argument("--cut-layers", action="store_true", help="hold via cuts to OBS on their cut layers too")
    return run_check(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
