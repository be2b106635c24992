#!/usr/bin/env python3
"""Where the top's M4.W.3 markers fall inside the engines: on an SRAM supply pin, on a V4 pad of
the engine's grid over such a pin, elsewhere in an SRAM, or elsewhere."""
import argparse
import re
import sys
from collections import Counter, defaultdict

METAL = "M4"
CUT = "V4"
CLASSES = {"V4 pad on supply pin": "pad", "supply pin off the pads": "pin", "SRAM footprint": "sram",
           "engine outside SRAMs": "engine", "outside every engine": "outside"}


class InputError(Exception):
    pass


def nm(text):
    return round(float(text) * 1000)


def unplace(x, y, origin, orient, size):
    dx, dy = x - origin[0], y - origin[1]
    width, height = size
    if orient == "N":
        return dx, dy
    if orient == "S":
        return width - dx, height - dy
    if orient == "FN":
        return width - dx, dy
    if orient == "FS":
        return dx, height - dy
    raise InputError(f"orientation {orient} is not handled")


def unplace_box(box, origin, orient, size):
    x0, y0 = unplace(box[0], box[1], origin, orient, size)
    x1, y1 = unplace(box[2], box[3], origin, orient, size)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def overlaps(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


def size_text(width, height):
    return f"{width:g} x {height:g} nm"


# readers

def read_lef(path):
    """Macro name to its size and supply pin rectangles on the metal, in nm."""
    macros = {}
    macro = pin = layer = None
    properties = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        try:
            if words[0] == "PROPERTYDEFINITIONS" or words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                properties = words[0] != "END"
            elif properties:
                continue
            elif words[0] == "MACRO":
                macro = {"size": None, "pins": []}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (nm(words[1]), nm(words[3]))
            elif words[0] == "ORIGIN" and (nm(words[1]), nm(words[2])) != (0, 0):
                raise InputError(f"{path}:{number}: a macro origin away from 0 0 is not handled")
            elif words[0] == "PIN":
                pin = {"name": words[1], "use": "", "rects": []}
            elif pin is None:
                continue
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer == METAL:
                pin["rects"].append(tuple(nm(word) for word in words[-4:]))
            elif words[:2] == ["END", pin["name"]]:
                if pin["use"] in ("POWER", "GROUND"):
                    macro["pins"] += [(pin["name"], rect) for rect in pin["rects"]]
                pin = None
        except (IndexError, ValueError):
            raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
    for name, macro in macros.items():
        if macro["size"] is None or not macro["pins"]:
            raise InputError(f"{path}: macro {name} has no size or no {METAL} supply pins")
    if not macros:
        raise InputError(f"{path}: no MACRO")
    return macros


def def_statements(path, sections, last):
    """The statements of the named DEF sections, read up to the end of the last one.

    Units, design name and die area come back as statements of their own."""
    section = None
    statement = []
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("UNITS", "DESIGN", "DIEAREA"):
                    yield words[0], words
                elif words[0] in sections:
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                if section == last:
                    return
                section = None
                continue
            statement += words
            if words[-1] == ";":
                yield section, statement
                statement = []
    raise InputError(f"{path}: no END {last}")


def scale_of(words, path):
    if words[:3] != ["UNITS", "DISTANCE", "MICRONS"]:
        raise InputError(f"{path}: cannot read '{' '.join(words)}'")
    return 1000 / int(words[3])


PLACED = re.compile(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def placement(words, scale):
    match = PLACED.match(" ".join(words))
    if not match:
        return None
    name, master, x, y, orient = match.groups()
    return name.replace("\\", ""), master, (round(int(x) * scale), round(int(y) * scale)), orient


def read_top(path, engine):
    engines = []
    scale = 1.0
    for section, words in def_statements(path, ["COMPONENTS"], "COMPONENTS"):
        if section == "UNITS":
            scale = scale_of(words, path)
        elif section == "COMPONENTS" and len(words) > 2 and words[2] == engine:
            placed = placement(words, scale)
            if placed is None:
                raise InputError(f"{path}: {words[1]} has no placement")
            engines.append(placed)
    if not engines:
        raise InputError(f"{path}: no component of {engine}")
    return sorted(engines)


def via_pad(words, path):
    """The metal rectangle of a V4 via about its origin, or None for any other via."""
    text = " ".join(words)
    if "+ VIARULE" in text:
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if not layers or layers.group(2) != CUT:
            return None
        if layers.group(1) != METAL or re.search(r"\+ (OFFSET|ORIGIN|PATTERN)", text):
            raise InputError(f"{path}: via {words[1]} is not handled")
        numbers = {}
        for key, count in (("CUTSIZE", 2), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2)):
            found = re.search(rf"\+ {key}" + r" (-?\d+)" * count, text)
            numbers[key] = [int(value) for value in found.groups()] if found else [1, 1]
        rows, columns = numbers["ROWCOL"]
        width = columns * numbers["CUTSIZE"][0] + (columns - 1) * numbers["CUTSPACING"][0]
        height = rows * numbers["CUTSIZE"][1] + (rows - 1) * numbers["CUTSPACING"][1]
        half_x = width / 2 + numbers["ENCLOSURE"][0]
        half_y = height / 2 + numbers["ENCLOSURE"][1]
        return (-half_x, -half_y, half_x, half_y)
    rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not any(rect[0] == CUT for rect in rects):
        return None
    pads = [tuple(int(value) for value in rect[1:]) for rect in rects if rect[0] == METAL]
    if len(pads) != 1:
        raise InputError(f"{path}: via {words[1]} has {len(pads)} {METAL} rectangles")
    return pads[0]


def read_engine(path, srams, pattern):
    engine = {"name": None, "size": None, "srams": [], "pads": []}
    scale = 1.0
    vias = {}
    net = None
    unknown = Counter()
    for section, words in def_statements(path, ["VIAS", "COMPONENTS", "SPECIALNETS"], "SPECIALNETS"):
        if section == "UNITS":
            scale = scale_of(words, path)
        elif section == "DESIGN":
            engine["name"] = words[1]
        elif section == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            if len(numbers) != 4 or numbers[:2] != [0, 0]:
                raise InputError(f"{path}: die area '{' '.join(words)}' is not a box at 0 0")
            engine["size"] = (round(numbers[2] * scale), round(numbers[3] * scale))
        elif section == "VIAS" and words[0] == "-":
            pad = via_pad(words, path)
            if pad is not None:
                vias[words[1]] = tuple(value * scale for value in pad)
        elif section == "COMPONENTS" and len(words) > 2 and words[2] not in srams:
            unknown[words[2]] += bool(re.search(pattern, words[2]))
        elif section == "COMPONENTS" and len(words) > 2:
            placed = placement(words, scale)
            if placed is None:
                raise InputError(f"{path}: {words[1]} has no placement")
            engine["srams"].append(placed)
        elif section == "SPECIALNETS":
            # a via sits on the last point of its path, which may be written with '*'
            point = [None, None]
            tokens = iter(words)
            for token in tokens:
                if token == "-":
                    net = next(tokens)
                elif token == "(":
                    values = [next(tokens), next(tokens)]
                    if not all(re.fullmatch(r"-?\d+|\*", value) for value in values):
                        continue
                    point = [point[axis] if value == "*" else int(value) * scale for axis, value in enumerate(values)]
                elif token in vias:
                    if None in point:
                        raise InputError(f"{path}: via {token} of net {net} has no point")
                    pad = vias[token]
                    engine["pads"].append((net, (point[0] + pad[0], point[1] + pad[1],
                                                 point[0] + pad[2], point[1] + pad[3])))
    if engine["size"] is None or engine["name"] is None:
        raise InputError(f"{path}: no DESIGN or DIEAREA")
    missing = [f"{master} ({count} placed)" for master, count in sorted(unknown.items()) if count]
    if missing:
        raise InputError(f"{path}: no LEF given for {', '.join(missing)}")
    if not engine["srams"]:
        raise InputError(f"{path}: no component of {', '.join(sorted(srams))}")
    if not vias or not engine["pads"]:
        raise InputError(f"{path}: no {CUT} via in VIAS or SPECIALNETS")
    return engine


def read_markers(path, rule):
    markers = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 5:
            raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
        if words[0] == rule:
            try:
                x0, y0, x1, y1 = (nm(word) for word in words[1:])
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
            markers.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    if not markers:
        raise InputError(f"{path}: no {rule} marker")
    return markers


# sites

def sram_sites(engine, srams):
    """Each SRAM's footprint, supply pins and the grid's pads on those pins, in SRAM coordinates."""
    sites = []
    for name, master, origin, orient in engine["srams"]:
        width, height = srams[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            raise InputError(f"SRAM {name} is placed {orient}, which is not handled")
        footprint = (origin[0], origin[1], origin[0] + width, origin[1] + height)
        sites.append({"name": name, "master": master, "origin": origin, "orient": orient,
                      "footprint": footprint, "pins": srams[master]["pins"], "pads": defaultdict(list)})
    engine["crossed"] = 0
    for net, pad in engine["pads"]:
        for site in sites:
            if not overlaps(pad, site["footprint"]):
                continue
            local = unplace_box(pad, site["origin"], site["orient"], srams[site["master"]]["size"])
            for index, (pin, rect) in enumerate(site["pins"]):
                if overlaps(local, rect):
                    site["pads"][index].append((net, local))
                    engine["crossed"] += net != pin
    return sites


def classify(marker, engines, engine, sites, srams):
    """The class of a marker and, on a pin, the SRAM, the pin and whether it is a pad edge."""
    for name, _, origin, orient in engines:
        outline = (origin[0], origin[1], origin[0] + engine["size"][0], origin[1] + engine["size"][1])
        if inside(marker, outline):
            break
    else:
        return {"class": "outside every engine", "engine": None}
    local = unplace_box(marker, origin, orient, engine["size"])
    found = {"class": "engine outside SRAMs", "engine": name}
    for site in sites:
        if not inside(local, site["footprint"]):
            continue
        box = unplace_box(local, site["origin"], site["orient"], srams[site["master"]]["size"])
        found.update({"class": "SRAM footprint", "site": site["name"], "master": site["master"]})
        for index, (pin, rect) in enumerate(site["pins"]):
            if not inside(box, rect):
                continue
            found.update({"class": "supply pin off the pads", "pin": (name, site["name"], index), "net": pin,
                          "pin end": box[0] == box[2] and box[0] in (rect[0], rect[2])
                          and (box[1], box[3]) == (rect[1], rect[3])})
            for _, pad in site["pads"][index]:
                if inside(box, pad):
                    found.update({"class": "V4 pad on supply pin", "pad": (name, site["name"], pad),
                                  "pad edge": box[0] == box[2] and box[0] in (pad[0], pad[2])
                                  and (box[1], box[3]) == (pad[1], pad[3])})
                    break
            break
        break
    return found


# report

def percent(part, whole):
    return f"{part:6d}  {100 * part / whole:5.1f}%"


def report(args, markers, engines, engine, sites, srams, found):
    total = len(markers)
    lines = [f"{args.rule} markers in {args.violations}: {total}",
             f"engines {engine['name']} in {args.top_def}: {len(engines)}, "
             f"outline {engine['size'][0] / 1000:g} x {engine['size'][1] / 1000:g} um",
             "  " + ", ".join(f"{name} {orient}" for name, _, _, orient in engines),
             f"SRAMs in {args.engine_def}: {len(sites)} (" + ", ".join(
                 f"{count} {master}" for master, count in sorted(Counter(site["master"] for site in sites).items())) + ")"]

    # pins and pads
    pin_heights = Counter(rect[3] - rect[1] for master in srams.values() for _, rect in master["pins"])
    pads = [pad for site in sites for listed in site["pads"].values() for _, pad in listed]
    pad_sizes = Counter((pad[2] - pad[0], pad[3] - pad[1]) for pad in pads)
    other_sizes = Counter((pad[2] - pad[0], pad[3] - pad[1]) for _, pad in engine["pads"]) - pad_sizes
    pin_count = sum(len(site["pins"]) for site in sites) * len(engines)
    lines += ["", f"{METAL} supply pin heights: " + ", ".join(f"{height} nm ({count})" for height, count in sorted(pin_heights.items())),
              f"{CUT} pads in the engine grid: {len(engine['pads'])}, on SRAM supply pins {len(pads)} "
              f"({len(pads) * len(engines)} in {len(engines)} engines)",
              "  pads on pins: " + ", ".join(f"{size_text(*size)} ({count})" for size, count in sorted(pad_sizes.items())),
              "  other pads: " + (", ".join(f"{size_text(*size)} ({count})" for size, count in sorted(other_sizes.items())) or "none"),
              f"  supply pins with a pad: {sum(1 for site in sites for listed in site['pads'].values() if listed)} "
              f"of {sum(len(site['pins']) for site in sites)} per engine",
              f"  pads on a pin of the other net: {engine['crossed']}"]

    # classes
    classes = Counter(item["class"] for item in found)
    nets = Counter((item["class"], item.get("net")) for item in found)
    lines += ["", "markers per class"]
    for name in CLASSES:
        split = ", ".join(f"{net} {nets[(name, net)]}" for net in ("VDD", "VSS") if nets[(name, net)])
        lines.append(f"  {name:26s}{percent(classes[name], total)}" + (f"  ({split})" if split else ""))
    on_pins = classes["V4 pad on supply pin"] + classes["supply pin off the pads"]
    lines += [f"  on supply pins in all: {percent(on_pins, total)}",
              f"  exactly a left or right edge of a pad: {percent(sum(1 for item in found if item.get('pad edge')), total)}",
              f"  exactly a pin end: {percent(sum(1 for item in found if item.get('pin end')), total)}"]

    lines += ["", "markers per engine" + " " * 3 + "".join(f"{short:>8s}" for short in CLASSES.values())]
    per_engine = Counter((item["engine"], item["class"]) for item in found)
    for name, _, _, orient in engines:
        counts = "".join(f"{per_engine[(name, kind)]:8d}" for kind in CLASSES)
        lines.append(f"  {name:16s}{orient:3s}{counts}")

    lines += ["", "markers per SRAM kind and per SRAM (all engines)"]
    per_master = Counter((item.get("master"), item["class"]) for item in found if "master" in item)
    for master in sorted(srams):
        lines.append(f"  {master:18s}" + ", ".join(f"{kind} {per_master[(master, kind)]}" for kind in list(CLASSES)[:3]))
    per_site = Counter(item["site"] for item in found if "site" in item)
    pins_hit = {item["pin"] for item in found if "pin" in item}
    for site in sites:
        hit = sum(1 for pin in pins_hit if pin[1] == site["name"])
        lines.append(f"  {site['name']:40s}{site['master']:16s}{site['orient']:3s}{per_site[site['name']]:6d} markers, "
                     f"{hit:4d} of {len(site['pins']) * len(engines)} pins")

    # boxes
    boxes = Counter((box[2] - box[0], box[3] - box[1]) for box in markers)
    lines += ["", "marker boxes (width x height)"]
    for (width, height), count in boxes.most_common(8):
        lines.append(f"  {size_text(width, height):18s}{percent(count, total)}")
    if len(boxes) > 8:
        lines.append(f"  {len(boxes) - 8} other sizes, {sum(count for _, count in boxes.most_common()[8:])} markers")
    heights = {"pin": pin_heights.most_common(1)[0][0]}
    if pad_sizes:
        heights["pad"] = pad_sizes.most_common(1)[0][0][1]
    for what, height in heights.items():
        matched = sum(count for size, count in boxes.items() if size[1] == height)
        lines.append(f"  height equal to the {what} height ({height:g} nm): {percent(matched, total)}")
    lines.append(f"  width zero (edge markers): {percent(sum(count for size, count in boxes.items() if size[0] == 0), total)}")

    # pins and pads carrying markers
    pads_hit = Counter(item["pad"] for item in found if "pad" in item)
    pads_all = len(pads) * len(engines)
    per_pad = Counter(pads_hit.values())
    lines += ["", f"supply pins carrying markers: {len(pins_hit)} of {pin_count} "
                  f"({len(sites)} SRAMs x {len(engines)} engines)",
              f"pads on pins carrying markers: {len(pads_hit)} of {pads_all}, "
              + ", ".join(f"{count} with {number}" for number, count in sorted(per_pad.items()))]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--engine-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--violations", required=True)
    parser.add_argument("--rule", default="M4.W.3")
    parser.add_argument("--sram", default="^fakeram", help="masters that must have a LEF")
    args = parser.parse_args()

    try:
        srams = {}
        for path in args.lef:
            srams.update(read_lef(path))
        markers = read_markers(args.violations, args.rule)
        engine = read_engine(args.engine_def, srams, args.sram)
        engines = read_top(args.top_def, engine["name"])
        sites = sram_sites(engine, srams)
        found = [classify(marker, engines, engine, sites, srams) for marker in markers]
    except InputError as error:
        sys.exit(f"drc_sites.py: {error}")
    except (ValueError, StopIteration) as error:
        sys.exit(f"drc_sites.py: cannot parse an input ({type(error).__name__} {error})")
    print(report(args, markers, engines, engine, sites, srams, found))


if __name__ == "__main__":
    main()
