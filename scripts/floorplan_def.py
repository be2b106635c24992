#!/usr/bin/env python3
"""Floorplan of a placed block as a DEF: outline, rows, tracks, pins, macros, blockages and grid."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--macro", action="append", default=[], help="master of a component to keep")
    args = parser.parse_args()

    text = open(args.source).read()
    out = []
    section = None
    kept = dropped = 0
    component = []
    for line in text.splitlines(keepends=True):
        head = line.split()
        if section is None and head and head[0] in ("COMPONENTS", "NETS"):
            section = head[0]
            component = []
            body = []
            continue
        if section and head[:2] == ["END", section]:
            if section == "COMPONENTS":
                out.append(f"COMPONENTS {kept} ;\n")
                out.extend(body)
                out.append(line)
            section = None
            continue
        if section == "NETS":
            continue
        if section == "COMPONENTS":
            component.append(line)
            if line.rstrip().endswith(";"):
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", component[0])
                if not match:
                    sys.exit(f"floorplan_def: unparsed component {component[0].strip()}")
                if match.group(2) in args.macro:
                    body.extend(component)
                    kept += 1
                else:
                    dropped += 1
                component = []
            continue
        out.append(line)
    if section:
        sys.exit(f"floorplan_def: {section} has no end")
    if not kept:
        sys.exit("floorplan_def: no macro kept")
    open(args.out, "w").write("".join(out))
    print(f"floorplan_def: {kept} macros kept, {dropped} cells and every net left out")


if __name__ == "__main__":
    main()
