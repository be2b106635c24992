#!/usr/bin/env python3
"""A report, not a check: the top timed flat with its engines, by path class (worst setup at SS and hold at FF
of each class's endpoints) and by unit (mean clock arrival at SS against the mean of all registers)."""
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CheckError, add_flat_arguments, flat_environment, run_layout

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_report.tcl")
ENDPOINT = re.compile(r"^(\S+)(?:\s+\(\S+\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)$")
CLASSES = [
    (r"u_engine_\d+/", "inside an engine"),
    (r"u_merge\.g_pair", "engine to pair merge"),
    (r"u_merge\.g_half", "pair merge to column merge"),
    (r"u_egress\.res_", "column merge to result"),
    (r"u_egress\.", "egress line"),
    (r"u_ingress\.", "header to ingress"),
    (r"u_reset_sync", "reset synchronizers"),
    (r"u_key_builder", "key builder"),
    (r"u_broadcast", "broadcast"),
    (r"u_config_decode", "configuration decode"),
    (r"(res_|scan_out)", "result and test outputs"),
]


def path_class(endpoint):
    for pattern, name in CLASSES:
        if re.match(pattern, endpoint):
            return name
    return "other"


def worst_by_class(path):
    worst = {}
    count = 0
    for line in open(path):
        match = ENDPOINT.match(line.strip())
        if not match:
            continue
        count += 1
        name, slack = path_class(match.group(1)), float(match.group(4))
        if name not in worst or slack < worst[name][0]:
            worst[name] = (slack, match.group(1))
    if not count:
        raise CheckError(f"no endpoint read in {path}")
    return worst


def unit(name):
    match = re.match(r"(u_engine_\d+)/", name)
    if match:
        return f"engine {match.group(1)}"
    name = re.sub(r"\[\d+\].*", "", name)
    return re.sub(r"\$.*", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_flat_arguments(parser)
    parser.add_argument("--sdc", required=True)
    args = parser.parse_args()
    args.corners = ["SS", "FF"]
    try:
        environment, _ = flat_environment(args, args.corners, args.sdc)
        os.makedirs(args.work, exist_ok=True)
        environment["REPORT_OUT"] = os.path.abspath(args.work)
        log = os.path.join(args.work, f"{args.top}.log")
        if "done" not in run_layout(args.layout, SCRIPT, environment, log, args.timeout, "report:"):
            raise CheckError(f"the report did not finish, see {log}")
        setup = worst_by_class(os.path.join(args.work, "setup_SS.txt"))
        hold = worst_by_class(os.path.join(args.work, "hold_FF.txt"))
        arrivals = collections.defaultdict(list)
        pins = []
        for line in open(os.path.join(args.work, "arrivals_SS.txt")):
            name, value = line.split()
            if name.startswith("pin:"):
                pins.append((name[4:], float(value)))
            else:
                arrivals[unit(name)].append(float(value))
    except CheckError as error:
        print(f"flat-report: ERROR {error}")
        return 1
    print(f"{'class':32s} {'setup SS':>9s} {'hold FF':>9s}  worst setup endpoint")
    for name in sorted(setup, key=lambda key: setup[key][0]):
        held = f"{hold[name][0]:+9.1f}" if name in hold else f"{'n/a':>9s}"
        print(f"{name:32s} {setup[name][0]:+9.1f} {held}  {setup[name][1]}")
    values = [value for group in arrivals.values() for value in group]
    mean = sum(values) / len(values)
    print(f"\nclock arrival at SS, {len(values)} registers, mean {mean:.1f} ps")
    for name in sorted(arrivals):
        group = arrivals[name]
        print(f"{name:40s} {len(group):6d}  {sum(group) / len(group):7.1f}  {sum(group) / len(group) - mean:+6.1f}"
              f"  {min(group) - mean:+6.1f} {max(group) - mean:+6.1f}")
    for name, value in sorted(pins):
        print(f"{name:40s} {'':6s}  {value:7.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
