import argparse
import multiprocessing
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from concurrent.futures import ProcessPoolExecutor
from concurrent.futures.process import BrokenProcessPool
from pathlib import Path

import klayout.db as db

ROUTING = re.compile(r"^(M|V)\d+$")
CUT = re.compile(r"^V\d+$")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}", flush=True)


# LAYER NAMES
# The mask name of a layer number is the first word of its first name in the
# kit's layer properties, as scripts/check_gds_layers.py reads it. A
# layer/datatype is named when the properties list it; the kit lists 235/0,
# the die area, without a name of its own, so its purpose stays blank.

def layer_names(path):
    masks = {}
    purposes = {}
    listed = []
    try:
        entries = list(ElementTree.parse(path).getroot().iter())
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"FAIL masks: layer properties {path} not read: {error}")
    for entry in entries:
        source = entry.findtext("source")
        if source is None:
            continue
        pair = re.match(r"^(\d+)/(\d+)@", source.strip())
        if not pair:
            continue
        key = (int(pair.group(1)), int(pair.group(2)))
        listed.append(key)
        name = re.match(r"^\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s*(.*?)\s*$", entry.findtext("name") or "")
        if name:
            masks.setdefault(int(name.group(1)), name.group(3))
            purposes[(int(name.group(1)), int(name.group(2)))] = name.group(4)
    if not masks:
        sys.exit(f"FAIL masks: no layer names read from {path}")
    named = {key: (masks[key[0]], purposes.get(key) or "-") for key in listed if key[0] in masks}
    order = {key: position for position, key in enumerate(dict.fromkeys(listed))}
    return named, order


# LAYOUTS

class Gds:
    def __init__(self, path, named):
        if not Path(path).is_file():
            sys.exit(f"FAIL gds: no GDS at {path}")
        if Path(path).stat().st_size == 0:
            sys.exit(f"FAIL gds: {path} is empty")
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            sys.exit(f"FAIL gds: {path} not read: {error}")
        tops = self.layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"FAIL gds: {path} holds {len(tops)} top cells, not one")
        self.top = tops[0]
        self.layers = {(self.layout.get_info(index).layer, self.layout.get_info(index).datatype): index
                       for index in self.layout.layer_indexes()}
        self.survey(named)

    def drawn(self, cell):
        return [key for key, layer in self.layers.items() if not cell.shapes(layer).is_empty()]

    def survey(self, named):
        # The router's vias are cells drawn on metal and cut layers alone;
        # every other cell placed in the top cell is a library cell.
        vias = {}
        children = Counter()
        self.placed = Counter()
        for instance in self.top.each_inst():
            index = instance.cell_index
            if index not in vias:
                masks = [named.get(key, ("", ""))[0] for key in self.drawn(instance.cell)]
                vias[index] = (bool(masks) and all(ROUTING.match(mask) for mask in masks)
                               and any(CUT.match(mask) for mask in masks))
            children[index] += instance.size()
            if not vias[index]:
                self.placed[(instance.cell.name, str(instance.cplx_trans),
                             str(instance.a), str(instance.b), instance.na, instance.nb)] += 1
        self.library = {index for index, via in vias.items() if not via}
        self.everything = self.multiplicity(children, set())
        self.routing = self.multiplicity(children, self.library)

    def multiplicity(self, children, excluded):
        top = self.top.cell_index()
        counts = Counter({top: 1})
        counts.update({index: count for index, count in children.items() if index not in excluded})
        for index in self.layout.each_cell_top_down():
            if index != top and counts[index]:
                for instance in self.layout.cell(index).each_inst():
                    counts[instance.cell_index] += counts[index] * instance.size()
        return counts

    def shapes(self, key, multiplicity):
        # flattened, of every kind
        layer = self.layers.get(key)
        if layer is None:
            return 0
        return sum(count * self.layout.cell(index).shapes(layer).size() for index, count in multiplicity.items())

    def read(self, cell, key, excluded):
        layer = self.layers.get(key)
        if layer is None:
            return db.Region(), []
        iterators = []
        for kinds in (db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths, db.Shapes.STexts):
            iterator = cell.begin_shapes_rec(layer)
            iterator.shape_flags = kinds
            if excluded:
                iterator.unselect_cells(sorted(excluded))
            iterators.append(iterator)
        texts = sorted((text.string, text.trans.disp.x, text.trans.disp.y, text.trans.rot, text.trans.is_mirror())
                       for text in db.Texts(iterators[1]).each())
        return db.Region(iterators[0]), texts


# SHAPE COMPARISON
# Polygons, boxes and paths are compared as merged regions (their XOR must
# be empty), labels by text and position. Every shape counted on the layer
# must be read as one or the other.

def compare(before, cell_before, after, cell_after, key, excluded_before=(), excluded_after=()):
    region_before, texts_before = before.read(cell_before, key, excluded_before)
    region_after, texts_after = after.read(cell_after, key, excluded_after)
    changed = texts_before != texts_after or not (region_before ^ region_after).is_empty()
    return region_before.count() + len(texts_before), region_after.count() + len(texts_after), changed


job = {}


def compare_layer(key):
    try:
        return key, compare(job["before"], job["before"].top, job["after"], job["after"].top, key,
                            job["excluded_before"], job["excluded_after"]), None
    except RuntimeError as error:
        return key, None, str(error)


def abridged(names):
    return " ".join(names[:8]) + (f" and {len(names) - 8} more" if len(names) > 8 else "")


def library_differences(before, after):
    names_before = {before.layout.cell(index).name: index for index in before.library}
    names_after = {after.layout.cell(index).name: index for index in after.library}
    messages = []
    for names, where in ((set(names_before) - set(names_after), "before"), (set(names_after) - set(names_before), "after")):
        if names:
            messages.append(f"{len(names)} cells placed {where} only: {abridged(sorted(names))}")
    differ = []
    for name in sorted(set(names_before) & set(names_after)):
        cell_before = before.layout.cell(names_before[name])
        cell_after = after.layout.cell(names_after[name])
        keys = set(before.drawn(cell_before)) | set(after.drawn(cell_after))
        if (sorted((instance.cell.name, str(instance.cplx_trans)) for instance in cell_before.each_inst())
                != sorted((instance.cell.name, str(instance.cplx_trans)) for instance in cell_after.each_inst())
                or any(compare(before, cell_before, after, cell_after, key)[2] for key in keys)):
            differ.append(name)
    if differ:
        messages.append(f"{len(differ)} cells differ: {abridged(differ)}")
    return messages


def main():
    parser = argparse.ArgumentParser(description="Masks whose shapes differ between two GDS files of one block.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("layer_properties")
    parser.add_argument("--jobs", type=int, default=min(8, os.cpu_count() or 1))
    args = parser.parse_args()

    named, order = layer_names(args.layer_properties)
    before = Gds(args.before, named)
    after = Gds(args.after, named)
    if before.top.name != after.top.name:
        sys.exit(f"FAIL top cell: {before.top.name} in {args.before}, {after.top.name} in {args.after}")
    if before.layout.dbu != after.layout.dbu:
        sys.exit(f"FAIL gds: database unit {before.layout.dbu} um in {args.before}, "
                 f"{after.layout.dbu} um in {args.after}")
    for gds in (before, after):
        if not any(gds.shapes(key, gds.everything) for key in gds.layers):
            sys.exit(f"FAIL gds: no shapes in {gds.path}")
    print(f"top cell {before.top.name} in both, database unit {before.layout.dbu} um")

    # LIBRARY CELLS AND PLACEMENTS
    # Library cells of one name are compared each flattened on its own.

    differ = library_differences(before, after)
    for message in differ:
        fail(f"library: {message}")
    if not differ:
        print(f"PASS library: {len(before.library)} cells identical")
    only_before = sum((before.placed - after.placed).values())
    only_after = sum((after.placed - before.placed).values())
    if only_before or only_after:
        fail(f"placements: {only_before} of {sum(before.placed.values())} only before, "
             f"{only_after} of {sum(after.placed.values())} only after")
    else:
        print(f"PASS placements: {sum(before.placed.values())} library cell placements identical")

    # LAYERS
    # When the library and its placements are the same in both, their shapes
    # are too, and each layer compares the top cell's own shapes and the
    # flattened vias alone. Otherwise each layer of the whole layout is
    # flattened. A change wholly hidden under a library cell's shapes still
    # counts as a change in the first case.

    if differ or only_before or only_after:
        excluded_before, excluded_after = set(), set()
        multiplicity_before, multiplicity_after = before.everything, after.everything
        print("compared: every layer of the whole layout, flattened")
    else:
        excluded_before, excluded_after = before.library, after.library
        multiplicity_before, multiplicity_after = before.routing, after.routing
        print("compared: the top cell's own shapes and its vias, flattened; library placements identical")
    keys = sorted(key for key in set(before.layers) | set(after.layers)
                  if before.shapes(key, before.everything) or after.shapes(key, after.everything))
    compared = {key: (before.shapes(key, multiplicity_before), after.shapes(key, multiplicity_after)) for key in keys}
    job.update(before=before, after=after, excluded_before=excluded_before, excluded_after=excluded_after)
    largest_first = sorted(keys, key=lambda key: -sum(compared[key]))
    try:
        with ProcessPoolExecutor(args.jobs, mp_context=multiprocessing.get_context("fork")) as pool:
            results = {key: (result, error) for key, result, error in pool.map(compare_layer, largest_first)}
    except BrokenProcessPool as error:
        sys.exit(f"FAIL masks: a layer comparison stopped: {error}")

    # TABLE

    rows = []
    layer_failures = []
    changed_masks = []
    for key in sorted(keys, key=lambda key: (order.get(key, len(order)), key)):
        mask, purpose = named.get(key, ("-", "-"))
        label = f"{key[0]}/{key[1]}"
        result, error = results[key]
        if key not in named:
            layer_failures.append(f"layer {label}: a layer/datatype that {args.layer_properties} does not name")
        if error:
            layer_failures.append(f"layer {label}: not read: {error}")
            changed = "?"
        else:
            read_before, read_after, differs = result
            if (read_before, read_after) != compared[key]:
                layer_failures.append(f"layer {label}: {read_before} of {compared[key][0]} shapes read before, "
                                      f"{read_after} of {compared[key][1]} after")
            changed = "yes" if differs else "no"
            if differs:
                changed_masks.append(mask if key in named else label)
        rows.append((mask, label, purpose, before.shapes(key, before.everything),
                     after.shapes(key, after.everything), changed))

    print(f"{'mask':<8} {'layer/datatype':<15} {'purpose':<10} {'shapes before':>14} {'shapes after':>14}  changed")
    for mask, label, purpose, count_before, count_after, changed in rows:
        print(f"{mask:<8} {label:<15} {purpose:<10} {count_before:>14} {count_after:>14}  {changed}")
    for message in layer_failures:
        fail(message)
    print(f"mask comparison: {len(keys)} layers, {sum(row[5] == 'yes' for row in rows)} changed, "
          f"{len(failures)} failed")
    print(f"changed masks: {' '.join(dict.fromkeys(changed_masks)) or 'none'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
