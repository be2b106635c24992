#!/usr/bin/env python3
"""Routing and placement demand of the top's spine and end columns, measured on a routed DEF."""
import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import CELL_LEFS, CheckError, plain_name, read_def, read_lef

ENGINE = "pcl_engine"
HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
PHYSICAL = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")

# nets by what they carry, from the engine pin they reach or the unit that drives them
ENGINE_PIN_CLASSES = [("key", "key broadcast"), ("cfg", "configuration"), ("match", "pair-merge inputs"),
                      ("scan", "scan"), ("rst", "reset"), ("clk", "clock")]
UNIT_CLASSES = [(r"clkbuf|^clk|clock", "clock"), (r"rst|reset", "reset"), (r"scan", "scan"),
                (r"tag|ingress_valid|ingress_type|status|u_egress\.(valid|type)", "tag line"),
                (r"u_merge|half_", "pair-merge results"), (r"key", "key broadcast"),
                (r"cfg|command|config|column_(addr|target)", "configuration")]
BUFFERS = re.compile(r"^(BUF|INV|HB)")


def read_nets(path, scale):
    """Connections and wire segments of each routed net."""
    nets = {}
    section = False
    entry = []
    with open(path) as stream:
        for line in stream:
            if not section:
                section = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            entry.append(line)
            if line.rstrip().endswith(";"):
                name, net = parse_net(" ".join(entry), scale)
                nets[name] = net
                entry = []
    if not section or not nets:
        raise CheckError(f"{path} has no routed NETS section")
    return nets


def parse_net(text, scale):
    head, _, routing = text.partition("+ ROUTED")
    words = head.split()
    name = plain_name(words[1])
    pins = [(plain_name(instance), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    segments = []
    for piece in re.split(r"\bNEW\b", routing):
        words = piece.replace("(", " ( ").replace(")", " ) ").split()
        if not words or words[0] not in HORIZONTAL + VERTICAL + ("M1", "M8", "M9"):
            continue
        layer = words[0]
        points = []
        index = 1
        while index < len(words):
            if words[index] == "RECT":
                index += 6
                continue
            if words[index] == "(":
                x, y = words[index + 1], words[index + 2]
                last = points[-1] if points else (None, None)
                point = (last[0] if x == "*" else int(x) / scale, last[1] if y == "*" else int(y) / scale)
                points.append(point)
                index = words.index(")", index) + 1
                continue
            index += 1
        for start, end in zip(points, points[1:]):
            segments.append((layer, start, end))
    return name, {"pins": pins, "segments": segments}


def read_special(path, scale):
    """Straps and rails of the supply nets, as rectangles by layer."""
    shapes = defaultdict(list)
    section = False
    with open(path) as stream:
        for line in stream:
            if not section:
                section = line.startswith("SPECIALNETS")
                continue
            if line.startswith("END SPECIALNETS"):
                break
            match = re.search(r"(M\d) (\d+) \+ SHAPE \S+ \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
            if not match:
                continue
            layer, width, x0, y0, x1, y1 = match.groups()
            half = int(width) / scale / 2
            x0, y0 = int(x0) / scale, int(y0) / scale
            x1 = x0 if x1 == "*" else int(x1) / scale
            y1 = y0 if y1 == "*" else int(y1) / scale
            if y0 == y1:
                shapes[layer].append((min(x0, x1), y0 - half, max(x0, x1), y0 + half))
            else:
                shapes[layer].append((x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
    if not shapes:
        raise CheckError(f"{path} has no supply straps")
    return shapes


def read_tracks(path, scale):
    tracks = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", line)
            if match:
                axis, start, count, step, layer = match.groups()
                tracks.setdefault((layer, axis), []).append((int(start) / scale, int(count), int(step) / scale))
            elif line.startswith("COMPONENTS"):
                break
    return tracks


def read_pins(path, scale):
    pins = []
    section = False
    entry = ""
    with open(path) as stream:
        for line in stream:
            if not section:
                section = line.startswith("PINS ")
                continue
            if line.startswith("END PINS"):
                break
            entry += line
            if line.rstrip().endswith(";"):
                name = plain_name(entry.split()[1])
                direction = re.search(r"DIRECTION (\w+)", entry)
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
                layer = re.search(r"\+ LAYER (\S+)", entry)
                if place and direction and direction.group(1) != "INOUT":
                    pins.append({"name": name, "direction": direction.group(1), "layer": layer.group(1) if layer else "",
                                 "x": int(place.group(1)) / scale, "y": int(place.group(2)) / scale})
                entry = ""
    if not pins:
        raise CheckError(f"{path} has no placed pins")
    return pins


def classify(nets, components):
    masters = {component["name"]: component["master"] for component in components}
    engines = {name for name, master in masters.items() if master == ENGINE}
    kinds = {}
    for name, net in nets.items():
        kind = None
        for instance, pin in net["pins"]:
            if instance in engines:
                kind = next((label for key, label in ENGINE_PIN_CLASSES if pin.startswith(key)), None)
                break
        if kind is None:
            words = " ".join([name] + [instance for instance, _ in net["pins"]
                                       if not BUFFERS.match(masters.get(instance, ""))])
            if any(pin == "CLK" for _, pin in net["pins"]) and not any(pin in ("D", "SE", "SI") for _, pin in net["pins"]):
                kind = "clock"
            else:
                kind = next((label for pattern, label in UNIT_CLASSES if re.search(pattern, words)), None)
        kinds[name] = kind

    # buffered nets take the class of the net across the buffer, a few stages deep
    through = defaultdict(set)
    for name, net in nets.items():
        for instance, _ in net["pins"]:
            if BUFFERS.match(masters.get(instance, "")):
                through[instance].add(name)
    for _ in range(8):
        changed = False
        for name in nets:
            if kinds[name] is not None:
                continue
            for instance, _ in nets[name]["pins"]:
                known = [kinds[other] for other in through.get(instance, ()) if kinds[other]]
                if known:
                    kinds[name] = known[0]
                    changed = True
                    break
        if not changed:
            break
    return {name: kind or "other" for name, kind in kinds.items()}


def measure(args):
    lef = read_lef(CELL_LEFS + args.macro_lefs)
    design = read_def(args.def_file)
    scale = 1000.0
    die = design["die"]
    engines = sorted((component for component in design["components"] if component["master"] == ENGINE),
                     key=lambda component: (component["y"], component["x"]))
    if len(engines) != 8:
        raise CheckError(f"{len(engines)} engines in {args.def_file}")
    width, height = lef[ENGINE]["size"]
    west_x = min(engine["x"] for engine in engines)
    east_x = max(engine["x"] for engine in engines) + width
    spine_y0 = min(engine["y"] for engine in engines) + height
    spine_y1 = max(engine["y"] for engine in engines)
    report = []
    say = report.append
    say(f"die {die[2]:.2f} x {die[3]:.2f} um, {die[2] * die[3]:,.0f} um2")
    say(f"engines {width:.2f} x {height:.2f} um, {8 * width * height:,.0f} um2 in all")
    say(f"west column 0 to {west_x:.3f} um, east column {east_x:.3f} to {die[2]:.3f} um ({die[2] - east_x:.3f} um)")
    say(f"spine {spine_y0:.2f} to {spine_y1:.2f} um ({spine_y1 - spine_y0:.2f} um)")
    own_area = die[2] * die[3] - 8 * width * height

    # cells by region and unit
    regions = Counter()
    units = defaultdict(Counter)
    spine_bins = Counter()
    spine_bins_fine = Counter()
    for component in design["components"]:
        macro = lef.get(component["master"])
        if macro is None:
            raise CheckError(f"{component['master']} is in no LEF")
        if component["master"] == ENGINE or macro["class"] in PHYSICAL or component["master"].startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        area = macro["size"][0] * macro["size"][1]
        if component["x"] < west_x:
            region = "west column"
        elif component["x"] >= east_x:
            region = "east column"
        elif spine_y0 <= component["y"] < spine_y1:
            region = "spine"
            spine_bins[int((component["x"] - west_x) // args.bin)] += area
            spine_bins_fine[int((component["x"] - west_x) // 10)] += area
        else:
            region = "channels"
        regions[region] += area
        unit = component["name"].split(".")[0] if component["name"].startswith("u_") else re.sub(r"\d+$", "", component["name"].split("_")[0])
        units[region][unit] += area
    say(f"top's own area {own_area:,.0f} um2, cells {sum(regions.values()):,.1f} um2 ({100 * sum(regions.values()) / own_area:.1f}%)")
    region_area = {"west column": west_x * die[3], "east column": (die[2] - east_x) * die[3],
                   "spine": (east_x - west_x) * (spine_y1 - spine_y0)}
    for region in ("west column", "spine", "east column", "channels"):
        share = f", {100 * regions[region] / region_area[region]:.1f}% of {region_area[region]:,.0f} um2" if region in region_area else ""
        say(f"cells in {region}: {regions[region]:,.1f} um2{share}")
        for unit, area in units[region].most_common(8):
            say(f"    {unit:24s} {area:9.1f} um2")
    say(f"spine cell area by {args.bin:.0f} um from its west end (um2): "
        + " ".join(f"{spine_bins[index]:.0f}" for index in range(int((east_x - west_x) // args.bin) + 1)))

    # engine pin access: how far into the spine the M5 wires to engine pins reach before they turn
    nets = read_nets(args.def_file, scale)
    kinds = classify(nets, design["components"])
    depths = []
    for name, net in nets.items():
        if not any(instance.startswith("u_engine_") for instance, _ in net["pins"]):
            continue
        for layer, start, end in net["segments"]:
            low, high = sorted((start[1], end[1]))
            if layer == "M5" and start[0] == end[0] and low <= spine_y0 + 0.01 and high > spine_y0:
                depths.append(high - spine_y0)
            elif layer == "M5" and start[0] == end[0] and high >= spine_y1 - 0.01 and low < spine_y1:
                depths.append(spine_y1 - low)
    if not depths:
        raise CheckError("no M5 wire reaches an engine pin from the spine")
    depths.sort()
    median_depth = depths[len(depths) // 2]
    say(f"engine pin stubs from the spine: {len(depths)}, depth into the spine median {median_depth:.2f} um, "
        f"90% within {depths[int(0.9 * len(depths))]:.2f} um, longest {depths[-1]:.2f} um")

    # horizontal wires across vertical cuts of the spine: nets, and tracks (a net on a layer) outside
    # the pin access bands along the engine rows
    crossing = defaultdict(set)
    cuts = [west_x + args.step * index for index in range(int((east_x - west_x) / args.step) + 1)]
    for name, net in nets.items():
        for layer, start, end in net["segments"]:
            if layer not in HORIZONTAL or start[1] != end[1] or not spine_y0 <= start[1] <= spine_y1:
                continue
            inner = spine_y0 + median_depth < start[1] < spine_y1 - median_depth
            low, high = sorted((start[0], end[0]))
            first = max(0, int((low - west_x) / args.step) + 1)
            for index in range(first, len(cuts)):
                if cuts[index] >= high:
                    break
                crossing[index].add((name, layer, start[1] if inner else None))
    counts = {index: len({name for name, _, _ in crossing[index]}) for index in range(len(cuts))}
    inner_tracks = {index: sum(1 for _, _, y in crossing[index] if y is not None) for index in range(len(cuts))}
    worst = max(counts, key=counts.get)
    worst_tracks = max(inner_tracks, key=inner_tracks.get)
    say(f"horizontal nets across the spine: worst cut at x = {cuts[worst]:.1f} um, {counts[worst]} nets")
    by_kind = Counter(kinds[name] for name in {name for name, _, _ in crossing[worst]})
    for kind, count in by_kind.most_common():
        say(f"    {kind:24s} {count:5d}")
    by_layer = Counter(layer for _, layer, y in crossing[worst_tracks] if y is not None)
    say(f"tracks across the spine outside the pin bands: worst cut at x = {cuts[worst_tracks]:.1f} um, "
        f"{inner_tracks[worst_tracks]} tracks (" + ", ".join(f"{layer} {by_layer[layer]}" for layer in HORIZONTAL) + ")")
    say("nets across cuts every 50 um: " + " ".join(f"{cuts[index]:.0f}:{counts[index]}"
                                                 for index in range(0, len(cuts), int(50 / args.step))))

    # tracks of each horizontal layer in the spine, less the supply straps
    tracks = read_tracks(args.def_file, scale)
    special = read_special(args.def_file, scale)
    spacing = {"M2": 0.018, "M4": 0.024, "M6": 0.032}
    middle = (west_x + east_x) / 2
    free_density = {}
    say("tracks across the spine's height, at its middle:")
    for layer in HORIZONTAL:
        if (layer, "Y") not in tracks:
            raise CheckError(f"no horizontal tracks for {layer}")
        positions = sorted({round(start + step * index, 4) for start, count, step in tracks[(layer, "Y")]
                            for index in range(count) if spine_y0 <= start + step * index <= spine_y1})
        step = (positions[-1] - positions[0]) / max(1, len(positions) - 1)
        blocked = {y for y in positions for x0, y0, x1, y1 in special.get(layer, [])
                   if x0 <= middle <= x1 and y0 - spacing[layer] < y + spacing[layer] / 2 and y - spacing[layer] / 2 < y1 + spacing[layer]}
        used = by_layer[layer]
        free_density[layer] = (len(positions) - len(blocked)) / (spine_y1 - spine_y0)
        say(f"    {layer}: {len(positions)} tracks at {step:.3f} um, {len(blocked)} under straps or rails, "
            f"{len(positions) - len(blocked)} free ({(len(positions) - len(blocked)) / (spine_y1 - spine_y0):.1f} a um), "
            f"{used} used outside the pin bands at the worst cut")

    # west column: pins, the registers behind them, and wires that leave the column into the spine
    pins = read_pins(args.def_file, scale)
    west = [pin for pin in pins if pin["x"] <= 0.5]
    east = [pin for pin in pins if pin["x"] >= die[2] - 0.5]
    outside = [pin for pin in east if not spine_y0 <= pin["y"] <= spine_y1]
    say(f"west pins {len(west)}, y {min(pin['y'] for pin in west):.2f} to {max(pin['y'] for pin in west):.2f} um; "
        f"east pins {len(east)}, y {min(pin['y'] for pin in east):.2f} to {max(pin['y'] for pin in east):.2f} um, "
        f"{len(outside)} beside the engine rows")
    escape = 0
    for edge, y_cut in (("north", spine_y1), ("south", spine_y0)):
        vertical = defaultdict(set)
        for name, net in nets.items():
            for layer, start, end in net["segments"]:
                if layer in VERTICAL and start[0] == end[0] and start[0] < west_x and min(start[1], end[1]) < y_cut < max(start[1], end[1]):
                    vertical[layer].add(name)
        crossing_nets = len(set().union(*vertical.values()))
        escape = max(escape, crossing_nets)
        say(f"west column at the spine's {edge} edge: " + ", ".join(f"{layer} {len(vertical[layer])}" for layer in VERTICAL)
            + f" vertical nets, {crossing_nets} in all")
    vertical_density = 0.0
    spacing = {"M3": 0.018, "M5": 0.024, "M7": 0.032}
    say("vertical tracks across the west column, at the spine's north edge:")
    for layer in VERTICAL:
        positions = sorted({round(start + step * index, 4) for start, count, step in tracks[(layer, "X")]
                            for index in range(count) if 0 <= start + step * index <= west_x})
        blocked = {x for x in positions for x0, y0, x1, y1 in special.get(layer, [])
                   if y0 <= spine_y1 <= y1 and x0 - spacing[layer] < x + spacing[layer] / 2 and x - spacing[layer] / 2 < x1 + spacing[layer]}
        vertical_density += (len(positions) - len(blocked)) / west_x
        say(f"    {layer}: {len(positions)} tracks, {len(blocked)} under straps, {(len(positions) - len(blocked)) / west_x:.1f} free a um")

    # sizes from the demands
    horizontal_density = sum(free_density.values())
    spine_route = inner_tracks[worst_tracks] / (args.usable * horizontal_density) + 2 * median_depth
    west_end = sum(spine_bins[index] for index in range(int(args.west_end / args.bin)))
    spine_cells = west_end / (args.density * args.west_end) + 2 * args.halo
    spine = math.ceil(max(spine_route, spine_cells) / args.height_grid - 1e-6) * args.height_grid
    say(f"spine: routing {inner_tracks[worst_tracks]} / ({args.usable:g} x {horizontal_density:.1f} tracks a um) + 2 x "
        f"{median_depth:.2f} um = {spine_route:.2f} um; cells {west_end:,.0f} um2 in its west {args.west_end:.0f} um at "
        f"{args.density:g}, with the halo = {spine_cells:.2f} um; on the {args.height_grid:g} um grid {spine:.2f} um")
    last = max(spine_bins_fine) + 1
    densest = max(sum(spine_bins_fine[index + offset] for offset in range(10)) for index in range(max(1, last - 9)))
    say(f"densest 100 um of the spine: {densest:,.0f} um2, {100 * densest / (100 * (spine - 2 * args.halo)):.0f}% of "
        f"the rows of a {spine:.2f} um spine")
    west_escape = escape / (args.usable * vertical_density)
    west_cells = regions["west column"] / (args.density * die[3])
    west_size = math.ceil((west_escape + west_cells + args.halo) / args.macro_grid - 1e-6) * args.macro_grid
    say(f"west column: escape {escape} / ({args.usable:g} x {vertical_density:.1f}) = {west_escape:.2f} um, cells "
        f"{regions['west column']:.1f} um2 at {args.density:g} over {die[3]:.2f} um = {west_cells:.2f} um, halo {args.halo:g} um; "
        f"on the {args.macro_grid:g} um grid {west_size:.3f} um")
    span = max(pin["y"] for pin in east) - min(pin["y"] for pin in east)
    beside = round(len(east) * max(0.0, span - spine) / span)
    east_escape = beside / (args.usable * vertical_density)
    east_cells = regions["east column"] / (args.density * (spine - 2 * args.halo))
    east_size = max(east_escape, east_cells)
    say(f"east column: {beside} of the {len(east)} pins over {span:.2f} um stand beside a {spine:.2f} um spine, escape "
        f"{beside} / ({args.usable:g} x {vertical_density:.1f}) = {east_escape:.2f} um; cells {regions['east column']:.1f} um2 "
        f"at {args.density:g} in the spine's {spine - 2 * args.halo:.2f} um of rows = {east_cells:.2f} um; {east_size:.2f} um")
    print("\n".join(report))
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro-lef", dest="macro_lefs", action="append", default=[])
    parser.add_argument("--step", type=float, default=1.0)
    parser.add_argument("--bin", type=float, default=50.0)
    parser.add_argument("--usable", type=float, default=0.8, help="share of free tracks that global routing may fill")
    parser.add_argument("--density", type=float, default=0.5, help="placement density of the top's cells")
    parser.add_argument("--west-end", type=float, default=300.0, help="length of the spine's west end, in um")
    parser.add_argument("--halo", type=float, default=1.08, help="rows stop this far from an engine")
    parser.add_argument("--height-grid", type=float, default=2.16)
    parser.add_argument("--macro-grid", type=float, default=0.432)
    args = parser.parse_args()
    try:
        measure(args)
    except CheckError as error:
        print(f"floorplan_demand: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
