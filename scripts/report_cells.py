#!/usr/bin/env python3
"""Cell count, area, threshold-flavour shares and units of a flat gate netlist, with the spare cells apart."""
import argparse
from collections import Counter, defaultdict

from netlist import cell_sizes, instances

FLAVOURS = {"_L": "LVT", "_SL": "SLVT", "_R": "RVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SPARES = ("spare_", "u_regs.revision_metal_")


def flavour(master):
    for suffix, name in sorted(FLAVOURS.items(), key=lambda item: -len(item[0])):
        if master.endswith("_ASAP7_75t" + suffix):
            return name
    return "macro"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max-slvt", type=float, help="largest SLVT share of the standard cells, in percent")
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    cells = Counter()
    area = Counter()
    flavours = Counter()
    units = defaultdict(Counter)
    spares = Counter()
    for master, name in instances(args.netlist):
        if master.startswith(PHYSICAL):
            continue
        if name.startswith(SPARES):
            width, height = sizes[master]
            spares["cells"] += 1
            spares["area"] += width * height
            spares["flops"] += master.startswith(("DFF", "SDF"))
            spares["ties"] += master.startswith("TIE")
            continue
        unit = name.split(".")[0] if "." in name else "top"
        width, height = sizes[master]
        kind = flavour(master)
        cells["all"] += 1
        area["all"] += width * height
        flavours[kind] += 1
        units[unit]["cells"] += 1
        units[unit]["area"] += width * height
        if master.startswith(("DFF", "SDF")):
            cells["flops"] += 1
        if master.startswith(("BUF", "HB")):
            cells["buffers"] += 1
        # Repair names its hold buffers hold<N>.
        if name.startswith("hold"):
            cells["hold"] += 1
            area["hold"] += width * height

    logic = cells["all"] - flavours["macro"]
    print(f"cells {cells['all']} (flops {cells['flops']}, buffers {cells['buffers']}, macros {flavours['macro']})")
    print(f"area {area['all']:.1f} um2")
    print(f"hold buffers {cells['hold']}, {area['hold']:.1f} um2")
    print(f"spare cells {spares['cells']} (flops {spares['flops']}, tie cells {spares['ties']}), {spares['area']:.1f} um2, "
          f"not counted above")
    for kind in ("LVT", "SLVT", "RVT"):
        print(f"{kind} {flavours[kind]} cells, {100.0 * flavours[kind] / max(logic, 1):.1f}% of standard cells")
    print("unit cells area_um2")
    for unit, figures in sorted(units.items(), key=lambda item: -item[1]["cells"]):
        print(f"{unit} {figures['cells']} {figures['area']:.1f}")

    if args.max_slvt is not None:
        share = 100.0 * flavours["SLVT"] / max(logic, 1)
        verdict = "PASS" if share <= args.max_slvt else "FAIL"
        print(f"slvt_share {share:.1f}% (at most {args.max_slvt:g}%) {verdict}")
        if verdict == "FAIL":
            raise SystemExit(1)


if __name__ == "__main__":
    main()
