import argparse
import csv
import math
import re
import sys
from pathlib import Path

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1]
            elif macro and len(fields) >= 4 and fields[0] == "SIZE":
                sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


def components(def_path):
    text = Path(def_path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        sys.exit(f"FAIL read: no units or COMPONENTS section in {def_path}")
    dbu = float(units.group(1))
    cells = []
    for entry in section.group(2).split(";"):
        entry = " ".join(entry.split())
        if not entry.startswith("- "):
            continue
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not match:
            sys.exit(f"FAIL read: component not understood: {entry[:120]}")
        name, master, x, y, orient = match.groups()
        cells.append((name.replace("\\", ""), master, int(x) / dbu, int(y) / dbu, orient))
    if len(cells) != int(section.group(1)):
        sys.exit(f"FAIL read: {len(cells)} placed components of {section.group(1)} in {def_path}")
    return cells


def used_spares(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        sys.exit(f"FAIL used: {path} not read: {error}")
    names = set()
    for number, line in enumerate(lines, 1):
        fields = line.split("#", 1)[0].split()
        if len(fields) > 1:
            sys.exit(f"FAIL used: {path} line {number} holds more than one name: {line.strip()}")
        names.update(fields)
    return names


def main():
    parser = argparse.ArgumentParser(description="Distance from each register to the nearest spare of each kind.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--kinds", nargs="+", required=True, help="spare kinds that must be in reach")
    parser.add_argument("--reach", type=float, default=30.0, help="Manhattan distance allowed (um)")
    parser.add_argument("--list", help="write the spare list here")
    parser.add_argument("--report", help="write each register's distances here")
    parser.add_argument("--used", help="spares taken by a change, one name a line; coverage counts the others")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    spare_name = re.compile(re.escape(args.prefix) + r"(\d+)_([a-z]+?)(?:_\d+)?$")
    spares = {kind: [] for kind in args.kinds}
    listed = []
    registers = []
    for name, master, x, y, orient in components(args.def_path):
        if master not in sizes:
            sys.exit(f"FAIL read: no size for {master} in the LEF files")
        width, height = sizes[master]
        centre = (x + width / 2, y + height / 2)
        found = spare_name.match(name)
        if found:
            island, kind = found.groups()
            listed.append((name, kind, int(island), master, round(x, 3), round(y, 3), orient))
            if kind in spares:
                spares[kind].append((name, centre))
        elif REGISTER.match(master):
            registers.append((name, centre))

    missing = [kind for kind in args.kinds if not spares[kind]]
    if missing or not registers:
        sys.exit(f"FAIL spares: no spare of kinds {missing} or no register in {args.def_path}")

    # SPARES USED
    # Those named in --used leave the coverage, which then gives what remains
    # for the next change; the list keeps them, marked.

    used = None
    if args.used is not None:
        used = used_spares(args.used)
        unknown = sorted(used - {row[0] for row in listed})
        if unknown:
            sys.exit(f"FAIL used: {len(unknown)} names in {args.used} are no spare in {args.def_path}: "
                     + " ".join(unknown))
        provided = {kind: len(spares[kind]) for kind in args.kinds}
        spares = {kind: [spare for spare in spares[kind] if spare[0] not in used] for kind in args.kinds}

    if args.list:
        with open(args.list, "w", newline="") as out:
            out.write(f"# Written by scripts/spare_coverage.py from {args.def_path}; do not edit.\n")
            writer = csv.writer(out, lineterminator="\n")
            header = ["name", "kind", "island", "master", "x_um", "y_um", "orientation"]
            rows = sorted(listed, key=lambda row: (row[2], row[0]))
            if used is not None:
                header.append("used")
                rows = [row + ("yes" if row[0] in used else "no",) for row in rows]
            writer.writerow(header)
            writer.writerows(rows)

    worst = {kind: (0.0, "") for kind in args.kinds}
    out_of_reach = {kind: 0 for kind in args.kinds}
    rows = []
    for name, (x, y) in registers:
        row = [name]
        for kind in args.kinds:
            distance = min((abs(x - sx) + abs(y - sy) for _, (sx, sy) in spares[kind]), default=math.inf)
            row.append(f"{distance:.1f}")
            if distance > worst[kind][0]:
                worst[kind] = (distance, name)
            if distance > args.reach:
                out_of_reach[kind] += 1
        rows.append(row)
    if args.report:
        with open(args.report, "w") as out:
            out.write("register\t" + "\t".join(args.kinds) + "\n")
            for row in rows:
                out.write("\t".join(row) + "\n")

    islands = len({row[2] for row in listed})
    taken = "" if used is None else f", {len(used)} used"
    print(f"{islands} islands, {len(listed)} spare cells{taken}, {len(registers)} registers, reach {args.reach:.1f} um")
    failed = 0
    for kind in args.kinds:
        distance, name = worst[kind]
        verdict = "PASS" if out_of_reach[kind] == 0 else "FAIL"
        failed += verdict == "FAIL"
        left = "" if used is None else f" left of {provided[kind]}"
        print(f"{verdict} {kind}: {len(spares[kind])} spares{left}, farthest register {distance:.1f} um ({name}), "
              f"{out_of_reach[kind]} out of reach")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
