#!/usr/bin/env python3
"""Carry the scan flops and chains of a routed layout's netlist over to a newly synthesized netlist.

Each flop of the new netlist takes the master of its namesake in the layout, its SI from the same chain
neighbour (or scan_in port) and its SE from scan_en, and each scan_out port the same chain end. The result is
the netlist that the layout is to take on, so that the netlist update finds the chains unchanged.
"""
import argparse
import re
import sys
from collections import defaultdict

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def name(text):
    return text.strip().lstrip("\\").strip()


def verilog(net):
    """A net as the netlist writes it: a plain name or bus bit, or an escaped name."""
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net):
        return net
    return f"\\{net} "


def read(path):
    with open(path) as handle:
        text = handle.read()
    cells = []
    for match in CELL.finditer(text):
        master, instance, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: name(net) for pin, net in PIN.findall(body)}
        cells.append((master, name(instance), pins, match.span()))
    return text, cells


def layout_chains(cells):
    """SI source of each scan flop, as (flop or port, inversions), and the flop behind each scan_out port."""
    driver = {}
    for master, instance, pins, _ in cells:
        for pin in ("Y", "QN", "Q"):
            if pin in pins:
                driver[pins[pin]] = (master, instance, pins)

    def source(net):
        inversions = 0
        while True:
            if net.startswith("scan_in[") or net == "scan_en":
                return ("port", net), inversions
            if net not in driver:
                sys.exit(f"scan_netlist: net {net} has no driver in the layout")
            master, instance, pins = driver[net]
            if master.startswith(("SDF", "DFF")):
                return ("flop", instance), inversions
            inverter = "INV" in master
            if not (inverter or "BUF" in master or master.startswith("HB")):
                sys.exit(f"scan_netlist: scan path through {master} {instance}")
            inversions += inverter
            net = pins["A"]

    flops = {}
    plain = set()
    for master, instance, pins, _ in cells:
        if master.startswith("SDF"):
            flops[instance] = (master, source(pins["SI"]), source(pins["SE"]))
        elif master.startswith("DFF"):
            plain.add(instance)
    outputs = {}
    for net, (master, instance, pins) in driver.items():
        if net.startswith("scan_out["):
            outputs[net] = source(net)
    return flops, plain, outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="netlist of the routed layout")
    parser.add_argument("synthesized", help="netlist of the new synthesis")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    _, layout_cells = read(args.layout)
    flops, plain, outputs = layout_chains(layout_cells)
    text, cells = read(args.synthesized)

    output_net = {}
    for master, instance, pins, _ in cells:
        if master.startswith("DFF"):
            output_net[instance] = pins["QN"]
    gone = sorted((set(flops) | plain) - set(output_net))
    if gone:
        sys.exit(f"scan_netlist: {len(gone)} flops of the layout are not in the new netlist, first {gone[0]}")
    new_flops = sorted(set(output_net) - set(flops) - plain)
    for instance in new_flops:
        print(f"scan_netlist: new flop {instance} stays out of the chains")

    inverters = []

    def net_of(source):
        (kind, item), inversions = source
        net = item if kind == "port" else output_net[item]
        if inversions % 2:
            inverted = f"scan_inverted_{len(inverters)}"
            inverters.append(f"  INVx1_ASAP7_75t_L scan_inverter_{len(inverters)} (.A({verilog(net)}), .Y({inverted}));")
            net = inverted
        return net

    edits = []
    counts = defaultdict(int)
    for master, instance, pins, span in cells:
        if master.startswith("DFF") and instance in flops:
            layout_master, scan_in, scan_enable = flops[instance]
            connections = {"CLK": pins["CLK"], "D": pins["D"], "QN": pins["QN"], "SE": net_of(scan_enable),
                           "SI": net_of(scan_in)}
            body = ", ".join(f".{pin}({verilog(net)})" for pin, net in connections.items())
            edits.append((span, f"  {layout_master} \\{instance} ({body});"))
            counts["flops"] += 1
        elif pins.get("Y", "").startswith("scan_out["):
            port = pins["Y"]
            edits.append((span, f"  assign {port} = {verilog(net_of(outputs[port]))};"))
            counts["scan outputs"] += 1
    if counts["scan outputs"] != len(outputs):
        sys.exit(f"scan_netlist: {counts['scan outputs']} of {len(outputs)} scan outputs found")
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    if inverters:
        wires = "".join(f"  wire scan_inverted_{n};\n" for n in range(len(inverters)))
        end = text.rindex("endmodule")
        text = text[:end] + wires + "\n".join(inverters) + "\n" + text[end:]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"scan_netlist: {counts['flops']} flops and {counts['scan outputs']} scan outputs carried over, "
          f"{len(inverters)} inverted chain links")


if __name__ == "__main__":
    main()
