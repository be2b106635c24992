#!/usr/bin/env python3
"""The instances of a hardened block in a level's netlist, on one line, for a session that times the
level with the block flat."""
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import block_instances


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: engine_instances.py NETLIST BLOCK")
    names = block_instances(sys.argv[1], sys.argv[2])
    if not names:
        sys.exit(f"engine_instances: no instance of {sys.argv[2]} in {sys.argv[1]}")
    print(" ".join(names))


if __name__ == "__main__":
    main()
