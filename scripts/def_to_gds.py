#!/usr/bin/env python3
# ==============================================================================
# def_to_gds.py : GDS of a routed DEF merged with cell layouts
# ==============================================================================

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt)")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--gds", action="append", default=[], required=True)
    parser.add_argument("--allow-empty", action="append", default=[],
                        help="name pattern of black boxes that stay empty cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # The technology lists its LEF relative to the DEF's folder, and a DEF read
    # from another folder then loses its vias with only a warning. The LEFs are
    # therefore given here with absolute paths.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"no cell {arguments.top} in {arguments.def_file}")

    # Cell layouts fill the empty cells that the DEF placed
    for path in arguments.gds:
        layout.read(path)

    # Every placed cell must now have a layout
    empty = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in arguments.allow_empty):
            continue
        if cell.is_empty() or cell.is_ghost_cell():
            empty.add(cell.name)
    if empty:
        names = ", ".join(sorted(empty)[:10])
        sys.exit(f"{len(empty)} placed cells have no layout: {names}")

    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(arguments.out, save)

    shapes = sum(1 for _ in top.begin_shapes_rec(layout.layer(50, 0)))
    print(f"wrote {arguments.out}: {len(list(top.each_child_cell()))} cells, "
          f"{layout.layers()} layers, {shapes} shapes on M5")


if __name__ == "__main__":
    main()
