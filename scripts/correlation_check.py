#!/usr/bin/env python3
"""Hold the pre-route estimate of the routed block to its extraction."""

import argparse
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tech"))
import correlate  # noqa: E402

CAP_SHARE = 0.90
SLACK_SHARE_OF_PERIOD = 0.05


def read_slacks(path):
    period = None
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 2:
                raise correlate.ReadError(f"{path}:{number}: expected 'pin slack', got {line.strip()!r}")
            if words[0] == "period_ps":
                period = float(words[1])
            elif words[0] in slacks:
                raise correlate.ReadError(f"{path}:{number}: endpoint {words[0]} given twice")
            else:
                slacks[words[0]] = float(words[1])
    if period is None:
        raise correlate.ReadError(f"{path}: no period_ps line")
    if not slacks:
        raise correlate.ReadError(f"{path}: no endpoints")
    return period, slacks


def coupling_lines(path):
    count = 0
    in_cap = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*CAP"):
                in_cap = True
            elif line.startswith("*"):
                in_cap = False
            elif in_cap and len(line.split()) == 4:
                count += 1
    return count


def capacitance_check(nets, estimated, extracted):
    long_nets = sorted(net.name for net in nets.values() if net.total_length() > correlate.MIN_LENGTH_UM)
    for name, table in (("estimate", estimated), ("extraction", extracted)):
        missing = [net for net in long_nets if net not in table]
        if missing:
            raise correlate.ReadError(f"{len(missing)} nets over {correlate.MIN_LENGTH_UM:g} um are not in the "
                                      f"{name}, such as {missing[0]}")
    if not long_nets:
        raise correlate.ReadError(f"no routed net over {correlate.MIN_LENGTH_UM:g} um")
    error = numpy.array([(estimated[net] - extracted[net]) / extracted[net] for net in long_nets])
    share = float(numpy.mean(numpy.abs(error) <= correlate.CAP_TOLERANCE))
    total = sum(estimated[net] for net in long_nets) / sum(extracted[net] for net in long_nets) - 1
    print(f"wire capacitance: {len(long_nets)} nets over {correlate.MIN_LENGTH_UM:g} um, "
          f"{100 * share:.1f}% within {100 * correlate.CAP_TOLERANCE:.0f}% of extracted (needs {100 * CAP_SHARE:.0f}%), "
          f"median error {100 * numpy.median(error):+.1f}%, summed capacitance {100 * total:+.1f}%")
    return share >= CAP_SHARE


def slack_check(estimated_path, extracted_path):
    period, estimated = read_slacks(estimated_path)
    extracted_period, extracted = read_slacks(extracted_path)
    if period != extracted_period:
        raise correlate.ReadError(f"periods differ: {period} and {extracted_period} ps")
    if set(estimated) != set(extracted):
        only = sorted(set(estimated) ^ set(extracted))
        raise correlate.ReadError(f"{len(only)} endpoints are timed in one run only, such as {only[0]}")
    limit = SLACK_SHARE_OF_PERIOD * period
    names = sorted(extracted)
    difference = numpy.array([estimated[name] - extracted[name] for name in names])
    worst_extracted = numpy.argsort([extracted[name] for name in names])[:1000]
    misses = numpy.abs(difference) > limit
    largest = int(numpy.argmax(numpy.abs(difference)))
    estimated_wns = min(estimated.values())
    extracted_wns = min(extracted.values())
    print(f"endpoint setup slack: {len(names)} endpoints, limit {limit:.2f} ps, {int(misses.sum())} beyond it, "
          f"mean difference {numpy.mean(difference):+.1f} ps, largest {difference[largest]:+.1f} ps "
          f"at {names[largest]}")
    print(f"  1000 worst extracted endpoints: {int(misses[worst_extracted].sum())} beyond the limit, "
          f"mean difference {numpy.mean(difference[worst_extracted]):+.1f} ps")
    print(f"  wns {estimated_wns:.1f} ps estimated, {extracted_wns:.1f} ps extracted")
    return not misses.any()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the routed length of each net")
    parser.add_argument("--estimated-spef", required=True)
    parser.add_argument("--wire-spef", required=True, help="OpenRCX SPEF with every coupling kept")
    parser.add_argument("--estimated-slack", required=True)
    parser.add_argument("--extracted-slack", required=True)
    arguments = parser.parse_args()

    try:
        nets = correlate.read_def(arguments.def_file)
        estimated, _ = correlate.read_spef(arguments.estimated_spef)
        extracted, _ = correlate.read_spef(arguments.wire_spef)
        coupled = coupling_lines(arguments.estimated_spef)
        if coupled:
            raise correlate.ReadError(f"{arguments.estimated_spef} has {coupled} coupling capacitors, and its "
                                      f"net totals would not be its wire capacitance")
        capacitance_met = capacitance_check(nets, estimated, extracted)
        slack_met = slack_check(arguments.estimated_slack, arguments.extracted_slack)
    except (OSError, ValueError, correlate.ReadError) as error:
        print(f"correlation: {error}", file=sys.stderr)
        return 1

    print(f"correlation: wire capacitance {'met' if capacitance_met else 'MISSED'}, "
          f"endpoint slack {'met' if slack_met else 'MISSED'}")
    return 0 if capacitance_met and slack_met else 1


if __name__ == "__main__":
    sys.exit(main())
