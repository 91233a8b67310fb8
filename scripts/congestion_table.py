#!/usr/bin/env python3
# ============================================================================
# congestion_table.py
# Routing congestion by region, from a heat map's gcells
# ============================================================================

"""Reads the routing congestion map that flow/congestion_map.tcl writes (one
row per gcell: x0, y0, x1, y1, congestion in percent) and prints the mean,
the highest gcell and the highest tile of 4 x 4 gcells over the whole die
and over the named regions, with the ten highest tiles. A map that is
missing, empty or holds a row that does not parse fails the script."""

import argparse
import collections
import csv
import sys

# Regions of the released floorplan, in um: the SRAM row along the south
# edge ends at y = 44.16
REGIONS = [
    ("whole die", 0.0, 238.68, 0.0, 119.34),
    ("channel between the list memories and the guide strips", 175.59, 189.65, 0.0, 44.16),
    ("band above that channel", 170.0, 195.0, 44.16, 60.0),
    ("band above the SRAM row", 0.0, 238.68, 44.16, 55.0),
    ("over the spot list memories", 142.07, 175.59, 2.16, 44.16),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("csv")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    cells = []
    with open(args.csv) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or len(header) != 5:
            sys.exit(f"congestion_table: {args.csv} has no heat map header")
        for number, row in enumerate(reader, start=2):
            try:
                x0, y0, x1, y1, value = (float(item) for item in row)
            except ValueError:
                sys.exit(f"congestion_table: line {number} of {args.csv} does not parse: {row}")
            cells.append((x0, y0, x1, y1, value))
    if not cells:
        sys.exit(f"congestion_table: {args.csv} holds no gcell")

    size = 4 * (cells[0][2] - cells[0][0])
    tiles = collections.defaultdict(list)
    for x0, y0, _, _, value in cells:
        tiles[(int(x0 // size), int(y0 // size))].append(value)
    tile_mean = {key: sum(values) / len(values) for key, values in tiles.items()}

    lines = [f"Routing congestion of {len(cells)} gcells, tiles of 4 x 4 gcells ({size:.2f} um)", "",
             f"{'Region':58s} {'Gcells':>7s} {'Mean':>6s} {'Gcell':>6s} {'Tile':>6s}"]
    for name, xa, xb, ya, yb in REGIONS:
        inside = [value for x0, y0, x1, y1, value in cells if x0 >= xa and x1 <= xb + 1e-6 and y0 >= ya and y1 <= yb + 1e-6]
        inside_tiles = [value for (i, j), value in tile_mean.items()
                        if i * size >= xa and (i + 1) * size <= xb and j * size >= ya and (j + 1) * size <= yb]
        if not inside or not inside_tiles:
            sys.exit(f"congestion_table: region '{name}' holds no gcell or tile")
        lines.append(f"{name:58s} {len(inside):7d} {sum(inside) / len(inside):5.0f}% {max(inside):5.0f}% "
                     f"{max(inside_tiles):5.0f}%")
    lines += ["", "Highest tiles:"]
    for (i, j), value in sorted(tile_mean.items(), key=lambda item: -item[1])[:10]:
        lines.append(f"  x {i * size:6.1f} to {(i + 1) * size:6.1f}, y {j * size:6.1f} to {(j + 1) * size:6.1f}: {value:4.0f}%")
    text = "\n".join(lines) + "\n"
    with open(args.output, "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
