#!/usr/bin/env python3
# ==========================================================================
# drop_map.py: picture of a supply net's static drop
# ==========================================================================
"""Usage: drop_map.py VOLTAGES --net NET --supply V --out PNG [--width PIXELS] [--zoom N]

VOLTAGES is a voltage file of the drop solver (instance, terminal, layer,
x, y, voltage). Each pixel shows the worst drop of the terminals in it,
from dark blue at none to red at the worst, over a grey background where
there is no terminal, each pixel drawn N times in both directions. A bar
along the bottom shows the scale. Prints the
worst drop and its place, and exits 1 on a file without terminals.
"""
import argparse
import struct
import sys
import zlib

BACKGROUND = (60, 60, 60)
SCALE_ROWS = 12

# Dark blue, cyan, green, yellow, red
STOPS = [(0.0, (20, 30, 140)), (0.25, (0, 170, 220)), (0.5, (40, 190, 60)),
         (0.75, (240, 220, 0)), (1.0, (220, 30, 20))]


def colour(share):
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if share <= high:
            weight = (share - low) / (high - low)
            return tuple(round(a + weight * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def read_drops(path, net, supply):
    points = []
    with open(path) as handle:
        for line in handle:
            fields = line.strip().split(",")
            if len(fields) != 6 or fields[0] == "Instance":
                continue
            try:
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                continue
            drop = supply - volts if net == "VDD" else volts
            points.append((x, y, 1e3 * drop, fields[0]))
    return points


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("voltages")
    parser.add_argument("--net", required=True, choices=("VDD", "VSS"))
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--zoom", type=int, default=1)
    args = parser.parse_args()

    try:
        points = read_drops(args.voltages, args.net, args.supply)
    except OSError:
        print("drop_map: %s is missing" % args.voltages)
        return 1
    if not points:
        print("drop_map: no terminals in %s" % args.voltages)
        return 1

    x_low = min(point[0] for point in points)
    x_high = max(point[0] for point in points)
    y_low = min(point[1] for point in points)
    y_high = max(point[1] for point in points)
    span = max(x_high - x_low, 1e-3)
    width = args.width
    map_height = max(1, round(width * (y_high - y_low) / span))
    worst = max(points, key=lambda point: point[2])

    cells = {}
    for x, y, drop, _ in points:
        column = min(width - 1, int((x - x_low) / span * width))
        row = min(map_height - 1, int((y_high - y) / max(y_high - y_low, 1e-3) * map_height))
        cells[(row, column)] = max(drop, cells.get((row, column), drop))

    pixels = []
    for row in range(map_height):
        pixels.append([colour(max(0.0, cells[(row, column)]) / worst[2]) if (row, column) in cells
                       else BACKGROUND for column in range(width)])
    for _ in range(SCALE_ROWS):
        pixels.append([colour(column / (width - 1)) for column in range(width)])
    zoomed = [[rgb for rgb in row for _ in range(args.zoom)] for row in pixels for _ in range(args.zoom)]
    write_png(args.out, zoomed, width * args.zoom, (map_height + SCALE_ROWS) * args.zoom)

    print("drop_map: %s %s, worst %.2f mV (%.2f%%) at %s (%.1f, %.1f), scale 0 to %.2f mV, %d terminals" %
          (args.out, args.net, worst[2], 100 * worst[2] / (1e3 * args.supply), worst[3], worst[0], worst[1],
           worst[2], len(points)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
