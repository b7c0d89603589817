"""Write a copy of an RTL module with one condition replaced, under a new module name."""

import argparse
import pathlib
import sys

# name: (file, module, original text, replacement)
MUTANTS = {
    # The survivor: invalid_sticky also collects in IDLE and FINISH
    "sticky_always": ("rtl/upd_ctrl.sv", "upd_ctrl",
                      "if (state != IDLE && state != FINISH) begin", "if (1'b1) begin"),
    # A control that must fail: invalid_sticky never collects
    "sticky_never": ("rtl/upd_ctrl.sv", "upd_ctrl",
                     "if (state != IDLE && state != FINISH) begin", "if (1'b0) begin"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--root", type=pathlib.Path, default=pathlib.Path(__file__).resolve().parents[2])
    parser.add_argument("-o", "--output", type=pathlib.Path, required=True)
    args = parser.parse_args()

    path, module, original, replacement = MUTANTS[args.mutant]
    text = (args.root / path).read_text()
    header = f"module {module} #("
    for needle in (original, header):
        if text.count(needle) != 1:
            sys.exit(f"mutate: '{needle}' occurs {text.count(needle)} times in {path}, expected once")
    text = text.replace(original, replacement).replace(header, f"module {module}_mutant #(")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"mutate: {args.mutant} written to {args.output}")


if __name__ == "__main__":
    main()
