import argparse
import re
import sys
from pathlib import Path

INTERFACES = [
    ("vtx_", "vertices"),
    ("desc_", "descriptors"),
    ("clk", "core clock and reset"),
    ("rst_n", "core clock and reset"),
    ("fill_req_", "fill requests"),
    ("fill_rsp_", "fill responses"),
    ("res_", "results"),
    ("pclk", "APB"),
    ("presetn", "APB"),
    ("apb_", "APB"),
    ("test_mode", "test"),
    ("scan_", "test"),
]
EDGE_DIRECTION = {"south": "from west to east", "west": "from south to north"}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def interface(pin):
    for prefix, name in INTERFACES:
        if pin == prefix or pin.startswith(prefix) and (prefix.endswith("_") or pin[len(prefix)] == "["):
            return name
    return None


# PIN ORDER FILE
# The syntax of the layout flow's pin script: a group such as data[0:127]
# runs from its first index to its last, and consecutive pins on an edge
# take the listed layers in turn.

def read_order(path):
    order = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) < 3 or fields[1] not in EDGE_DIRECTION:
            sys.exit(f"FAIL {path}:{number}: line not understood: {line}")
        group, edge, layers = fields[0], fields[1], fields[2:]
        bus = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", group)
        if bus:
            first, last = int(bus.group(2)), int(bus.group(3))
            step = 1 if last >= first else -1
            names = [f"{bus.group(1)}[{bit}]" for bit in range(first, last + step, step)]
        else:
            names = [group]
        for name in names:
            order.setdefault(edge, [])
            order[edge].append((name, layers))
    listed = [name for pins in order.values() for name, _ in pins]
    if len(listed) != len(set(listed)):
        sys.exit(f"FAIL {path}: a pin is listed twice")
    return order


# ROUTED DEF
# Each signal pin has one rectangle and a placement in orientation N, so
# its centre is the placement plus the rectangle's centre.

def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        sys.exit(f"FAIL {path}: no units, die area or pin section")
    scale = int(units.group(1))
    die = [int(value) for value in die.groups()]
    entries = re.split(r"\n\s*- ", "\n" + section.group(2))[1:]
    if len(entries) != int(section.group(1)):
        sys.exit(f"FAIL {path}: {len(entries)} pins read, the section declares {section.group(1)}")
    pins = {}
    for entry in entries:
        name = entry.split()[0]
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(shapes) != 1 or len(place) != 1 or place[0][2] != "N":
            sys.exit(f"FAIL {path}: pin {name} not understood: {' '.join(entry.split())}")
        layer, *box = shapes[0]
        x, y = int(place[0][0]), int(place[0][1])
        left, bottom, right, top = x + int(box[0]), y + int(box[1]), x + int(box[2]), y + int(box[3])
        edges = [edge for edge, touches in (("west", left == die[0]), ("south", bottom == die[1]),
                                            ("east", right == die[2]), ("north", top == die[3])) if touches]
        pins[name] = {
            "layer": layer,
            "edge": edges[0] if len(edges) == 1 else "inside" if not edges else "corner",
            "x": (left + right) / 2 / scale,
            "y": (bottom + top) / 2 / scale,
        }
    return pins


# PIN PLAN OF THE SPECIFICATION
# The list-table under the Pin plan heading: groups in order along each
# edge, with their pin counts, edge and layers.

def read_plan(path):
    text = Path(path).read_text()
    section = re.search(r"^Pin plan\n-+\n(.*?)(?=^\S[^\n]*\n[-=~]+\n)", text, re.M | re.S)
    table = section and re.search(r"^\.\. list-table::.*?\n\n(.*?)(?=\n\S)", section.group(1), re.M | re.S)
    if not table:
        sys.exit(f"FAIL {path}: no list-table under the Pin plan heading")
    rows = []
    for row in re.split(r"^\s*\* - ", table.group(1), flags=re.M)[1:]:
        cells = [" ".join(cell.split()) for cell in re.split(r"^\s*- ", row, flags=re.M)]
        if len(cells) != 4:
            sys.exit(f"FAIL {path}: Pin plan row not understood: {' '.join(row.split())}")
        rows.append(cells)
    if not rows or rows[0][0] != "group, west to east":
        sys.exit(f"FAIL {path}: the Pin plan table has no header row 'group, west to east'")
    plan = []
    for cells in rows[1:]:
        names = re.findall(r"``([^`]+)``", cells[0])
        if not names or not cells[1].isdigit() or cells[2] not in EDGE_DIRECTION:
            sys.exit(f"FAIL {path}: Pin plan row not understood: {' | '.join(cells)}")
        layers = [layer.strip() for layer in cells[3].split(",")]
        plan.append({"names": names, "count": int(cells[1]), "edge": cells[2], "layers": layers})
    return plan


def in_group(pin, names):
    return any(pin == name or pin.startswith(name + "[") or name.endswith("_") and pin.startswith(name)
               for name in names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--spec", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="Pin order")
    options = parser.parse_args()

    order = read_order(options.order)
    placed = read_def(options.def_path)
    plan = read_plan(options.spec)

    # PINS AGAINST THE ORDER FILE

    listed = {name for pins in order.values() for name, _ in pins}
    for name in sorted(set(placed) - listed):
        fail(f"pin {name} is in the DEF but not in {options.order}")
    for name in sorted(listed - set(placed)):
        fail(f"pin {name} is in {options.order} but not in the DEF")

    rows = []
    for edge, pins in order.items():
        along = "x" if edge == "south" else "y"
        present = [(name, layers) for name, layers in pins if name in placed]
        by_position = sorted(present, key=lambda pin: placed[pin[0]][along])
        for index, ((name, layers), (at_position, _)) in enumerate(zip(present, by_position)):
            pin = placed[name]
            if pin["edge"] != edge:
                fail(f"{name}: on the {pin['edge']} edge, listed on the {edge}")
            if pin["layer"] != layers[index % len(layers)]:
                fail(f"{name}: on {pin['layer']}, {layers[index % len(layers)]} by its place in the order")
            if name != at_position:
                fail(f"{name}: pin {index + 1} of the {edge} edge {EDGE_DIRECTION[edge]} in the order, "
                     f"{at_position} is there in the DEF")
            rows.append((name, interface(name), edge, pin["layer"], pin["x"], pin["y"]))
        if len({placed[name][along] for name, _ in present}) != len(present):
            fail(f"two pins share a position on the {edge} edge")

    # ORDER AGAINST THE PIN PLAN
    # Each group's pins lie together, in the plan's order along their edge,
    # in its count and on its layers.

    for row in rows:
        if row[1] is None:
            fail(f"{row[0]}: no interface for its name")
    sequence = {edge: [name for name, _ in pins] for edge, pins in order.items()}
    placed_groups = {}
    for group in plan:
        label = ", ".join(group["names"])
        members = [(edge, index) for edge, names in sequence.items()
                   for index, name in enumerate(names) if in_group(name, group["names"])]
        if len(members) != group["count"]:
            fail(f"plan group {label}: {len(members)} pins in the order, {group['count']} in the plan")
        if not members:
            continue
        edges = {edge for edge, _ in members}
        indices = sorted(index for _, index in members)
        if edges != {group["edge"]}:
            fail(f"plan group {label}: on the {', '.join(sorted(edges))} edge, {group['edge']} in the plan")
        elif indices != list(range(indices[0], indices[0] + len(indices))):
            fail(f"plan group {label}: its pins are not together on the {group['edge']} edge")
        layers = {placed[sequence[edge][index]]["layer"] for edge, index in members
                  if sequence[edge][index] in placed}
        if layers != set(group["layers"]):
            fail(f"plan group {label}: on {', '.join(sorted(layers))}, {', '.join(group['layers'])} in the plan")
        placed_groups.setdefault(group["edge"], []).append((indices[0], label))
    for edge, groups in placed_groups.items():
        if groups != sorted(groups):
            fail(f"plan groups on the {edge} edge: {' then '.join(label for _, label in sorted(groups))} "
                 f"in the order, the plan lists them otherwise")
    grouped = sum(group["count"] for group in plan)
    if grouped != len(listed):
        fail(f"the plan's groups count {grouped} pins, the order lists {len(listed)}")

    if failures:
        print(f"FAIL pin table: {len(failures)} difference{'' if len(failures) == 1 else 's'}, "
              f"{options.out} not written")
        return 1

    # TABLE

    lines = [
        f".. Generated by scripts/pin_table.py from the routed DEF and checked against flow/pin_order.txt",
        ".. and the Pin plan of the specification. Do not edit.",
        "",
        options.title,
        "=" * len(options.title),
        "",
        f"The block's {len(rows)} signal pins as the routed layout places them, in the cluster bus order: the",
        "south edge from west to east, then the west edge from south to north. The position is the",
        "centre of the pin's shape, in um from the die's lower-left corner. The supply pins are the",
        "M7 straps (:doc:`specification`, Power grid).",
        "",
        ".. csv-table::",
        '   :header: "pin", "interface", "edge", "layer", "x (um)", "y (um)"',
        "",
    ]
    for name, group, edge, layer, x, y in rows:
        lines.append(f"   ``{name}``, {group}, {edge}, {layer}, {x:.3f}, {y:.3f}")
    Path(options.out).write_text("\n".join(lines) + "\n")
    counts = ", ".join(f"{len(pins)} on the {edge} edge" for edge, pins in order.items())
    print(f"PASS pin table: {len(rows)} pins ({counts}) match the order and the Pin plan; wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
