#!/usr/bin/env python3
"""Bad copies of real inputs, on which a check must fail."""
import argparse
import re
import sys


def cut_scan_enable(source, target):
    """Tie the scan enable of the first scan flop low, so that it leaves its chain while shifting."""
    text = open(source).read()
    match = re.search(r"^\s*SDFH\w+\s+(\S+)\s*\([^;]*?\.SE\(([^)]*)\)", text, re.M | re.S)
    if not match:
        sys.exit(f"check_bad_copy.py: no scan flop with SE in {source}")
    start, end = match.span(2)
    open(target, "w").write(text[:start] + "1'b0" + text[end:])
    print(f"{target}: SE of {match.group(1)} tied low")


def shorten_period(source, target, period):
    text = open(source).read()
    changed, count = re.subn(r"(create_clock\s+-name\s+clk\s+-period\s+)\S+", rf"\g<1>{period}", text)
    if count != 1:
        sys.exit(f"check_bad_copy.py: {count} clk definitions in {source}, not one")
    open(target, "w").write(changed)
    print(f"{target}: clk period {period}")


def shape_in_engine(source, target, engine):
    """Draw an M4 rectangle of the top's own in the middle of the first engine."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    placed = [inst for inst in top.each_inst() if inst.cell.name == engine]
    if not placed:
        sys.exit(f"check_bad_copy.py: no {engine} in {source}")
    center = placed[0].bbox().center()
    top.shapes(layout.layer(40, 0)).insert(db.Box(center.x, center.y, center.x + 400, center.y + 96))
    layout.write(target)
    print(f"{target}: M4 rectangle at {center.to_dtype(layout.dbu)} um in {placed[0].cell.name}")


def move_pin(source, target):
    """Shift the first pin rectangle of a LEF by one M5 pitch along the edge."""
    text = open(source).read()
    match = re.search(r"^(\s*PIN (\S+).*?RECT\s+)(-?[\d.]+)(\s+-?[\d.]+\s+)(-?[\d.]+)", text, re.M | re.S)
    if not match:
        sys.exit(f"check_bad_copy.py: no pin rectangle in {source}")
    x1 = float(match.group(3)) + 0.048
    x2 = float(match.group(5)) + 0.048
    moved = f"{match.group(1)}{x1:.3f}{match.group(4)}{x2:.3f}"
    open(target, "w").write(text[:match.start()] + moved + text[match.end():])
    print(f"{target}: pin {match.group(2)} moved by 0.048 um")


def two_references(source, target):
    """Give one input delay of a sign-off's timing facts another reference register."""
    lines = open(source).read().splitlines(keepends=True)
    for index, line in enumerate(lines):
        if line.startswith("sdc\tset_input_delay") and "-reference_pin\tpins:" in line:
            lines[index] = re.sub(r"-reference_pin\tpins:[^\t]*", "-reference_pin\tpins:other/CLK", line)
            open(target, "w").write("".join(lines))
            print(f"{target}: line {index + 1} counts from other/CLK")
            return
    sys.exit(f"check_bad_copy.py: no referenced input delay in {source}")


def slow_clock_root(source, target):
    """Give the delay cell ahead of a block's clock root its slowest flavour (RVT), which clocks every
    register of the block later."""
    text = open(source).read()
    changed, count = re.subn(r"^(\s*)BUFx12f_ASAP7_75t_(?:L|SL)(\s+clock_root_delay\w*\s*\()",
                             r"\g<1>BUFx12f_ASAP7_75t_R\g<2>", text, flags=re.M)
    if count != 1:
        sys.exit(f"check_bad_copy.py: {count} BUFx12f clock root delay cells in {source}, not one")
    open(target, "w").write(changed)
    print(f"{target}: clock root delay cell BUFx12f_ASAP7_75t_R")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=("cut-scan-enable", "shorten-period", "shape-in-engine", "move-pin", "two-references",
                                         "slow-clock-root"))
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--period")
    parser.add_argument("--engine", default="pcl_engine")
    args = parser.parse_args()
    if args.kind == "cut-scan-enable":
        cut_scan_enable(args.source, args.target)
    elif args.kind == "two-references":
        two_references(args.source, args.target)
    elif args.kind == "slow-clock-root":
        slow_clock_root(args.source, args.target)
    elif args.kind == "move-pin":
        move_pin(args.source, args.target)
    elif args.kind == "shape-in-engine":
        shape_in_engine(args.source, args.target, args.engine)
    else:
        shorten_period(args.source, args.target, args.period)


if __name__ == "__main__":
    main()
