import argparse
import csv
import gzip
import re
import sys
from collections import defaultdict

PADDR_BITS = 12
PATTERNS = 1 << PADDR_BITS
ALL = (1 << PATTERNS) - 1


def fail(message):
    print(f"FAIL derive_patch: {message}")
    sys.exit(1)


# LAYOUT NETLIST
# Components and connections of the release's final DEF; wiring is skipped.

def read_def(path):
    components = {}
    nets = defaultdict(list)
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                x, y = (int(place.group(1)), int(place.group(2))) if place else (None, None)
                components[unescape(words[1])] = (words[2], x, y)
            elif section == "NETS":
                if words[0] == "-":
                    current = unescape(words[1])
                    nets[current]
                elif words[0] in ("+", "NEW"):
                    current = current if words[0] == "+" and words[1] != "ROUTED" else None
                if current is not None:
                    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                        if not re.match(r"^-?\d+$|^\*$", instance):
                            nets[current].append((unescape(instance), pin))
                if ";" in words or (words and words[-1] == ";"):
                    current = None
    return components, nets


def unescape(name):
    return name.replace("\\", "")


# CELL FUNCTIONS
# Output pins and their Boolean functions from the Liberty of each Vt.

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = block[: block.index(")")].strip().strip('"')
            outputs = {}
            inputs = []
            for pin, body in re.findall(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", block, re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", body)
                if direction and direction.group(1) == "output":
                    outputs[pin] = function.group(1) if function else None
                elif direction and direction.group(1) == "input":
                    inputs.append(pin)
            sequential = bool(re.search(r"\n\s*(ff|latch|clock_gating_integrated_cell|statetable)\s*[\(:]", block))
            cells[name] = {"outputs": outputs, "inputs": inputs, "sequential": sequential}
    return cells


def python_function(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Z]\w*)\b", r"pins['\1']", expression)
    expression = re.sub(r"(\)|\])\s+(pins|\(|~)", r"\1 & \2", expression)
    return expression


def evaluate(function, pins):
    value = eval(python_function(function), {"pins": pins})
    return value & ALL


# CONNECTIVITY

def build(components, nets, cells):
    driver = {}
    loads = defaultdict(list)
    pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                driver.setdefault(net, ("PIN", pin))
                continue
            master = components.get(instance, (None,))[0]
            pin_net[(instance, pin)] = net
            if master in cells and pin in cells[master]["outputs"]:
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    return driver, loads, pin_net


def cone_reaches(start_instance, target, components, cells, loads, pin_net, limit=6):
    frontier = [start_instance]
    seen = set()
    for _ in range(limit):
        following = []
        for instance in frontier:
            master = components[instance][0]
            for pin in cells[master]["outputs"]:
                net = pin_net.get((instance, pin))
                for load, load_pin in loads.get(net, []):
                    if load == target and load_pin == "D":
                        return True
                    load_master = components[load][0]
                    if load not in seen and load_master in cells and not cells[load_master]["sequential"]:
                        seen.add(load)
                        following.append(load)
        frontier = following
    return False


# ADDRESS FUNCTIONS
# Each net whose cone reaches only apb_paddr, evaluated on all 4096 addresses
# at once, one bit an address.

def address_functions(components, cells, driver, pin_net, roots, depth=8):
    paddr = {}
    for bit in range(PADDR_BITS):
        value = 0
        for pattern in range(PATTERNS):
            if pattern >> bit & 1:
                value |= 1 << pattern
        paddr[f"apb_paddr[{bit}]"] = value
    known = {}

    def value_of(net, level):
        if net in known:
            return known[net]
        source = driver.get(net)
        result = None
        if source and source[0] == "PIN":
            result = paddr.get(source[1].replace("\\", ""))
        elif source and level < depth:
            instance, pin = source
            master = components[instance][0]
            cell = cells.get(master)
            if cell and not cell["sequential"] and cell["outputs"].get(pin):
                inputs = {}
                for name in cell["inputs"]:
                    inputs[name] = value_of(pin_net.get((instance, name)), level + 1)
                    if inputs[name] is None:
                        break
                else:
                    result = evaluate(cell["outputs"][pin], inputs)
        known[net] = result
        return result

    for root in roots:
        value_of(root, 0)
    return {net: value for net, value in known.items() if value is not None}


def cone_nets(net, components, cells, driver, pin_net, depth=8):
    found = set()
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            source = driver.get(current)
            if not source or source[0] == "PIN":
                continue
            master = components[source[0]][0]
            if cells.get(master, {}).get("sequential", True):
                continue
            for name in cells[master]["inputs"]:
                input_net = pin_net.get((source[0], name))
                if input_net and input_net not in found:
                    found.add(input_net)
                    following.append(input_net)
        frontier = following
    return found


# SPARES

def read_spares(path):
    islands = defaultdict(dict)
    with open(path) as handle:
        rows = csv.DictReader(line for line in handle if not line.startswith("#"))
        for row in rows:
            islands[int(row["island"])][row["name"]] = row
    return islands


def nearest_island(islands, used, kinds, x, y):
    best = None
    for island, cells in islands.items():
        free = [row for name, row in cells.items() if name not in used]
        free_kinds = defaultdict(list)
        for row in free:
            free_kinds[row["kind"]].append(row["name"])
        if any(len(free_kinds[kind]) < kinds.count(kind) for kind in set(kinds)):
            continue
        tie = [row for row in cells.values() if row["kind"] == "tie"]
        centre = tie[0] if tie else free[0]
        distance = abs(float(centre["x_um"]) - x) + abs(float(centre["y_um"]) - y)
        if best is None or distance < best[0]:
            picks = {}
            for kind in kinds:
                picks.setdefault(kind, []).append(free_kinds[kind][len(picks.get(kind, []))])
            best = (distance, island, picks)
    if best is None:
        fail(f"no island holds {' '.join(kinds)}")
    return best


def main():
    parser = argparse.ArgumentParser(description="Metal-only patch of ECO 2 on release 2.3's netlist.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    components, nets = read_def(arguments.def_path)
    cells = read_liberty(arguments.liberty)
    masters = {master for master, _, _ in components.values()}
    missing = sorted(master for master in masters if master not in cells and not master.startswith(("fake", "TAP", "FILLER", "DECAP")))
    if missing:
        fail(f"no Liberty function for {' '.join(missing[:5])}")
    driver, loads, pin_net = build(components, nets, cells)
    islands = read_spares(arguments.spares)
    dbu = 1000.0
    lines = [f"# Written by eco/eco2/derive_patch.py from {arguments.def_path} and {arguments.spares}; do not edit."]
    used = set()

    def tie_net(spare):
        return pin_net.get((spare, cells[components[spare][0]]["inputs"][0]))

    def connect(spare, pin, net):
        old = pin_net.get((spare, pin))
        if spare.startswith("spare_"):
            tie = pin_net.get((f"spare_{spare.split('_')[1]}_tie", "L"))
            if old is None or old != tie:
                fail(f"{spare}/{pin} is on {old}, not on its island's tie net {tie}")
            lines.append(f"cut {spare} {pin} {old}")
        lines.append(f"connect {spare} {pin} {net}")

    def new_net(name, spare, pin):
        if name in nets:
            fail(f"net {name} exists already")
        lines.append(f"net {name}")
        lines.append(f"connect {spare} {pin} {name}")

    def move_load(instance, pin, old, new):
        if pin_net.get((instance, pin)) != old:
            fail(f"{instance}/{pin} is not on {old}")
        lines.append(f"cut {instance} {pin} {old}")
        lines.append(f"connect {instance} {pin} {new}")

    def place(name):
        _, x, y = components[name]
        return x / dbu, y / dbu

    # FILL LIMIT
    # inflight < 32 enters the request enable as the QN of inflight[5]; below
    # 16 is that AND the QN of inflight[4], an AO22 with its B pair tied low.

    flops = {bit: f"u_tile_loader.inflight[{bit}]$_DFF_P_" for bit in (4, 5)}
    for flop in flops.values():
        if flop not in components:
            fail(f"no register {flop}")
    qn = {bit: pin_net[(flop, "QN")] for bit, flop in flops.items()}
    request = [name for name in components if name.startswith("u_tile_loader.fill_req_valid$")]
    if len(request) != 1:
        fail(f"found {len(request)} registers u_tile_loader.fill_req_valid")
    entries = [(instance, pin) for instance, pin in loads[qn[5]]
               if not cells[components[instance][0]]["sequential"]
               and cone_reaches(instance, request[0], components, cells, loads, pin_net)]
    if len(entries) != 1:
        fail(f"inflight[5] enters the request enable at {len(entries)} pins: {entries}")
    gate, gate_pin = entries[0]
    x = sum(place(flop)[0] for flop in flops.values()) / 2
    y = sum(place(flop)[1] for flop in flops.values()) / 2
    distance, island, picks = nearest_island(islands, used, ["ao"], x, y)
    limit_gate = picks["ao"][0]
    used.add(limit_gate)
    lines += [
        "",
        "# FILL LIMIT",
        f"# {flops[5]} QN {qn[5]} enters the request enable at {gate} ({components[gate][0]}) pin {gate_pin};",
        f"# {flops[4]} QN is {qn[4]}. Island {island}, {distance:.1f} um from the two registers.",
        f"spare {limit_gate} {components[limit_gate][0]} {place(limit_gate)[0]:.3f} {place(limit_gate)[1]:.3f}",
    ]
    connect(limit_gate, "A1", qn[5])
    connect(limit_gate, "A2", qn[4])
    new_net("eco2_fill_below_limit", limit_gate, "Y")
    move_load(gate, gate_pin, qn[5], "eco2_fill_below_limit")

    # ID REVISION
    # Bit 0 of the read data is cleared and bit 1 set where the address
    # selects ID. The read data registers sit behind a clock gate, so their D
    # pins carry the read data alone.

    prdata = {bit: f"u_apb_regs.apb_prdata[{bit}]$_DFFE_PP_" for bit in (0, 1)}
    data = {bit: pin_net[(flop, "D")] for bit, flop in prdata.items()}
    cones = set()
    for net in data.values():
        cones |= cone_nets(net, components, cells, driver, pin_net)
    functions = address_functions(components, cells, driver, pin_net, sorted(cones))
    select = 1
    select_id = [net for net, value in functions.items() if value == select]
    select_not = [net for net, value in functions.items() if value == ALL ^ select]
    if not select_id and not select_not:
        fail("no net of the read data's cone decodes address 0")
    x = sum(place(flop)[0] for flop in prdata.values()) / 2
    y = sum(place(flop)[1] for flop in prdata.values()) / 2
    if select_not:
        source = sorted(select_not)[0]
        kinds = ["ao", "inverter", "nand"]
    else:
        source = sorted(select_id)[0]
        kinds = ["inverter", "ao", "nor", "inverter"]
    distance, island, picks = nearest_island(islands, used, kinds, x, y)
    for names in picks.values():
        used.update(names)
    polarity = "NOT select_id" if select_not else "select_id"
    lines += [
        "",
        "# ID REVISION",
        f"# {source} is {polarity} (apb_paddr == 0 on all 4096 addresses); D of {prdata[0]} is {data[0]},",
        f"# of {prdata[1]} {data[1]}. Island {island}, {distance:.1f} um from the two registers.",
    ]
    for names in picks.values():
        for name in names:
            lines.append(f"spare {name} {components[name][0]} {place(name)[0]:.3f} {place(name)[1]:.3f}")
    if select_not:
        low_gate, inverter, nand = picks["ao"][0], picks["inverter"][0], picks["nand"][0]
        connect(low_gate, "A1", data[0])
        connect(low_gate, "A2", source)
        new_net("eco2_id_bit0", low_gate, "Y")
        move_load(prdata[0], "D", data[0], "eco2_id_bit0")
        connect(inverter, "A", data[1])
        new_net("eco2_id_bit1_n", inverter, "Y")
        connect(nand, "A", "eco2_id_bit1_n")
        connect(nand, "B", source)
        new_net("eco2_id_bit1", nand, "Y")
        move_load(prdata[1], "D", data[1], "eco2_id_bit1")
    else:
        select_inverter, low_gate, nor, inverter = picks["inverter"][0], picks["ao"][0], picks["nor"][0], picks["inverter"][1]
        connect(select_inverter, "A", source)
        new_net("eco2_id_select_n", select_inverter, "Y")
        connect(low_gate, "A1", data[0])
        connect(low_gate, "A2", "eco2_id_select_n")
        new_net("eco2_id_bit0", low_gate, "Y")
        move_load(prdata[0], "D", data[0], "eco2_id_bit0")
        connect(nor, "A", data[1])
        connect(nor, "B", source)
        new_net("eco2_id_bit1_n", nor, "Y")
        connect(inverter, "A", "eco2_id_bit1_n")
        new_net("eco2_id_bit1", inverter, "Y")
        move_load(prdata[1], "D", data[1], "eco2_id_bit1")

    touched = sorted({line.split()[-1] for line in lines if line.startswith(("cut ", "connect ", "net "))})
    lines += ["", "# NETS", f"# {len(touched)} nets, each routed again by the ECO stage"]
    lines += [f"route {net}" for net in touched]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"derive_patch: {len(used)} spares, {len(touched)} nets ({arguments.out})")


if __name__ == "__main__":
    main()
