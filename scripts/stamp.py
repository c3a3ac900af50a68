#!/usr/bin/env python3
"""Write a hash of a stage's inputs, touching the file only when the hash changes."""

import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", help="file that holds the hash")
    parser.add_argument("inputs", nargs="*", help="files whose content counts")
    parser.add_argument("--value", action="append", default=[], help="a setting that counts too")
    arguments = parser.parse_args()

    digest = hashlib.sha256()
    for value in arguments.value:
        digest.update(b"value\0" + value.encode() + b"\0")
    for name in arguments.inputs:
        path = Path(name)
        if not path.is_file():
            print(f"stamp: missing input {name}", file=sys.stderr)
            return 1
        digest.update(b"file\0" + name.encode() + b"\0")
        with path.open("rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)

    stamp = Path(arguments.stamp)
    text = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == text:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
