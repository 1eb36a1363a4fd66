#!/usr/bin/env python3
# ==========================================================================
# gds_perturb.py: bad copy of a layout for the XOR self-test
# ==========================================================================
"""Usage: gds_perturb.py IN.gds OUT.gds --top NAME

Moves one standard cell of the top by one site and puts a cell of
another size in place of a second one.
"""
import argparse
import re
import sys

import klayout.db as kdb

SITE_WIDTH = 0.054
CELL_NAME = re.compile(r"^([A-Z0-9]+?)x(\d+)(f?)_ASAP7_75t_(L|R|SL)$")


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.source)
    top = layout.cell(args.top)
    if top is None:
        sys.exit("gds_perturb: no cell %s in %s" % (args.top, args.source))

    # Logic cells of the top, in a fixed order
    cells = {cell.name: cell for cell in layout.each_cell()}
    placed = []
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        match = CELL_NAME.match(name)
        if match and match.group(1) != "DECAP":
            box = instance.bbox()
            placed.append((box.bottom, box.left, name, match, instance))
    placed.sort(key=lambda entry: entry[:3])
    if len(placed) < 2:
        sys.exit("gds_perturb: fewer than two logic cells in %s" % args.top)

    # Size swap: the first cell whose function has another size in the
    # file, taking the nearest width
    swapped = None
    for bottom, left, name, match, instance in placed:
        function, size, suffix, flavour = match.groups()
        width = layout.cell(instance.cell_index).bbox().width()
        twins = []
        for other, cell in sorted(cells.items()):
            found = CELL_NAME.match(other)
            if (found and found.group(1) == function and found.group(4) == flavour
                    and cell.bbox().width() != width):
                twins.append((abs(cell.bbox().width() - width), other, cell))
        if twins:
            distance, other, cell = min(twins)
            instance.cell_index = cell.cell_index()
            swapped = (name, other, left * layout.dbu, bottom * layout.dbu)
            break
    if swapped is None:
        sys.exit("gds_perturb: no cell has a twin of another size in %s" % args.source)
    print("gds_perturb: %s at (%.3f, %.3f) um replaced by %s" % (swapped[0], swapped[2], swapped[3], swapped[1]))

    # One-site move of the last cell, far from the swap
    bottom, left, name, match, instance = placed[-1]
    instance.transform(kdb.DTrans(kdb.DVector(SITE_WIDTH, 0)))
    print("gds_perturb: %s at (%.3f, %.3f) um moved %.3f um east" % (
        name, left * layout.dbu, bottom * layout.dbu, SITE_WIDTH))

    layout.write(args.target)


if __name__ == "__main__":
    main()
