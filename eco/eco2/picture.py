import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

STRONG = {"M1": 0x9a32cd, "M2": 0x00a64f, "M3": 0xe0007a, "M4": 0x1f4fff, "M5": 0xd98c00, "M6": 0x8b4513,
          "M7": 0x009999}
CELL_GREY = 0xcccccc
MACRO_FILL = 0xc9d6f0
MACRO_FRAME = 0x5070b0
SPARE_RED = 0xe02020
RECONNECTED_ORANGE = 0xff8c00
BLACK = 0x000000
INSET_SIZE = (30.0, 20.0)


def fail(message):
    sys.exit(f"FAIL eco2 picture: {message}")


def faint(colour):
    channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    red, green, blue = (round(255 - (255 - value) * 0.3) for value in channels)
    return (red << 16) | (green << 8) | blue


def unescape(name):
    return name.replace("\\", "")


# LEF

def lef_text(path):
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    return re.sub(r'"[^"]*"', '""', text)


def statements(body):
    return [words for words in (part.split() for part in body.split(";")) if words]


def read_tech_lef(path, units):
    text = lef_text(path)
    widths = {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        words = statements(body)
        if ["TYPE", "ROUTING"] not in words:
            continue
        width = [float(statement[1]) for statement in words if statement[0] == "WIDTH" and len(statement) == 2]
        if not width:
            fail(f"routing layer {name} has no WIDTH in {path}")
        widths[name] = round(width[0] * units)
    vias = {}
    for name, body in re.findall(r"^\s*VIA\s+(\S+)(?:\s+DEFAULT)?\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S | re.I):
        layer = None
        for statement in statements(body):
            if statement[0] == "LAYER":
                layer = statement[1]
            elif statement[0] == "RECT":
                x1, y1, x2, y2 = (round(float(value) * units) for value in statement[1:5])
                vias.setdefault(name, []).append((layer, db.Box(x1, y1, x2, y2)))
    if not widths or not vias:
        fail(f"no routing layers or vias read from {path}")
    return widths, vias


def read_masters(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", lef_text(path), re.M | re.S):
            size = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"\bCLASS\s+BLOCK\b", body):
                blocks.add(name)
    if not sizes:
        fail(f"no cell sizes read from {' '.join(paths)}")
    return sizes, blocks


# DEF

COMPONENT = re.compile(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)")
CONNECTIONS = re.compile(r"(?: - \S+)?(?: \( \S+ \S+ \))*(?: \+ USE \w+)?")
ELEMENT = re.compile(r"(?:\+ ROUTED|NEW) (\w+) \( (-?\d+) (-?\d+) \) (.*)")
WIRE_END = re.compile(r"\( (\*|-?\d+) (\*|-?\d+) \)")
PATCH = re.compile(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
VIA_NAME = re.compile(r"[A-Za-z]\w*")
DEF_VIA_RECT = re.compile(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


class Def:
    def __init__(self, path, wanted):
        self.path = path
        self.units = None
        self.die = None
        self.components = {}
        self.vias = {}
        self.net_names = set()
        self.elements = defaultdict(set)
        section = None
        via_text = []
        current = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                text = " ".join(line.split())
                if not text:
                    continue
                if text.startswith("UNITS DISTANCE MICRONS"):
                    self.units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    x1, y1, x2, y2 = (int(value) for value in re.findall(r"-?\d+", text))
                    self.die = db.Box(x1, y1, x2, y2)
                elif text.split()[0] in ("VIAS", "COMPONENTS", "NETS"):
                    section = text.split()[0]
                elif text.startswith("END "):
                    section = None
                elif section == "VIAS":
                    via_text.append(text)
                elif section == "COMPONENTS":
                    match = COMPONENT.match(text)
                    if match:
                        name, master, x, y, orient = match.groups()
                        self.components[unescape(name)] = (master, int(x), int(y), orient)
                elif section == "NETS":
                    if text.startswith("- "):
                        name = unescape(text.split()[1])
                        self.net_names.add(name)
                        current = name if name in wanted else None
                    if current is not None:
                        self.read_net_line(current, text.rstrip(" ;"), number)
                    if text.endswith(";"):
                        current = None
        if self.units is None or self.die is None:
            fail(f"no UNITS or DIEAREA in {path}")
        for entry in " ".join(via_text).split(";"):
            words = entry.split()
            if words[:1] == ["-"]:
                rects = [(layer, db.Box(int(x1), int(y1), int(x2), int(y2)))
                         for layer, x1, y1, x2, y2 in DEF_VIA_RECT.findall(entry)]
                if rects:
                    self.vias[words[1]] = rects

    # Elements are compared as written, except that a wire is the same
    # whichever of its ends comes first.
    def read_net_line(self, net, text, number):
        element = ELEMENT.fullmatch(text)
        if element:
            layer, x, y, rest = element.groups()
            x, y = int(x), int(y)
            end = WIRE_END.fullmatch(rest)
            patch = PATCH.fullmatch(rest)
            if end:
                x2 = x if end.group(1) == "*" else int(end.group(1))
                y2 = y if end.group(2) == "*" else int(end.group(2))
                start, stop = sorted([(x, y), (x2, y2)])
                self.elements[net].add(("wire", layer, *start, *stop))
            elif patch:
                self.elements[net].add(("patch", layer, x, y, *(int(value) for value in patch.groups())))
            elif VIA_NAME.fullmatch(rest):
                self.elements[net].add(("via", layer, x, y, rest))
            else:
                fail(f"{self.path}:{number}: unreadable wiring of net {net}: {text}")
            return
        if not CONNECTIONS.fullmatch(" " + text):
            fail(f"{self.path}:{number}: unreadable line of net {net}: {text}")


def element_shapes(element, widths, vias):
    kind, layer = element[:2]
    if kind == "wire":
        if layer not in widths:
            fail(f"wiring on {layer}, which the tech LEF has no routing layer for")
        half = widths[layer] // 2
        x1, y1, x2, y2 = element[2:]
        return [(layer, db.Box(x1 - half, y1 - half, x2 + half, y2 + half))]
    if kind == "patch":
        x, y, dx1, dy1, dx2, dy2 = element[2:]
        return [(layer, db.Box(x + dx1, y + dy1, x + dx2, y + dy2))]
    x, y, name = element[2:]
    if name not in vias:
        fail(f"via {name} is defined neither in the tech LEF nor in the DEF's VIAS")
    return [(via_layer, box.moved(x, y)) for via_layer, box in vias[name] if via_layer in widths]


# PATCH

class Patch:
    def __init__(self, path):
        self.spares = {}
        self.reconnected = {}
        self.cut_nets = set()
        self.connected_nets = set()
        self.new_nets = set()
        self.routed = []
        self.island_nets = defaultdict(set)
        self.titles = {}
        heading = None
        island = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "#":
                    if re.fullmatch(r"# [A-Z][A-Z0-9 ]*", line.strip()):
                        heading = line.strip()[2:].lower()
                        island = None
                    found = re.search(r"\bIsland (\d+)\b", line)
                    if found:
                        island = found.group(1)
                        self.titles[island] = f"Island {island}, {heading}"
                    continue
                if words[0] == "route" and len(words) == 2:
                    self.routed.append(words[1])
                    continue
                if island is None:
                    fail(f"{path}:{number}: no island named in the comments above: {line.strip()}")
                if words[0] == "spare" and len(words) == 5:
                    self.spares[words[1]] = (words[2], float(words[3]), float(words[4]), island)
                elif words[0] in ("cut", "connect") and len(words) == 4:
                    instance, net = words[1], words[3]
                    if instance not in self.spares:
                        self.reconnected[instance] = island
                    (self.cut_nets if words[0] == "cut" else self.connected_nets).add(net)
                    self.island_nets[island].add(net)
                elif words[0] == "net" and len(words) == 2:
                    self.new_nets.add(words[1])
                    self.island_nets[island].add(words[1])
                else:
                    fail(f"{path}:{number}: unreadable patch line: {line.strip()}")
        if not self.spares or not self.routed:
            fail(f"{path} uses no spare or routes no net")


def check_names(patch, eco, release):
    for name, (master, x, y, _) in patch.spares.items():
        if name not in eco.components:
            fail(f"spare {name} is not a component of {eco.path}")
        placed = eco.components[name]
        if placed[0] != master or (placed[1], placed[2]) != (round(x * eco.units), round(y * eco.units)):
            fail(f"spare {name} is {placed[0]} at ({placed[1]} {placed[2]}) in {eco.path}, "
                 f"not {master} at ({x} {y}) um")
    for name in patch.reconnected:
        if name not in eco.components:
            fail(f"instance {name} is not a component of {eco.path}")
    for name in sorted(patch.cut_nets - release.net_names):
        fail(f"net {name}, cut by the patch, is not a net of {release.path}")
    for name in sorted((patch.connected_nets | patch.new_nets | set(patch.routed)) - eco.net_names):
        fail(f"net {name} of the patch is not a net of {eco.path}")
    for name in patch.routed:
        if name not in release.net_names and name not in patch.new_nets:
            fail(f"net {name}, routed and not added by the patch, is not a net of {release.path}")
        if not eco.elements[name]:
            fail(f"net {name} has no wiring in {eco.path}")


# DRAWING

def instance_box(layout, sizes, placed):
    master, x, y, orient = placed
    if master not in sizes:
        fail(f"master {master} has no SIZE in the LEFs")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = x * layout.dbu, y * layout.dbu
    return db.DBox(x0, y0, x0 + width, y0 + height)


def add_text(cell, layer, text, x, y, height):
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, cell.layout().dbu, height / generator.dheight())
    region.move(round(x / cell.layout().dbu), round(y / cell.layout().dbu))
    cell.shapes(layer).insert(region)
    return region.bbox().width() * cell.layout().dbu


# The smallest window of the inset's proportions, and at least its size,
# that holds the island's boxes with a margin, kept inside the die.
def inset_window(boxes, die):
    bounds = db.DBox()
    for box in boxes:
        bounds += box
    aspect = INSET_SIZE[0] / INSET_SIZE[1]
    width = max(INSET_SIZE[0], bounds.width() + 2.0, (bounds.height() + 2.0) * aspect)
    height = width / aspect
    x = min(max(bounds.center().x - width / 2, die.left), die.right - width)
    y = min(max(bounds.center().y - height / 2, die.bottom), die.top - height)
    return db.DBox(x, y, x + width, y + height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="eco_def", required=True, help="the ECO's final DEF")
    parser.add_argument("--release-def", required=True, help="the final DEF of the release the ECO starts from")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    patch = Patch(args.patch)
    eco = Def(args.eco_def, set(patch.routed))
    release = Def(args.release_def, set(patch.routed))
    check_names(patch, eco, release)
    widths, vias = read_tech_lef(args.tech_lef, eco.units)
    vias.update(eco.vias)
    sizes, blocks = read_masters(args.lef)

    layout = db.Layout()
    layout.dbu = 1.0 / eco.units
    top = layout.create_cell("eco2_picture")
    die_cell = layout.create_cell("die")
    styles = {}

    def layer(name, fill, frame, dither, width=1, line_style=0):
        styles[name] = (fill, frame, dither, width, line_style)
        return layout.layer(db.LayerInfo(len(styles), 0, name))

    # LAYERS, BOTTOM FIRST
    # The view stacks the layers by number, the last on top. Wires get frames
    # a few pixels wide, as they are a fraction of a pixel at the die's scale.
    cells = layer("cells", CELL_GREY, CELL_GREY, 1)
    macros = layer("macros", MACRO_FILL, MACRO_FRAME, 0)
    die_outline = layer("die", BLACK, BLACK, 1)
    kept = {metal: layer(f"kept {metal}", faint(colour), faint(colour), 0, 3) for metal, colour in STRONG.items()}
    added = {metal: layer(f"added {metal}", colour, colour, 0, 3) for metal, colour in STRONG.items()}
    spares = layer("spares", SPARE_RED, SPARE_RED, 0)
    reconnected = layer("reconnected", RECONNECTED_ORANGE, RECONNECTED_ORANGE, 1, 2)
    removed = layer("removed", BLACK, BLACK, 1, 2, 2)
    frames = layer("frames", BLACK, BLACK, 1)
    labels = layer("labels", BLACK, BLACK, 0)

    # CELLS AND MACROS
    die = db.DBox(eco.die.left * layout.dbu, eco.die.bottom * layout.dbu,
                  eco.die.right * layout.dbu, eco.die.top * layout.dbu)
    die_cell.shapes(die_outline).insert(die)
    island_boxes = defaultdict(list)
    for name, placed in eco.components.items():
        master = placed[0]
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        box = instance_box(layout, sizes, placed)
        if name in patch.spares:
            die_cell.shapes(spares).insert(box)
            island_boxes[patch.spares[name][3]].append(box)
        elif master in blocks:
            die_cell.shapes(macros).insert(box)
        else:
            die_cell.shapes(cells).insert(box)
        if name in patch.reconnected:
            die_cell.shapes(reconnected).insert(box)
            island_boxes[patch.reconnected[name]].append(box)

    # WIRING OF THE PATCH'S NETS
    island_of_net = {net: island for island, nets in patch.island_nets.items() for net in nets}
    counts = defaultdict(int)
    drawn = defaultdict(set)
    for net in patch.routed:
        after, before = eco.elements[net], release.elements[net]
        for status, elements in (("kept", after & before), ("removed", before - after), ("added", after - before)):
            counts[status] += len(elements)
            for element in elements:
                for metal, box in element_shapes(element, widths, vias):
                    if metal not in STRONG:
                        fail(f"net {net} has wiring on {metal}, which the picture has no colour for")
                    drawn[status].add(metal)
                    target = removed if status == "removed" else (kept if status == "kept" else added)[metal]
                    shape = box.to_dtype(layout.dbu)
                    die_cell.shapes(target).insert(shape)
                    if status != "kept" and net in island_of_net:
                        island_boxes[island_of_net[net]].append(shape)

    # WHOLE DIE AND INSETS
    top.insert(db.DCellInstArray(die_cell.cell_index(), db.DTrans()))
    add_text(top, labels, "ECO 2 of dms: spare cells and wiring of the metal-only patch on release 2.3",
             die.left, die.top + 1.5, 3.0)
    gap = 5.0
    panel_width = (die.width() - gap) / 2
    panel_top = die.bottom - 7.0
    panel_bottom = panel_top
    for column, island in enumerate(sorted(patch.titles, key=int)):
        if not island_boxes[island]:
            fail(f"island {island} has no spare, instance or wiring of the patch to draw")
        window = inset_window(island_boxes[island], die)
        top.shapes(frames).insert(window)
        add_text(top, labels, island, window.left + 0.5, window.top + 0.5, 2.5)
        magnification = panel_width / window.width()
        left = die.left + column * (panel_width + gap)
        panel = db.DBox(left, panel_top - window.height() * magnification, left + panel_width, panel_top)
        clip = layout.clip(die_cell, window)
        top.insert(db.DCellInstArray(clip.cell_index(), db.DCplxTrans(
            magnification, 0, False, left - window.left * magnification, panel.bottom - window.bottom * magnification)))
        top.shapes(frames).insert(panel)
        title = (f"{patch.titles[island]}, {window.width():.0f} x {window.height():.0f} um "
                 f"from ({window.left:.1f}, {window.bottom:.1f})")
        add_text(top, labels, title, left, panel_top + 1.5, 2.5)
        panel_bottom = min(panel_bottom, panel.bottom)

    # LEGEND
    row_height = 4.0
    text_height = 2.2
    rows = [
        [("cell", cells, "box"), ("macro", macros, "box"), ("spare cell used by the ECO", spares, "box"),
         ("instance the ECO reconnects", reconnected, "box")],
        [("added " + metal, added[metal], "wire") for metal in sorted(drawn["added"])]
        + [("removed, all layers", removed, "wire")],
        [("kept " + metal, kept[metal], "wire") for metal in sorted(drawn["kept"])],
    ]
    y = panel_bottom - 3.0
    for row in rows:
        y -= row_height
        x = die.left
        for text, target, kind in row:
            swatch = db.DBox(x, y, x + 4.0, y + 2.0) if kind == "box" else db.DBox(x, y + 0.99, x + 4.0, y + 1.01)
            top.shapes(target).insert(swatch)
            x += 5.0 + add_text(top, labels, text, x + 5.0, y, text_height) + 4.0
    add_text(top, labels, "Wiring of the nets the patch routes: added and removed against release 2.3's DEF, "
             "kept faint; drawn at least 3 px wide", die.left, y - row_height, text_height)

    # IMAGE
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.active_cellview().cell = top
    view.max_hier()
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        fill, frame, dither, width, line_style = styles[layout.get_info(properties.layer_index()).name]
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = width
        properties.line_style = line_style
        view.set_layer_properties(iterator, properties)
        iterator.next()
    bounds = top.dbbox().enlarged(2.0, 2.0)
    view.zoom_box(bounds)
    height = round(args.width * bounds.height() / bounds.width())
    view.save_image(args.out, args.width, height)
    print(f"eco2 picture: {len(patch.spares)} spares, {len(patch.reconnected)} reconnected instances, "
          f"{len(patch.routed)} nets with {counts['added']} added, {counts['removed']} removed and "
          f"{counts['kept']} kept wiring elements, in {args.out}")


if __name__ == "__main__":
    main()
