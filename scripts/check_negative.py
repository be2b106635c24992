#!/usr/bin/env python3
"""Run a check on a bad input and pass only if it fails for the expected reason."""
import argparse
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--expect", required=True, help="pattern that the check's FAIL line must contain")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("check_negative.py: no command")
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    verdicts = [line for line in result.stdout.splitlines() if re.match(r"^check-\S+: (PASS|FAIL) ", line)]
    verdict = verdicts[-1] if verdicts else ""
    name = verdict.split(":")[0] if verdict else command[-1]
    if result.returncode != 0 and ": FAIL " in verdict and re.search(args.expect, verdict):
        print(f"{name}-negative: PASS the bad input fails as it should: {verdict}")
        return
    print(result.stdout, end="")
    print(f"{name}-negative: FAIL expected a FAIL line matching '{args.expect}', got exit {result.returncode}: "
          f"{verdict or 'no verdict'}")
    sys.exit(1)


if __name__ == "__main__":
    main()
