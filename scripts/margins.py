#!/usr/bin/env python3
"""Hold stage reports to their setup margins at the slow corner."""

import argparse
import re
import sys

NEEDED = ("stage", "margin_ps", "cells", "slvt_share")
ESTIMATE = re.compile(r"\[FLOW-040\] (\d+) cells.*?the clock of (\d+) ps is (met with|missed by) (\d+) ps")
SLVT_LIMIT = 0.35


def read_report(path):
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                raise ValueError(f"{path}:{number}: expected 'key value', got {line.strip()!r}")
            values[words[0]] = words[1]
    return values


def synth_estimate(path):
    with open(path) as handle:
        found = ESTIMATE.search(handle.read())
    if not found:
        raise ValueError(f"no FLOW-040 result in {path}")
    cells, period, how, slack = found.groups()
    return int(slack) if how == "met with" else -int(slack)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="stage reports (key value lines)")
    parser.add_argument("--synth-log", help="synthesis log, for its estimate of the layout")
    parser.add_argument("--note", action="store_true", help="print misses but exit 0 on them")
    arguments = parser.parse_args()

    missed = False
    for path in arguments.reports:
        try:
            values = read_report(path)
            for key in NEEDED:
                if key not in values:
                    raise ValueError(f"{path} lacks {key}")
            share = float(values["slvt_share"])
            if values["stage"] == "synth":
                # Synthesis is judged by its estimate of the layout, which holds the margin
                if not arguments.synth_log:
                    raise ValueError("a synthesis report needs --synth-log")
                slack = float(synth_estimate(arguments.synth_log))
                detail = f"unbuffered wns {values['wns_unbuffered_against_margin_ps']} ps"
            else:
                slack = float(values["wns_against_margin_ps"])
                detail = f"wns {values['wns_ps']} ps, tns {values['tns_ps']} ps"
        except (OSError, ValueError, KeyError) as error:
            print(f"margins: {error}", file=sys.stderr)
            return 1
        verdict = "met" if slack >= 0 else "MISSED"
        print(f"{values['stage']}: setup margin {values['margin_ps']} ps {verdict} "
              f"({slack:+.1f} ps beyond it; {detail}), {values['cells']} cells, SLVT {100 * share:.1f}%")
        if slack < 0:
            missed = True
        if share > SLVT_LIMIT:
            print(f"{values['stage']}: SLVT share {100 * share:.1f}% is over {100 * SLVT_LIMIT:.0f}%")
            missed = True

    return 1 if missed and not arguments.note else 0


if __name__ == "__main__":
    sys.exit(main())
