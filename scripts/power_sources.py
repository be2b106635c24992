#!/usr/bin/env python3
"""Write the bump model of a die as sign-off power sources, from the supply straps of its DEF.

Usage: power_sources.py --def FINAL.def [--layer M9] [--pitch 50] [--origin 37.5 12.5]
                        [--shift 25] [--pad 16] [--step 4] [--out FILE]

Each rail has its own square grid of bumps at the pitch, VDD from the origin and VSS shifted by
the shift in x and y. Each bump feeds its rail's straps on the layer wherever they pass under its
pad, at points the step apart along the strap. Bumps whose pad covers no strap of their rail fail
the run, as does a rail with no source.
"""
import argparse
import re
import sys


def read_straps(path, layer):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)
    straps = {}
    for block in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        net = block.split()[0]
        for width, x1, y1, x2, y2 in re.findall(
                rf"{layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", block):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            box = [float(v) / units for v in (x1, y1, x2, y2)]
            straps.setdefault(net, []).append((float(width) / units, box))
    return die, straps


def feed_points(bump, pad, step, straps):
    bx, by = bump
    half = pad / 2
    points = []
    for width, (x1, y1, x2, y2) in straps:
        if x1 == x2 and abs(x1 - bx) <= half - width / 2:
            low, high = max(min(y1, y2), by - half), min(max(y1, y2), by + half)
            points += [(x1, low + k * step) for k in range(int((high - low) / step + 1e-9) + 1)]
        elif y1 == y2 and abs(y1 - by) <= half - width / 2:
            low, high = max(min(x1, x2), bx - half), min(max(x1, x2), bx + half)
            points += [(low + k * step, y1) for k in range(int((high - low) / step + 1e-9) + 1)]
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--origin", type=float, nargs=2, default=[37.5, 12.5])
    parser.add_argument("--shift", type=float, default=25.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--step", type=float, default=4.0)
    parser.add_argument("--out")
    args = parser.parse_args()

    die, straps = read_straps(args.def_file, args.layer)
    lines = [f"# bumps on a {args.pitch:g} um grid a rail, VSS shifted by {args.shift:g} um in x and y;"
             f" feed points on the {args.layer} straps under each {args.pad:g} um pad", "[power]"]
    for net, shift in (("VDD", 0.0), ("VSS", args.shift)):
        if net not in straps:
            sys.exit(f"power_sources.py: no {args.layer} straps of {net} in {args.def_file}")
        sources = []
        bumps = 0
        y = args.origin[1] + shift
        while y <= die[3]:
            x = args.origin[0] + shift
            while x <= die[2]:
                points = feed_points((x, y), args.pad, args.step, straps[net])
                if not points:
                    sys.exit(f"power_sources.py: the {net} bump at ({x:g}, {y:g}) covers no {args.layer} strap of {net}")
                sources += points
                bumps += 1
                x += args.pitch
            y += args.pitch
        if not sources:
            sys.exit(f"power_sources.py: no {net} bump lies on the die")
        lines.append(f"# {net}: {bumps} bumps, {len(sources)} points")
        body = ",\n  ".join(f'["{args.layer}", {px:.3f}, {py:.3f}]' for px, py in sources)
        lines.append(f"sources.{net} = [\n  {body},\n]")
    text = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
