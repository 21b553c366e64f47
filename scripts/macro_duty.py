#!/usr/bin/env python3
"""Access duty and clock-pin edges of each macro port from a workload VCD."""

import argparse
import re
import sys

# Clock pin and enable pin of each macro port, and an address bus and its
# width, which tell apart macros with the same pins
MACROS = {
    "fakeram_256x64": ([("clk", "ce_in")], ("addr_in", 8)),
    "fakeram7_128x64": ([("clk", "ce_in")], ("addr_in", 7)),
    "fakeregfile_128x64": ([("wclk", "wen_in"), ("rclk", "ren_in")], ("waddr_in", 7)),
    "fakeregfile_64x64": ([("wclk", "wen_in"), ("rclk", "ren_in")], ("waddr_in", 6)),
}
RELEASED_MACROS = ["fakeram_256x64", "fakeregfile_128x64"]
ENERGY_PJ = 1.345                            # per clock-pin edge, rising and falling


def macro_of(pins):
    for macro, (ports, (address, width)) in MACROS.items():
        wanted = {pin for port in ports for pin in port}
        if wanted <= pins.keys() and pins.get(address, (None, None))[1] == width:
            return macro
    return None


def read_header(stream, clock_path, macros):
    scopes = []
    names = {}
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            names[".".join(scopes + [words[4]])] = (words[3], int(words[2]))
        elif words[0] == "$enddefinitions":
            break
    else:
        sys.exit("macro_duty: no end of definitions")
    if clock_path not in names:
        sys.exit(f"macro_duty: no clock {clock_path}")

    # Each u_ram scope is a macro instance, known by its pins.
    instances = {}
    for path, (code, width) in names.items():
        match = re.match(r"(.*\.u_ram)\.(\w+)$", path)
        if match:
            instances.setdefault(match.group(1), {})[match.group(2)] = (code, width)
    ports = []
    found = set()
    for instance, pins in instances.items():
        macro = macro_of(pins)
        if macro not in macros:
            sys.exit(f"macro_duty: {instance} is {macro or 'no known macro'}, not one of {' '.join(macros)}")
        found.add(macro)
        for clock_pin, enable_pin in MACROS[macro][0]:
            ports.append((instance, clock_pin, pins[clock_pin][0], pins[enable_pin][0]))
    if not ports:
        sys.exit("macro_duty: no macro port found")
    unused = [macro for macro in macros if macro not in found]
    if unused:
        sys.exit(f"macro_duty: no instance of {' '.join(unused)} in the dump")
    return names[clock_path][0], sorted(ports)


def count(stream, clock_code, ports, start_ps):
    codes = {clock_code} | {port[2] for port in ports} | {port[3] for port in ports}
    value = {code: "x" for code in codes}
    before = dict(value)
    rising = set()
    cycles = 0
    accesses = [0] * len(ports)
    edges = [0] * len(ports)
    time = 0
    first = last = None

    def close_block():
        nonlocal cycles, first, last
        if time >= start_ps and clock_code in rising:
            cycles += 1
            first = time if first is None else first
            last = time
            for index, port in enumerate(ports):
                accesses[index] += before[port[3]] == "1"
        if time >= start_ps:
            for index, port in enumerate(ports):
                edges[index] += port[2] in rising

    for line in stream:
        if line.startswith("#"):
            close_block()
            before.update(value)
            rising.clear()
            time = int(line[1:])
            continue
        if line[0] in "01xz":
            code = line[1:].strip()
            if code in codes:
                if value[code] == "0" and line[0] == "1":
                    rising.add(code)
                value[code] = line[0]
    close_block()
    return cycles, accesses, edges, first, last


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--clock", default="duty_trace.tb.clk")
    parser.add_argument("--from-ps", type=int, default=0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--gated", action="store_true", help="each pin must see exactly its accesses")
    parser.add_argument("--macros", nargs="+", default=RELEASED_MACROS, help="the level's macro cells")
    args = parser.parse_args()

    macros = [name for word in args.macros for name in word.split()]
    if not macros:
        sys.exit("macro_duty: --macros names no macro")
    unknown = [name for name in macros if name not in MACROS]
    if unknown:
        sys.exit(f"macro_duty: no pins known for {' '.join(unknown)}")
    with open(args.vcd) as stream:
        clock_code, ports = read_header(stream, args.clock, macros)
        cycles, accesses, edges, first, last = count(stream, clock_code, ports, args.from_ps)
    if cycles == 0:
        sys.exit("macro_duty: no clock edge")
    seconds = (last - first) * 1e-12 / (cycles - 1)

    with open(args.out, "w") as table:
        table.write("macro\tclock_pin\tcycles\taccesses\tduty_pct\tpin_edges\tpin_mw\n")
        for port, access, edge in zip(ports, accesses, edges):
            power = 2 * ENERGY_PJ * 1e-12 * edge / (cycles * seconds) * 1e3
            table.write(f"{port[0]}\t{port[1]}\t{cycles}\t{access}\t{100 * access / cycles:.1f}\t{edge}\t{power:.2f}\n")
            print(f"{port[0]}/{port[1]}: {access} accesses in {cycles} cycles ({100 * access / cycles:.1f}%),"
                  f" {edge} pin edges, {power:.2f} mW")
    if args.gated:
        wrong = [port for port, access, edge in zip(ports, accesses, edges) if access != edge]
        if wrong:
            sys.exit(f"macro_duty: {len(wrong)} gated pins see other edges than their accesses")


if __name__ == "__main__":
    main()
