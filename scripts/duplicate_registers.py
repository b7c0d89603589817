#!/usr/bin/env python3
"""Registers of a synthesized netlist that hold the same value as another register, or a constant."""
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
FLOP = ("DFF", "SDF")


def register_name(instance):
    return re.sub(r"\$_\w+$", "", instance.lstrip("\\"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--allowed", required=True, help="file of register-name patterns that may repeat another")
    args = parser.parse_args()

    allowed = []
    with open(args.allowed) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if line:
                allowed.append(re.compile(line))

    with open(args.netlist) as handle:
        text = handle.read()
    constants = set()
    groups = defaultdict(list)
    flops = 0
    for master, name, body in INSTANCE.findall(text):
        pins = dict((pin, net.strip()) for pin, net in PIN.findall(body))
        if master.startswith(("TIELO", "TIEHI")):
            constants.update(net for pin, net in pins.items() if net)
        elif master.startswith(FLOP):
            if "D" not in pins or "CLK" not in pins:
                sys.exit(f"duplicate_registers: flop {name} has no D or CLK connection")
            groups[(pins["D"], pins["CLK"])].append(register_name(name))
            flops += 1
    if flops == 0:
        sys.exit(f"duplicate_registers: no flop in {args.netlist}")

    findings = []
    for (data, _), names in groups.items():
        repeated = sorted(names)[1:] if data not in constants else sorted(names)
        for name in repeated:
            if not any(pattern.fullmatch(name) for pattern in allowed):
                kind = "constant" if data in constants else f"same as {sorted(names)[0]}"
                findings.append(f"{name}: {kind}")
    for line in findings:
        print(f"duplicate_registers: {line}")
    print(f"duplicate_registers: {flops} flops, {len(findings)} repeat another register or hold a constant")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
