#!/usr/bin/env python3
"""Classes the setup paths of scripts/path_list.tcl by unit and cause.

Each endpoint's worst path falls in the first class whose rule it meets:
ports, macro reads and writes, the cycle-4 CQ update (the loop into its last_*
and result registers), the cycle-3 CQ read into the update_* registers, the tag
search, register reads, clock-gate enables and scan pins, then by the endpoint's unit. The table
gives each class's count and worst slack and its worst path, for the endpoints
short of a limit (ps, the stage margin that is asked for).

    scripts/path_classes.py LIST.tsv --limit 96 [--title TEXT] [--rst]
"""
import argparse
import re
import sys

CQ_UPDATE = re.compile(r"^u_queue_pointers\.(last_|post_result_)")
CQ_READ = re.compile(r"^u_queue_pointers\.update_")
TAG_SEARCH = re.compile(r"^u_tags\.(search_|free_head|tag_held)")
SCAN_PIN = re.compile(r"/(SE|SI)$")


def unit(name):
    """The unit of a pin or port: its first hierarchical name, or 'port'."""
    head = name.split(".", 1)
    if len(head) == 1 or "/" in head[0]:
        return "port" if "/" not in name else name.split("/", 1)[0]
    return head[0]


def base(name):
    """A register or port without bit index and cell suffix."""
    name = re.sub(r"\$_[A-Z_]+", "", name)
    name = re.sub(r"/[A-Za-z_0-9]+$", "", name)
    return re.sub(r"\[\d+\]", "", name)


def cause(row):
    start, end = row["startpoint"], row["endpoint"]
    if row["start_kind"] == "port":
        return f"port input {base(start)}"
    if row["end_kind"] == "port":
        return f"port output {base(end)}"
    if SCAN_PIN.search(end):
        return "scan pin"
    if row["start_kind"] == "macro":
        return f"macro read {base(start).split('.')[-2] if '.' in start else base(start)}"
    if row["end_kind"] == "macro":
        return f"macro write {base(end)}"
    if row["end_kind"] == "gate":
        return f"clock-gate enable {unit(end)}"
    if CQ_UPDATE.match(end):
        return "CQ update (cycle 4)"
    if CQ_READ.match(end):
        return "CQ read (cycle 3)"
    if TAG_SEARCH.match(end) or TAG_SEARCH.match(start):
        return "tag search"
    if start.startswith("u_registers."):
        return f"register read to {unit(end)}"
    return f"logic in {unit(end)}"


def read_list(path):
    rows = []
    period = None
    declared = None
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            if words[0] == "period_ps":
                period = float(words[1])
            elif words[0] == "slack_ps":
                header = words
            elif words[0] == "endpoints":
                declared = int(words[1])
            elif header and len(words) == len(header):
                row = dict(zip(header, words))
                row["slack_ps"] = float(row["slack_ps"])
                rows.append(row)
            else:
                raise SystemExit(f"{path}:{number}: line not understood: {line.strip()}")
    if period is None or header is None or declared is None:
        raise SystemExit(f"{path}: period, header or endpoint count missing")
    if declared != len(rows):
        raise SystemExit(f"{path}: {len(rows)} endpoints read, the list declares {declared}")
    return period, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("list")
    parser.add_argument("--limit", type=float, required=True, help="slack in ps below which a path is short")
    parser.add_argument("--title", default="")
    parser.add_argument("--rst", action="store_true", help="an RST list table")
    arguments = parser.parse_args()
    period, rows = read_list(arguments.list)
    short = [row for row in rows if row["slack_ps"] < arguments.limit]
    classes = {}
    for row in short:
        classes.setdefault(cause(row), []).append(row)
    order = sorted(classes.items(), key=lambda item: min(r["slack_ps"] for r in item[1]))
    if arguments.rst:
        print(f".. list-table:: {arguments.title}" if arguments.title else ".. list-table::")
        print("   :header-rows: 1\n")
        print("   * - Class\n     - Endpoints\n     - Worst slack (ps)\n     - Worst path")
        for name, members in order:
            worst = min(members, key=lambda r: r["slack_ps"])
            print(f"   * - {name}\n     - {len(members)}\n     - {worst['slack_ps']:+.1f}\n"
                  f"     - ``{worst['startpoint']}`` to ``{worst['endpoint']}`` ({worst['levels']} cells)")
    else:
        print(f"{arguments.title} period {period:.1f} ps, {len(short)} of {len(rows)} listed endpoints below {arguments.limit:.1f} ps")
        for name, members in order:
            worst = min(members, key=lambda r: r["slack_ps"])
            print(f"{len(members):6d} {worst['slack_ps']:+7.1f}  {name:45s} {worst['startpoint']} -> {worst['endpoint']}")
    if not rows:
        print("path_classes: the list holds no endpoint", file=sys.stderr)


if __name__ == "__main__":
    main()
