#!/usr/bin/env python3
"""Every shape and via of the power nets on M1 to M7 of a changed layout, against the layout that it started from."""
import argparse
import re
import sys
from collections import Counter

from netlist import read_text

DEFAULT_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6", "V7"]


class DefError(Exception):
    pass


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise DefError(f"no {name} section")
    return int(match.group(1)), match.group(2)


def via_layers(text):
    """Layers of each via that the DEF defines, by name."""
    count, body = section(text, "VIAS")
    layers = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise DefError(f"unread via statement: {statement.strip()[:80]}")
        found = set()
        if "LAYERS" in words:
            index = words.index("LAYERS")
            found.update(words[index + 1:index + 4])
        for index, word in enumerate(words):
            if word == "RECT" or word == "POLYGON":
                found.add(words[index + 1])
        if not found:
            raise DefError(f"via {words[1]} has no layers")
        layers[words[1]] = found
    if len(layers) != count:
        raise DefError(f"VIAS says {count} vias and holds {len(layers)}")
    return layers


def power_elements(text):
    """Each wire segment and via of every power and ground net, as (net, layer, width, shape, points, via)."""
    count, body = section(text, "SPECIALNETS")
    nets = {}
    statements = [s for s in re.split(r";\s*\n", body) if s.strip()]
    if len(statements) != count:
        raise DefError(f"SPECIALNETS says {count} nets and holds {len(statements)}")
    for statement in statements:
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head:
            raise DefError(f"unread special net: {statement.strip()[:80]}")
        name = head.group(1)
        use = re.search(r"\+ USE (\w+)", statement)
        if not use or use.group(1) not in ("POWER", "GROUND"):
            continue
        elements = []
        # Wiring starts at ROUTED, FIXED or COVER and goes on at every NEW
        wiring = re.split(r"\+ (?:ROUTED|FIXED|COVER)\s+", statement, maxsplit=1)
        if len(wiring) != 2:
            raise DefError(f"power net {name} has no wiring")
        for piece in re.split(r"\s+NEW\s+", wiring[1]):
            piece = re.sub(r"\s+", " ", piece.strip())
            # Net options after the wiring (+ USE, + WEIGHT ...) end the last piece
            piece = re.split(r" \+ (?!SHAPE|MASK|STYLE)", piece)[0]
            match = re.match(r"(\S+) (\d+)((?: \+ (?:SHAPE|MASK|STYLE) \S+)*) (.*)$", piece)
            if not match:
                raise DefError(f"unread wiring of {name}: {piece[:80]}")
            layer, width, options, rest = match.groups()
            points = tuple(re.findall(r"\( ([^)]*) \)", rest))
            tail = re.sub(r"\( [^)]* \)", "", rest).split()
            via = " ".join(tail)
            if not points:
                raise DefError(f"wiring of {name} without points: {piece[:80]}")
            elements.append((name, layer, int(width), options.strip(), points, via))
        nets[name] = elements
    if not nets:
        raise DefError("no power or ground net")
    return nets


def checked(element, layers, vias):
    """Whether an element lies on one of the checked layers."""
    name, layer, width, options, points, via = element
    if via:
        via_name = via.split()[0]
        if via_name not in vias:
            return layer in layers
        return bool(vias[via_name] & set(layers))
    return layer in layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the layout before the change")
    parser.add_argument("changed", help="DEF of the changed layout")
    parser.add_argument("--layers", nargs="+", default=DEFAULT_LAYERS)
    parser.add_argument("--show", type=int, default=10, help="differences to print")
    args = parser.parse_args()

    try:
        start_text = read_text(args.start)
        changed_text = read_text(args.changed)
        start_vias = via_layers(start_text)
        changed_vias = via_layers(changed_text)
        start = power_elements(start_text)
        changed = power_elements(changed_text)
    except (OSError, DefError) as error:
        print(f"check_power_shapes: FAIL {error}")
        return 1

    failures = 0
    if sorted(start) != sorted(changed):
        print(f"check_power_shapes: FAIL power nets {sorted(start)} became {sorted(changed)}")
        failures += 1
    for net in sorted(set(start) | set(changed)):
        before = Counter(e for e in start.get(net, []) if checked(e, args.layers, start_vias))
        after = Counter(e for e in changed.get(net, []) if checked(e, args.layers, changed_vias))
        used = {e[5].split()[0] for e in before if e[5]}
        for via in sorted(used):
            if changed_vias.get(via) != start_vias.get(via):
                print(f"check_power_shapes: FAIL via {via} of {net} is defined otherwise")
                failures += 1
        lost = before - after
        gained = after - before
        for kind, elements in (("lost", lost), ("gained", gained)):
            for element in list(elements)[:args.show]:
                print(f"check_power_shapes: FAIL {net} {kind} {element[1]} width {element[2]} {element[3]} "
                      f"{' '.join('(' + p + ')' for p in element[4])} {element[5]}".rstrip())
        failures += sum(lost.values()) + sum(gained.values())
        print(f"check_power_shapes: {net}: {sum(before.values())} shapes and vias on {args.layers[0]} to "
              f"{args.layers[-1]} before, {sum(after.values())} after, {sum(lost.values())} lost, "
              f"{sum(gained.values())} gained")
        if not before:
            print(f"check_power_shapes: FAIL {net} has nothing on the checked layers")
            failures += 1
    if failures:
        print(f"check_power_shapes: FAIL {failures} differences")
        return 1
    print("check_power_shapes: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
