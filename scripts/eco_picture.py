#!/usr/bin/env python3
"""Draw where an ECO's cells sit in a top: engines, the base cells and the ECO's cells.

Reads a DEF's components, the engine's size and the ECO's record (lines 'added NAME',
'repair NAME' and 'moved NAME'), and writes a PNG of the die: engine outlines, base cells in grey and the
ECO's cells in red. Runs in the Python that has the klayout module.
"""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cells", required=True, help="the ECO's record of cells")
    parser.add_argument("--macro", default="pcl_engine")
    parser.add_argument("--macro-size", type=float, nargs=2, required=True, help="width height in um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=2400)
    args = parser.parse_args()

    eco = set()
    for line in open(args.cells):
        words = line.split()
        if len(words) >= 2 and words[0] in ("added", "repair", "moved"):
            eco.add(words[1])
    if not eco:
        sys.exit("eco_picture: no ECO cells in the record")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    layer_die = layout.layer(1, 0)
    layer_engine = layout.layer(2, 0)
    layer_cell = layout.layer(3, 0)
    layer_eco = layout.layer(4, 0)
    units = 1000
    sizes = {}
    found = set()
    inside = False
    text = open(args.def_file).read()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    units_match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not die or not units_match:
        sys.exit("eco_picture: no DIEAREA or UNITS in the DEF")
    units = int(units_match.group(1))
    scale = 1000 / units
    top.shapes(layer_die).insert(db.Box(*[int(int(v) * scale) for v in die.groups()]))
    for line in text.splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
        if not match:
            continue
        name, master = match.group(1), match.group(2)
        x, y = int(int(match.group(3)) * scale), int(int(match.group(4)) * scale)
        if master == args.macro:
            width, height = (int(v * 1000) for v in args.macro_size)
            top.shapes(layer_engine).insert(db.Box(x, y, x + width, y + height))
        elif not master.startswith(("FILLER", "TAPCELL")):
            # a cell drawn as one site by one row; enough to show where it is
            box = db.Box(x, y, x + 216, y + 270)
            if name in eco:
                found.add(name)
                top.shapes(layer_eco).insert(box.enlarged(300, 300))
            else:
                top.shapes(layer_cell).insert(box)
    missing = eco - found
    if missing:
        sys.exit(f"eco_picture: {len(missing)} ECO cells not in the DEF, first {sorted(missing)[:3]}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.select_cell(top.cell_index(), 0)
    for layer, fill, frame in ((layer_die, "#ffffff", "#000000"), (layer_engine, "#dde6f0", "#4060a0"),
                               (layer_cell, "#b0b0b0", "#b0b0b0"), (layer_eco, "#e00000", "#e00000")):
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    box = top.bbox()
    height = max(200, int(args.width * box.height() / box.width()))
    view.save_image(args.out, args.width, height)
    print(f"eco_picture: {len(found)} ECO cells drawn into {args.out}")


if __name__ == "__main__":
    main()
