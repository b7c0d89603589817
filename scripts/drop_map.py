#!/usr/bin/env python3
"""Static drop of one rail by area, from the voltage file of a sign-off run's IR analysis."""

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv of the sign-off run's ir folder")
    parser.add_argument("--supply", type=float, required=True,
                        help="the rail's nominal voltage: 0 for a ground rail, the supply for a power rail")
    parser.add_argument("--tile", type=float, default=30.0, help="tile edge in um")
    parser.add_argument("--worst", type=int, default=3, help="worst instances to list")
    args = parser.parse_args()

    drops = []
    with open(args.voltages) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or len(header) < 6 or header[3].strip() != "X location":
            print(f"drop_map: {args.voltages} has no voltage table", file=sys.stderr)
            return 1
        for number, row in enumerate(reader, 2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                print(f"drop_map: {args.voltages} line {number} is not read: {row}", file=sys.stderr)
                return 1
            drops.append((abs(volts - args.supply), x, y, row[0]))
    if not drops:
        print(f"drop_map: {args.voltages} lists no instance", file=sys.stderr)
        return 1

    drops.sort(reverse=True)
    print(f"{len(drops)} instances, worst drop {1e3 * drops[0][0]:.2f} mV")
    for drop, x, y, name in drops[:args.worst]:
        print(f"  {1e3 * drop:.2f} mV at ({x:.1f}, {y:.1f}) um, {name}")

    tiles = {}
    for drop, x, y, _ in drops:
        key = (int(x // args.tile), int(y // args.tile))
        tiles[key] = max(tiles.get(key, 0.0), drop)
    columns = max(key[0] for key in tiles) + 1
    rows = max(key[1] for key in tiles) + 1
    print(f"worst drop in mV of each {args.tile:g} um tile, north at the top, west at the left")
    for row in range(rows - 1, -1, -1):
        cells = [f"{1e3 * tiles[(column, row)]:5.1f}" if (column, row) in tiles else "    ."
                 for column in range(columns)]
        print(f"{row * args.tile:6.0f} " + " ".join(cells))
    print("       " + " ".join(f"{column * args.tile:5.0f}" for column in range(columns)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
