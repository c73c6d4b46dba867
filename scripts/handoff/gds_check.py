#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_check.py  top cell, outline and merged blocks of a GDS
# ----------------------------------------------------------------------------
"""Usage:

    gds_check.py LEVEL.gds LEVEL LEVEL.lef [BLOCK BLOCK.gds COUNT]

The GDS must have LEVEL as its only top cell, with the LEF's outline. With
BLOCK, the cell of that name must be placed COUNT times and hold, layer by
layer, the same shapes and instances as the top cell of BLOCK.gds, so that the
merged block is the layout handed off with it.
"""

import re
import sys

import klayout.db as kdb

failures = []


def check(condition, text):
    if not condition:
        failures.append(text)
        print(f"FAIL  {text}")
    return condition


def read(path):
    layout = kdb.Layout()
    layout.read(path)
    return layout


# Shapes of the cell itself by layer, and its instances by cell name
def contents(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            shapes[str(layout.get_info(index))] = count
    instances = {}
    for instance in cell.each_inst():
        name = instance.cell.name
        instances[name] = instances.get(name, 0) + instance.size()
    return shapes, instances


def main():
    if len(sys.argv) not in (4, 7):
        sys.exit(__doc__)
    path, level, lef = sys.argv[1], sys.argv[2], sys.argv[3]
    with open(lef) as source:
        size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", source.read(), re.MULTILINE)
    if not check(size is not None, f"{lef}: no SIZE"):
        sys.exit(1)
    width, height = float(size.group(1)), float(size.group(2))

    layout = read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if check(tops == [level], f"{path}: top cells {tops}, expected {level}"):
        box = layout.top_cell().dbbox()
        check(abs(box.left) < 1e-6 and abs(box.bottom) < 1e-6
              and abs(box.width() - width) < 1e-3 and abs(box.height() - height) < 1e-3,
              f"{path}: outline {box}, the LEF gives {width} x {height}")
        shapes, instances = contents(layout, layout.top_cell())
        print(f"gds      {path}: top cell {level}, {layout.cells()} cells, "
              f"{sum(shapes.values())} shapes and {sum(instances.values())} instances in the top cell")

    if len(sys.argv) == 7:
        block, block_path, count = sys.argv[4], sys.argv[5], int(sys.argv[6])
        merged = layout.cell(block)
        if check(merged is not None, f"{path}: no cell {block}"):
            placed = 0
            for instance in layout.top_cell().each_inst():
                if instance.cell.name == block:
                    placed += instance.size()
            check(placed == count, f"{path}: {block} placed {placed} times, expected {count}")
            handed = read(block_path)
            names = [cell.name for cell in handed.top_cells()]
            if check(names == [block], f"{block_path}: top cells {names}, expected {block}"):
                ours = contents(layout, merged)
                theirs = contents(handed, handed.top_cell())
                if check(ours == theirs, f"{path}: cell {block} differs from the top cell of {block_path}"):
                    print(f"gds      {block} in {path}: {placed} placements, "
                          f"{sum(ours[0].values())} shapes as in {block_path}")

    print(f"{'FAIL' if failures else 'PASS'}  {path}, {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
