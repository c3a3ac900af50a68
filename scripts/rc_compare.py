#!/usr/bin/env python3
"""Compare two RC files value by value, as two fits of the pre-route estimate."""

import argparse
import sys


def read_values(path):
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] not in ("set_layer_rc", "set_wire_rc"):
                raise ValueError(f"{path}:{number}: unexpected command {words[0]}")
            options = {}
            flags = []
            index = 1
            while index < len(words):
                if index + 1 < len(words) and not words[index + 1].startswith("-"):
                    options[words[index]] = words[index + 1]
                    index += 2
                else:
                    flags.append(words[index])
                    index += 1
            if words[0] == "set_layer_rc":
                name = options.get("-layer") or options.get("-via")
            else:
                name = "wire " + " ".join(flags)
            if not name:
                raise ValueError(f"{path}:{number}: unparsed {line.strip()!r}")
            for option in ("-resistance", "-capacitance"):
                if option in options:
                    values[(name, option[1:])] = float(options[option])
    if not values:
        raise ValueError(f"{path}: no RC values")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--tolerance", type=float, default=0.03, help="largest relative change of any value")
    arguments = parser.parse_args()

    try:
        old = read_values(arguments.old)
        new = read_values(arguments.new)
    except (OSError, ValueError) as error:
        print(f"rc_compare: {error}", file=sys.stderr)
        return 1

    keys = sorted(set(old) | set(new))
    failures = 0
    for key in keys:
        if key not in old or key not in new:
            print(f"{key[0]} {key[1]}: only in {arguments.old if key in old else arguments.new}")
            failures += 1
            continue
        reference = max(abs(old[key]), 1e-12)
        change = (new[key] - old[key]) / reference
        if abs(change) > arguments.tolerance:
            print(f"{key[0]} {key[1]}: {old[key]:.4e} to {new[key]:.4e} ({100 * change:+.1f}%)")
            failures += 1
    print(f"rc_compare: {len(keys)} values, {failures} beyond {100 * arguments.tolerance:g}% "
          f"({arguments.old} against {arguments.new})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
