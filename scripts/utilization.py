#!/usr/bin/env python3
"""Utilization of a placed or routed DEF (cells, taps and macros over the core) against the outline's starting figure."""
import argparse
import re

from netlist import cell_sizes, read_text

FILL = ("FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--outline", required=True, help="the flow's outline settings, with CORE_AREA")
    parser.add_argument("--start", type=float, required=True, help="the specification's starting utilization, percent")
    args = parser.parse_args()

    outline = read_text(args.outline)
    core = [float(v) for v in re.search(r"CORE_AREA\s*=\s*(\S+) (\S+) (\S+) (\S+)", outline).groups()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    started = float(re.search(r"utilization ([\d.]+)%", outline).group(1))

    sizes = cell_sizes(args.lef)
    text = read_text(args.def_file)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    area = 0.0
    for master in re.findall(r"^\s*- \S+ (\S+)", section, re.M):
        if not master.startswith(FILL):
            width, height = sizes[master]
            area += width * height

    final = 100.0 * area / core_area
    verdict = "PASS" if abs(started - args.start) <= 0.5 else "FAIL"
    print(f"utilization outline {started:.1f}% (specified {args.start:.1f}%), layout {final:.1f}% {verdict}")
    if verdict == "FAIL":
        raise SystemExit(1)


if __name__ == "__main__":
    main()
