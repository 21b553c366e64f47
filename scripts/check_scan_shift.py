import argparse
import re
import sys
from collections import Counter
from pathlib import Path

CHAINS = 16

# Cells with no pins and no function, which the Liberty models leave out.
PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$")


def stitched_lengths(record):
    lengths = Counter()
    for number, line in enumerate(Path(record).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit():
            sys.exit(f"FAIL record: line {number} of {record} not understood: {line}")
        lengths[int(fields[0])] += 1
    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"FAIL record: chains {sorted(lengths)} in {record}, 0 to {CHAINS - 1} wanted")
    return lengths


def prepare(args):
    lengths = stitched_lengths(args.record)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / "netlist.v"
    with open(args.netlist) as source, open(netlist, "w") as copy:
        for line in source:
            if not PHYSICAL.match(line):
                copy.write(line)
    cycles = max(lengths.values()) + 200
    files = [*args.models, str(netlist), args.bench, f"+cycles={cycles}"]
    (work / "files.f").write_text("\n".join(files) + "\n")


def judge(args):
    lengths = stitched_lengths(args.record)
    results = {}
    for line in Path(args.log).read_text().splitlines():
        found = re.match(r"SCAN chain (\d+) (.*)$", line)
        if found:
            results[int(found.group(1))] = found.group(2)
    failures = 0
    for chain in range(CHAINS):
        stitched = lengths[chain]
        polarity = "inverted" if stitched % 2 else "true"
        text = results.get(chain, "no line in the log")
        seen = re.match(r"length (\d+) (inverted|true) mismatches (\d+) of (\d+)$", text)
        passed = (seen is not None and int(seen.group(1)) == stitched and seen.group(2) == polarity
                  and int(seen.group(3)) == 0 and int(seen.group(4)) > 0)
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} chain {chain}: stitched {stitched} flops, {polarity} wanted; "
              f"simulated {text}")
    print(f"scan shift: {CHAINS - failures} chains passed, {failures} failed")
    return 1 if failures else 0


parser = argparse.ArgumentParser()
steps = parser.add_subparsers(dest="step", required=True)
step = steps.add_parser("prepare")
step.add_argument("--netlist", required=True)
step.add_argument("--record", required=True)
step.add_argument("--work", required=True)
step.add_argument("--bench", required=True)
step.add_argument("--models", nargs="+", required=True)
step = steps.add_parser("judge")
step.add_argument("--log", required=True)
step.add_argument("--record", required=True)
args = parser.parse_args()
if args.step == "prepare":
    prepare(args)
else:
    sys.exit(judge(args))
