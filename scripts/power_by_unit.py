#!/usr/bin/env python3
"""Power of each unit from the per-instance table of a sign-off power run, leakage apart."""
import argparse
import csv
import sys
from collections import defaultdict

COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")


def unit_of(instance):
    head = instance.replace("/", ".").split(".")[0]
    return head if head.startswith("u_") else "top (clock tree, buffers, ports)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--unit", action="append", default=[], help="print only these units (and the sum)")
    args = parser.parse_args()

    sums = defaultdict(lambda: [0.0] * len(COLUMNS))
    counts = defaultdict(int)
    rows = 0
    with open(args.table) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [name for name in ("instance",) + COLUMNS if name not in (reader.fieldnames or [])]
        if missing:
            sys.exit(f"power_by_unit: {args.table} lacks the columns {', '.join(missing)}")
        for row in reader:
            try:
                values = [float(row[name]) for name in COLUMNS]
            except ValueError:
                sys.exit(f"power_by_unit: unreadable row {row}")
            unit = unit_of(row["instance"])
            for index, value in enumerate(values):
                sums[unit][index] += value
            counts[unit] += 1
            rows += 1
    if rows == 0:
        sys.exit(f"power_by_unit: {args.table} has no instances")

    print("unit                               instances  total_mW  internal_mW  switching_mW  leakage_uW")
    units = args.unit or sorted(sums, key=lambda name: -sums[name][3])
    for unit in units:
        if unit not in sums:
            sys.exit(f"power_by_unit: no instance of {unit}")
        internal, switching, leakage, total = sums[unit]
        print(f"{unit:34s} {counts[unit]:9d} {total * 1e3:9.3f} {internal * 1e3:12.3f} {switching * 1e3:13.3f}"
              f" {leakage * 1e6:11.1f}")
    internal, switching, leakage, total = (sum(values[index] for values in sums.values()) for index in range(4))
    print(f"{'all instances':34s} {rows:9d} {total * 1e3:9.3f} {internal * 1e3:12.3f} {switching * 1e3:13.3f}"
          f" {leakage * 1e6:11.1f}")


if __name__ == "__main__":
    main()
