import argparse
import fnmatch
import hashlib
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


def fail(message):
    sys.exit(f"FAIL handoff: {message}")


def read_report(signoff):
    path = Path(signoff) / "report.json"
    if not path.is_file():
        fail(f"no sign-off report at {path}")
    return json.loads(path.read_text())


def check_items(report, prefix):
    return [item for item in report["checks"].get(prefix.split("/")[0], {}).get("items", [])
            if item["name"].startswith(prefix)]


def copy(source, target):
    source = Path(source)
    if not source.is_file():
        fail(f"no {source}")
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, target)


# TIMING
# Sign-off's own reports for each mode and corner, with a summary of its
# slack, clock and electrical items.

def timing(args):
    report = read_report(args.signoff)
    out = Path(args.out)
    lines = [f"Timing of {report['name']} at sign-off, verdict {report['verdict']}", ""]
    for mode in MODES:
        for corner in CORNERS:
            folder = Path(args.signoff) / "timing" / mode / corner
            for name in ("setup.rpt", "hold.rpt", "min_period.rpt", "max_slew.rpt", "max_capacitance.rpt"):
                copy(folder / name, out / mode / corner / name)
            items = [item for item in report["checks"]["slack"]["items"]
                     if item["name"].endswith(f"/{mode}/{corner}")]
            if not items:
                fail(f"no slack items for {mode} at {corner}")
            lines.append(f"{mode} at {corner}")
            for item in items:
                kind = item["name"].split("/")[0]
                lines.append(f"  {kind:<13} {item['status']:<5} {item['text']}")
            lines.append("")
    for check in ("clocks", "electrical"):
        lines.append(check)
        for item in report["checks"][check]["items"]:
            lines.append(f"  {item['name']:<24} {item['status']:<5} {item['text']}")
        lines.append("")
    notes = report["checks"]["slack"].get("notes", []) + report["checks"]["corners"].get("notes", [])
    lines += [f"note: {note}" for note in notes]
    (out / "summary.txt").write_text("\n".join(lines) + "\n")


# IR DROP
# Drop per rail as sign-off found it, the power it gave each macro, and
# its logs and voltage maps.

def ir(args):
    report = read_report(args.signoff)
    out = Path(args.out)
    folder = Path(args.signoff) / "ir"
    figures = report["figures"]
    lines = [f"Static IR drop of {report['name']} at sign-off, verdict {report['verdict']}", ""]
    items = report["checks"]["ir"]["items"]
    if not items:
        fail("no IR items in the sign-off report")
    for item in items:
        lines.append(f"{item['name']:<10} {item['status']:<5} {item['text']}")
    lines += [f"note: {note}" for note in report["checks"]["ir"].get("notes", [])]
    lines.append("")
    for name in ("power_mw", "macro_power_mw", "leakage_power_mw", "clock_power_mw"):
        if name not in figures:
            fail(f"no figure {name} in the sign-off report")
        lines.append(f"{name:<18} {figures[name]['value'] if isinstance(figures[name], dict) else figures[name]:.3f}")
    lines.append("")

    # The solver's script lists the power of every instance; the macros'
    # are picked out by the instance names in the netlist.
    masters = [name for word in args.macros for name in word.split()]
    if not masters:
        fail("no macro names given")
    pattern = "|".join(re.escape(master) for master in masters)
    macros = re.findall(rf"^\s*({pattern})\s+\\?(\S+)", Path(args.netlist).read_text(), re.MULTILINE)
    unused = [master for master in masters if master not in {found for found, _ in macros}]
    if unused:
        fail(f"no instance of {', '.join(unused)} in {args.netlist}")
    script = (folder / "VDD.tcl").read_text()
    lines.append("Power given to each macro (mW)")
    for master, name in macros:
        quoted = re.escape(name.replace("[", "\\[").replace("]", "\\]"))
        found = re.search(r'"' + quoted + r'" "([0-9.eE+-]+)"', script)
        if not found:
            fail(f"no power for {name} in {folder / 'VDD.tcl'}")
        lines.append(f"  {name:<40} {master:<20} {1000 * float(found.group(1)):.3f}")
    for rail in ("VDD", "VSS"):
        copy(folder / f"{rail}.log", out / f"{rail}.log")
        copy(folder / f"{rail}.voltage.csv", out / f"{rail}.voltage.csv")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")


# MANIFEST
# Every required item must be there, the sign-off verdict must be PASS, and
# the GDS must be the one that sign-off read.

KINDS = [
    ("scan_chains.txt", "scan chains, one line a flop: chain, position in the chain, flop"),
    ("*.gds", "layout, GDS of the routed block, the SRAM macros placed as empty cells of their names"),
    ("*.lef", "abstract, LEF with the outline, pins, M7 supply pins and obstructions"),
    ("*.lib", "timing view, Liberty"),
    ("*.spef", "parasitics, the SPEF that sign-off timed"),
    ("*.v", "netlist, final gate-level Verilog with the scan chains stitched"),
    ("*.sdc", "constraints, SDC"),
    ("*.rpt", "report"),
    ("*.txt", "report"),
    ("*.log", "log"),
    ("*.csv", "table"),
    ("pin_order.rst", "pin table, each pin's edge, layer, position and interface in the cluster bus order"),
]


CORNER_NAMES = {"ss": "SS (0.63 V, 100 C)", "tt": "TT (0.70 V, 25 C)", "ff": "FF (0.77 V, 0 C)"}


def describe(path):
    for pattern, text in KINDS:
        if path.match(pattern):
            corner = re.search(r"_(ss|tt|ff)$", path.stem, re.IGNORECASE)
            if corner:
                text += f" at {CORNER_NAMES[corner.group(1).lower()]}"
            places = [part for part in path.parts[1:-1]]
            if places:
                text += f" ({path.stem}, {' '.join(places)})"
            return text
    return None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def manifest(args):
    bundle = Path(args.bundle)
    missing = []
    for item in args.items.split():
        path = bundle / item
        if path.is_dir():
            if not any(child.is_file() and child.stat().st_size > 0 for child in path.rglob("*")):
                missing.append(f"{item} (empty folder)")
        elif not path.is_file() or path.stat().st_size == 0:
            missing.append(item)
    if missing:
        fail("missing items: " + ", ".join(missing))

    report = read_report(args.signoff)
    if report["verdict"] != "PASS":
        fail(f"sign-off verdict is {report['verdict']}, not PASS")
    signed_gds = report["inputs"].get(args.signed_gds)
    layout = sha256(bundle / args.gds)
    if signed_gds != layout:
        fail(f"{args.gds} is not the GDS that sign-off read ({args.signed_gds})")

    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout.strip()
    commit = f"{head}{' (dirty)' if dirty else ''}"
    run = f"{args.signoff}/report.json, SIGNOFF {report['verdict']}, signoff {report['version']}"
    sources = dict(entry.split("=", 1) for entry in args.source)

    rows = []
    unknown = []
    for path in sorted(p for p in bundle.rglob("*") if p.is_file() and p.name != "MANIFEST"):
        relative = path.relative_to(bundle)
        text = describe(relative)
        if text is None:
            unknown.append(str(relative))
            continue
        origin = next((value for key, value in sources.items() if fnmatch.fnmatch(str(relative), key)), "built")
        rows.append((str(relative), sha256(path)[:16], text, origin))
    if unknown:
        fail("no description for " + ", ".join(unknown))

    lines = [
        f"Hand-off bundle of {report['name']}",
        "",
        f"commit    {commit}",
        f"sign-off  {run}",
        f"layout    {args.gds} sha256 {layout}, equal to the GDS of that run",
        "",
        "built: made by make handoff at the commit above; signoff: copied from the sign-off run above.",
        "",
        f"{'file':<36} {'sha256':<16}  {'from':<8}  contents",
    ]
    for name, digest, text, origin in rows:
        lines.append(f"{name:<36} {digest:<16}  {origin:<8}  {text}")
    (bundle / "MANIFEST").write_text("\n".join(lines) + "\n")
    print(f"handoff: {len(rows)} files, commit {commit}, sign-off verdict {report['verdict']}")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("timing")
command.add_argument("--signoff", required=True)
command.add_argument("--out", required=True)
command = commands.add_parser("ir")
command.add_argument("--signoff", required=True)
command.add_argument("--netlist", required=True)
command.add_argument("--out", required=True)
command.add_argument("--macros", nargs="+", default=["fakeram_256x64", "fakeregfile_128x64"],
                     help="the level's macro cells")
command = commands.add_parser("manifest")
command.add_argument("--bundle", required=True)
command.add_argument("--signoff", required=True)
command.add_argument("--items", required=True)
command.add_argument("--gds", required=True)
command.add_argument("--signed-gds", required=True)
command.add_argument("--source", action="append", default=[], help="PATTERN=ORIGIN")
args = parser.parse_args()
{"timing": timing, "ir": ir, "manifest": manifest}[args.command](args)
