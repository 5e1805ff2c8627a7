#!/usr/bin/env python3
# ==============================================================================
# spare_picture.py : routed tile picture with spare cell groups marked
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

# GDS layers of the ASAP7 layer map
BOUNDARY = (100, 0)
ACTIVE   = (11, 0)
M2       = (20, 0)
M5       = (50, 0)

# Picture layers, outside the layer map
MARKER   = (1000, 0)
STRAPS   = (1000, 1)

# Growth of each group box, so that a 0.27 um row still shows at 0.08 um a pixel
GROUP_MARGIN = 0.5

# M5 signal wires are 0.024 um wide and the straps 0.12 um
STRAP_MIN_WIDTH = 0.1

GDS_HEADER = b"\x00\x06\x00\x02"

SPARE_CELL = re.compile(
    r"-\s+(spare_g(\d+)_\w+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--height", type=int, default=800)
    return parser.parse_args()


def read_spare_cells(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        sys.exit(f"cannot read {path}: {error.strerror}")

    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if units is None or components is None:
        sys.exit(f"{path} is not a placed DEF: no UNITS or COMPONENTS")

    scale = 1.0 / int(units.group(1))
    cells = []
    for match in SPARE_CELL.finditer(components.group(1)):
        name, group, master, x, y, orientation = match.groups()
        cells.append((name, int(group), master, int(x) * scale, int(y) * scale, orientation))
    return cells


def read_layout(path):
    # KLayout takes any layout format, so the GDS header is checked first
    try:
        with open(path, "rb") as stream:
            header = stream.read(4)
    except OSError as error:
        sys.exit(f"cannot read {path}: {error.strerror}")
    if header != GDS_HEADER:
        sys.exit(f"{path} is not a GDS file")

    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"cannot read {path}: {error}")
    if layout.top_cell() is None:
        sys.exit(f"{path} has no single top cell")
    return layout


def placed_box(layout, master, x, y, orientation):
    cell = layout.cell(master)
    if cell is None:
        return None
    outline = cell.dbbox_per_layer(layout.layer(*BOUNDARY))
    if outline.empty():
        outline = cell.dbbox()
    width, height = outline.width(), outline.height()
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def group_boxes(layout, cells):
    top = layout.top_cell()
    boxes = defaultdict(db.DBox)
    missing = []
    for name, group, master, x, y, orientation in cells:
        box = placed_box(layout, master, x, y, orientation)

        # A GDS older than the DEF would put the marks beside the cells
        probe = db.DBox(box.center(), box.center()) if box else None
        if probe is None or not any(
                instance.cell.name == master
                for instance in top.each_touching_inst(probe.to_itype(layout.dbu))):
            missing.append(name)
            continue

        boxes[group] += box
    if missing:
        sys.exit(f"{len(missing)} spare cells of the DEF are not in the GDS "
                 f"(first {missing[0]}), which must be written again from this DEF")
    return boxes


def draw(layout, boxes, arguments):
    top = layout.top_cell()
    marker = layout.layer(*MARKER)
    for box in boxes.values():
        top.shapes(marker).insert(box.enlarged(GROUP_MARGIN, GROUP_MARGIN))

    # Straps apart from the M5 signal wires
    half_width = int(round(STRAP_MIN_WIDTH / 2 / layout.dbu))
    metal5 = db.Region(top.shapes(layout.layer(*M5)))
    straps = metal5.sized(-half_width).sized(half_width)
    top.shapes(layout.layer(*STRAPS)).insert(straps)

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    view.max_hier()

    # Layer styles, the last drawn on top
    styles = [
        (BOUNDARY, 0x262626, 0x262626, 1, 0),
        (ACTIVE,   0x2f6a3a, 0x2f6a3a, 1, 0),
        (M2,       0x2c3c60, 0x2c3c60, 0, 0),
        (STRAPS,   0xe03048, 0xe03048, 2, 0),
        (MARKER,   0xffe000, 0xffe000, 3, 1),
    ]
    for (number, datatype), fill, frame, width, pattern in styles:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/{datatype}@1"
        node.fill_color = fill
        node.frame_color = frame
        node.width = width
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)

    view.zoom_box(top.dbbox().enlarged(1.0, 1.0))
    try:
        view.save_image(arguments.out, arguments.width, arguments.height)
    except RuntimeError as error:
        sys.exit(f"cannot write {arguments.out}: {error}")


def main():
    arguments = parse_arguments()

    cells = read_spare_cells(arguments.def_file)
    if not cells:
        sys.exit(f"{arguments.def_file} has no spare cell groups (spare_gNNN_*)")

    layout = read_layout(arguments.gds)
    boxes = group_boxes(layout, cells)
    draw(layout, boxes, arguments)

    print(f"wrote {arguments.out}: {len(boxes)} spare groups of {len(cells)} cells marked")


if __name__ == "__main__":
    main()
