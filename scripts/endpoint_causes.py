#!/usr/bin/env python3
"""Sort the worst setup endpoints of a stage by unit and by cause, from scripts/endpoint_paths.tcl's JSON."""
import argparse
import collections
import json
import sys

PS = 1e12


def unit_of(name):
    if "/" not in name:
        return "ports"
    parts = name.split("/")[0].split(".")
    if parts[0] == "u_pd" and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0] if len(parts) > 1 else "top"


def interface_of(port):
    for prefix in ("rf_", "sym_", "s_axi_", "scan_", "irq"):
        if port.startswith(prefix):
            return prefix.rstrip("_")
    return port


def classify(check, args):
    """Cause of one path, in the order in which they are checked, with the figures behind it."""
    path = check["source_path"]
    start, end = check["startpoint"], check["endpoint"]
    cells = [p for p in path if p.get("instance") and p["pin"].startswith(p["instance"] + "/")]
    outputs = [p for p in cells if "capacitance" in p]
    clock_pins = [p for p in path if p["pin"].endswith("/CLK") or p["pin"].endswith("/clk")]
    data_start = clock_pins[0]["arrival"] if clock_pins else path[0]["arrival"]
    data = (check["data_arrival_time"] - data_start) * PS
    wire = 0.0
    for before, after in zip(path, path[1:]):
        if "capacitance" in before and after.get("net") == before.get("net"):
            wire += (after["arrival"] - before["arrival"]) * PS
    load = max((p.get("capacitance", 0.0) * 1e15 for p in path), default=0.0)
    stages = len(outputs)
    macro = any(p["cell"].startswith("fakeram") for p in cells)
    facts = {"stages": stages, "data_ps": data, "wire_ps": wire, "load_ff": load}
    if "/" not in start:
        return f"port budget ({interface_of(start)} in)", facts
    if "/" not in end:
        return f"port budget ({interface_of(end)} out)", facts
    if macro:
        return "SRAM access", facts
    end_cell = path[-1]["cell"]
    if end_cell.startswith("ICG"):
        return "clock gating", facts
    if load >= args.load or wire > args.wire_share * data:
        return "wire and fan-out", facts
    return "logic depth", facts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", help="JSON of report_checks -format json")
    parser.add_argument("--load", type=float, default=12.0, help="fF on one output that counts as fan-out")
    parser.add_argument("--wire-share", type=float, default=0.30)
    parser.add_argument("--list", action="store_true", help="print every endpoint too")
    args = parser.parse_args()

    checks = [c for c in json.load(open(args.paths))["checks"] if c.get("source_clock")]
    failing = [c for c in checks if c["slack"] < 0]
    if not checks:
        sys.exit("endpoint_causes: no clocked path in the report")
    table = collections.defaultdict(list)
    for check in checks:
        cause, facts = classify(check, args)
        unit = unit_of(check["endpoint"]) if "/" in check["endpoint"] else unit_of(check["startpoint"])
        table[(unit, cause)].append((check["slack"] * PS, facts, check))
        if args.list:
            print(f"{check['slack'] * PS:8.1f} {unit:14s} {cause:24s} stages {facts['stages']:3d} "
                  f"wire {facts['wire_ps']:6.1f} load {facts['load_ff']:5.1f} "
                  f"{check['startpoint']} -> {check['endpoint']}")
    print(f"endpoint_causes: {len(checks)} endpoints read, {len(failing)} with negative slack, "
          f"worst {min(c['slack'] for c in checks) * PS:.1f} ps")
    print(f"{'unit':16s} {'cause':26s} {'endpoints':>9s} {'failing':>7s} {'worst ps':>8s} {'stages':>6s} "
          f"{'wire ps':>7s} {'load fF':>7s}")
    for (unit, cause), rows in sorted(table.items(), key=lambda item: min(r[0] for r in item[1])):
        worst = min(rows, key=lambda r: r[0])
        print(f"{unit:16s} {cause:26s} {len(rows):9d} {sum(r[0] < 0 for r in rows):7d} {worst[0]:8.1f} "
              f"{worst[1]['stages']:6d} {worst[1]['wire_ps']:7.1f} {worst[1]['load_ff']:7.1f}")


if __name__ == "__main__":
    main()
