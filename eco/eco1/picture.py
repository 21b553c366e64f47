"""Draws the cells of ECO 1 over the placement of its layout, as a PNG.

Cell outlines come from the routed DEF and the LEF sizes. The ECO's cells,
listed by the ECO script, are drawn in red over the release's cells in grey
and the macros in blue.
"""
import argparse
import re

import klayout.db as db
import klayout.lay as lay


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ['MACRO']:
                    macro = words[1]
                elif words[:1] == ['SIZE'] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--cells', required=True, help='the ECO script\'s list of added cells')
    parser.add_argument('--out', required=True)
    parser.add_argument('--width', type=int, default=1200)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    added = set()
    with open(args.cells) as handle:
        for line in handle:
            if line.strip():
                added.add(line.split()[0])

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('dms')
    layers = {name: layout.layer(number, 0, name) for number, name in
              ((1, 'cells'), (2, 'macros'), (3, 'eco'), (4, 'die'))}

    units = 1000.0
    component = re.compile(r'^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)')
    drawn = 0
    in_components = False
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            elif line.startswith('DIEAREA'):
                numbers = [int(n) for n in re.findall(r'-?\d+', line)]
                box = db.DBox(numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
                top.shapes(layers['die']).insert(box)
            elif line.startswith('COMPONENTS'):
                in_components = True
            elif line.startswith('END COMPONENTS'):
                in_components = False
            elif in_components:
                match = component.match(line)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                if master not in sizes or master.startswith(('FILLER', 'TAPCELL', 'DECAP')):
                    continue
                width, height = sizes[master]
                if orient in ('E', 'W', 'FE', 'FW'):
                    width, height = height, width
                x0, y0 = int(x) / units, int(y) / units
                box = db.DBox(x0, y0, x0 + width, y0 + height)
                if master.startswith('fake'):
                    layer = layers['macros']
                elif name.replace('\\', '') in added or name in added:
                    layer = layers['eco']
                    drawn += 1
                else:
                    layer = layers['cells']
                top.shapes(layer).insert(box)
    if drawn != len(added):
        raise SystemExit('%d of the %d cells of the ECO were found in the DEF' % (drawn, len(added)))

    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    index = view.load_layout_obj(layout) if hasattr(view, 'load_layout_obj') else None
    if index is None:
        view.show_layout(layout, False)
    view.max_hier()
    colours = {'cells': 0xc8c8c8, 'macros': 0x6080c0, 'eco': 0xe02020, 'die': 0x000000}
    iterator = view.begin_layers()
    while not iterator.at_end():
        props = iterator.current()
        name = layout.get_info(props.layer_index()).name
        props.fill_color = colours[name]
        props.frame_color = colours[name]
        props.dither_pattern = 1 if name == 'die' else 0
        if name == 'eco':
            props.width = 3
        view.set_layer_properties(iterator, props)
        iterator.next()
    view.zoom_fit()
    height = int(args.width * top.dbbox().height() / top.dbbox().width())
    view.save_image(args.out, args.width, height)
    print('%d cells of the ECO drawn in %s' % (drawn, args.out))


if __name__ == '__main__':
    main()
