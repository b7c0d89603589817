#!/usr/bin/env python3
"""Distance from each cell of an earlier ECO to the nearest spare cell that could stand in for it."""
import argparse
import re
import sys

# Logic families of the ECO's masters, and the kit's cells that serve for each
FITS = [
    (r"INV", ("INVx2",)),
    (r"BUF", ("BUFx4", "INVx2")),
    (r"N?AND\d*", ("NAND2x1",)),
    (r"N?OR\d*", ("NOR2x1",)),
    (r"AOI?21", ("AOI21x1",)),
    (r"OA21|OA211|OAI21", ("OAI21x1",)),
    (r"AO22", ("AO22x1", "AOI22x1")),
    (r"AO32|AO33|AOI22", ("AOI22x1",)),
    (r"OA22|OA331|OAI22", ("OAI22x1",)),
    (r"XN?OR2", ("XOR2x1",)),
    (r"TIELO", ("TIELOx1",)),
    (r"TIEHI", ("TIEHIx1",)),
    (r"DFF\w*|SDF\w*", ("SDFHx1",)),
]


def family(master):
    match = re.match(r"([A-Z0-9]+?)xp?\d", master)
    return match.group(1) if match else master


def fitting(master):
    name = family(master)
    for pattern, cells in FITS:
        if re.fullmatch(pattern, name):
            return cells
    return None


def read_rows(path):
    header, rows, comments = None, [], []
    for line in open(path):
        line = line.rstrip("\n")
        if line.startswith("#"):
            comments.append(line)
            continue
        if not line.strip():
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
        else:
            rows.append(dict(zip(header, fields)))
    return rows, comments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("eco_cells", help="the earlier ECO's cells, with master and location, and its die in a comment")
    parser.add_argument("--spares", required=True, help="a layout's spare list")
    parser.add_argument("--outline", required=True, help="the layout's outline settings, with DIE_AREA")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    cells, comments = read_rows(args.eco_cells)
    old_die = None
    for line in comments:
        match = re.search(r"die ([\d.]+) by ([\d.]+) um", line)
        if match:
            old_die = (float(match.group(1)), float(match.group(2)))
    if old_die is None:
        sys.exit(f"spare_reach: {args.eco_cells} gives no die size")
    die = re.search(r"DIE_AREA\s*=\s*(\S+) (\S+) (\S+) (\S+)", open(args.outline).read())
    if not die:
        sys.exit(f"spare_reach: {args.outline} has no DIE_AREA")
    x0, y0, x1, y1 = (float(value) for value in die.groups())
    scale = ((x1 - x0) / old_die[0], (y1 - y0) / old_die[1])

    spares, _ = read_rows(args.spares)
    if not spares:
        sys.exit(f"spare_reach: {args.spares} lists no spare cell")

    lines = ["cell\tmaster\tx_um\ty_um\tspare\tspare_master\tdistance_um"]
    distances = []
    unmatched = []
    for cell in cells:
        x = float(cell["x_um"]) * scale[0]
        y = float(cell["y_um"]) * scale[1]
        wanted = fitting(cell["master"])
        candidates = [] if wanted is None else [
            spare for spare in spares if spare["master"].split("_ASAP7")[0] in wanted]
        if not candidates:
            unmatched.append(cell)
            lines.append(f"{cell['name']}\t{cell['master']}\t{x:.3f}\t{y:.3f}\t-\t"
                         f"{'no kit cell fits' if wanted is None else 'none of ' + ','.join(wanted)}\t-")
            continue
        spare = min(candidates, key=lambda s: (abs(float(s["x_um"]) - x) + abs(float(s["y_um"]) - y), s["name"]))
        distance = abs(float(spare["x_um"]) - x) + abs(float(spare["y_um"]) - y)
        distances.append(distance)
        lines.append(f"{cell['name']}\t{cell['master']}\t{x:.3f}\t{y:.3f}\t{spare['name']}\t"
                     f"{spare['master']}\t{distance:.3f}")

    summary = [f"spare_reach: {len(cells)} ECO cells, die scaled by {scale[0]:.4f} x {scale[1]:.4f}, "
               f"{len(spares)} spare cells"]
    if distances:
        summary.append(f"spare_reach: nearest fitting spare at most {max(distances):.3f} um, "
                       f"mean {sum(distances) / len(distances):.3f} um (Manhattan, cell origins)")
    for cell in unmatched:
        summary.append(f"spare_reach: FAIL {cell['name']} ({cell['master']}) has no fitting spare")
    with open(args.output, "w") as out:
        out.write("\n".join(lines + [""] + summary) + "\n")
    print("\n".join(summary))
    sys.exit(1 if unmatched or not distances else 0)


if __name__ == "__main__":
    main()
