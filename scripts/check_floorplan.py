#!/usr/bin/env python3
"""Hold an engine DEF and the flow's settings to the floorplan and scan targets.

Usage: check_floorplan.py --def ENGINE.def --settings flow/pcl_engine.tcl --chains CHAINS.txt [--routed] [--report FILE]

A placed DEF is held to the utilization limit alone, because the clock tree and repair still add
cells; a routed one (--routed) also to the target. Exits 1 on any failure.
"""
import argparse
import glob
import os
import re
import sys

KIT = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_sizes():
    sizes = {}
    lefs = glob.glob(os.path.join(KIT, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [os.path.join(KIT, "lef", name) for name in ("fakeram_256x64.lef", "fakeram_256x128.lef")]
    for lef in lefs:
        macro = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        sys.exit("check_floorplan.py: no cell sizes read from the kit's LEF files")
    return sizes


def read_def(path):
    design = {"components": [], "pins": []}
    section = None
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    for line in text.splitlines():
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["PINS"]):
            section = words[0]
            continue
        if words[:1] == ["END"]:
            section = None
            continue
        if section == "COMPONENTS":
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                name, master, status, x, y, orient = match.groups()
                design["components"].append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
        elif section == "PINS":
            match = re.match(r"\s*- (\S+) \+ NET \S+", line)
            if match:
                design["pins"].append({"name": match.group(1).replace("\\", ""), "special": "SPECIAL" in line})
            if not design["pins"]:
                continue
            pin = design["pins"][-1]
            direction = re.search(r"DIRECTION (\w+)", line)
            if direction:
                pin["direction"] = direction.group(1)
            layer = re.search(r"LAYER (\w+)", line)
            if layer and "layer" not in pin:
                pin["layer"] = layer.group(1)
            placed = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if placed:
                pin["x"] = float(placed.group(2)) / units
                pin["y"] = float(placed.group(3)) / units
    return design


def layer_index(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 99


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--routed", action="store_true")
    parser.add_argument("--report")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_sizes()
    design = read_def(args.def_file)
    x0, y0, x1, y1 = design["die"]
    lines = []
    failures = []

    def check(ok, text):
        lines.append(("pass " if ok else "FAIL ") + text)
        if not ok:
            failures.append(text)

    srams = []
    cells = []
    for name, master, x, y, orient in design["components"]:
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            failures.append(f"{name}: no size for {master}")
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        entry = (name, master, x, y, x + width, y + height, orient)
        (srams if master.startswith("fakeram_") else cells).append(entry)

    # utilization
    core = (x1 - x0) * (y1 - y0)
    macro_area = sum((e[4] - e[2]) * (e[5] - e[3]) for e in srams)
    cell_area = sum((e[4] - e[2]) * (e[5] - e[3]) for e in cells)
    utilization = 100.0 * cell_area / (core - macro_area)
    target = float(settings["utilization_target"])
    tolerance = float(settings["utilization_tolerance"])
    limit = float(settings["utilization_limit"])
    growth = float(settings["utilization_growth"])
    area = f"cells {cell_area:.1f} um2 over {core - macro_area:.1f} um2 free of {core:.1f} um2"
    if args.routed:
        check(abs(utilization - target) <= tolerance,
              f"routed utilization {utilization:.2f}% (target {target:g} +- {tolerance:g}); {area}")
        final = utilization * (1 + growth / 100)
        check(final <= limit, f"{final:.2f}% with {growth:g}% more cells in this outline (limit {limit:g})")
    else:
        check(utilization <= limit, f"placed utilization {utilization:.2f}% (limit {limit:g}); {area}")

    # SRAM count, orientation, keep-outs
    nodes = sorted((e for e in srams if e[1] == "fakeram_256x64"), key=lambda e: (e[2], e[3]))
    leaves = sorted((e for e in srams if e[1] == "fakeram_256x128"), key=lambda e: e[2])
    check(len(nodes) == 5 and leaves and len(leaves) % 2 == 0,
          f"{len(nodes)} node and {len(leaves)} leaf SRAMs (5, and leaves in pairs)")
    check(all(e[6] == "N" for e in nodes), "node SRAMs upright (R0), pins west")
    halo = float(settings["macro_halo"]) - 1e-3
    intruders = []
    for cell in cells:
        for sram in srams:
            if cell[2] < sram[4] + halo and sram[2] - halo < cell[4] and cell[3] < sram[5] and sram[3] < cell[5]:
                intruders.append(f"{cell[0]} at {sram[0]}")
                break
    check(not intruders, f"no cell within {halo + 1e-3:.3f} um of an SRAM side ({len(intruders)} found"
          + (f", first {intruders[0]}" if intruders else "") + ")")

    # leaf pairs: west one mirrored (pins east), east one upright (pins west), channel between
    pairs_ok = bool(leaves) and len(leaves) % 2 == 0
    for index in range(0, len(leaves) - 1, 2):
        west, east = leaves[index], leaves[index + 1]
        pairs_ok &= west[6] == "FN" and east[6] == "N" and east[2] > west[4]
    check(pairs_ok, "leaf pairs face each other: the west SRAM MY, the east SRAM R0, a channel between")

    # one row against the north edge: each SRAM reaches the edge or sits under one that does,
    # a stacked pair apart by the settings' gap
    top_edge = y1
    stack_gap = float(settings.get("stack_gap", 0.0))
    columns = {}
    for sram in srams:
        columns.setdefault(round(sram[2], 3), []).append(sram)
    flush = True
    for members in columns.values():
        members.sort(key=lambda e: e[3], reverse=True)
        flush &= abs(members[0][5] - top_edge) < 1e-3
        for upper, lower in zip(members, members[1:]):
            flush &= abs(upper[3] - lower[5] - stack_gap) < 1e-3
    check(flush, f"SRAM row flush with the north edge, columns stacked {stack_gap:.3f} um apart")
    spans = sorted((e[2], e[4]) for e in srams if abs(e[5] - top_edge) < 1e-3)
    check(all(b[0] >= a[1] - 1e-3 for a, b in zip(spans, spans[1:])), "SRAM columns side by side in one row")

    # pins
    signal_pins = [pin for pin in design["pins"] if not pin["special"]]
    unplaced = [pin["name"] for pin in signal_pins if "y" not in pin]
    check(not unplaced, f"every signal pin placed ({len(unplaced)} not)")
    south = [pin for pin in signal_pins if "y" in pin and abs(pin["y"] - y0) < 0.5]
    check(len(south) == len(signal_pins), f"every signal pin on the south edge ({len(south)} of {len(signal_pins)})")
    inputs = [pin["x"] for pin in signal_pins if pin.get("direction") == "INPUT" and "x" in pin]
    outputs = [pin["x"] for pin in signal_pins if pin.get("direction") == "OUTPUT" and "x" in pin]
    check(bool(inputs) and bool(outputs) and max(inputs) < min(outputs),
          "inputs toward the west end, outputs toward the east end")

    # layers
    top_signal = settings["signal_layers"].split("-")[-1]
    check(layer_index(top_signal) <= 6 and layer_index(settings["grid_top_layer"]) <= 6,
          f"signal layers {settings['signal_layers']}, grid up to {settings['grid_top_layer']}, nothing above M6")
    high = [pin["name"] for pin in design["pins"] if layer_index(pin.get("layer", "M1")) > 6]
    check(not high, f"no pin above M6 ({len(high)} found)")

    # scan chains
    chains = {}
    members = []
    for line in open(args.chains):
        words = line.split()
        if len(words) >= 2:
            chains[int(words[0])] = chains.get(int(words[0]), 0) + 1
            members.append(words[1].replace("\\", ""))
    flops = {e[0] for e in cells if e[1].startswith("SDF")}
    wanted = int(settings["scan_chains"])
    lengths = [chains.get(index, 0) for index in range(wanted)]
    check(len(chains) == wanted and max(lengths) - min(lengths) <= 1,
          f"{len(chains)} chains of {' '.join(map(str, lengths))} flops, balanced within one")
    check(set(members) == flops and len(members) == len(flops),
          f"every scan flop in exactly one chain ({len(members)} links, {len(flops)} scan flops)")

    text = "\n".join(lines) + "\n" + ("floorplan check: FAIL\n" if failures else "floorplan check: PASS\n")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
