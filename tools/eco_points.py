#!/usr/bin/env python3
"""Changed endpoints from an equivalence run of new RTL against an older netlist.

Reads the equivalence tool's report.json and writes the candidate side's differing
points as endpoint names of scripts/eco_cones.py (INSTANCE:PIN, or port:NAME).
Any verdict but a difference with every failing point listed and none undecided
stops it, since the patch would then be incomplete. --equal accepts a proof of
equality and writes an empty list.
"""
import argparse
import json
import sys


def fail(message):
    print(f"eco_points: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True)
    parser.add_argument("--macro-instance", action="append", default=[],
                        help="a macro instance, whose pins are points INSTANCE.PIN")
    parser.add_argument("--equal", action="store_true", help="a proof of equality is expected")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = json.load(open(args.report))
    verdict = report.get("verdict")
    if args.equal:
        if verdict != "EQUIVALENT" or report.get("exit_code") != 0:
            fail(f"expected a proof of equality, got {verdict}")
        open(args.out, "w").write("")
        return
    if verdict != "NOT-EQUIVALENT":
        fail(f"verdict {verdict}: no list of changed points")
    diagnosis = report.get("diagnosis")
    if not diagnosis or "failing" not in diagnosis:
        fail("the report has no diagnosis of failing points")
    if diagnosis.get("undecided"):
        fail(f"{diagnosis['undecided']} points undecided")
    if diagnosis.get("open") or diagnosis.get("unmatched"):
        fail("the diagnosis has open or unmatched points")
    failing = diagnosis["failing"]
    if not failing or diagnosis.get("failing_found") != len(failing):
        fail(f"failing points listed {len(failing)} of {diagnosis.get('failing_found')}")
    points = []
    for item in failing:
        name = item.get("candidate")
        if not name:
            fail(f"a failing point has no candidate name: {item}")
        if name.endswith(":data"):
            points.append(name[:-len(":data")] + ":D")
        elif ":" in name:
            fail(f"point {name} is of no kind handled")
        else:
            instance = next((m for m in args.macro_instance if name.startswith(m + ".")), None)
            # a macro's pin, else an output port (the patch script stops on any other name)
            points.append(f"{instance}:{name[len(instance) + 1:]}" if instance else f"port:{name}")
    with open(args.out, "w") as handle:
        handle.write("".join(f"{point}\n" for point in sorted(set(points))))
    print(f"eco_points: {len(set(points))} changed points")


if __name__ == "__main__":
    main()
