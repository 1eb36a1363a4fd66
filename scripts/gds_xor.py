#!/usr/bin/env python3
# ==========================================================================
# gds_xor.py: XOR of two GDS files below M1
# ==========================================================================
"""Usage: gds_xor.py A.gds B.gds --top NAME [--report FILE]
                  [--threads N] [--allow-empty REGEX]

Exits 0 when no shape below M1 differs, 1 when some do, and 2 when the
comparison cannot be made. A cell whose name matches REGEX may stay
without a layout.
"""
import argparse
import concurrent.futures
import multiprocessing
import re
import sys
import time

import klayout.db as kdb

# ASAP7 layers below M1 (19), by GDS layer number. Every datatype found
# on them is compared as polygons, so text labels are left out. The cell
# boundary is no mask layer, but it is compared too, because a moved or
# resized instance shows on it.
LAYERS = {
    1:   "well",
    2:   "fin",
    3:   "substrate",
    7:   "gate",
    8:   "dummy gate",
    10:  "gate cut",
    11:  "active",
    12:  "n select",
    13:  "p select",
    16:  "LIG",
    17:  "LISD",
    18:  "V0",
    88:  "SDT",
    97:  "SLVT",
    98:  "LVT",
    100: "boundary",
    110: "SRAM VT",
}

# Layers that every placed standard cell draws. A file without one of
# them is not a routed ASAP7 layout, so the comparison fails.
REQUIRED = [(1, 0), (2, 0), (7, 0), (11, 0), (12, 0), (16, 0), (17, 0), (18, 0)]


def fail(message):
    print("gds_xor: " + message, file=sys.stderr)
    sys.exit(2)


def read_layout(path, top_name, allow_empty):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail("cannot read %s: %s" % (path, error))
    top = layout.cell(top_name)
    if top is None:
        fail("no cell %s in %s" % (top_name, path))

    # A ghost cell is referenced without a layout of its own
    missing = [layout.cell(index).name for index in top.called_cells()
               if layout.cell(index).is_ghost_cell()]
    missing = [name for name in missing if not (allow_empty and re.fullmatch(allow_empty, name))]
    if missing:
        fail("%s: %d cells without a layout, such as %s" % (path, len(missing), sorted(missing)[0]))
    return layout, top


def layer_pairs(layout):
    pairs = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in LAYERS:
            pairs.add((info.layer, info.datatype))
    return pairs


loaded = {}


def compare(pair):
    # Both files go into one deep shape store, so that the XOR works on
    # the hierarchy and identical cells cancel without being flattened.
    store = kdb.DeepShapeStore()
    store.threads = 1
    regions = []
    for side in ("a", "b"):
        layout, top = loaded[side]
        index = layout.find_layer(kdb.LayerInfo(*pair))
        regions.append(kdb.Region(top.begin_shapes_rec(index), store))
    differing = (regions[0] ^ regions[1]).count()
    return pair, regions[0].count(), regions[1].count(), differing


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("a")
    parser.add_argument("b")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--allow-empty", default="")
    args = parser.parse_args()

    start = time.time()
    loaded["a"] = read_layout(args.a, args.top, args.allow_empty)
    loaded["b"] = read_layout(args.b, args.top, args.allow_empty)
    layout_a = loaded["a"][0]
    layout_b = loaded["b"][0]
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        fail("database units differ: %g and %g um" % (layout_a.dbu, layout_b.dbu))

    pairs_a = layer_pairs(layout_a)
    pairs_b = layer_pairs(layout_b)
    absent = [pair for pair in REQUIRED if pair not in pairs_a or pair not in pairs_b]
    if absent:
        fail("layer %d/%d is missing" % absent[0])

    # A layer that one file lacks is compared against an empty one
    pairs = sorted(pairs_a | pairs_b)
    for layout in (layout_a, layout_b):
        for pair in pairs:
            layout.layer(kdb.LayerInfo(*pair))

    # The deep XOR keeps to one core, so the layers are spread over
    # worker processes, which share the layouts read before the fork. A
    # worker that dies breaks the pool, and the comparison then fails.
    context = multiprocessing.get_context("fork")
    with concurrent.futures.ProcessPoolExecutor(args.threads, mp_context=context) as pool:
        results = list(pool.map(compare, pairs))

    lines = ["%-12s %-8s %12s %12s %10s" % ("layer", "gds", "shapes A", "shapes B", "differing")]
    total = 0
    for pair, count_a, count_b, differing in results:
        total += differing
        lines.append("%-12s %-8s %12d %12d %10d" % (
            LAYERS[pair[0]], "%d/%d" % pair, count_a, count_b, differing))

    verdict = "PASS" if total == 0 else "FAIL"
    lines.append("")
    lines.append("%s: %d differing shapes below M1 in %s, %s against %s, %.0f s" % (
        verdict, total, args.top, args.a, args.b, time.time() - start))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    sys.exit(0 if total == 0 else 1)


if __name__ == "__main__":
    # An error of the script must not pass for a difference
    try:
        main()
    except Exception as error:
        fail("%s: %s" % (type(error).__name__, error))
