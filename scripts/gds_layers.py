#!/usr/bin/env python3
"""GDS layers that differ between two layouts of the same block, named from the kit's layer table.

Cells that both layouts hold are compared shape by shape, and the top cell by its own shapes and
its instances; an instance in one layout only marks every layer that its cell draws on. Layers
given with --held must not differ.

    gds_layers.py --lyp sg13g2.lyp [--held TopMetal1,TopVia1] base.gds revised.gds
"""

import argparse
import re
import sys
from collections import Counter

import klayout.db as db


# Layers of the GDS that make no mask
NOT_MASKS = ("TEXT", "prBoundary", "Recog")


def layer_names(path):
    names = {}
    text = open(path).read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>([^<]*)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)", block)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--held", default="", help="layers that must not differ, separated by commas")
    parser.add_argument("base")
    parser.add_argument("revised")
    arguments = parser.parse_args()

    names = layer_names(arguments.lyp)
    if not names:
        print(f"FAIL setup: no layers read from {arguments.lyp}")
        sys.exit(1)
    layouts = []
    for path in (arguments.base, arguments.revised):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"FAIL setup: {path}: {error}")
            sys.exit(1)
        if len(layout.top_cells()) != 1:
            print(f"FAIL setup: {path} has {len(layout.top_cells())} top cells")
            sys.exit(1)
        layouts.append(layout)
    base, revised = layouts
    if base.dbu != revised.dbu:
        print(f"FAIL setup: database units differ ({base.dbu}, {revised.dbu})")
        sys.exit(1)

    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    index = [{(layout.get_info(i).layer, layout.get_info(i).datatype): i for i in layout.layer_indexes()}
             for layout in layouts]

    def region(layout_number, cell, key, flat):
        layer = index[layout_number].get(key)
        if layer is None:
            return db.Region()
        if flat:
            return db.Region(cell.begin_shapes_rec(layer))
        return db.Region(cell.shapes(layer))

    differing = {}

    def mark(key, where):
        differing.setdefault(key, []).append(where)

    # Child cells of both layouts, and cells of one layout only
    base_top = base.top_cell()
    revised_top = revised.top_cell()
    base_cells = {cell.name: cell for cell in base.each_cell() if cell.cell_index() != base_top.cell_index()}
    revised_cells = {cell.name: cell for cell in revised.each_cell() if cell.cell_index() != revised_top.cell_index()}
    for name in sorted(set(base_cells) | set(revised_cells)):
        if name not in base_cells or name not in revised_cells:
            continue
        for key in keys:
            if not (region(0, base_cells[name], key, False) ^ region(1, revised_cells[name], key, False)).is_empty():
                mark(key, f"cell {name}")

    # The top cell's own shapes
    for key in keys:
        difference = region(0, base_top, key, False) ^ region(1, revised_top, key, False)
        if not difference.is_empty():
            mark(key, f"top shapes ({difference.count()} polygons)")

    # The top cell's instances
    def instances(layout, top):
        found = Counter()
        for instance in top.each_inst():
            found[(layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance.size())] += 1
        return found
    base_instances = instances(base, base_top)
    revised_instances = instances(revised, revised_top)
    changed_cells = Counter()
    for entry in (base_instances - revised_instances) + (revised_instances - base_instances):
        changed_cells[entry[0]] += 1
    for name, count in sorted(changed_cells.items()):
        for layout_number, (layout, cells) in enumerate(((base, base_cells), (revised, revised_cells))):
            cell = cells.get(name)
            if cell is None:
                continue
            for key in keys:
                if not region(layout_number, cell, key, True).is_empty():
                    mark(key, f"instances of {name}")
    print(f"Top-level instances that differ: {sum(changed_cells.values())} in {len(changed_cells)} cells")

    # Report
    held = {layer for layer in arguments.held.split(",") if layer}
    failures = 0
    print(f"{'layer':22} {'GDS':>7}  where")
    for key in keys:
        name = names.get(key, "unnamed")
        if key not in differing:
            continue
        places = differing[key]
        kinds = sorted({place.split(" ")[0] + (" " + place.split(" ")[1] if place.startswith("top") else "")
                        for place in places})
        print(f"{name:22} {key[0]:>3}/{key[1]:<3}  {', '.join(kinds)}; {len(places)} places")
    drawing = sorted({names.get(key, f'{key[0]}/{key[1]}').split('.')[0] for key in differing})
    masks = [layer for layer in drawing if layer not in NOT_MASKS]
    print(f"LAYERS {len(drawing)}: {' '.join(drawing)}")
    print(f"MASKS {len(masks)}: {' '.join(masks)}")
    for layer in sorted(held):
        if layer in drawing:
            print(f"FAIL held: {layer} differs")
            failures += 1
        else:
            print(f"PASS held: {layer} is unchanged")
    if failures:
        print(f"MASK CHECK FAILED: {failures} items")
        sys.exit(1)
    print("MASK CHECK PASSED")


if __name__ == "__main__":
    main()
