#!/usr/bin/env python3
"""Stream a routed DEF to GDS with KLayout, with the cells' own layouts in place of their LEF views.

Usage: merge_gds.py --tech LYT --def DEF --lef LEF ... --gds GDS ... [--empty PATTERN] --out GDS

Cells named by --empty (a regular expression) stay empty, as black boxes. Any other LEF
macro that no GDS holds fails the run; cells that the reader made for vias stay as they are. The top cell's pin shapes are copied to the drawing
datatype of their layer, so that wires of a level above join them.
"""
import argparse
import re
import sys

import klayout.db as db

DRAWN = 0
PIN = 251


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tech", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--empty", default="^$")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # a cell already read keeps its first layout, so that a block's GDS adds no second copy of a kit cell
    library = db.Layout()
    reading = db.LoadLayoutOptions()
    reading.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in args.gds:
        library.read(path, reading)
    if abs(library.dbu - layout.dbu) > 1e-12:
        sys.exit(f"merge_gds.py: the cells' GDS has a database unit of {library.dbu}, the DEF {layout.dbu}")

    macros = set()
    for path in args.lef:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    macros.add(words[1])

    # each placed cell takes its own layout in place of the LEF view
    empty = re.compile(args.empty)
    missing = []
    for cell in list(layout.each_cell()):
        name = cell.name
        if cell.cell_index() == top.cell_index() or name not in macros:
            continue
        cell.clear()
        if empty.match(name):
            continue
        source = library.cell(name)
        if source is None:
            missing.append(name)
            continue
        cell.copy_tree(source)
    if missing:
        sys.exit(f"merge_gds.py: no layout for {', '.join(sorted(missing))}")

    # pins of the top cell on the drawing datatype too
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN:
            continue
        target = layout.layer(info.layer, DRAWN)
        for shape in top.shapes(index).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(target).insert(shape)
                copied += 1

    layout.write(args.out)
    print(f"merge_gds.py: {sum(1 for _ in layout.each_cell())} cells, {copied} top pin shapes copied to datatype {DRAWN}, wrote {args.out}")


if __name__ == "__main__":
    main()
