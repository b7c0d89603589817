#!/usr/bin/env python3
"""Derive the die and core outline from the synthesized netlist's area."""
import argparse
import math
import sys

from check_spares import read_kit
from netlist import cell_sizes, masters

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
# Core heights are whole multiples of 8 rows, so that the core's top edge and an SRAM flush with it stand on
# the M4 track grid (0.048 um) on which the SRAM pins lie.
HEIGHT_STEP = 8 * ROW_HEIGHT
MARGIN = 8 * ROW_HEIGHT
TAP_DISTANCE = 25.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, default=0.46)
    parser.add_argument("--aspect", type=float, default=1.15, help="width over height")
    parser.add_argument("--tap", default="TAPCELL_ASAP7_75t_L")
    parser.add_argument("--macro-row", type=float, default=4 * 16.72 + 2 * 20.0 + 2 * 2.0,
                        help="width that the SRAM row needs, pairs and channels")
    parser.add_argument("--spares", required=True, help="the spare-cell kit, whose clusters the layout adds")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    counts = masters(args.netlist)
    kit, clusters = read_kit(args.spares)
    spares = {master: count * len(clusters) for _, master, count in kit}
    missing = sorted(name for name in list(counts) + list(spares) if name not in sizes)
    if missing:
        sys.exit(f"outline: no LEF size for {', '.join(missing)}")

    macro_area = sum(n * sizes[m][0] * sizes[m][1] for m, n in counts.items() if sizes[m][0] > 5 * ROW_HEIGHT)
    spare_area = sum(n * sizes[m][0] * sizes[m][1] for m, n in spares.items())
    cell_area = sum(n * sizes[m][0] * sizes[m][1] for m, n in counts.items()) - macro_area + spare_area
    tap_width, tap_height = sizes[args.tap]

    # Taps depend on the rows, which depend on the area, so iterate to a fixed point.
    tap_area = 0.0
    for _ in range(6):
        core_area = (cell_area + macro_area + tap_area) / args.utilization
        height = math.sqrt(core_area / args.aspect)
        width = args.aspect * height
        rows = height / ROW_HEIGHT
        tap_area = rows * (math.ceil(width / TAP_DISTANCE) + 2) * tap_width * tap_height

    height = math.ceil(height / HEIGHT_STEP) * HEIGHT_STEP
    width = math.ceil(core_area / height / SITE_WIDTH) * SITE_WIDTH
    if width < args.macro_row:
        sys.exit(f"outline: core width {width:.3f} um is narrower than the SRAM row ({args.macro_row:.3f} um)")

    die_width = width + 2 * MARGIN
    die_height = height + 2 * MARGIN
    utilization = (cell_area + macro_area + tap_area) / (width * height)
    with open(args.output, "w") as out:
        out.write("# Outline derived by scripts/outline.py from the synthesized netlist\n")
        out.write(f"# cells {sum(counts.values())} and {sum(spares.values())} spare cells, cell area {cell_area:.1f} um2 "
                  f"(spares {spare_area:.1f}), macros {macro_area:.1f} um2, taps about {tap_area:.1f} um2, "
                  f"utilization {100 * utilization:.1f}%\n")
        out.write(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")
        out.write(f"export CORE_AREA = {MARGIN:.3f} {MARGIN:.3f} {MARGIN + width:.3f} {MARGIN + height:.3f}\n")
    print(f"core {width:.3f} x {height:.3f} um ({width * height:.0f} um2), die {die_width:.3f} x {die_height:.3f} um, "
          f"utilization {100 * utilization:.1f}%")


if __name__ == "__main__":
    main()
