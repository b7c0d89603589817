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
    parser.add_argument("eco_cells", help="the earlier ECO's cells, with master and the registers that they join")
    parser.add_argument("--spares", required=True, help="a layout's spare list")
    parser.add_argument("--def", dest="def_file", required=True,
                        help="the layout's DEF, where each ECO cell is placed at the centre of the registers it joins")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    cells, comments = read_rows(args.eco_cells)
    spares, _ = read_rows(args.spares)
    if not spares:
        sys.exit(f"spare_reach: {args.spares} lists no spare cell")
    # Spares that a metal-only change has taken serve no later one
    taken = [spare for spare in spares if spare.get("used") == "yes"]
    spares = [spare for spare in spares if spare.get("used") != "yes"]

    # Register locations on this layout: the ECO cell's registers keep their names between releases
    text = open(args.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units or "\nCOMPONENTS" not in text:
        sys.exit(f"spare_reach: {args.def_file} has no units or components")
    dbu = int(units.group(1))
    start = text.index("\nCOMPONENTS")
    located = {}
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\( (-?\d+) (-?\d+) \)", text[start:text.index("END COMPONENTS", start)]):
        name = match.group(1).replace("\\", "")
        located[name] = (int(match.group(3)) / dbu, int(match.group(4)) / dbu)
        located.setdefault(name.split("$")[0], located[name])

    lines = ["cell\tmaster\tx_um\ty_um\tregisters_found\tspare\tspare_master\tdistance_um"]
    distances = []
    unmatched = []
    lost = []
    used = set()
    for cell in cells:
        names = [name for name in cell.get("registers", "").split(",") if name]
        points = [located.get(name) or located.get(name.split("$")[0]) for name in names]
        points = [point for point in points if point]
        if not points:
            lost.append(cell)
            lines.append(f"{cell['name']}\t{cell['master']}\t-\t-\t0 of {len(names)}\t-\t-\t-")
            continue
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        found = f"{len(points)} of {len(names)}"
        wanted = fitting(cell["master"])
        # A change takes each spare once, so cells are served in list order from the spares left.
        candidates = [] if wanted is None else [
            spare for spare in spares if spare["master"].split("_ASAP7")[0] in wanted and spare["name"] not in used]
        if not candidates:
            unmatched.append(cell)
            lines.append(f"{cell['name']}\t{cell['master']}\t{x:.3f}\t{y:.3f}\t{found}\t-\t"
                         f"{'no kit cell fits' if wanted is None else 'none of ' + ','.join(wanted)}\t-")
            continue
        spare = min(candidates, key=lambda s: (abs(float(s["x_um"]) - x) + abs(float(s["y_um"]) - y), s["name"]))
        distance = abs(float(spare["x_um"]) - x) + abs(float(spare["y_um"]) - y)
        if not spare["master"].startswith("TIE"):
            used.add(spare["name"])
        distances.append(distance)
        lines.append(f"{cell['name']}\t{cell['master']}\t{x:.3f}\t{y:.3f}\t{found}\t{spare['name']}\t"
                     f"{spare['master']}\t{distance:.3f}")

    summary = [f"spare_reach: {len(cells)} ECO cells placed at the centre of their registers on this layout, "
               f"{len(spares)} free spare cells ({len(taken)} taken by an earlier change left out)"]
    if distances:
        summary.append(f"spare_reach: nearest fitting spare at most {max(distances):.3f} um, "
                       f"mean {sum(distances) / len(distances):.3f} um (Manhattan, cell origins)")
    for cell in lost:
        summary.append(f"spare_reach: FAIL none of the registers of {cell['name']} is in {args.def_file}")
    for cell in unmatched:
        summary.append(f"spare_reach: FAIL {cell['name']} ({cell['master']}) has no fitting spare")
    with open(args.output, "w") as out:
        out.write("\n".join(lines + [""] + summary) + "\n")
    print("\n".join(summary))
    sys.exit(1 if unmatched or lost or not distances else 0)


if __name__ == "__main__":
    main()
