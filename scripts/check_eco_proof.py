#!/usr/bin/env python3
"""check-eco-proof: a netlist with an ECO patch is proved equal to the new RTL.

Runs the project's equivalence script (tools/equivalence.sh) with the scan outputs removed and
the scan enable held at 0, and prints one PASS or FAIL line. Only a proof passes: a difference,
an undecided proof, a crash or a missing input fails.
"""
import argparse
import os
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", required=True, help="design description (designs/*.json)")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--stages", required=True, help="synthesis hints of the netlist's base")
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    for path in [args.rtl, args.netlist, args.stages, *args.macro_lib]:
        if not os.path.exists(path):
            print(f"check-eco-proof: FAIL missing {path}")
            sys.exit(1)
    files = subprocess.run([sys.executable, "scripts/design_files.py", args.rtl], capture_output=True,
                           text=True)
    if files.returncode != 0 or not files.stdout.split():
        print(f"check-eco-proof: FAIL no RTL files from {args.rtl}")
        sys.exit(1)
    environment = dict(os.environ, EQUIV_STAGES=args.stages)
    result = subprocess.run(["tools/equivalence.sh", " ".join(files.stdout.split()), args.netlist, args.top,
                             args.work, "scan_out", "scan_en=0",
                             " ".join(os.path.abspath(lib) for lib in args.macro_lib)],
                            env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    last = [line for line in result.stdout.splitlines() if line.strip()]
    if result.returncode == 0 and last and last[-1].endswith("proved equal to its RTL"):
        print(f"check-eco-proof: PASS {args.netlist} proved equal to the RTL of {args.rtl}")
        return
    print(result.stdout, end="")
    print(f"check-eco-proof: FAIL {args.netlist} not proved equal to the RTL of {args.rtl} "
          f"(ended with {result.returncode})")
    sys.exit(1)


if __name__ == "__main__":
    main()
