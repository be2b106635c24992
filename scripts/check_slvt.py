#!/usr/bin/env python3
"""SLVT share of the logic cells of one level, from its latest DEF or netlist."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CELL_LEFS, VT_SUFFIX, CheckError, Netlist, read_def, read_lef, run_check

LIMIT_PCT = 35.0


def masters_of(path, top):
    if path.endswith(".def"):
        return [component["master"] for component in read_def(path)["components"]]
    netlist = Netlist([path])
    if top not in netlist.modules:
        raise CheckError(f"no module {top} in {path}")
    return [cell for cell, name, pins in netlist.modules[top].instances]


def check(args):
    path = next((candidate for candidate in args.candidates if os.path.isfile(candidate)), None)
    if path is None:
        raise CheckError(f"none of {' '.join(args.candidates)} exists")
    lef = read_lef(CELL_LEFS)
    counts = {"L": 0, "R": 0, "SL": 0}
    for master in masters_of(path, args.top):
        if master not in lef:
            # macros and hardened blocks belong to no cell library and have no threshold
            if VT_SUFFIX.search(master):
                raise CheckError(f"{master} in {path} is in no cell LEF")
            continue
        # fill, decap and tap cells have no logic function, so they count on neither side
        if lef[master]["class"] in ("CORE SPACER", "CORE WELLTAP"):
            continue
        counts[VT_SUFFIX.search(master).group(1)] += 1
    cells = sum(counts.values())
    if cells == 0:
        raise CheckError(f"no logic cells in {path}")
    share = 100.0 * counts["SL"] / cells
    text = (f"{args.top}: SLVT {share:.1f}% of {cells} logic cells (limit {LIMIT_PCT:.0f}%; LVT {counts['L']}, "
            f"RVT {counts['R']}, SLVT {counts['SL']}) from {path}")
    return share <= LIMIT_PCT, text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("candidates", nargs="+",
                        help="DEF or netlist files, latest stage first; the first that exists is read")
    args = parser.parse_args()
    run_check(f"check-slvt-{args.top}", lambda: check(args))


if __name__ == "__main__":
    main()
