#!/usr/bin/env python3
"""Write the digest of the named files' content to STAMP, touching it only when the digest changes.

Usage: stamp.py STAMP [NAME=VALUE ...] FILE ...

Words of the form NAME=VALUE count as settings, so a changed option redoes the stage too.
A missing file fails, so that a stage never runs on a partial input list.
"""
import hashlib
import os
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    stamp = sys.argv[1]
    digest = hashlib.sha256()
    for word in sys.argv[2:]:
        if "=" in word and not os.path.exists(word):
            digest.update(b"setting\0" + word.encode() + b"\0")
            continue
        if not os.path.isfile(word):
            sys.exit(f"stamp.py: missing input {word}")
        digest.update(b"file\0" + word.encode() + b"\0")
        with open(word, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    text = digest.hexdigest() + "\n"
    try:
        with open(stamp) as handle:
            if handle.read() == text:
                return
    except FileNotFoundError:
        pass
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
