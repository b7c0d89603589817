#!/usr/bin/env python3
"""Every cell of a changed layout against the layout that it started from: name, master, place and orientation."""
import argparse
import re
import sys

from netlist import read_text


def components(path):
    text = read_text(path)
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path} has no COMPONENTS section")
    cells = {}
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"unread component in {path}: {statement.strip()[:80]}")
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        cells[words[1]] = (words[2], place.groups() if place else "UNPLACED")
    if len(cells) != int(match.group(1)):
        raise ValueError(f"{path} says {match.group(1)} components and holds {len(cells)}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("changed")
    args = parser.parse_args()
    try:
        before = components(args.start)
        after = components(args.changed)
    except (OSError, ValueError) as error:
        print(f"compare_cells: FAIL {error}")
        return 1
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    changed = sorted(name for name in set(before) & set(after) if before[name] != after[name])
    for name in added[:10]:
        print(f"compare_cells: FAIL added {name} {after[name][0]}")
    for name in removed[:10]:
        print(f"compare_cells: FAIL removed {name} {before[name][0]}")
    for name in changed[:10]:
        print(f"compare_cells: FAIL {name} was {before[name]}, is {after[name]}")
    print(f"compare_cells: {len(before)} cells before, {len(after)} after, {len(added)} added, {len(removed)} removed, "
          f"{len(changed)} moved, flipped, resized or refixed")
    if added or removed or changed:
        print("compare_cells: FAIL")
        return 1
    print("compare_cells: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
