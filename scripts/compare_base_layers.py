#!/usr/bin/env python3
"""Layers below M1 of a changed GDS against the GDS that it started from, cell by cell and placement by placement."""
import argparse
import sys

import klayout.db as db

# GDS layer numbers from well to V0 (the kit's layer properties)
BASE_LAYERS = (1, 2, 7, 8, 10, 11, 12, 13, 16, 17, 18)


def shapes(layout, cell, layers):
    """Shapes of a cell itself on the given layers, as (layer, datatype, shape text)."""
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in layers:
            continue
        for shape in cell.shapes(index).each():
            found.append((info.layer, info.datatype, str(shape)))
    return sorted(found)


def base_cells(layout):
    """Names of the cells that hold shapes below M1 themselves or in a cell that they place."""
    indexes = [index for index in layout.layer_indexes() if layout.get_info(index).layer in BASE_LAYERS]
    names = set()
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        if any(not cell.shapes(index).is_empty() for index in indexes) \
                or any(layout.cell(child).name in names for child in cell.each_child_cell()):
            names.add(cell.name)
    return names


def placements(layout, cell, wanted):
    """Every instance of a cell with layers below M1, as (child name, transformation, array). Vias, which the
    routing places, are left out."""
    found = []
    for instance in cell.each_inst():
        array = instance.cell_inst
        if layout.cell(array.cell_index).name not in wanted:
            continue
        found.append((layout.cell(array.cell_index).name, str(array.trans), array.is_regular_array()
                      and (array.a.x, array.a.y, array.b.x, array.b.y, array.na, array.nb)))
    return sorted(found, key=str)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("changed")
    parser.add_argument("--show", type=int, default=10)
    args = parser.parse_args()

    layouts = []
    for path in (args.start, args.changed):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"compare_base_layers: FAIL {path}: {error}")
            return 1
        if len(list(layout.top_cells())) != 1:
            print(f"compare_base_layers: FAIL {path} has {len(list(layout.top_cells()))} top cells")
            return 1
        layouts.append(layout)
    start, changed = layouts

    differences = []
    top_start, top_changed = start.top_cell(), changed.top_cell()
    if top_start.name != top_changed.name:
        differences.append(f"top cell {top_start.name} became {top_changed.name}")
    if start.dbu != changed.dbu:
        differences.append(f"database unit {start.dbu} became {changed.dbu}")

    # The top cell's placements and its own shapes below M1
    wanted = base_cells(start) | base_cells(changed)
    before, after = placements(start, top_start, wanted), placements(changed, top_changed, wanted)
    if before != after:
        lost = sorted(set(map(str, before)) - set(map(str, after)))
        gained = sorted(set(map(str, after)) - set(map(str, before)))
        differences += [f"placement lost {item}" for item in lost] + [f"placement gained {item}" for item in gained]
        if len(before) != len(after):
            differences.append(f"{len(before)} placements in the top cell became {len(after)}")
    if shapes(start, top_start, BASE_LAYERS) != shapes(changed, top_changed, BASE_LAYERS):
        differences.append("the top cell's own shapes below M1 differ")

    # Every cell that the changed layout places, with its shapes below M1 and its own placements
    compared = 0
    for cell in changed.each_cell():
        if cell.cell_index() == top_changed.cell_index() or cell.name not in wanted:
            continue
        other = start.cell(cell.name)
        if other is None:
            differences.append(f"cell {cell.name} is new")
            continue
        compared += 1
        if shapes(start, other, BASE_LAYERS) != shapes(changed, cell, BASE_LAYERS):
            differences.append(f"cell {cell.name} differs below M1")
        if placements(start, other, wanted) != placements(changed, cell, wanted):
            differences.append(f"cell {cell.name} places other cells")

    for text in differences[:args.show]:
        print(f"compare_base_layers: FAIL {text}")
    print(f"compare_base_layers: {len(before)} placements of cells with layers below M1 in the top cell, {compared} "
          f"such cells compared on GDS layers "
          f"{', '.join(map(str, BASE_LAYERS))}, {len(differences)} differences")
    if differences:
        print("compare_base_layers: FAIL")
        return 1
    print("compare_base_layers: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
