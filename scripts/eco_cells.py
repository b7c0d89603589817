#!/usr/bin/env python3
"""List the cells that an ECO stage added, with master, location, unit and the registers that they connect to."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("changes", help="changes.tsv of the ECO stage")
    parser.add_argument("def_file", help="the ECO layout's final DEF")
    parser.add_argument("--header", default="", help="first comment line of the list")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    added = []
    with open(args.changes) as changes:
        for line in changes:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "added":
                added.append(fields[1])
    if not added:
        sys.exit("eco_cells: the change record lists no added cell")

    text = open(args.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not units or not die:
        sys.exit("eco_cells: the DEF has no units or die area")
    scale = int(units.group(1))
    start = text.index("\nCOMPONENTS")
    components = text[start:text.index("END COMPONENTS", start)]
    placed = {}
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\( (\d+) (\d+) \) (\w+)", components):
        placed[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))

    # The nearest registers, up to six gates from each added cell, whose names stay from one release to the next, so that
    # a later layout can tell where the same change would lie
    start = text.index("\nNETS")
    nets_of = {}
    cells_of = {}
    for match in re.finditer(r"- (\S+)(.*?);", text[start:text.index("END NETS", start)], re.S):
        members = [name.replace("\\", "") for name, _ in re.findall(r"\( (\S+) (\S+) \)", match.group(2).split(" + ")[0])]
        members = [name for name in members if name != "PIN"]
        if len(members) > 40:
            continue
        cells_of[match.group(1)] = members
        for name in members:
            nets_of.setdefault(name, []).append(match.group(1))

    def register(name):
        return name in placed and re.match(r"(SDF|DFF)", placed[name][0]) is not None

    def anchors(name):
        found, frontier, seen = [], [name], {name}
        if register(name):
            return [name]
        for _ in range(6):
            following = []
            for cell in frontier:
                for net in nets_of.get(cell, []):
                    for other in cells_of[net]:
                        if other in seen:
                            continue
                        seen.add(other)
                        if register(other):
                            found.append(other)
                        elif other in placed:
                            following.append(other)
            if found:
                break
            frontier = following
        return sorted(found)

    missing = [name for name in added if name not in placed]
    if missing:
        sys.exit(f"eco_cells: not in the DEF: {', '.join(missing)}")

    with open(args.output, "w") as out:
        out.write(f"# {args.header}\n" if args.header else "")
        out.write(f"# die {int(die.group(3)) / scale:.3f} by {int(die.group(4)) / scale:.3f} um\n")
        out.write("name\tmaster\tx_um\ty_um\tunit\tregisters\n")
        for name in added:
            master, x, y = placed[name]
            unit = ".".join(name.split(".")[:-1]) or "top"
            near = anchors(name)
            if not near:
                sys.exit(f"eco_cells: no register within six gates of {name}")
            out.write(f"{name}\t{master}\t{x / scale:.3f}\t{y / scale:.3f}\t{unit}\t{','.join(near)}\n")
    print(f"eco_cells: {len(added)} cells written to {args.output}")


if __name__ == "__main__":
    main()
