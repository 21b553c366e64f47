import argparse
import bisect
import csv
import heapq
import math
import re
import sys
from pathlib import Path

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
TURNED = {"E", "W", "FE", "FW"}


def read_lefs(paths):
    sizes = {}
    classes = {}
    sites = {}
    for path in paths:
        macro = site = None
        block = None
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if not fields:
                continue
            if block is not None:
                if fields[0] == "END" and fields[1:2] == block:
                    block = None
                continue
            if len(fields) == 2 and fields[0] == "MACRO":
                macro, site = fields[1], None
            elif len(fields) == 2 and fields[0] == "SITE" and macro is None:
                site = fields[1]
            elif site is not None:
                if fields[0] == "END" and fields[1:2] == [site]:
                    site = None
                elif fields[0] == "SIZE" and len(fields) >= 4:
                    sites[site] = (float(fields[1]), float(fields[3]))
            elif macro is None:
                continue
            elif fields[0] == "END" and fields[1:2] == [macro]:
                macro = None
            elif fields[0] == "PIN":
                block = fields[1:2]
            elif fields[0] == "OBS":
                block = []
            elif fields[0] == "SIZE" and len(fields) >= 4:
                sizes[macro] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "CLASS" and len(fields) >= 2:
                classes[macro] = fields[1].rstrip(";")
    return sizes, classes, sites


def components(def_path):
    text = Path(def_path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        sys.exit(f"FAIL read: no units or COMPONENTS section in {def_path}")
    dbu = float(units.group(1))
    rows = []
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                           r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?", text, re.M):
        site, x, y, orient, across, up, step_x, step_y = row.groups()
        step = None if step_x is None else (int(step_x) / dbu, int(step_y) / dbu)
        rows.append((site, int(x) / dbu, int(y) / dbu, orient, int(across or 1), int(up or 1), step))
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
    return cells, rows


def core_box(rows, sites):
    """Bounding box of the rows, or the reason it has none."""
    if not rows:
        return None, "no ROW"
    boxes = []
    for site, x, y, orient, across, up, step in rows:
        if site not in sites:
            return None, f"no size for site {site} in the LEF files"
        if orient in TURNED:
            return None, f"row of site {site} turned {orient}"
        width, height = sites[site]
        step_x, step_y = step or (width, height)
        boxes.append((x, y, x + step_x * (across - 1) + width, y + step_y * (up - 1) + height))
    return tuple(function(box[k] for box in boxes) for k, function in enumerate((min, min, max, max))), ""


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


# PATH ROUND THE MACROS
# A shortest rectilinear path among rectangles can always be drawn on the
# grid of lines through the rectangles' edges and its two ends. Each kind
# gets one grid, from the keep-out boxes, the core and its own spares, and
# one multi-source Dijkstra over it. A register then reaches the grid at a
# corner of the free grid cell that holds it, so its distance is the least
# of the four corners' distances plus its own Manhattan step to each.
# A grid edge can be used when a free cell lies on either side of it: a
# path may run along a keep-out but not through the seam of two that abut.

class PathField:
    def __init__(self, core, boxes, sources):
        left, bottom, right, top = core
        self.xs = sorted({x for x in [left, right] + [b[0] for b in boxes] + [b[2] for b in boxes]
                          + [s[0] for s in sources] if left <= x <= right})
        self.ys = sorted({y for y in [bottom, top] + [b[1] for b in boxes] + [b[3] for b in boxes]
                          + [s[1] for s in sources] if bottom <= y <= top})
        width, height = len(self.xs), len(self.ys)
        self.cell_free = bytearray([1]) * ((width - 1) * (height - 1))
        for x0, y0, x1, y1 in boxes:
            for j in range(bisect.bisect_left(self.ys, y0), bisect.bisect_right(self.ys, y1) - 1):
                for i in range(bisect.bisect_left(self.xs, x0), bisect.bisect_right(self.xs, x1) - 1):
                    self.cell_free[j * (width - 1) + i] = 0

        def free(i, j):
            return 0 <= i < width - 1 and 0 <= j < height - 1 and self.cell_free[j * (width - 1) + i]

        right_open = bytearray(free(i, j - 1) or free(i, j) for j in range(height) for i in range(width))
        up_open = bytearray(free(i - 1, j) or free(i, j) for j in range(height) for i in range(width))

        # Dijkstra from every source at once
        dist = [math.inf] * (width * height)
        heap = []
        for x, y in sources:
            node = self.ys.index(y) * width + self.xs.index(x)
            dist[node] = 0.0
            heap.append((0.0, node))
        heapq.heapify(heap)
        while heap:
            here, node = heapq.heappop(heap)
            if here > dist[node]:
                continue
            j, i = divmod(node, width)
            steps = []
            if i + 1 < width and right_open[node]:
                steps.append((node + 1, self.xs[i + 1] - self.xs[i]))
            if i > 0 and right_open[node - 1]:
                steps.append((node - 1, self.xs[i] - self.xs[i - 1]))
            if j + 1 < height and up_open[node]:
                steps.append((node + width, self.ys[j + 1] - self.ys[j]))
            if j > 0 and up_open[node - width]:
                steps.append((node - width, self.ys[j] - self.ys[j - 1]))
            for there, step in steps:
                if here + step < dist[there]:
                    dist[there] = here + step
                    heapq.heappush(heap, (here + step, there))
        self.dist = dist

    def spans(self, lines, value):
        index = bisect.bisect_right(lines, value) - 1
        found = [index - 1, index] if 0 <= index < len(lines) and lines[index] == value else [index]
        return [k for k in found if 0 <= k < len(lines) - 1]

    def distance(self, x, y):
        width = len(self.xs)
        best = math.inf
        for j in self.spans(self.ys, y):
            for i in self.spans(self.xs, x):
                if not self.cell_free[j * (width - 1) + i]:
                    continue
                for cx, cy in ((i, j), (i + 1, j), (i, j + 1), (i + 1, j + 1)):
                    reach = self.dist[cy * width + cx] + abs(x - self.xs[cx]) + abs(y - self.ys[cy])
                    best = min(best, reach)
        return best


def main():
    parser = argparse.ArgumentParser(description="Distance from each register to the nearest spare of each kind.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--kinds", nargs="+", required=True, help="spare kinds that must be in reach")
    parser.add_argument("--reach", type=float, default=30.0, help="distance allowed (um)")
    parser.add_argument("--list", help="write the spare list here")
    parser.add_argument("--report", help="write each register's distances here")
    parser.add_argument("--used", help="spares taken by a change, one name a line; coverage counts the others")
    parser.add_argument("--metric", choices=["centre", "path"], default="centre",
                        help="centre: Manhattan distance between centres; path: shortest rectilinear path "
                             "round the macros' keep-outs")
    parser.add_argument("--keepout", type=float, help="keep-out round each macro (um), for --metric path")
    parser.add_argument("--macros", nargs="+", default=[],
                        help="masters to treat as macros besides those of LEF class BLOCK, for --metric path")
    args = parser.parse_args()
    if args.metric == "path" and (args.keepout is None or args.keepout < 0):
        parser.error("--metric path needs --keepout of 0 um or more")
    if args.metric != "path" and (args.keepout is not None or args.macros):
        parser.error("--keepout and --macros apply to --metric path only")

    sizes, classes, sites = read_lefs(args.lef)
    for master in args.macros:
        if master not in sizes:
            sys.exit(f"FAIL read: no size for macro {master} in the LEF files")
    macro_masters = set(args.macros) | {master for master, kind in classes.items() if kind == "BLOCK"}
    spare_name = re.compile(re.escape(args.prefix) + r"(\d+)_([a-z]+?)(?:_\d+)?$")
    spares = {kind: [] for kind in args.kinds}
    listed = []
    registers = []
    boxes = []
    cells, core_rows = components(args.def_path)
    for name, master, x, y, orient in cells:
        if master not in sizes:
            sys.exit(f"FAIL read: no size for {master} in the LEF files")
        width, height = sizes[master]
        centre = (x + width / 2, y + height / 2)
        if master in macro_masters:
            if orient in TURNED:
                width, height = height, width
            boxes.append((name, master, x, y, x + width, y + height))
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

    # PATH METRIC
    # Coordinates are rounded to 0.1 nm so that a centre or an edge that
    # meets a box edge compares equal to it.

    grids = {}
    if args.metric == "path":
        core, reason = core_box(core_rows, sites)
        if core is None:
            sys.exit(f"FAIL path: no core area in {args.def_path}: {reason}")
        if not boxes:
            sys.exit(f"FAIL path: no macro of LEF class BLOCK or named by --macros in {args.def_path}")
        unplaced = sorted(set(args.macros) - {box[1] for box in boxes})
        if unplaced:
            sys.exit(f"FAIL path: macros named but not placed in {args.def_path}: " + " ".join(unplaced))
        core = tuple(round(value, 4) for value in core)
        grow = (-args.keepout, -args.keepout, args.keepout, args.keepout)
        keepouts = [tuple(round(edge + step, 4) for edge, step in zip(box[2:], grow)) for box in boxes]
        registers = [(name, (round(x, 4), round(y, 4))) for name, (x, y) in registers]
        spares = {kind: [(name, (round(x, 4), round(y, 4))) for name, (x, y) in spares[kind]] for kind in args.kinds}
        stranded = []
        for name, (x, y) in registers + [spare for kind in args.kinds for spare in spares[kind]]:
            if not (core[0] <= x <= core[2] and core[1] <= y <= core[3]):
                stranded.append(f"{name} (outside the core)")
            for box, (x0, y0, x1, y1) in zip(boxes, keepouts):
                if x0 < x < x1 and y0 < y < y1:
                    stranded.append(f"{name} (in the keep-out of {box[0]})")
        if stranded:
            sys.exit(f"FAIL path: {len(stranded)} cell centres lie outside the core or in a keep-out: "
                     + ", ".join(stranded[:5]))
        for kind in args.kinds:
            grids[kind] = PathField(core, keepouts, [centre for _, centre in spares[kind]])

    worst = {kind: (0.0, "") for kind in args.kinds}
    out_of_reach = {kind: 0 for kind in args.kinds}
    rows = []
    for name, (x, y) in registers:
        row = [name]
        for kind in args.kinds:
            if kind in grids:
                distance = grids[kind].distance(x, y)
            else:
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
    around = ""
    if args.metric == "path":
        around = f", path round {len(boxes)} macros with a keep-out of {args.keepout:.2f} um"
    print(f"{islands} islands, {len(listed)} spare cells{taken}, {len(registers)} registers, "
          f"reach {args.reach:.1f} um{around}")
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
