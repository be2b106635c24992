#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some output ports turned into internal wires.

Usage: strip_ports.py IN OUT PORT...
"""
import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    for port in ports:
        name = re.escape(port)
        # out of the module's port list
        text, listed = re.subn(r"(\bmodule\s+\w+\s*\()([^;]*?)\);",
                               lambda m: m.group(1) + _drop(m.group(2), port) + ");",
                               text, count=1, flags=re.S)
        # the declaration becomes a wire
        text, declared = re.subn(r"\boutput(\s+(?:\[[^\]]+\]\s*)?)" + name + r"\s*;",
                                 r"wire\1" + port + ";", text)
        if not listed or not declared:
            sys.exit(f"strip_ports.py: port {port} not found in {source}")
    with open(target, "w") as handle:
        handle.write(text)


def _drop(ports, port):
    kept = [word for word in ports.split(",") if word.strip() != port]
    return ",".join(kept)


if __name__ == "__main__":
    main()
