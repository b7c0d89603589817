#!/usr/bin/env python3
"""Write the kit's behavioural cell models once for each threshold flavour used in the netlists."""
import argparse
import re
import sys

BLOCK = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.M | re.S)
FLAVOURS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("models", nargs="+", help="the kit's Verilog model files, RVT names")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    primitives = {}
    modules = {}
    for path in args.models:
        with open(path) as handle:
            text = handle.read()
        for match in BLOCK.finditer(text):
            kind, name = match.group(1), match.group(2)
            table = primitives if kind == "primitive" else modules
            table.setdefault(name, match.group(0))

    # Only RVT models exist, and the LVT and SLVT cells share their function and pins
    lines = ["`timescale 1ns/10ps", ""]
    lines += list(primitives.values())
    count = 0
    for name, body in modules.items():
        if not name.endswith("_ASAP7_75t_R"):
            print(f"cell_models: {name} is not an RVT cell", file=sys.stderr)
            return 1
        stem = name[: -len("R")]
        for flavour in FLAVOURS:
            lines.append(re.sub(r"^module\s+" + name + r"\b", "module " + stem + flavour, body, count=1))
            count += 1
    with open(args.output, "w") as handle:
        handle.write("\n\n".join(lines) + "\n")
    print(f"cell_models: {len(primitives)} primitives, {count} cells in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
