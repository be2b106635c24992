#!/usr/bin/env python3
"""Write the bump model of a die as sign-off power sources, from the supply straps of its DEF.

Usage: power_sources.py --def FINAL.def [--layer M9] [--pitch 50] [--pad 16] [--step 4] [--out FILE]

Each rail has its own square grid of bumps at the pitch, the two grids offset by half the pitch in
x and y, VSS west of and above VDD. Together they are centred on the die, with as many bumps as
fit with every pad wholly on it. Each bump feeds its rail's straps on the layer wherever they pass
under its pad, at points the step apart along the strap. Bumps whose pad covers no strap of their
rail fail the run, as does a rail with no source.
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
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--step", type=float, default=4.0)
    parser.add_argument("--out")
    args = parser.parse_args()

    die, straps = read_straps(args.def_file, args.layer)

    # half-pitch sites centred on the die, with every pad on it
    half = args.pitch / 2
    sites = []
    for low, high in ((die[0], die[2]), (die[1], die[3])):
        count = int((high - low - args.pad) / half + 1e-9) + 1
        if count < 2:
            sys.exit(f"power_sources.py: the die is too small for two bump sites of {args.pad:g} um")
        start = low + (high - low - (count - 1) * half) / 2
        sites.append([start + index * half for index in range(count)])
    columns, rows = sites

    lines = [f"# bumps on a {args.pitch:g} um grid a rail, the rails offset by {half:g} um in x and y and centred"
             f" on the die; feed points on the {args.layer} straps under each {args.pad:g} um pad", "[power]"]
    for net, parity_x, parity_y in (("VDD", 1, 0), ("VSS", 0, 1)):
        if net not in straps:
            sys.exit(f"power_sources.py: no {args.layer} straps of {net} in {args.def_file}")
        sources = []
        bumps = 0
        for y in rows[parity_y::2]:
            for x in columns[parity_x::2]:
                if x - args.pad / 2 < die[0] or x + args.pad / 2 > die[2] or y - args.pad / 2 < die[1] or y + args.pad / 2 > die[3]:
                    sys.exit(f"power_sources.py: the {net} bump at ({x:g}, {y:g}) is not wholly on the die")
                points = feed_points((x, y), args.pad, args.step, straps[net])
                if not points:
                    sys.exit(f"power_sources.py: the {net} bump at ({x:g}, {y:g}) covers no {args.layer} strap of {net}")
                sources += points
                bumps += 1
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
