#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""
import argparse
import os
import re
import sys
from collections import defaultdict

from netlist import read_text

SRAMS = {"u_ram_tx0": "MY", "u_ram_tx1": "R0", "u_ram_fb0": "MY", "u_ram_fb1": "R0"}
CHANNEL = 20.0
HALO = 2.0
CORE_CHAINS = 15
SYNCHRONIZERS = ("u_rst_core.", "u_rst_axi.")
WEST = ("sym_", "s_axi_", "irq")
SOUTH = ("core_clk", "axi_clk", "core_rst_n", "axi_rst_n", "scan_")
SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
# DEF orientations as read, and their LEF names
ORIENTS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, text):
        if not condition:
            print(f"check_floorplan: FAIL {text}")
            self.failures += 1
        return condition


def lef_macros(paths):
    """Size and pin directions of every LEF macro."""
    macros = {}
    for path in paths:
        name = pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
            elif name and words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin] = words[1]
            elif name and pin and words[:2] == ["END", pin]:
                pin = None
    return macros


def read_def(path):
    text = read_text(path)
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) for v in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in row.groups())
        design["rows"].append((x, y, count_x, step_x))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        design["components"][match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "at": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": ORIENTS.get(place.group(4), place.group(4)) if place else None,
        }
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        match = re.match(r"\s*- (\S+) \+ NET (\S+)(.*)", entry, re.S)
        if not match:
            continue
        layers = re.findall(r"\+ LAYER (\S+)", match.group(3))
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", match.group(3))
        use = re.search(r"\+ USE (\S+)", match.group(3))
        design["pins"][match.group(1)] = {
            "net": match.group(2),
            "layers": layers,
            "at": (int(place.group(1)), int(place.group(2))) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        match = re.match(r"\s*- (\S+)(.*)", entry, re.S)
        if match:
            design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    return design


def make_variables(path):
    """Assignments of a make file, with those of the file that it includes from its own folder taken first."""
    values = {}
    for line in read_text(path).splitlines():
        included = re.match(r"\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
        if included:
            values.update(make_variables(os.path.join(os.path.dirname(path), included.group(1))))
            continue
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--utilization", type=float, default=46.0)
    args = parser.parse_args()

    check = Check()
    lefs = lef_macros(args.lef)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    um = lambda value: value / dbu
    components = design["components"]

    # Outline and rows
    outline = make_variables(args.outline)
    die = [float(v) for v in outline["DIE_AREA"].split()]
    core = [float(v) for v in outline["CORE_AREA"].split()]
    check.expect([round(um(v), 3) for v in design["die"]] == [round(v, 3) for v in die],
                 f"die {[um(v) for v in design['die']]} is not the outline's {die}")
    row_left = min(um(x) for x, y, count, step in design["rows"])
    row_bottom = min(um(y) for x, y, count, step in design["rows"])
    row_top = max(um(y) for x, y, count, step in design["rows"]) + 0.27
    row_right = max(um(x + count * step) for x, y, count, step in design["rows"])
    check.expect(abs(row_left - core[0]) < 0.06 and abs(row_bottom - core[1]) < 0.01 and abs(row_top - core[3]) < 0.01
                 and abs(row_right - core[2]) < 0.06, f"rows span {row_left} {row_bottom} {row_right} {row_top}, not the core {core}")
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    core_area = core_width * core_height
    check.expect(abs(core_width / core_height - 1.15) < 0.05, f"core aspect {core_width / core_height:.3f}, not 1.15")

    # Utilization: cells, taps and macros over the core
    def area(master):
        width, height = lefs[master]["size"]
        return width * height

    cell_area = sum(area(c["master"]) for c in components.values())
    utilization = 100.0 * cell_area / core_area
    print(f"check_floorplan: core {core_width:.3f} x {core_height:.3f} um, placed utilization {utilization:.1f}%")
    check.expect(args.utilization - 1.0 <= utilization <= args.utilization + 20.0,
                 f"placed utilization {utilization:.1f}% is outside {args.utilization}% to {args.utilization + 20}%")

    # Macros: names, orientation, the north edge, channels and halos
    macros = {}
    for name, component in components.items():
        if lefs[component["master"]]["class"].startswith("BLOCK"):
            unit = name.split(".")[0]
            macros[unit] = component
            width, height = lefs[component["master"]]["size"]
            x, y = (um(v) for v in component["at"])
            component["box"] = (x, y, x + width, y + height)
    check.expect(sorted(macros) == sorted(SRAMS), f"SRAMs {sorted(macros)}, expected {sorted(SRAMS)}")
    for unit, orient in SRAMS.items():
        if unit not in macros:
            continue
        macro = macros[unit]
        check.expect(macro["orient"] == orient, f"{unit} is {macro['orient']}, expected {orient}")
        check.expect(macro["status"] in ("FIXED", "FIRM", "COVER"), f"{unit} is {macro['status']}, not fixed")
        check.expect(abs(macro["box"][3] - core[3]) < 0.001, f"{unit} top {macro['box'][3]} is not flush with the core {core[3]}")
    if sorted(macros) == sorted(SRAMS):
        for left, right in (("u_ram_tx0", "u_ram_tx1"), ("u_ram_fb0", "u_ram_fb1")):
            channel = macros[right]["box"][0] - macros[left]["box"][2]
            check.expect(abs(channel - CHANNEL) < 0.01, f"channel between {left} and {right} is {channel:.3f} um")
        check.expect(abs(macros["u_ram_fb1"]["box"][2] - core[2]) < 0.001, "u_ram_fb1 is not in the north-east corner")
        check.expect(macros["u_ram_tx1"]["box"][2] < macros["u_ram_fb0"]["box"][0], "transmit pair is not west of the feedback pair")
    for name, component in components.items():
        if lefs[component["master"]]["class"].startswith("BLOCK") or component["at"] is None:
            continue
        width, height = lefs[component["master"]]["size"]
        x, y = (um(v) for v in component["at"])
        for unit, macro in macros.items():
            left, bottom, right, top = macro["box"]
            if x < right + HALO and x + width > left - HALO and y < top + HALO and y + height > bottom - HALO:
                check.expect(False, f"{name} lies within {HALO} um of {unit}")

    # Pin sides and layers
    sram_bottom = min((m["box"][1] for m in macros.values()), default=core[3])
    east_middle = (sram_bottom + 0.0) / 2.0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            check.expect(pin["layers"] and set(pin["layers"]) == {"M9"}, f"supply pin {name} is on {pin['layers']}, not M9")
            continue
        check.expect(pin["at"] is not None, f"pin {name} is not placed")
        if pin["at"] is None:
            continue
        check.expect(set(pin["layers"]) <= SIGNAL_LAYERS, f"pin {name} is on {pin['layers']}, above M7")
        x, y = (um(v) for v in pin["at"])
        if name.startswith(WEST):
            check.expect(x <= um(design["die"][0]) + 0.5, f"pin {name} at {x} {y} is not on the west edge")
        elif name.startswith("rf_tx_"):
            check.expect(x >= um(design["die"][2]) - 0.5 and east_middle <= y <= sram_bottom,
                         f"pin {name} at {x} {y} is not on the east edge between {east_middle:.1f} and the SRAMs")
        elif name.startswith("rf_rx_"):
            check.expect(x >= um(design["die"][2]) - 0.5 and y <= east_middle,
                         f"pin {name} at {x} {y} is not in the lower part of the east edge")
        elif name.startswith(SOUTH):
            die_width = um(design["die"][2])
            check.expect(y <= um(design["die"][1]) + 0.5 and die_width / 3 <= x <= 2 * die_width / 3,
                         f"pin {name} at {x} {y} is not in the middle of the south edge")
        else:
            check.expect(False, f"pin {name} has no planned side")

    # Routing layers in the flow's settings
    settings = make_variables(args.config)
    check.expect(settings.get("MIN_ROUTING_LAYER") == "M2" and settings.get("MAX_ROUTING_LAYER") == "M7",
                 f"routing layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, expected M2 to M7")

    # Scan chains, traced through the nets
    pin_nets = {}
    net_loads = defaultdict(list)
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            pin_nets[(inst, pin)] = net
            if inst != "PIN":
                direction = lefs[components[inst]["master"]]["pins"].get(pin, "INPUT")
                if direction == "INPUT":
                    net_loads[net].append((inst, pin))
    drivers = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if inst == "PIN" and design["pins"].get(pin, {}).get("use") != "POWER":
                if pin in design["pins"] and not pin.startswith("scan_out"):
                    drivers[net] = ("PIN", pin)
            elif inst != "PIN" and lefs[components[inst]["master"]]["pins"].get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)

    def clock_of(inst):
        net = pin_nets.get((inst, "CLK"))
        for _ in range(32):
            driver = drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            master = components[driver[0]]["master"]
            inputs = [p for p, d in lefs[master]["pins"].items() if d == "INPUT" and p in ("CLK", "A")]
            if not inputs:
                return None
            net = pin_nets.get((driver[0], inputs[0]))
        return None

    def through_buffers(net):
        """Nets reached from a net through buffers and inverters, and the other loads on them."""
        nets, loads, todo = {net}, [], [net]
        while todo:
            for inst, pin in net_loads.get(todo.pop(), []):
                master = components[inst]["master"]
                if master.startswith(("BUF", "HB", "INV")) and pin == "A":
                    output = pin_nets.get((inst, "Y"))
                    if output and output not in nets:
                        nets.add(output)
                        todo.append(output)
                else:
                    loads.append((inst, pin))
        return nets, loads

    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDFH")}
    other_flops = {name for name, c in components.items() if c["master"].startswith("DFF")}
    check.expect(all(name.startswith(SYNCHRONIZERS) for name in other_flops),
                 f"flops left without scan: {sorted(n for n in other_flops if not n.startswith(SYNCHRONIZERS))[:5]}")
    seen = set()
    lengths = {}
    for chain in range(CORE_CHAINS + 1):
        net = design["pins"].get(f"scan_in[{chain}]", {}).get("net")
        end_net = design["pins"].get(f"scan_out[{chain}]", {}).get("net")
        flops = []
        reached = False
        while net is not None and len(flops) <= len(scan_flops):
            nets, loads = through_buffers(net)
            reached = end_net in nets
            loads = [inst for inst, pin in loads if pin == "SI"]
            if not loads:
                break
            check.expect(len(loads) == 1, f"chain {chain} forks at net {net}")
            flops.append(loads[0])
            net = pin_nets.get((loads[0], "QN"))
        check.expect(flops and reached, f"chain {chain} does not reach scan_out[{chain}]")
        clocks = {clock_of(flop) for flop in flops}
        expected = "axi_clk" if chain == CORE_CHAINS else "core_clk"
        check.expect(clocks == {expected}, f"chain {chain} holds flops of {sorted(map(str, clocks))}, expected {expected}")
        check.expect(not any(f.startswith(SYNCHRONIZERS) for f in flops), f"chain {chain} passes a synchronizer")
        check.expect(not seen.intersection(flops), f"chain {chain} shares flops with another chain")
        seen.update(flops)
        lengths[chain] = len(flops)
    core_lengths = [lengths[c] for c in range(CORE_CHAINS)]
    check.expect(max(core_lengths) - min(core_lengths) <= 1, f"core chains {min(core_lengths)} to {max(core_lengths)} flops")
    check.expect(seen == scan_flops, f"{len(scan_flops - seen)} scan flops are on no chain")
    print(f"check_floorplan: chains of {min(core_lengths)} to {max(core_lengths)} core_clk flops, "
          f"{lengths[CORE_CHAINS]} axi_clk flops")

    print(f"check_floorplan: {check.failures} failures")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
