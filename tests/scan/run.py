#!/usr/bin/env python3
"""Scan shift simulation of the stitched netlist, 16 chains on clk and one on ring_clk"""

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHAIN_DOMAINS = ["clk"] * 16 + ["ring_clk"]
MACROS = ["fakeram_256x128", "fakeregfile_128x64", "fakeram7_64x256", "fakeram7_128x64", "fakeregfile_64x64"]
CELL_FILES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]


def fail(message):
    print(f"scan: {message}", file=sys.stderr)
    sys.exit(1)


def read_chains(path):
    """Rows of the chain report: chain domain length first last"""
    lines = [line.split() for line in Path(path).read_text().splitlines() if line.strip()]
    if not lines or lines[0] != ["chain", "domain", "length", "first", "last"]:
        fail(f"{path}: no header 'chain domain length first last'")
    lengths = {}
    for fields in lines[1:]:
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"{path}: unparsed line '{' '.join(fields)}'")
        chain, domain, length = int(fields[0]), fields[1], int(fields[2])
        if chain >= len(CHAIN_DOMAINS) or chain in lengths:
            fail(f"{path}: unexpected chain {chain}")
        if domain != CHAIN_DOMAINS[chain]:
            fail(f"{path}: chain {chain} is on {domain}, expected {CHAIN_DOMAINS[chain]}")
        if length < 1:
            fail(f"{path}: chain {chain} is empty")
        lengths[chain] = length
    if sorted(lengths) != list(range(len(CHAIN_DOMAINS))):
        fail(f"{path}: {len(lengths)} chains, expected {len(CHAIN_DOMAINS)}")
    return lengths


def tech_platform(path):
    match = re.search(r"^set tech\(platform\) (\S+)$", Path(path).read_text(), re.M)
    if not match:
        fail(f"{path} sets no tech(platform)")
    return Path(match.group(1))


def write_cell_models(platform, out):
    """Run-time copies of the kit's cell models, one for each threshold flavour of the netlist"""
    source = platform / "verilog" / "stdcell"
    texts = []
    for group in CELL_FILES:
        found = sorted(source.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(found) != 1:
            fail(f"{source}: expected one model file of {group}, found {len(found)}")
        texts.append(found[0].read_text())
    empty = source / "empty.v"
    if not empty.is_file():
        fail(f"missing {empty}")
    texts.append(empty.read_text())

    files = []
    for flavour in ("L", "SL"):
        path = out / f"cells_{flavour}.v"
        path.write_text("\n".join(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text) for text in texts))
        files.append(path)
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the scan stitch stage")
    parser.add_argument("--tech", required=True, help="tech.tcl of the technology set-up")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command, given an option file with -f")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--expect-fail", default="", help="chains that must fail, as 0,1 (a check of the bench)")
    args = parser.parse_args()

    lengths = read_chains(args.chains)
    netlist = Path(args.netlist)
    if not netlist.is_file():
        fail(f"missing netlist {netlist}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Every flop of the netlist must be on a chain
    flops = len(re.findall(r"^\s*S?DF\w*_ASAP7_75t_S?L\s", netlist.read_text(), re.M))
    if flops != sum(lengths.values()):
        fail(f"the netlist holds {flops} flops, the chains {sum(lengths.values())}")

    # Sources and plusargs
    sources = write_cell_models(tech_platform(args.tech), out)
    sources += [ROOT / "models" / f"{macro}.sv" for macro in MACROS]
    sources += [netlist.resolve(), ROOT / "tests" / "scan" / "tb_scan.sv"]
    for path in sources:
        if not Path(path).is_file():
            fail(f"missing {path}")
    options = [str(path) for path in sources]
    options += [f"+length_{chain}={lengths[chain]}" for chain in sorted(lengths)]
    options += [f"+seed={args.seed}"]
    # The shift mode opens every macro clock gate, so the models check no clock gating here
    options += ["+no_clock_gating_check"]
    (out / "sim.f").write_text("\n".join(options) + "\n")

    # Simulation
    command = shlex.split(args.simulate) + ["-f", str(out / "sim.f")]
    log_path = out / "sim.log"
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"simulation timed out after {args.timeout} s, see {log_path}")
        except FileNotFoundError:
            fail(f"no simulator '{command[0]}'")
    log_text = log_path.read_text()

    # Results: one line for each chain and the closing count
    passed = {int(chain) for chain in re.findall(r"^PASS chain (\d+):", log_text, re.M)}
    failed = {int(chain) for chain in re.findall(r"^FAIL chain (\d+):", log_text, re.M)}
    closing = re.search(r"^(\d+) passed, (\d+) failed$", log_text, re.M)
    if passed | failed != set(lengths) or passed & failed or not closing:
        fail(f"simulation ended with {status} and reported {len(passed | failed)} of {len(lengths)} chains, see {log_path}")
    if (int(closing.group(1)), int(closing.group(2))) != (len(passed), len(failed)):
        fail(f"closing count disagrees with the chain lines, see {log_path}")
    for line in re.findall(r"^(?:PASS|FAIL) chain .*$", log_text, re.M):
        print(line)

    if args.expect_fail:
        expected = {int(chain) for chain in args.expect_fail.split(",")}
        if status != 0 and failed == expected:
            print(f"scan: the broken netlist failed as expected, on chains {sorted(failed)}")
            return
        fail(f"the broken netlist should fail on chains {sorted(expected)}, failed on {sorted(failed)} (exit {status})")

    if status != 0 or failed:
        fail(f"{len(failed)} chains failed (exit {status}), see {log_path}")
    print(f"{len(passed)} passed, 0 failed")


if __name__ == "__main__":
    main()
