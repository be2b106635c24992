#!/usr/bin/env python3
"""Clock insertion of two routed engines at one corner: the registers' mean and latest arrival of an
engine that takes another's place on a top's tree, each within a tolerance of the other engine's."""
import argparse
import os
import re
import sys
from types import SimpleNamespace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CheckError, flat_environment, run_check, run_layout

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_clocks.tcl")
FIGURES = re.compile(r"corner (\w+) insertion (\S+) (\S+) mean (\S+) skew (\S+) port_offset (\S+) at (\S+)$")


def insertion(label, netlist, spef_dir, sdc, corner, layout, work, timeout):
    """(mean, latest) register clock arrival in ps at the corner, from check_clocks.tcl."""
    args = SimpleNamespace(top="pcl_engine", netlist=netlist, spef_dir=spef_dir, block=None)
    environment, _ = flat_environment(args, [corner], sdc)
    os.makedirs(work, exist_ok=True)
    log = os.path.join(work, f"{label}.log")
    lines = run_layout(layout, SCRIPT, environment, log, timeout, "clocks:")
    found = []
    for line in lines:
        if not line.startswith("corner "):
            continue
        match = FIGURES.match(line)
        if not match:
            raise CheckError(f"{label}: unread line '{line}' in {log}")
        if match.group(1) == corner:
            found.append((float(match.group(4)), float(match.group(3))))
    if len(found) != 1:
        raise CheckError(f"{label}: {len(found)} figures at {corner} in {log}, 1 expected")
    return found[0]


def check(args):
    reference = insertion("reference", args.reference_netlist, args.reference_spef_dir, args.reference_sdc,
                          args.corner, args.layout, args.work, args.timeout)
    engine = insertion("engine", args.netlist, args.spef_dir, args.sdc, args.corner, args.layout, args.work,
                       args.timeout)
    gaps = [("mean", engine[0], reference[0]), ("latest register", engine[1], reference[1])]
    text = "; ".join(f"{what} {mine:.1f} ps against {theirs:.1f} ps ({mine - theirs:+.1f} ps)"
                     for what, mine, theirs in gaps)
    text = f"{args.label} at {args.corner}: {text}, tolerance {args.tolerance:.1f} ps"
    over = [what for what, mine, theirs in gaps if abs(mine - theirs) > args.tolerance]
    if over:
        return False, f"{text}; over it: {', '.join(over)}"
    return True, text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the engine's routed netlist")
    parser.add_argument("--spef-dir", required=True, help="folder of its CORNER.spef files")
    parser.add_argument("--sdc", required=True, help="its functional constraints")
    parser.add_argument("--reference-netlist", required=True, help="the routed netlist of the engine it replaces")
    parser.add_argument("--reference-spef-dir", required=True)
    parser.add_argument("--reference-sdc", required=True)
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--tolerance", type=float, default=5.0, metavar="PS")
    parser.add_argument("--label", default="pcl_engine", help="name of the pair in the verdict")
    parser.add_argument("--layout", required=True, help="script that runs the layout tool")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()
    if args.tolerance < 0:
        parser.error("--tolerance cannot be negative")
    run_check("check-engine-insertion", lambda: check(args))


if __name__ == "__main__":
    main()
