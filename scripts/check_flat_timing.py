#!/usr/bin/env python3
"""Setup and hold across the hierarchy: the top with every engine flat, on each level's own parasitics."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CheckError, add_flat_arguments, flat_environment, run_check, run_layout

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_flat_timing.tcl")


def check(args):
    modes = []
    for item in args.mode:
        name, separator, sdc = item.partition("=")
        if not separator:
            raise CheckError(f"--mode takes NAME=SDC, not {item}")
        modes.append((name, sdc))
    prepared = [(name, flat_environment(args, args.corners, sdc)) for name, sdc in modes]
    os.makedirs(args.work, exist_ok=True)

    figures = []
    for name, (environment, instances) in prepared:
        log = os.path.join(args.work, f"{args.top}_{name}.log")
        lines = run_layout(args.layout, SCRIPT, environment, log, args.timeout, "flat:")
        for line in lines:
            print(f"{name}: {line}", flush=True)
        unannotated = [line for line in lines if line.startswith("unannotated ")]
        if len(unannotated) != 1:
            raise CheckError(f"{name}: no parasitic count in {log}")
        count = int(unannotated[0].split()[1])
        if count:
            raise CheckError(f"{name}: {count} loaded nets have no parasitics, so the netlists and SPEF files "
                             f"do not belong together, see {log}")
        seen = set()
        for line in lines:
            match = re.match(r"corner (\w+) setup (\S+) hold (\S+)$", line)
            if match:
                corner, setup, hold = match.groups()
                figures.append((name, corner, float(setup), float(hold)))
                seen.add(corner)
            elif line.startswith("corner "):
                raise CheckError(f"{name}: unread line '{line}' in {log}")
        if seen != set(args.corners):
            raise CheckError(f"{name}: slacks for {sorted(seen)} of {args.corners}, see {log}")

    text = ", ".join(f"{name} {corner} setup {setup:.1f} ps hold {hold:.1f} ps"
                     for name, corner, setup, hold in figures)
    blocks = f" with {len(prepared[0][1][1])} x {args.block} flat" if args.block else ""
    passed = all(setup >= 0 and hold >= 0 for name, corner, setup, hold in figures)
    return passed, f"{args.top}{blocks}: {text}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_flat_arguments(parser)
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    args = parser.parse_args()
    run_check(f"check-flat-timing-{args.top}", lambda: check(args))


if __name__ == "__main__":
    main()
