#!/usr/bin/env python3
"""The reset's entry: rst_n's fall to every register that takes the reset through its D pin.

The result valid, the 47 result registers, their clock gate's enable, the ingress valid and the top
reset register take the synchronizers' outputs through logic. Each must take a fall of rst_n inside
the window that the constraints give it at edge A, the edge after the one that the window counts
from, and none may take it at edge A - 1. So at the slow corner each path from the rst_n pin through
the synchronizers' clears must meet setup against edge A from the window's late end, and at the fast
corner hold against edge A - 1 from its early end. The check fails where the constraints bound a
path by set_max_delay in place of the edge, leave one without a hold check, or leave the timer
blind to the clears' arcs, and on any missing register, path or parasitic.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import KIT, CheckError, need_file, run_check, run_layout, spef_path

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_reset_entry.tcl")
GROUPS = {
    "result_valid": ("result valid", 1),
    "result_bank": ("result registers", 47),
    "result_gate": ("result gate enable", 1),
    "ingress_valid": ("ingress valid", 1),
    "top_reset": ("top reset register", 1),
}
ENTRY = re.compile(r"entry (\w+) (\S+) (\w+) slack (\S+) arrival (\S+) required (\S+) edge (\S+)$")


def session(args, corner):
    environment = dict(os.environ)
    environment.update(CHECK_CORNER=corner, CHECK_TOP=args.top, PLATFORM_DIR=KIT,
                       CHECK_NETLIST=need_file(args.netlist, f"{args.top} netlist"),
                       CHECK_SPEF=spef_path(args.spef_dir, corner, args.top),
                       CHECK_SDC=need_file(args.sdc, "SDC"),
                       CHECK_BLOCK_LIB=need_file(os.path.join(args.block_views, f"{args.block}_{corner.lower()}.lib"),
                                                 f"{args.block} {corner} timing view"))
    os.makedirs(args.work, exist_ok=True)
    log = os.path.join(args.work, f"{args.top}_{corner}.log")
    lines = run_layout(args.layout, SCRIPT, environment, log, args.timeout, "reset:")
    if "done" not in lines:
        raise CheckError(f"{corner}: the timer did not reach the end of the script, see {log}")
    values = {}
    entries = []
    problems = []
    for line in lines:
        words = line.split()
        if line == "done":
            continue
        if words[0] in ("clear_arcs", "unannotated", "period") and len(words) == 2:
            values[words[0]] = float(words[1])
        elif words[0] in ("nopin", "untimed") and len(words) == 3:
            problems.append(f"{words[2]}: {'no such pin' if words[0] == 'nopin' else 'no timed path from the rst_n fall'}"
                            + (" (no hold check)" if corner == "FF" and words[0] == "untimed" else ""))
        else:
            match = ENTRY.match(line)
            if not match:
                raise CheckError(f"{corner}: unread line '{line}' in {log}")
            group, pin, kind, slack, arrival, required, edge = match.groups()
            if group not in GROUPS:
                raise CheckError(f"{corner}: unknown group {group} in {log}")
            entries.append((group, pin, kind, float(slack), float(arrival), float(required), edge))
    for key in ("clear_arcs", "unannotated", "period"):
        if key not in values:
            raise CheckError(f"{corner}: no {key} line in {log}")
    if values["unannotated"]:
        raise CheckError(f"{corner}: {int(values['unannotated'])} loaded nets have no parasitics, see {log}")
    return values, entries, problems


def check(args):
    results = {corner: session(args, corner) for corner in ("SS", "FF")}
    period = results["SS"][0]["period"]
    failures = []
    parts = []
    for corner, (values, entries, problems) in results.items():
        role = "setup at edge A" if corner == "SS" else "hold at edge A - 1"
        expected_edge = period if corner == "SS" else 0.0
        if not values["clear_arcs"]:
            failures.append(f"{corner}: the constraints leave the synchronizers' clear arcs untimed, "
                            f"so the sign-off does not follow the fall")
        failures.extend(f"{corner}: {problem}" for problem in problems)
        for group, (label, count) in GROUPS.items():
            mine = [entry for entry in entries if entry[0] == group]
            if len(mine) != count:
                failures.append(f"{corner}: {len(mine)} {label} timed, not {count}")
            for _, pin, kind, slack, arrival, required, edge in mine:
                if kind != "clock":
                    failures.append(f"{corner}: {pin} is bounded by a {kind.replace('_', ' ')}, not by the clock edge")
                elif abs(float(edge) - expected_edge) > 0.5:
                    failures.append(f"{corner}: {pin} is checked against the edge at {edge} ps, "
                                    f"not {expected_edge:.2f} ps")
                if slack < 0:
                    failures.append(f"{corner}: {pin} {role} slack {slack:.1f} ps")
            if mine:
                worst = min(mine, key=lambda entry: entry[3])
                bound = role if worst[2] == "clock" else f"{role.split(' at ')[0]} against a path delay"
                parts.append(f"{corner} {label} {bound} {worst[3]:+.1f} ps (arrival {worst[4]:.1f}, "
                             f"required {worst[5]:.1f}{', ' + str(len(mine)) + ' registers' if count > 1 else ''})")
    text = f"{args.top} at {period:.2f} ps: " + "; ".join(parts)
    if failures:
        shown = failures[:8] + ([f"and {len(failures) - 8} more"] if len(failures) > 8 else [])
        return False, text + ". " + "; ".join(shown)
    return True, text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="the level's routed netlist as its sign-off exported it")
    parser.add_argument("--spef-dir", required=True, help="folder of the level's CORNER.spef files")
    parser.add_argument("--block", default="pcl_engine")
    parser.add_argument("--block-views", required=True, help="folder of the block's BLOCK_ss.lib and BLOCK_ff.lib")
    parser.add_argument("--sdc", required=True, help="the level's functional constraints")
    parser.add_argument("--layout", required=True, help="script that runs the layout tool")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    run_check("check-reset-entry", lambda: check(args))


if __name__ == "__main__":
    main()
