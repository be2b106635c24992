#!/usr/bin/env python3
"""The engines in the top's GDS: each is the engine GDS that passed its own DRC, and the top
draws nothing of its own on the lower metal and via layers inside them, beyond the edge band."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CheckError, need_file, run_check

# GDS layers of M1 to M4 and V1 to V4 in the platform's layer map
LOWER_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "V1": 21, "V2": 25, "V3": 35, "V4": 45}
ENGINES = 8
DIE_AREA = (235, 0)
# the abstract shows the engine's own shapes this far in from its edges, so the top's wires may
# use that band and the top's own DRC judges it
EDGE_BAND_UM = 1.0


def base_name(cell):
    """A cell's name without the suffix that the GDS merge gives a second copy of a library cell."""
    return re.sub(r"\$\d+$", "", cell.name)


def cell_content(cell):
    layout = cell.layout()
    content = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            content[(info.layer, info.datatype)] = shapes
    instances = sorted(f"{base_name(inst.cell)} {inst.cplx_trans} {inst.size()}" for inst in cell.each_inst())
    return content, instances


def first_difference(cell, reference):
    """The first cell whose shapes or instances differ between two cell trees, or None."""
    pending = [(cell, reference)]
    seen = set()
    while pending:
        ours, theirs = pending.pop()
        if ours.cell_index() in seen:
            continue
        seen.add(ours.cell_index())
        if theirs is None:
            return f"cell {ours.name} is missing from the reference"
        our_shapes, our_instances = cell_content(ours)
        their_shapes, their_instances = cell_content(theirs)
        if our_shapes != their_shapes:
            layers = sorted(set(our_shapes) ^ set(their_shapes)) or sorted(
                key for key in our_shapes if our_shapes[key] != their_shapes.get(key))
            return f"cell {ours.name} has other shapes on {layers[0][0]}/{layers[0][1]}"
        if our_instances != their_instances:
            return f"cell {ours.name} has other instances ({len(our_instances)} against {len(their_instances)})"
        for child in ours.each_child_cell():
            child_cell = ours.layout().cell(child)
            pending.append((child_cell, theirs.layout().cell(base_name(child_cell))))
    return None


def check(args):
    import klayout.db as db

    top = db.Layout()
    top.read(need_file(args.top_gds, "top GDS"))
    engine = db.Layout()
    engine.read(need_file(args.engine_gds, "engine GDS"))
    engine_cell = engine.cell(args.engine)
    top_cell = top.top_cell()
    placed_cell = top.cell(args.engine)
    if engine_cell is None or placed_cell is None:
        raise CheckError(f"no cell {args.engine} in {args.engine_gds if engine_cell is None else args.top_gds}")

    # same cell tree, shapes and instances as the engine's own GDS
    difference = first_difference(placed_cell, engine_cell)
    if difference:
        return False, f"the {args.engine} cell of {args.top_gds} differs from {args.engine_gds}: {difference}"

    # each engine's outline, from its die area layer
    outline_layer = top.find_layer(*DIE_AREA)
    if outline_layer is None or placed_cell.shapes(outline_layer).is_empty():
        raise CheckError(f"the {args.engine} cell has no outline on layer {DIE_AREA[0]}/{DIE_AREA[1]}")
    outline = placed_cell.bbox_per_layer(outline_layer)
    boxes = [outline.transformed(inst.trans) for inst in top_cell.each_inst() if inst.cell.name == args.engine]
    band = int(round(EDGE_BAND_UM / top.dbu))
    if len(boxes) != ENGINES:
        raise CheckError(f"{len(boxes)} instances of {args.engine} in {args.top_gds}, not {ENGINES}")

    # the top's own shapes inside each engine, its other cells included
    found = {}
    for name, number in LOWER_LAYERS.items():
        index = top.find_layer(number, 0)
        if index is None:
            continue
        for box in boxes:
            inside = box.enlarged(-band, -band)
            shapes = db.RecursiveShapeIterator(top, top_cell, index, inside, False)
            shapes.unselect_cells(args.engine)
            for item in shapes.each():
                shape_box = item.shape().bbox().transformed(item.trans())
                if shape_box.overlaps(inside):
                    found[name] = found.get(name, 0) + 1
    if found:
        listed = ", ".join(f"{count} on {name}" for name, count in sorted(found.items()))
        return False, f"top shapes inside the engines: {listed}"
    return True, (f"{len(boxes)} engines equal to {args.engine_gds}, and no top shape on "
                  f"{', '.join(LOWER_LAYERS)} more than {EDGE_BAND_UM:g} um inside them in {args.top_gds}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-gds", required=True)
    parser.add_argument("--engine-gds", required=True)
    parser.add_argument("--engine", default="pcl_engine")
    args = parser.parse_args()
    run_check("check-engine-gds", lambda: check(args))


if __name__ == "__main__":
    main()
