#!/usr/bin/env python3
"""Engine pins and utilization of the base engine and a second one (the final revision's, or a speed
grade's), side by side."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CELL_LEFS, CheckError, need_file, run_check, read_lef
from check_utilization import utilization

ENGINE = "pcl_engine"
LABEL_WIDTH = 7


def lef_pins(path):
    """Pin name to its direction and sorted (layer, rectangle) shapes, from the engine's abstract."""
    need_file(path, "engine LEF")
    text = open(path).read()
    macro = re.search(rf"^MACRO {ENGINE}\b(.*?)^END {ENGINE}\b", text, re.M | re.S)
    if not macro:
        raise CheckError(f"{path} has no MACRO {ENGINE}")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1(?=\s)", macro.group(1), re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    raise CheckError(f"{path}: pin {name} has a rectangle before any layer")
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        pins[name] = (direction.group(1) if direction else "", sorted(shapes))
    if not pins:
        raise CheckError(f"{path} has no pins")
    return pins


def def_pins(path):
    """Pin name to its direction and sorted (layer, rectangle) shapes in um, from the routed DEF."""
    need_file(path, "DEF")
    text = open(path).read()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path} has no PINS section")
    pins = {}
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        name = words[1]
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
        pending = []
        shapes = pins.get(name, (direction, []))[1]
        index = 0
        while index < len(words):
            if words[index] == "LAYER":
                x1, y1, x2, y2 = (int(words[index + k]) for k in (3, 4, 7, 8))
                pending.append((words[index + 1], x1, y1, x2, y2))
                index += 9
            elif words[index] in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                if orient != "N":
                    raise CheckError(f"{path}: pin {name} is placed {orient}, which this reader does not turn")
                for layer, x1, y1, x2, y2 in pending:
                    shapes.append((layer, tuple(round(value / scale, 4) for value in (x + x1, y + y1, x + x2, y + y2))))
                pending = []
                index += 6
            else:
                index += 1
        if pending:
            raise CheckError(f"{path}: pin {name} has shapes without a place")
        pins[name] = (direction, shapes)
    if len(pins) != int(section.group(1)):
        raise CheckError(f"{path}: {len(pins)} pins read of {section.group(1)}")
    return {name: (direction, sorted(shapes)) for name, (direction, shapes) in pins.items()}


def compare(base, final, what):
    moved = sorted(name for name in base.keys() & final.keys() if base[name] != final[name])
    removed = sorted(base.keys() - final.keys())
    added = sorted(final.keys() - base.keys())
    return moved, removed, added


def shape_text(shapes):
    return "; ".join(f"{layer} {' '.join(f'{value:g}' for value in box)}" for layer, box in shapes)


def check(args):
    views = [("abstract", lef_pins(args.base_lef), lef_pins(args.final_lef)),
             ("routed layout", def_pins(args.base_def), def_pins(args.final_def))]
    macros = read_lef(CELL_LEFS + args.macro_lefs)
    base_util = utilization(args.base_def, macros)
    final_util = utilization(args.final_def, macros)

    faults = []
    lines = []
    for what, base, final in views:
        moved, removed, added = compare(base, final, what)
        faults += [f"{what}: {name} moved" for name in moved]
        faults += [f"{what}: {name} removed" for name in removed]
        faults += [f"{what}: {name} added" for name in added]
        lines.append((what, len(base), len(final), len(moved), len(removed), len(added)))

    if args.table:
        write_table(args, views, lines, base_util, final_util)
    for fault in faults[:10]:
        print(fault)
    figure = (f"{len(views[0][1])} abstract pins and {len(views[1][1])} layout pins compared, "
              f"{len(faults)} moved, added or removed; utilization base {base_util[0]:.1f}%, "
              f"{in_text(args.label)} {final_util[0]:.1f}%")
    if final_util[0] > args.limit:
        figure += f", over the limit of {args.limit:g}%"
    return not faults and final_util[0] <= args.limit, figure


def in_text(label):
    """The label as a word inside a sentence."""
    return label[:1].lower() + label[1:]


def write_table(args, views, lines, base_util, final_util):
    out = []
    title = f"Engine {args.kind}s"
    second = f"The {in_text(args.label)} {args.kind}'s engine"
    out.append(title)
    out.append("=" * len(title))
    out.append("")
    out.append(f".. generated by scripts/compare_engines.py (make {args.target}); do not edit")
    out.append("")
    changed = sum(moved + removed + added for what, base, final, moved, removed, added in lines)
    if changed:
        out.append(f"{second} differs from the base engine in {changed} pin entries.")
    else:
        out.append(f"{second} keeps every pin of the base engine.")
    out.append("The tables compare both engines' abstracts and routed layouts, and their")
    out.append("utilization as the specification defines it.")
    out.append("")
    out.append("============== ============ ============ ======== ======== ========")
    out.append(f"View           Base pins    {args.label + ' pins':<12} Moved    Removed  Added")
    out.append("============== ============ ============ ======== ======== ========")
    for what, base, final, moved, removed, added in lines:
        out.append(f"{what:<14} {base:<12} {final:<12} {moved:<8} {removed:<8} {added:<8}".rstrip())
    out.append("============== ============ ============ ======== ======== ========")
    out.append("")
    out.append("================== ============ ============")
    out.append(f"Figure             Base         {args.label}")
    out.append("================== ============ ============")
    out.append(f"utilization        {base_util[0]:.1f}%{'':<7} {final_util[0]:.1f}%".rstrip())
    out.append(f"cell area (um2)    {base_util[1]:<12.1f} {final_util[1]:.1f}")
    out.append(f"free area (um2)    {base_util[2]:<12.1f} {final_util[2]:.1f}")
    out.append("================== ============ ============")
    out.append("")
    out.append("Each pin of the routed layouts, in um, with its direction. A pin whose")
    out.append(f"shapes differ between the {args.kind}s is marked.")
    out.append("")
    out.append(".. list-table::")
    out.append("   :header-rows: 1")
    out.append("")
    out.append("   * - Pin")
    out.append("     - Direction")
    out.append("     - Layer and rectangle (base)")
    out.append(f"     - {args.label}")
    base, final = views[1][1], views[1][2]
    for name in sorted(base.keys() | final.keys()):
        direction, shapes = base.get(name, final.get(name))
        same = base.get(name) == final.get(name)
        out.append(f"   * - ``{name}``")
        out.append(f"     - {direction.lower()}")
        out.append(f"     - {shape_text(base[name][1]) if name in base else 'none'}")
        out.append(f"     - {'same' if same else (shape_text(final[name][1]) if name in final else 'none')}")
    open(args.table, "w").write("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-lef", required=True)
    parser.add_argument("--final-lef", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--macro-lef", dest="macro_lefs", action="append", required=True)
    parser.add_argument("--limit", type=float, default=56.0)
    parser.add_argument("--table", help="reStructuredText table to write")
    parser.add_argument("--label", default="Final", help="the second engine's label, as its tables' heading")
    parser.add_argument("--kind", default="revision", help="what the two engines are: 'revision' or 'speed grade'")
    parser.add_argument("--target", default="compare-engines", help="the make target named in the table's header")
    args = parser.parse_args()
    if not args.label or len(args.label) > LABEL_WIDTH:
        parser.error(f"--label must have 1 to {LABEL_WIDTH} characters to fit the tables' columns")
    run_check(f"check-engine-{args.kind.replace(' ', '-')}s", lambda: check(args))


if __name__ == "__main__":
    main()
