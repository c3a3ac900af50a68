#!/usr/bin/env python3
"""Hold stage reports to their setup margins at the slow corner."""

import argparse
import os
import re
import sys

NEEDED = ("stage", "margin_ps", "cells", "slvt_share")
ESTIMATE = re.compile(r"\[FLOW-040\] (\d+) cells.*?the clock of (\d+) ps is (met with|missed by) (\d+) ps")
SLVT_LIMIT = 0.35
UTILIZATION_LIMIT = 0.62

# Utilization is held where the outline was sized, at placement and after the
# clock tree. Later stages count filler cells in the cell area.
UTILIZATION_STAGES = ("8_place", "9_cts")

# Setup margin of each checkpoint, as a share of the period. Sign-off has none
# and is held by the sign-off run itself.
STAGE_MARGINS = {"synth": 0.12, "8_place": 0.08, "9_cts": 0.05}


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
    return float(period), (int(slack) if how == "met with" else -int(slack))


def check_margin(stage, margin, period):
    # A stage held to a margin other than its own would pass unseen
    if stage not in STAGE_MARGINS:
        return
    wanted = STAGE_MARGINS[stage] * period
    if abs(margin - wanted) > 0.1:
        raise ValueError(f"{stage} is held to {margin:.1f} ps, not to its margin of "
                         f"{100 * STAGE_MARGINS[stage]:.0f}% of {period:.1f} ps ({wanted:.1f} ps)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="stage reports (key value lines)")
    parser.add_argument("--synth-log", help="synthesis log, for its estimate of the layout")
    parser.add_argument("--note", action="store_true", help="print misses but exit 0 on them")
    parser.add_argument("--all-checkpoints", action="store_true",
                        help="fail unless synthesis, placement and the clock tree are all given")
    parser.add_argument("--pending", default="signoff/pending",
                        help="open items; a stage's setup miss listed as margin_STAGE does not fail")
    arguments = parser.parse_args()
    pending = set()
    if os.path.exists(arguments.pending):
        with open(arguments.pending) as rows:
            pending = {line.split()[0] for line in rows if line.strip() and not line.startswith("#")}

    missed = False
    seen = set()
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
                period, slack = synth_estimate(arguments.synth_log)
                detail = f"unbuffered wns {values['wns_unbuffered_against_margin_ps']} ps"
            else:
                period = float(values["period_ps"])
                slack = float(values["wns_against_margin_ps"])
                utilization = float(values["utilization"])
                detail = f"wns {values['wns_ps']} ps, tns {values['tns_ps']} ps"
            check_margin(values["stage"], float(values["margin_ps"]), period)
        except KeyError as error:
            print(f"margins: {path} lacks {error.args[0]}", file=sys.stderr)
            return 1
        except (OSError, ValueError) as error:
            print(f"margins: {error}", file=sys.stderr)
            return 1
        seen.add(values["stage"])
        verdict = "met" if slack >= 0 else "MISSED"
        print(f"{values['stage']}: setup margin {values['margin_ps']} ps {verdict} "
              f"({slack:+.1f} ps beyond it; {detail}), {values['cells']} cells")
        if slack < 0:
            if f"margin_{values['stage']}" in pending:
                print(f"{values['stage']}: the miss is listed in {arguments.pending} as margin_{values['stage']}")
            else:
                missed = True

        if values["stage"] in UTILIZATION_STAGES:
            verdict = "met" if utilization <= UTILIZATION_LIMIT else "MISSED"
            print(f"{values['stage']}: utilization {100 * utilization:.1f}% against at most "
                  f"{100 * UTILIZATION_LIMIT:.0f}%, {verdict}")
            if utilization > UTILIZATION_LIMIT:
                missed = True
        verdict = "met" if share <= SLVT_LIMIT else "MISSED"
        print(f"{values['stage']}: SLVT share {100 * share:.1f}% of cells against at most "
              f"{100 * SLVT_LIMIT:.0f}%, {verdict}")
        if share > SLVT_LIMIT:
            missed = True

    if arguments.all_checkpoints:
        absent = sorted(set(STAGE_MARGINS) - seen)
        if absent:
            print(f"margins: no report of {', '.join(absent)}", file=sys.stderr)
            return 1

    return 1 if missed and not arguments.note else 0


if __name__ == "__main__":
    sys.exit(main())
