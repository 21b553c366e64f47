import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"FAIL splice: {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


# PATCH

def read_patch(path):
    cuts, connects, new_nets, routed = [], [], [], []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "cut":
                cuts.append((words[1], words[2], words[3]))
            elif words[0] == "connect":
                connects.append((words[1], words[2], words[3]))
            elif words[0] == "net":
                new_nets.append(words[1])
            elif words[0] == "route":
                routed.append(words[1])
            elif words[0] != "spare":
                fail(f"unread patch line: {line.strip()}")
    return cuts, connects, new_nets, routed


# TECHNOLOGY AND CELLS

def read_tech(path, dbu):
    widths, vias = {}, {}
    layer = via = via_layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "WIDTH" and layer and layer not in widths:
                widths[layer] = round(float(words[1]) * dbu)
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
            elif words[0] == "VIA":
                via, vias[words[1]] = words[1], []
            elif via and words[0] == "LAYER":
                via_layer = words[1]
            elif via and words[0] == "RECT":
                vias[via].append((via_layer, tuple(round(float(value) * dbu) for value in words[1:5])))
            elif via and words[0] == "END" and words[1] == via:
                via = None
    return widths, vias


def read_pins(paths, dbu):
    sizes, pins = {}, defaultdict(list)
    for path in paths:
        macro = pin = layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "LAYER" and pin:
                    layer = words[1]
                elif words[0] == "RECT" and pin:
                    pins[(macro, pin)].append((layer, tuple(round(float(value) * dbu) for value in words[1:5])))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, pins


def placed_rect(rect, origin, orientation, size):
    x0, y0, x1, y1 = rect
    width, height = size
    if orientation in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orientation in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    return (origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1)


# DEF SECTIONS
# A net entry is its connection text and its routing elements, one a line
# as the router writes them.

def read_def(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END NETS"))
    entries, order = {}, []
    current = None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- "):
            current = unescape(line.split()[1])
            entries[current] = {"head": [], "routing": [], "raw": []}
            order.append(current)
        entries[current]["raw"].append(line)
        element = re.match(r"^\s*(?:\+ ROUTED|NEW) (.*)$", line)
        if element:
            text = element.group(1)
            entries[current]["routing"].append(text[:-2] if text.endswith(" ;") else text)
        else:
            entries[current]["head"].append(line[:-2] if line.endswith(" ;") else line)
    components = {}
    in_components = False
    for line in lines:
        if line.startswith("COMPONENTS "):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.lstrip().startswith("- "):
            words = line.split()
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            components[unescape(words[1])] = (words[2], (int(place.group(1)), int(place.group(2))), place.group(3))
    return lines, start, end, entries, order, components


def connections(entry):
    text = " ".join(entry["head"])
    return [(unescape(instance), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", text)]


def element_shapes(element, previous, widths, vias):
    words = element.replace("(", " ").replace(")", " ").split()
    layer = words[0]
    x, y = int(words[1]), int(words[2])
    rest = words[3:]
    if rest and rest[0] == "RECT":
        dx0, dy0, dx1, dy1 = (int(value) for value in rest[1:5])
        return [(layer, (x + dx0, y + dy0, x + dx1, y + dy1))], (x, y)
    if rest and rest[0] in vias:
        return [(via_layer, (x + a, y + b, x + c, y + d)) for via_layer, (a, b, c, d) in vias[rest[0]]], (x, y)
    if len(rest) >= 2 and rest[0] not in vias:
        x2 = x if rest[0] == "*" else int(rest[0])
        y2 = y if rest[1] == "*" else int(rest[1])
        half = widths[layer] // 2
        shapes = [(layer, (min(x, x2) - half, min(y, y2) - half, max(x, x2) + half, max(y, y2) + half))]
        if len(rest) == 3:
            shapes += [(via_layer, (x2 + a, y2 + b, x2 + c, y2 + d)) for via_layer, (a, b, c, d) in vias[rest[2]]]
        return shapes, (x2, y2)
    fail(f"unread routing element: {element}")


def touch(first, second):
    for layer, (a0, b0, a1, b1) in first:
        for other_layer, (c0, d0, c1, d1) in second:
            if layer == other_layer and a0 <= c1 and c0 <= a1 and b0 <= d1 and d0 <= b1:
                return True
    return False


def element_graph(element, vias):
    words = element.replace("(", " ").replace(")", " ").split()
    layer, x, y, rest = words[0], int(words[1]), int(words[2]), words[3:]
    if rest and rest[0] in vias:
        metals = sorted({via_layer for via_layer, _ in vias[rest[0]] if via_layer.startswith("M")})
        return [(metal, x, y) for metal in metals], []
    if rest and rest[0] == "RECT":
        return [(layer, x, y)], []
    x2 = x if rest[0] == "*" else int(rest[0])
    y2 = y if rest[1] == "*" else int(rest[1])
    nodes = [(layer, x, y), (layer, x2, y2)]
    if len(rest) == 3:
        metals = sorted({via_layer for via_layer, _ in vias[rest[2]] if via_layer.startswith("M")})
        nodes += [(metal, x2, y2) for metal in metals]
    return nodes, [(layer, min(x, x2), min(y, y2), max(x, x2), max(y, y2))]


def linked(first, second):
    nodes_a, lines_a = first
    nodes_b, lines_b = second
    if set(nodes_a) & set(nodes_b):
        return True
    for nodes, lines in ((nodes_a, lines_b), (nodes_b, lines_a)):
        for layer, x, y in nodes:
            for line_layer, x0, y0, x1, y1 in lines:
                if layer == line_layer and x0 <= x <= x1 and y0 <= y <= y1:
                    return True
    return False


# TRIM
# The wiring that led to a cut pin goes, from the pin outwards, as long as
# each element lies on M1 to M4 and the kept pins stay joined without it.
# M5 and above and their vias stay as built, even where left as a stub, and
# so does the M4 wire that meets a via to M5, for its area.

TRIM_LAYERS = {"M1", "M2", "M3", "M4", "V1", "V2", "V3"}


def components_of(alive, neighbours, pin_elements):
    parent = {}

    def find(node):
        while parent.setdefault(node, node) != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for index in alive:
        for other in neighbours[index]:
            if other in alive:
                parent[find(index)] = find(other)
    for pin, elements in enumerate(pin_elements):
        for index in elements:
            if index in alive:
                parent[find(("pin", pin))] = find(index)
    return len({find(("pin", pin)) for pin in range(len(pin_elements))})


def trim(entry, net, cut_pins, kept_pins, pin_shapes, widths, vias):
    shapes = [element_shapes(element, None, widths, vias)[0] for element in entry["routing"]]
    graphs = [element_graph(element, vias) for element in entry["routing"]]
    count = len(shapes)
    neighbours = [set() for _ in range(count)]
    boxes = [(min(r[0] for _, r in s), min(r[1] for _, r in s), max(r[2] for _, r in s), max(r[3] for _, r in s)) for s in shapes]
    for first in range(count):
        for second in range(first + 1, count):
            a, b = boxes[first], boxes[second]
            if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3] and linked(graphs[first], graphs[second]):
                neighbours[first].add(second)
                neighbours[second].add(first)
    on_kept = [any(touch(shapes[index], pin_shapes[pin]) for pin in kept_pins) for index in range(count)]
    on_cut = [any(touch(shapes[index], pin_shapes[pin]) for pin in cut_pins) for index in range(count)]
    fixed = [not all(layer in TRIM_LAYERS for layer, _ in shapes[index]) for index in range(count)]
    wire_on_m4 = [{layer for layer, _ in shapes[index]} == {"M4"} for index in range(count)]
    eligible = [not fixed[index] and not (wire_on_m4[index] and any(fixed[other] for other in neighbours[index]))
                for index in range(count)]
    pin_elements = [{index for index in range(count) if touch(shapes[index], pin_shapes[pin])} for pin in kept_pins]
    alive = set(range(count))
    joined = components_of(alive, neighbours, pin_elements)
    removed = set()
    pending = [index for index in range(count) if on_cut[index]]
    while pending:
        index = pending.pop(0)
        if index in removed or on_kept[index] or not eligible[index]:
            continue
        if components_of(alive - removed - {index}, neighbours, pin_elements) > joined:
            continue
        removed.add(index)
        pending.extend(sorted(neighbours[index] - removed))
    left = [index for index in range(count) if on_cut[index] and index not in removed]
    if left:
        fail(f"{net}: wiring still touches a cut pin after trimming ({entry['routing'][left[0]]})")
    stub = None
    frontier = sorted(set().union(*(neighbours[index] for index in removed)) - removed) if removed else []
    for index in frontier:
        if not eligible[index] and wire_on_m4[index] and graphs[index][1]:
            ends = set(graphs[index][0]) & set().union(*(set(graphs[other][0]) for other in neighbours[index] & removed))
            if ends:
                layer, x, y = sorted(ends)[0]
                half = widths[layer] // 2
                stub = (layer, (x - half, y - half, x + half, y + half))
                break
    return [element for index, element in enumerate(entry["routing"]) if index not in removed], len(removed), stub


def entry_text(name, pins, head_tail, routing):
    lines = [f"    - {escape(name)} " + " ".join(f"( {escape(instance)} {pin} )" for instance, pin in pins)]
    lines += [f"      {attribute}" for attribute in head_tail]
    for index, element in enumerate(routing):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + element)
    lines[-1] += " ;"
    return lines


def attributes(entry):
    text = " ".join(entry["head"])
    return ["+ " + part.strip() for part in text.split(" + ")[1:] if part.strip()]


def main():
    parser = argparse.ArgumentParser(description="Trims and splices the nets of the metal-only patch in a DEF.")
    parser.add_argument("mode", choices=["trim", "splice"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--routed", help="the scratch session's routed DEF (splice)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--targets", help="pins that the branches reach, one net a line (trim)")
    parser.add_argument("--report", help="elements removed and added by net")
    arguments = parser.parse_args()

    dbu = 1000
    widths, vias = read_tech(arguments.tech_lef, dbu)
    sizes, lef_pins = read_pins(arguments.lef, dbu)
    cuts, connects, new_nets, routed = read_patch(arguments.patch)
    lines, start, end, entries, order, components = read_def(arguments.def_path)

    def shapes_of(instance, pin):
        master, origin, orientation = components[instance]
        return [(layer, placed_rect(rect, origin, orientation, sizes[master])) for layer, rect in lef_pins[(master, pin)]]

    changed = {}
    report = []
    for net in routed:
        if net in new_nets:
            continue
        if net not in entries:
            fail(f"no net {net} in {arguments.def_path}")
        before = connections(entries[net])
        cut_pins = [(instance, pin) for instance, pin, old in cuts if old == net]
        added = [(instance, pin) for instance, pin, new in connects if new == net]
        for pin in cut_pins:
            if pin not in before:
                fail(f"{pin[0]}/{pin[1]} is not on {net}")
        kept = [pin for pin in before if pin not in cut_pins]
        pin_shapes = {pin: shapes_of(*pin) for pin in kept + cut_pins + added if pin[0] != "PIN"}
        routing, removed, stub = trim(entries[net], net, cut_pins, [pin for pin in kept if pin[0] != "PIN"], pin_shapes, widths, vias)
        changed[net] = {"pins": kept + added, "routing": routing, "added": added, "kept": kept, "stub": stub}
        report.append(f"{net}: {removed} elements removed, pins cut {len(cut_pins)}, added {len(added)}")

    if arguments.mode == "trim":
        out = lines[:start + 1]
        for name in order:
            if name in changed:
                out += entry_text(name, connections(entries[name]), attributes(entries[name]), changed[name]["routing"])
            else:
                out += entries[name]["raw"]
        out += lines[end:]
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(out))
        if arguments.targets:
            with open(arguments.targets, "w") as handle:
                for net, change in changed.items():
                    if not change["added"]:
                        continue
                    if change["stub"]:
                        layer, box = change["stub"]
                        handle.write(f"{net} STUB {layer} {' '.join(str(value) for value in box)}\n")
                        continue
                    x = sum((shapes_of(*pin)[0][1][0]) for pin in change["added"]) / len(change["added"])
                    y = sum((shapes_of(*pin)[0][1][1]) for pin in change["added"]) / len(change["added"])
                    candidates = [pin for pin in change["kept"] if pin[0] != "PIN"]
                    target = min(candidates, key=lambda pin: abs(shapes_of(*pin)[0][1][0] - x) + abs(shapes_of(*pin)[0][1][1] - y))
                    handle.write(f"{net} {target[0]} {target[1]}\n")
    else:
        _, _, _, routed_entries, _, _ = read_def(arguments.routed)
        out = lines[:start] + [f"NETS {len(order) + len(new_nets)} ;"]
        for name in order:
            if name in changed:
                branch = routed_entries[name]["routing"] if name in routed_entries else []
                out += entry_text(name, changed[name]["pins"], attributes(entries[name]), changed[name]["routing"] + branch)
                report.append(f"{name}: {len(branch)} elements added")
            else:
                out += entries[name]["raw"]
        for name in new_nets:
            if name not in routed_entries or not routed_entries[name]["routing"]:
                fail(f"new net {name} is not routed in {arguments.routed}")
            entry = routed_entries[name]
            out += entry_text(name, connections(entry), attributes(entry), entry["routing"])
            report.append(f"{name}: new, {len(entry['routing'])} elements")
        out += lines[end:]
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(out))
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
