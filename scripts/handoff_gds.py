#!/usr/bin/env python3
"""Read-back of a hand-off GDS"""

import re
import sys

import klayout.db as db


def main():
    gds, def_file, design = sys.argv[1:4]
    children = sys.argv[4:]
    with open(def_file) as source:
        text = source.read(1 << 16)
    x0, y0, x1, y1 = map(int, re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups())
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

    # Read the layout and find its one top cell
    layout = db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    failed = []
    if tops != [design]:
        failed.append(f"top cells {tops}, expected [{design}]")
    cell = layout.cell(design)
    if cell is None:
        print(f"handoff: FAIL {gds} has no cell {design}")
        return 1

    # Compare the layout's extent with the DEF die, and count what it holds
    box = cell.dbbox()
    die = db.DBox(x0 / units, y0 / units, x1 / units, y1 / units)
    if not die.contains(box.p1) or not die.contains(box.p2):
        failed.append(f"extent {box} reaches outside the die {die}")
    if box.width() < 0.99 * die.width() or box.height() < 0.99 * die.height():
        failed.append(f"extent {box} covers less than 99% of the die {die}")
    names = {layout.cell(index).name for index in cell.each_child_cell()}
    for child in children:
        if child not in names:
            failed.append(f"no instance of {child}")
    layers = sum(1 for index in layout.layer_indexes() if not cell.bbox_per_layer(index).empty())
    print(f"handoff: {gds}: top cell {design}, extent {box.width():.2f} x {box.height():.2f} um, "
          f"{layers} layers, {len(names)} child cells")
    for line in failed:
        print(f"handoff: MISS {line}")
    print(f"handoff: {'FAIL' if failed else 'PASS'} GDS of {design}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
