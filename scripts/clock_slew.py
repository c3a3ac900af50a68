#!/usr/bin/env python3
"""Skew, insertion delay and clock-path slew from the clock reports of each corner and mode."""

import argparse
import sys
from dataclasses import dataclass, field


@dataclass
class Clock:
    name: str
    limit: float | None
    sinks: dict = field(default_factory=dict)  # kind: [(pin, early, late, slew)]
    tree: list = field(default_factory=list)  # (pin, slew)
    ended: bool = False


def read_report(path):
    """Header and clocks of one report; any line out of its form is an error."""
    header, clocks, clock = {}, [], None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            where = f"{path}:{number}"
            if not words:
                continue
            kind = words[0]
            if kind in ("mode", "corner", "parasitics") and len(words) == 2 and clock is None:
                header[kind] = words[1]
            elif kind == "clock" and len(words) == 4 and words[2] == "limit":
                if clock is not None and not clock.ended:
                    raise ValueError(f"{where}: clock {words[1]} starts before {clock.name} ends")
                limit = None if words[3] == "none" else float(words[3])
                clock = Clock(words[1], limit)
                clocks.append(clock)
            elif kind == "sink" and len(words) == 6 and clock is not None and not clock.ended:
                pin, sink_kind, early, late, slew = words[1], words[2], *map(float, words[3:])
                clock.sinks.setdefault(sink_kind, []).append((pin, early, late, slew))
            elif kind == "tree" and len(words) == 4 and clock is not None and not clock.ended:
                clock.tree.append((words[1], float(words[3])))
            elif kind == "end" and len(words) == 4 and clock is not None and words[1] == clock.name:
                sinks = sum(len(pins) for pins in clock.sinks.values())
                if (sinks, len(clock.tree)) != (int(words[2]), int(words[3])):
                    raise ValueError(f"{where}: {clock.name} should have {words[2]} sinks and {words[3]} tree pins, "
                                     f"the report lists {sinks} and {len(clock.tree)}")
                clock.ended = True
            else:
                raise ValueError(f"{where}: can't read {line.strip()!r}")
    for key in ("mode", "corner", "parasitics"):
        if key not in header:
            raise ValueError(f"{path} has no {key} line")
    if not clocks:
        raise ValueError(f"{path} lists no clock")
    for clock in clocks:
        if not clock.ended:
            raise ValueError(f"{path} ends inside clock {clock.name}")
        if not clock.sinks:
            raise ValueError(f"{path}: clock {clock.name} reaches no sink")
    return header, clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="reports of scripts/clock_report.tcl")
    arguments = parser.parse_args()

    over, limited = [], False
    for path in arguments.reports:
        try:
            header, clocks = read_report(path)
        except (OSError, ValueError) as error:
            print(f"clock_slew: {error}", file=sys.stderr)
            return 1
        print(f"{header['mode']} {header['corner']} ({header['parasitics']} parasitics)")
        for clock in clocks:
            for kind in sorted(clock.sinks):
                late = [sink[2] for sink in clock.sinks[kind]]
                print(f"  {clock.name} {kind}: {len(late)} pins, insertion {min(late):.1f} to {max(late):.1f} ps "
                      f"(mean {sum(late) / len(late):.1f}), skew {max(late) - min(late):.1f} ps")
            pins = clock.tree + [(sink[0], sink[3]) for sinks in clock.sinks.values() for sink in sinks]
            worst_pin, worst_slew = max(pins, key=lambda pin: pin[1])
            if clock.limit is None:
                print(f"  {clock.name}: worst slew {worst_slew:.1f} ps at {worst_pin}; the SDC sets no clock-path "
                      f"slew limit, so the slews are reported and not judged")
                continue
            limited = True
            failing = [(pin, slew) for pin, slew in pins if slew > clock.limit]
            verdict = f"{len(failing)} pins over it" if failing else "met"
            print(f"  {clock.name}: worst slew {worst_slew:.1f} ps at {worst_pin}, limit {clock.limit:g} ps {verdict}")
            for pin, slew in sorted(failing, key=lambda pin: -pin[1])[:10]:
                print(f"    {pin} {slew:.1f} ps")
            over += [(header["mode"], header["corner"], pin) for pin, _ in failing]

    if over:
        print(f"clock_slew: {len(over)} clock pins over their slew limit")
        return 1
    if not limited:
        print("clock_slew: no clock-path slew limit in any mode")
    return 0


if __name__ == "__main__":
    sys.exit(main())
