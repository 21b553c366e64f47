#!/usr/bin/env python3
"""Workload power of a sign-off run, split by group and by macro."""

import argparse
import json
import pathlib
import re
import sys
import tomllib

CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|macro_clock_buffer_|clk_root_delay_|pclk_balance_)")
# The kit's SRAM and register-file macros, fakeram7_128x64 among them
MACRO = re.compile(r"^fake(ram|regfile)[0-9]*_")


def group_of(instance, cell):
    if MACRO.match(cell):
        return "macro"
    if cell.startswith("ICG"):
        return "clock gates"
    if CLOCK_TREE.match(instance):
        return "clock tree buffers"
    if re.match(r"^(DFF|SDF|DHL|DLL|ASYNC)", cell):
        return "registers"
    return "combinational"


def macro_figures(config):
    figures = {}
    with open(config, "rb") as stream:
        settings = tomllib.load(stream)
    if "include" in settings:
        for name, value in macro_figures(settings["include"]).items():
            figures[name] = value
    figures.update(settings.get("power", {}).get("macro_mw", {}))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=pathlib.Path, help="sign-off output folder")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    report = json.loads((args.run / "report.json").read_text())
    total = report["figures"].get("power_mw")
    if total is None:
        sys.exit("power_split: no power_mw in the report")
    fixed = macro_figures(args.config)
    if not fixed:
        sys.exit("power_split: no macro_mw in the configuration")

    groups = {}
    macros = []
    rows = (args.run / "power" / "instances.tsv").read_text().splitlines()
    if not rows or not rows[0].startswith("instance\tcell\tinternal_w"):
        sys.exit("power_split: no instance table")
    for row in rows[1:]:
        instance, cell, internal, switching, leakage, _ = row.split("\t")
        internal, switching, leakage = (float(value) * 1e3 for value in (internal, switching, leakage))
        group = group_of(instance, cell)
        if group == "macro":
            if cell not in fixed:
                sys.exit(f"power_split: no macro_mw for {cell}")
            macros.append((instance, cell, internal, switching, leakage, fixed[cell]))
            continue
        sums = groups.setdefault(group, [0.0, 0.0, 0.0, 0])
        sums[0] += internal
        sums[1] += switching
        sums[2] += leakage
        sums[3] += 1

    unused = sorted(set(fixed) - {macro[1] for macro in macros})
    if unused:
        sys.exit(f"power_split: no instance of {' '.join(unused)}, which the configuration gives a macro_mw")

    lines = ["group\tinstances\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"]
    split = {
        "macro clock pins": (len(macros), sum(m[2] for m in macros), 0.0, 0.0),
        "macro outputs": (len(macros), 0.0, sum(m[3] for m in macros), 0.0),
        "macro leakage": (len(macros), 0.0, 0.0, sum(m[4] for m in macros)),
        "macro fixed figures": (len(macros), sum(m[5] for m in macros), 0.0, 0.0),
    }
    for group in ("clock tree buffers", "clock gates", "registers", "combinational"):
        internal, switching, leakage, count = groups.get(group, [0.0, 0.0, 0.0, 0])
        split[group] = (count, internal, switching, leakage)
    accounted = 0.0
    for group, (count, internal, switching, leakage) in split.items():
        accounted += internal + switching + leakage
        lines.append(f"{group}\t{count}\t{internal:.2f}\t{switching:.2f}\t{leakage:.2f}\t{internal + switching + leakage:.2f}")
    lines.append(f"sum\t\t\t\t\t{accounted:.2f}")
    lines.append(f"sign-off power_mw\t\t\t\t\t{total:.2f}")
    lines.append("")
    lines.append("macro\tcell\tclock_pins_mw\toutputs_mw\tleakage_mw\tfixed_mw")
    for instance, cell, internal, switching, leakage, figure in sorted(macros):
        lines.append(f"{instance}\t{cell}\t{internal:.3f}\t{switching:.3f}\t{leakage:.3f}\t{figure:.1f}")
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if abs(accounted - total) > 0.05:
        sys.exit(f"power_split: groups add up to {accounted:.2f} mW, sign-off gives {total:.2f} mW")


if __name__ == "__main__":
    main()
