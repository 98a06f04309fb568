#!/usr/bin/env python3
# ----------------------------------------------------------------------
# congestion_map.py
# Congestion picture from a global route heat map
# ----------------------------------------------------------------------
"""Draws the routing heat map that OpenROAD dumps (gui::dump_heatmap) as a
picture, one pixel a gcell: blue at no use, through green and yellow to red
at full use, white over 100%."""

import csv
import subprocess
import sys


def colour(usage):
    if usage > 100.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 20, 120)), (40.0, (30, 140, 60)), (70.0, (230, 210, 40)), (100.0, (210, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if usage <= high:
            share = (usage - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: congestion_map.py HEATMAP.csv PICTURE.png")
    source, picture = sys.argv[1:]

    # Grid
    cells = {}
    with open(source) as handle:
        reader = csv.reader(handle)
        header = next(reader, [])
        if len(header) < 5:
            sys.exit(f"congestion_map: {source} has no usage column")
        for row in reader:
            x0, y0, x1, y1, usage = (float(value) for value in row[:5])
            cells[(x0, y0)] = usage
    if not cells:
        sys.exit(f"congestion_map: {source} holds no gcell")
    xs = sorted({x for x, _ in cells})
    ys = sorted({y for _, y in cells})
    column = {x: index for index, x in enumerate(xs)}
    row_of = {y: len(ys) - 1 - index for index, y in enumerate(ys)}

    # Picture, north up
    pixels = bytearray(len(xs) * len(ys) * 3)
    for (x, y), usage in cells.items():
        offset = (row_of[y] * len(xs) + column[x]) * 3
        pixels[offset:offset + 3] = bytes(colour(usage))
    ppm = b"P6 %d %d 255\n" % (len(xs), len(ys)) + bytes(pixels)
    subprocess.run(["convert", "ppm:-", picture], input=ppm, check=True)

    over = sum(1 for usage in cells.values() if usage > 100.0)
    print(f"congestion_map: {len(xs)} x {len(ys)} gcells, {over} over 100%, worst {max(cells.values()):.1f}%")


if __name__ == "__main__":
    main()
