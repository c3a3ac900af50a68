#!/usr/bin/env python3
"""Design description of an ECO: the released one, pointed at the patched copies"""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--copy", required=True, help="folder that holds the patched rtl/ and tb/")
    parser.add_argument("--run", action="append", default=[], help="a further bench run, as its plusargs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    copy = args.copy.rstrip("/")

    def moved(path):
        if not (path.startswith("rtl/") or path.startswith("tb/") or path == "tb"):
            return path
        target = f"{copy}/{path}"
        if not Path(target).exists():
            sys.exit(f"eco_design: {target} is missing")
        return target

    design["files"] = [moved(path) for path in design["files"]]
    for path in sorted(Path(copy, "rtl").glob("*.sv")):
        if str(path) not in design["files"]:
            design["files"].insert(len(design["files"]) - 1, str(path))
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    for run in args.run:
        if run in bench["plusargs"]:
            sys.exit(f"eco_design: run '{run}' is already listed")
        bench["plusargs"].append(run)
    design["model"] = moved(design["model"])

    text = json.dumps(design, indent=2) + "\n"
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
