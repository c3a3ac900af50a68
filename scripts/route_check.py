#!/usr/bin/env python3
"""Holds the routed layout to no router violation and no negative slack.

Reads the stage report of the finished layout. A miss passes only while
signoff/pending lists it under route_drc or route_slack with its figure.
"""
import argparse
import sys


def read_report(path):
    figures = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 2:
            sys.exit(f"route_check: {path}:{number}: cannot read '{line.rstrip()}'")
        figures[words[0]] = words[1]
    return figures


def pending_keys(path):
    keys = set()
    try:
        for line in open(path):
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    except FileNotFoundError:
        pass
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    figures = read_report(args.report)
    pending = pending_keys(args.pending)

    if "drc_violations" not in figures:
        sys.exit("route_check: the report has no drc_violations line")
    slacks = {k: float(v) for k, v in figures.items() if k.startswith(("setup_wns_", "hold_wns_"))}
    if not slacks:
        sys.exit("route_check: the report has no slack lines")

    misses = []
    violations = int(figures["drc_violations"])
    print(f"route_check: {violations} router violations")
    if violations:
        misses.append(("route_drc", f"{violations} router violations"))
    for name, slack in sorted(slacks.items()):
        print(f"route_check: {name} {slack:.1f}")
        if slack < 0:
            misses.append(("route_slack", f"{name} {slack:.1f} ps"))

    failed = False
    for key, text in misses:
        listed = key in pending
        print(f"route_check: {'listed' if listed else 'MISS'} {key}: {text}")
        failed |= not listed
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
