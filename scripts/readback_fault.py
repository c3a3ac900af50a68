#!/usr/bin/env python3
"""Write a broken copy of a hand-off SPEF or SDC, for the failure cases of the read-back."""

import argparse
import re
import sys


def break_spef(arguments):
    """Leave out the *D_NET block of one net."""
    wanted = arguments.net
    names = {}
    skipping = False
    removed = 0
    with open(arguments.input) as source, open(arguments.output, "w") as target:
        for line in source:
            found = re.match(r"^(\*\d+) (\S+)$", line)
            if found:
                names[re.sub(r"\\(.)", r"\1", found.group(2))] = found.group(1)
            if line.startswith("*D_NET "):
                net = line.split()[1]
                if net == names.get(wanted, wanted):
                    skipping = True
                    removed += 1
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            target.write(line)
    if removed != 1:
        print(f"readback: {removed} *D_NET blocks of {wanted} in {arguments.input}, expected one", file=sys.stderr)
        return 1
    print(f"readback: {arguments.output} written without the *D_NET block of {wanted}")
    return 0


def break_sdc(arguments):
    """Leave out the create_clock of one clock, or misspell one port where it is first named."""
    with open(arguments.input) as source:
        lines = source.readlines()
    if arguments.drop_clock:
        pattern = re.compile(rf"^create_clock -name {re.escape(arguments.drop_clock)} ")
        kept = [line for line in lines if not pattern.match(line)]
        changed = len(lines) - len(kept)
        what = f"without create_clock of {arguments.drop_clock}"
    else:
        port, spelling = arguments.misspell.split("=")
        needle = f"[get_ports {{{port}}}]"
        kept = list(lines)
        changed = 0
        for number, line in enumerate(kept):
            if needle in line:
                kept[number] = line.replace(needle, f"[get_ports {{{spelling}}}]", 1)
                changed = 1
                print(f"readback: line {number + 1}: {kept[number].strip()}")
                break
        what = f"with port {port} spelt {spelling} once"
    if changed != 1:
        print(f"readback: {changed} lines of {arguments.input} to change, expected one", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as target:
        target.writelines(kept)
    print(f"readback: {arguments.output} written {what}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    views = parser.add_subparsers(dest="view", required=True)
    spef = views.add_parser("spef")
    spef.add_argument("--net", required=True)
    sdc = views.add_parser("sdc")
    change = sdc.add_mutually_exclusive_group(required=True)
    change.add_argument("--drop-clock", metavar="CLOCK")
    change.add_argument("--misspell", metavar="PORT=SPELLING")
    for subparser in (spef, sdc):
        subparser.add_argument("input")
        subparser.add_argument("output")
    arguments = parser.parse_args()
    return break_spef(arguments) if arguments.view == "spef" else break_sdc(arguments)


if __name__ == "__main__":
    sys.exit(main())
