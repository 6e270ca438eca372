#!/usr/bin/env python3
"""Masks that differ between two GDS files of chest, layer by layer, for the mask order."""

import collections
import os
import re
import sys

import klayout.db as db

LAYER_PROPERTIES = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp")


def layer_names():
    names = {}
    text = open(LAYER_PROPERTIES).read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>([^<]*)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)@1</source>", block)
        if name and source:
            label = re.sub(r"^\d+\s*/\s*\d+\s*", "", name.group(1)).strip()
            names[(int(source.group(1)), int(source.group(2)))] = label
    return names


def top_cell(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"compare_masks: {path} has {len(tops)} top cells")
    return tops[0]


def cell_layers(layout, cell, memo):
    """Layers that a cell draws on, its children included."""
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    layers = {(layout.get_info(index).layer, layout.get_info(index).datatype)
              for index in layout.layer_indexes() if not cell.shapes(index).is_empty()}
    for child in cell.each_child_cell():
        layers |= cell_layers(layout, layout.cell(child), memo)
    memo[cell.cell_index()] = layers
    return layers


def shapes_by_layer(layout, cell):
    """The cell's own shapes on each layer, as a multiset of their text."""
    result = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        counter = collections.Counter(str(shape.polygon) if shape.is_polygon() or shape.is_box() or shape.is_path()
                                      else str(shape) for shape in cell.shapes(index).each())
        if counter:
            result[(info.layer, info.datatype)] = counter
    return result


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: compare_masks.py START.gds NEW.gds")
    layouts = []
    tops = []
    for path in sys.argv[1:]:
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
        tops.append(top_cell(layout, path))
    names = layer_names()
    removed = collections.Counter()
    added = collections.Counter()
    boxes = collections.defaultdict(list)

    # shapes of the top cell: the routing
    start_shapes, new_shapes = (shapes_by_layer(layout, top) for layout, top in zip(layouts, tops))
    for key in set(start_shapes) | set(new_shapes):
        before = start_shapes.get(key, collections.Counter())
        after = new_shapes.get(key, collections.Counter())
        removed[key] += sum((before - after).values())
        added[key] += sum((after - before).values())
        for text in list((before - after)) + list((after - before)):
            boxes[key].append(db.Polygon.from_s(text).bbox())

    # placed cells and vias of the top cell
    # A cell placed in one file and not in the other changes every layer it
    # draws on; a cell of one name drawn differently changes the layers that
    # differ.
    instances = []
    for layout, top in zip(layouts, tops):
        instances.append(collections.Counter(f"{layout.cell(item.cell_index).name} {item.trans} {item.na} {item.nb}"
                                             for item in top.each_inst()))
    memos = [{}, {}]
    for sign, (layout, memo, extra) in enumerate([(layouts[0], memos[0], instances[0] - instances[1]),
                                                  (layouts[1], memos[1], instances[1] - instances[0])]):
        for text, count in extra.items():
            cell = layout.cell(text.split(" ", 1)[0])
            trans = db.Trans.from_s(text.split(" ", 1)[1].rsplit(" ", 2)[0])
            for key in cell_layers(layout, cell, memo):
                (removed if sign == 0 else added)[key] += count
                boxes[key].append(cell.bbox().transformed(trans))
    # A cell of one name drawn differently changes its layers wherever it is
    # placed, so those layers count as changed without a geometric test.
    redrawn = {}
    common = {cell.name for cell in layouts[0].each_cell()} & {cell.name for cell in layouts[1].each_cell()}
    for name in sorted(common):
        if name == tops[0].name:
            continue
        before, after = (shapes_by_layer(layout, layout.cell(name)) for layout in layouts)
        for key in set(before) | set(after):
            if before.get(key) != after.get(key):
                redrawn.setdefault(key, []).append(name)
                removed[key] += sum((before.get(key, collections.Counter()) - after.get(key, collections.Counter())).values())
                added[key] += sum((after.get(key, collections.Counter()) - before.get(key, collections.Counter())).values())

    # The drawn shapes that differ are then compared as merged geometry around
    # each difference, since a new via's enclosure can lie wholly on metal that
    # was there, which leaves that mask as it was.
    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    changed = []
    print(f"{'layer':>8} {'name':24} {'drawn, start':>13} {'drawn, new':>11} {'mask differs':>13}")
    for key in keys:
        area = 0
        if boxes[key]:
            window = db.Region([box.enlarged(100, 100) for box in boxes[key]]).merged()
            regions = []
            for layout, top in zip(layouts, tops):
                index = layout.find_layer(*key)
                region = db.Region()
                if index is not None:
                    for box in window.each():
                        region.insert(db.Region(top.begin_shapes_rec_touching(index, box.bbox())) & db.Region(box))
                regions.append(region.merged())
            area = (regions[0] ^ regions[1]).area()
        name = names.get(key, "")
        print(f"{key[0]:>5}/{key[1]:<2} {name:24} {removed[key]:>13} {added[key]:>11} {area / 1e6:>10.3f} um2"
              + (f", cells redrawn: {' '.join(redrawn[key][:3])}" if key in redrawn else ""))
        if area or key in redrawn:
            changed.append(name or f"{key[0]}/{key[1]}")
    print(f"masks changed: {', '.join(changed) if changed else 'none'}")


if __name__ == "__main__":
    main()
