#!/usr/bin/env python3
"""Print the RTL file list of a design description, one path a line."""
import json
import sys

with open(sys.argv[1]) as handle:
    design = json.load(handle)
print("\n".join(design["files"]))
