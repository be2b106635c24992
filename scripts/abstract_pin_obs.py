#!/usr/bin/env python3
"""Take each pin's own shapes out of the obstructions of an abstract LEF.

Usage: abstract_pin_obs.py IN.lef OUT.lef

The abstract writer repeats every pin rectangle under OBS on the same layer. A level above then
reads the pin as a blockage of no net lying under its own wire, and a design-rule check that
takes the two apart reports end-of-line faults where the wire ends on the pin. Only rectangles
equal to a pin rectangle of the same layer are taken out; the run fails when the abstract has no
OBS section or no pin rectangle is found there.
"""
import re
import sys


def rects(lines):
    """(layer, rect text) for each RECT line, following LAYER lines."""
    layer = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            yield index, layer, tuple(float(v) for v in words[1:5])


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[2])
    source, target = sys.argv[1:]
    lines = open(source).read().split("\n")
    starts = [i for i, line in enumerate(lines) if line.strip() == "OBS"]
    if len(starts) != 1:
        sys.exit(f"abstract_pin_obs.py: {len(starts)} OBS sections in {source}, not one")
    start = starts[0]
    end = next((i for i in range(start, len(lines)) if lines[i].strip() == "END"), None)
    if end is None:
        sys.exit(f"abstract_pin_obs.py: the OBS section of {source} has no END")
    pins = set()
    for index, layer, box in rects(lines[:start]):
        pins.add((layer, box))
    drop = {start + index for index, layer, box in rects(lines[start:end]) if (layer, box) in pins}
    if not drop:
        sys.exit(f"abstract_pin_obs.py: no pin rectangle repeats under OBS in {source}")
    kept = [line for i, line in enumerate(lines) if i not in drop]
    open(target, "w").write("\n".join(kept))
    print(f"abstract_pin_obs.py: {len(drop)} pin rectangles taken out of OBS, {len(pins)} pin rectangles in all")


if __name__ == "__main__":
    main()
