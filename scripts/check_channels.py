#!/usr/bin/env python3
"""Width and content of the channels between neighbouring engines of the top, from its DEF."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CELL_LEFS, CheckError, read_def, read_lef, run_check

LIMIT_UM = 10.0
ENGINES = 8
ROW_LENGTH = 4
PHYSICAL = ("CORE SPACER", "CORE WELLTAP")


def box_of(component, size):
    width, height = size
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check(args):
    lef = read_lef(CELL_LEFS + args.macro_lefs)
    design = read_def(args.def_file)
    engines = [component for component in design["components"] if component["master"] == args.engine]
    if len(engines) != ENGINES:
        raise CheckError(f"{len(engines)} instances of {args.engine} in {args.def_file}, not {ENGINES}")
    if args.engine not in lef:
        raise CheckError(f"{args.engine} is in no LEF")
    for engine in engines:
        if engine["status"] not in ("FIXED", "PLACED", "FIRM"):
            raise CheckError(f"{engine['name']} is not placed")
    boxes = {engine["name"]: box_of(engine, lef[args.engine]["size"]) for engine in engines}

    # engines of one row share their y span; neighbours follow in x
    rows = {}
    for name, box in boxes.items():
        rows.setdefault((box[1], box[3]), []).append((box[0], name))
    if sorted(len(members) for members in rows.values()) != [ROW_LENGTH] * (ENGINES // ROW_LENGTH):
        raise CheckError(f"the engines stand in rows of {sorted(len(members) for members in rows.values())}, "
                         f"not two rows of {ROW_LENGTH}")
    channels = []
    for members in rows.values():
        members.sort()
        for (left_x, left), (right_x, right) in zip(members, members[1:]):
            left_box, right_box = boxes[left], boxes[right]
            channels.append((left, right, (left_box[2], left_box[1], right_box[0], left_box[3])))

    others = []
    for component in design["components"]:
        macro = lef.get(component["master"])
        if macro is None:
            raise CheckError(f"{component['master']} of {component['name']} is in no LEF")
        if component["master"] == args.engine or component["status"] is None:
            continue
        others.append((component["name"], macro["class"] in PHYSICAL, box_of(component, macro["size"])))

    failures = []
    widths = []
    physical_cells = 0
    for left, right, channel in channels:
        width = channel[2] - channel[0]
        widths.append(width)
        inside = [(name, physical) for name, physical, box in others
                  if box[0] < channel[2] and channel[0] < box[2] and box[1] < channel[3] and channel[1] < box[3]]
        logic = [name for name, physical in inside if not physical]
        physical_cells += len(inside) - len(logic)
        print(f"{left} to {right}: {width:.3f} um, {len(logic)} logic cells, "
              f"{len(inside) - len(logic)} tap and fill cells", flush=True)
        if width < 0:
            failures.append(f"{left} overlaps {right}")
        elif width > LIMIT_UM:
            failures.append(f"{left} to {right} is {width:.3f} um")
        if logic:
            failures.append(f"{len(logic)} logic cells between {left} and {right}, such as {logic[0]}")
    figure = (f"{len(channels)} channels of {min(widths):.3f} to {max(widths):.3f} um (limit {LIMIT_UM:.0f} um, "
              f"no logic cells; {physical_cells} tap and fill cells in them)")
    if failures:
        return False, f"{figure}: {'; '.join(failures[:4])}"
    return True, f"{figure} in {args.def_file}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--engine", default="pcl_engine")
    parser.add_argument("--macro-lef", dest="macro_lefs", action="append", required=True)
    args = parser.parse_args()
    run_check("check-channels", lambda: check(args))


if __name__ == "__main__":
    main()
