import argparse
import random
import re
import subprocess
import sys
import tempfile
from collections import deque
from pathlib import Path

# Every length in these layouts is kept in steps of 0.1 um (100 DEF
# units), so that a lattice search at that step gives the exact path length
# to set against the script's.

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "spare_coverage.py"
STEP = 100
CELL = 2

LEF = """VERSION 5.8 ;
SITE case_site
  CLASS CORE ;
  SIZE 0.1 BY 0.2 ;
END case_site
MACRO DFFHQNx1_CASE
  CLASS CORE ;
  SIZE 0.2 BY 0.2 ;
  SITE case_site ;
  PIN D
    DIRECTION INPUT ;
    PORT
      LAYER M1 ;
      RECT 0.0 0.0 0.1 0.1 ;
    END
  END D
END DFFHQNx1_CASE
MACRO INVx1_CASE
  CLASS CORE ;
  SIZE 0.2 BY 0.2 ;
END INVx1_CASE
MACRO NAND2x1_CASE
  CLASS CORE ;
  SIZE 0.2 BY 0.2 ;
END NAND2x1_CASE
MACRO RAM_CASE
  CLASS BLOCK ;
  SIZE 2.0 BY 8.0 ;
  PIN clk
    DIRECTION INPUT ;
    PORT
      CLASS CORE ;
      LAYER M4 ;
      RECT 0.0 0.0 0.1 0.1 ;
    END
  END clk
  OBS
    LAYER M1 ;
    RECT 0.0 0.0 2.0 8.0 ;
  END
END RAM_CASE
MACRO QUEUE_CASE
  SIZE 2.0 BY 8.0 ;
END QUEUE_CASE
MACRO RAM_NOSIZE
  CLASS BLOCK ;
  PIN clk
    DIRECTION INPUT ;
  END clk
END RAM_NOSIZE
SITE case_site_tall
  CLASS CORE ;
  SIZE 0.1 BY 0.4 ;
END case_site_tall
END LIBRARY
"""

MASTERS = {"register": "DFFHQNx1_CASE", "inverter": "INVx1_CASE", "nand": "NAND2x1_CASE"}
MACROS = {"RAM_CASE", "QUEUE_CASE", "RAM_NOSIZE"}
PATH = ["--metric", "path", "--keepout", "0.3"]


def write_def(path, width, height, cells):
    """cells: (name, master, x, y, orientation), lengths in steps."""
    lines = ["VERSION 5.8 ;", "DESIGN case ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {width * STEP} {height * STEP} ) ;"]
    for row in range(height // 2):
        lines.append(f"ROW ROW_{row} case_site 0 {row * 2 * STEP} N DO {width} BY 1 STEP {STEP} 0 ;")
    lines.append(f"COMPONENTS {len(cells)} ;")
    for name, master, x, y, orientation in cells:
        status = "FIXED" if master in MACROS else "PLACED"
        lines.append(f"    - {name} {master} + {status} ( {x * STEP} {y * STEP} ) {orientation} ;")
    lines += ["END COMPONENTS", "END DESIGN", ""]
    Path(path).write_text("\n".join(lines))


def run(work, name, cells, kinds, reach, extra, size=(200, 100)):
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    write_def(folder / "case.def", size[0], size[1], cells)
    metric = "path" if "path" in extra else "centre"
    command = [sys.executable, str(SCRIPT), "--def", str(folder / "case.def"), "--lef", str(work / "case.lef"),
               "--kinds", *kinds, "--reach", str(reach), "--report", str(folder / f"reach_{metric}.tsv"), *extra]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(folder / "log.txt", "a") as log:
        log.write(" ".join(command) + "\n" + result.stdout + result.stderr + f"exit {result.returncode}\n")
    return result.returncode, result.stdout + result.stderr


# LATTICE SEARCH
# Squares of one step are free unless a keep-out covers them. A step along
# a lattice line is allowed when a free square lies on either side of it.

def lattice_distances(size, keepouts, sources):
    width, height = size
    free = [[True] * height for _ in range(width)]
    for x0, y0, x1, y1 in keepouts:
        for i in range(max(x0, 0), min(x1, width)):
            for j in range(max(y0, 0), min(y1, height)):
                free[i][j] = False

    def square(i, j):
        return 0 <= i < width and 0 <= j < height and free[i][j]

    distance = {}
    queue = deque()
    for node in sources:
        distance[node] = 0
        queue.append(node)
    while queue:
        i, j = queue.popleft()
        moves = [((i + 1, j), square(i, j - 1) or square(i, j)), ((i - 1, j), square(i - 1, j - 1) or square(i - 1, j)),
                 ((i, j + 1), square(i - 1, j) or square(i, j)), ((i, j - 1), square(i - 1, j - 1) or square(i, j - 1))]
        for there, allowed in moves:
            if allowed and there not in distance:
                distance[there] = distance[(i, j)] + 1
                queue.append(there)
    return distance


def read_report(path):
    rows = [line.split("\t") for line in Path(path).read_text().splitlines()]
    return {row[0]: row[1:] for row in rows[1:]}


def random_case(seed):
    generator = random.Random(seed)
    size = (generator.randrange(100, 240, 2), generator.randrange(90, 200, 2))
    keepout = generator.choice([0, 2, 3, 11])
    cells = []
    keepouts = []
    for index in range(generator.randint(1, 4)):
        master = generator.choice(["RAM_CASE", "QUEUE_CASE"])
        orientation = generator.choice(["N", "FN", "S", "E", "W", "FE"])
        width, height = (80, 20) if orientation in ("E", "W", "FE") else (20, 80)
        x = generator.randrange(-5, size[0] - width + 5)
        y = generator.randrange(-5, size[1] - height + 5)
        cells.append((f"u_macro_{index}", master, x, y, orientation))
        keepouts.append((x - keepout, y - keepout, x + width + keepout, y + height + keepout))

    # A centre must touch a free square: the seam of two keep-outs that abut
    # holds no cell in a real layout.
    def covered(i, j):
        return any(x0 <= i < x1 and y0 <= j < y1 for x0, y0, x1, y1 in keepouts)

    def placeable():
        while True:
            x = generator.randrange(0, size[0] - CELL + 1)
            y = generator.randrange(0, size[1] // 2) * 2
            i, j = x + 1, y + 1
            if not all(covered(i - a, j - b) for a in (0, 1) for b in (0, 1)):
                return x, y

    spares = {}
    for kind in ("inverter", "nand"):
        for index in range(generator.randint(1, 5)):
            x, y = placeable()
            cells.append((f"spare_{index}_{kind}", MASTERS[kind], x, y, "N"))
            spares.setdefault(kind, []).append((x + 1, y + 1))
    registers = {}
    for index in range(40):
        x, y = placeable()
        cells.append((f"u_core.state_{index}", MASTERS["register"], x, y, generator.choice(["N", "FS"])))
        registers[f"u_core.state_{index}"] = (x + 1, y + 1)
    return size, keepout, cells, keepouts, spares, registers


def cases(work, random_count):
    misses = []

    def expect(name, status, output, code, pattern):
        found = re.search(pattern, output, re.M)
        verdict = "as expected" if status == code and found else "MISSED"
        print(f"{name}: exit {status}, {verdict}")
        if verdict != "as expected":
            misses.append(f"{name}: exit {status} (expected {code}), wanted /{pattern}/ in:\n{output}")

    def register(name, x, y, orientation="N"):
        return (f"u_core.{name}", MASTERS["register"], x, y, orientation)

    def inverter(index, x, y):
        return (f"spare_{index}_inverter", MASTERS["inverter"], x, y, "N")

    # BEHIND THE MACRO
    # The keep-out spans x 8.7 to 11.3 um and y 0.7 to 9.3 um. The register
    # at centre (8.1, 5.1) is 3.6 um from the spare at (11.7, 5.1), and 12.0 um
    # round the top of the keep-out (4.2 + 3.6 + 4.2).

    behind = [("u_ram", "RAM_CASE", 90, 10, "N"), inverter(0, 116, 50), register("near", 124, 50, "FS"),
              register("behind", 80, 50)]
    status, output = run(work, "behind", behind, ["inverter"], 5, [])
    expect("behind, centre", status, output, 0,
           r"^PASS inverter: 1 spares, farthest register 3\.6 um \(u_core\.behind\), 0 out of reach$")
    status, output = run(work, "behind", behind, ["inverter"], 5, PATH)
    expect("behind, path", status, output, 1,
           r"^FAIL inverter: 1 spares, farthest register 12\.0 um \(u_core\.behind\), 1 out of reach$")
    expect("behind, path summary", status, output, 1,
           r"^1 islands, 1 spare cells, 2 registers, reach 5\.0 um, path round 1 macros with a keep-out of 0\.30 um$")

    # The same macro known by name only, its LEF giving no class
    named = [("u_queue", "QUEUE_CASE", 90, 10, "N")] + behind[1:]
    status, output = run(work, "named", named, ["inverter"], 5, PATH + ["--macros", "QUEUE_CASE"])
    expect("named, path", status, output, 1, r"^FAIL inverter: .* 12\.0 um \(u_core\.behind\), 1 out of reach$")
    status, output = run(work, "named", named, ["inverter"], 5, PATH)
    expect("named, without --macros", status, output, 1, r"^FAIL path: no macro of LEF class BLOCK")

    # Turned a quarter, the macro lies along the rows, x 6.0 to 14.0 um and
    # y 2.0 to 4.0 um. The register at (10.1, 1.1) goes round its right end
    # to the spare at (10.1, 5.1): 4.2 + 4.0 + 4.2 um.
    turned = [("u_ram", "RAM_CASE", 60, 20, "E"), inverter(0, 100, 50), register("under", 100, 10)]
    status, output = run(work, "turned", turned, ["inverter"], 5, [])
    expect("turned, centre", status, output, 0, r"^PASS inverter: .* 4\.0 um \(u_core\.under\), 0 out of reach$")
    status, output = run(work, "turned", turned, ["inverter"], 5, PATH)
    expect("turned, path", status, output, 1, r"^FAIL inverter: .* 12\.4 um \(u_core\.under\), 1 out of reach$")

    # OPEN PATHS
    # The register at (7.1, 0.1) is nearest to the spare at (13.1, 2.1) on
    # the far side of the macro, and reaches it under the keep-out. Every
    # distance is the same by both metrics, the largest 8.6 um.

    open_cells = [("u_ram", "RAM_CASE", 90, 10, "N"), inverter(0, 20, 60), inverter(1, 130, 20),
                  register("left", 50, 20), register("low", 70, 0), register("low_2", 50, 4, "FS")]
    status, output = run(work, "open", open_cells, ["inverter"], 10, [])
    expect("open, centre", status, output, 0, r"^PASS inverter: 2 spares, farthest register 8\.6 um \(u_core\.low_2\)")
    centre_lines = [line for line in output.splitlines() if line.startswith(("PASS", "FAIL"))]
    status, output = run(work, "open", open_cells, ["inverter"], 10, PATH)
    expect("open, path", status, output, 0, r"^PASS inverter: 2 spares, farthest register 8\.6 um \(u_core\.low_2\)")
    path_lines = [line for line in output.splitlines() if line.startswith(("PASS", "FAIL"))]
    centre_report = (work / "open" / "reach_centre.tsv").read_text()
    path_report = (work / "open" / "reach_path.tsv").read_text()
    expect("open, reports equal", 0 if centre_report == path_report and centre_lines == path_lines else 1,
           centre_report + path_report, 0, r"^u_core\.low\t8\.0$")

    # MACROS WITHOUT A SIZE
    nosize = [("u_ram", "RAM_NOSIZE", 90, 10, "N")] + behind[1:]
    status, output = run(work, "nosize", nosize, ["inverter"], 5, PATH)
    expect("class BLOCK without SIZE", status, output, 1, r"^FAIL read: no size for RAM_NOSIZE in the LEF files$")
    status, output = run(work, "nosize_named", behind, ["inverter"], 5, PATH + ["--macros", "RAM_UNKNOWN"])
    expect("named macro in no LEF", status, output, 1, r"^FAIL read: no size for macro RAM_UNKNOWN in the LEF files$")
    status, output = run(work, "site", behind + [("u_filler", "case_site_tall", 10, 10, "N")], ["inverter"], 5, PATH)
    expect("site taken for a master", status, output, 1, r"^FAIL read: no size for case_site_tall in the LEF files$")
    status, output = run(work, "unplaced", behind, ["inverter"], 5, PATH + ["--macros", "QUEUE_CASE"])
    expect("named macro not placed", status, output, 1, r"^FAIL path: macros named but not placed in .*: QUEUE_CASE$")

    # CELLS OUT OF THE PATH'S REACH
    inside = behind[:3] + [register("inside", 88, 50)]
    status, output = run(work, "inside", inside, ["inverter"], 5, PATH)
    expect("register in a keep-out", status, output, 1, r"^FAIL path: 1 cell centres lie outside the core or "
           r"in a keep-out: u_core\.inside \(in the keep-out of u_ram\)$")
    edge = behind[:3] + [register("edge", 86, 50)]
    status, output = run(work, "edge", edge, ["inverter"], 5, PATH)
    expect("register on a keep-out edge", status, output, 1,
           r"^FAIL inverter: .* 11\.4 um \(u_core\.edge\), 1 out of reach$")
    walled = [("u_ram", "RAM_CASE", 90, 3, "N"), inverter(0, 116, 10), register("near", 124, 10),
              register("walled", 80, 10)]
    status, output = run(work, "walled", walled, ["inverter"], 50, PATH, size=(200, 20))
    expect("register walled off", status, output, 1, r"^FAIL inverter: .* inf um \(u_core\.walled\), 1 out of reach$")
    status, output = run(work, "norows", behind, ["inverter"], 5, PATH, size=(200, 1))
    expect("no rows", status, output, 1, r"^FAIL path: no core area in .*: no ROW$")
    status, output = run(work, "nokeepout", behind, ["inverter"], 5, ["--metric", "path"])
    expect("path without --keepout", status, output, 2, r"--metric path needs --keepout of 0 um or more")

    # RANDOM LAYOUTS AGAINST THE LATTICE SEARCH
    # The layouts must hold registers that the keep-outs send the long way
    # round, else they would show nothing that the centre metric does not.

    detours = 0
    for seed in range(1, random_count + 1):
        size, keepout, cells, keepouts, spares, registers = random_case(seed)
        name = f"random_{seed}"
        extra = ["--metric", "path", "--keepout", f"{keepout / 10:.1f}"]
        if any(cell[1] == "QUEUE_CASE" for cell in cells):
            extra += ["--macros", "QUEUE_CASE"]
        status, output = run(work, name, cells, ["inverter", "nand"], 1000, extra, size=size)
        if status not in (0, 1) or not (work / name / "reach_path.tsv").exists():
            misses.append(f"{name}: exit {status}:\n{output}")
            print(f"{name}: exit {status}, MISSED")
            continue
        report = read_report(work / name / "reach_path.tsv")
        unreached = sum(value == "inf" for row in report.values() for value in row)
        wrong = [] if (status == 1) == (unreached > 0) else [f"exit {status} with {unreached} walled off"]
        for column, kind in enumerate(("inverter", "nand")):
            distances = lattice_distances(size, keepouts, spares[kind])
            for register_name, node in registers.items():
                steps = distances.get(node)
                expected = "inf" if steps is None else f"{steps / 10:.1f}"
                straight = min(abs(node[0] - x) + abs(node[1] - y) for x, y in spares[kind])
                detours += steps is None or steps > straight
                if report[register_name][column] != expected:
                    wrong.append(f"{register_name} {kind} {report[register_name][column]} (lattice {expected})")
        verdict = "as expected" if not wrong else "MISSED"
        print(f"{name}: {len(keepouts)} macros, keep-out {keepout / 10:.1f} um, {len(registers)} registers "
              f"({unreached} distances walled off) set against the lattice, {verdict}")
        if wrong:
            misses.append(f"{name}: {len(wrong)} distances differ from the lattice search: " + ", ".join(wrong[:5]))
    print(f"random layouts: {detours} distances longer than by centre")
    if random_count and detours < random_count:
        misses.append(f"random layouts: only {detours} distances longer than by centre in {random_count} layouts")
    return misses


def main():
    parser = argparse.ArgumentParser(description="Cases of the spare coverage's path metric.")
    parser.add_argument("--out", help="folder for the cases; a temporary one if not given")
    parser.add_argument("--random", type=int, default=30, help="random layouts set against the lattice search")
    args = parser.parse_args()
    with tempfile.TemporaryDirectory() as scratch:
        work = Path(args.out or scratch)
        work.mkdir(parents=True, exist_ok=True)
        (work / "case.lef").write_text(LEF)
        misses = cases(work, args.random)
    for miss in misses:
        print(f"MISS {miss}")
    print(f"spare path cases: {len(misses)} missed")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
