#!/usr/bin/env python3
"""Engine utilization at every layout stage that has a DEF, as the specification defines it."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CELL_LEFS, CheckError, read_def, read_lef, row_box, run_check

LIMIT_PCT = 56.0


def utilization(path, lef):
    design = read_def(path)
    if not design["rows"]:
        raise CheckError(f"{path} has no rows")
    site_height = min(macro["size"][1] for macro in lef.values() if macro["class"] == "CORE" and macro["size"])
    boxes = [row_box(row, site_height) for row in design["rows"]]
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes),
            max(box[3] for box in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"]:
        macro = lef.get(component["master"])
        if macro is None or macro["size"] is None:
            raise CheckError(f"{component['master']} of {component['name']} is in no LEF")
        area = macro["size"][0] * macro["size"][1]
        if macro["class"].startswith("BLOCK"):
            macro_area += area
        elif macro["class"] != "CORE SPACER":
            cell_area += area
    free = core_area - macro_area
    if free <= 0:
        raise CheckError(f"{path}: the macros cover the core")
    return 100.0 * cell_area / free, cell_area, free


def check(args):
    lef = read_lef(CELL_LEFS + args.macro_lefs)
    stages = [path for path in args.defs if os.path.isfile(path)]
    if not stages:
        raise CheckError(f"none of {' '.join(args.defs)} exists")
    figures = []
    for path in stages:
        percent, cell_area, free = utilization(path, lef)
        print(f"{path}: {cell_area:.1f} um2 of cells in {free:.1f} um2 of core outside the macros, {percent:.1f}%",
              flush=True)
        figures.append((path, percent))
    worst = max(percent for path, percent in figures)
    listed = ", ".join(f"{os.path.basename(os.path.dirname(path))} {percent:.1f}%" for path, percent in figures)
    return worst <= LIMIT_PCT, f"{args.top}: utilization {listed} (limit {LIMIT_PCT:.0f}%)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro-lef", dest="macro_lefs", action="append", required=True)
    parser.add_argument("defs", nargs="+", help="the DEF of each stage; those that do not exist yet are left out")
    args = parser.parse_args()
    run_check(f"check-utilization-{args.top}", lambda: check(args))


if __name__ == "__main__":
    main()
