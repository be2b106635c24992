#!/usr/bin/env python3
"""Clock insertion delay and skew of a routed level per corner, and the registers on its port paths."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CheckError, add_flat_arguments, flat_environment, need_file, run_check, run_layout

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_clocks.tcl")
PORT_LIMIT_PCT = 5.0
SLEW_LIMIT = re.compile(r"^\s*set_max_transition\b.*(-clock_path|get_clocks|all_clocks)")


def clock_slew_limits(paths):
    """Lines of the SDC files that limit the slew on clock paths, which this check does not measure."""
    found = []
    for path in paths:
        text = open(need_file(path, "SDC")).read().replace("\\\n", " ")
        for number, line in enumerate(text.splitlines(), 1):
            if SLEW_LIMIT.match(line):
                found.append(f"{path}:{number}")
    return found


def check(args):
    limits = clock_slew_limits(args.mode_sdc)
    if limits:
        raise CheckError(f"the SDC limits clock-path slew ({', '.join(limits)}), which this check does not measure")
    environment, instances = flat_environment(args, args.corners, args.sdc)
    os.makedirs(args.work, exist_ok=True)
    log = os.path.join(args.work, f"{args.top}.log")
    lines = run_layout(args.layout, SCRIPT, environment, log, args.timeout, "clocks:")
    for line in lines:
        print(line, flush=True)

    header = [line for line in lines if line.startswith("period ")]
    if len(header) != 1:
        raise CheckError(f"no register count in {log}")
    match = re.match(r"period (\S+) registers (\d+) port_registers (\d+)$", header[0])
    if not match:
        raise CheckError(f"unread line '{header[0]}' in {log}")
    period = float(match.group(1))
    registers, port_registers = int(match.group(2)), int(match.group(3))
    if port_registers == 0:
        raise CheckError(f"no registers on port paths in {log}")
    limit = period * PORT_LIMIT_PCT / 100.0
    allowed = limit - args.spare

    figures = []
    for line in lines:
        if not line.startswith("corner "):
            continue
        match = re.match(r"corner (\w+) insertion (\S+) (\S+) mean (\S+) skew (\S+) port_offset (\S+) at (\S+)$", line)
        if not match:
            raise CheckError(f"unread line '{line}' in {log}")
        corner, low, high, mean, skew, offset, where = match.groups()
        figures.append((corner, float(low), float(high), float(skew), float(offset), where))
    if sorted(figure[0] for figure in figures) != sorted(args.corners):
        raise CheckError(f"figures for {[figure[0] for figure in figures]} of {args.corners}, see {log}")

    blocks = f" with {len(instances)} x {args.block} flat" if args.block else ""
    text = "; ".join(f"{corner} insertion {low:.1f} to {high:.1f} ps, skew {skew:.1f} ps, port registers within "
                     f"{offset:.1f} ps of the mean" for corner, low, high, skew, offset, where in figures)
    text = f"{args.top}{blocks}, {registers} registers, {port_registers} on port paths: {text}"
    if not args.judge_ports:
        return True, f"{text} (figures only at this level)"
    late = [(corner, offset, where) for corner, low, high, skew, offset, where in figures if offset > allowed]
    rule = f"limit {limit:.1f} ps, {PORT_LIMIT_PCT:.0f}% of the period"
    if args.spare:
        # a spare keeps the port registers that much inside the limit
        rule = f"{rule}, less {args.spare:.1f} ps spare"
        over, bound = f"{allowed:.1f} ps ({rule})", f"within {allowed:.1f} ps: {rule}"
    else:
        over, bound = f"{limit:.1f} ps", rule
    if late:
        corner, offset, where = late[0]
        return False, f"{text}; {where} is {offset:.1f} ps from the mean at {corner}, over {over}"
    return True, f"{text} ({bound})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_flat_arguments(parser)
    parser.add_argument("--sdc", required=True, help="the functional mode's SDC, whose period sets the limit")
    parser.add_argument("--mode-sdc", action="append", required=True, help="every SDC searched for clock slew limits")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--judge-ports", action="store_true",
                        help="fail where a register on a port path lies too far from the mean clock arrival")
    parser.add_argument("--spare", type=float, default=0.0, metavar="PS",
                        help="with --judge-ports, ps that a port register must keep inside the limit")
    args = parser.parse_args()
    if args.spare < 0:
        parser.error("--spare cannot be negative")
    if args.spare and not args.judge_ports:
        parser.error("--spare judges the port registers, so it needs --judge-ports")
    run_check(f"check-clocks-{args.top}", lambda: check(args))


if __name__ == "__main__":
    main()
