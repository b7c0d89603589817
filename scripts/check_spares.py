#!/usr/bin/env python3
"""Hold a DEF's spare cells to the list that the layout wrote when it placed them."""
import argparse
import re
import sys
from collections import Counter, defaultdict

from netlist import read_text

# DEF orientations and the database's names for them, as the spare list gives them
ORIENTS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
SPARE_PREFIXES = ("spare_", "u_regs.revision_metal_")
# Cells that a clock, the scan enable or a scan path may pass on its way: buffers and inverters only
REPEATERS = ("BUF", "HB", "INV", "CKINV")
TIES = ("TIELO", "TIEHI")


def lef_pins(paths):
    """Direction of every signal pin of every LEF macro, supplies left out."""
    macros = {}
    for path in paths:
        name = pin = None
        direction = use = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {}
            elif name and words[0] == "PIN":
                pin, direction, use = words[1], "INPUT", "SIGNAL"
            elif name and pin and words[0] == "DIRECTION":
                direction = words[1]
            elif name and pin and words[0] == "USE":
                use = words[1].rstrip(";")
            elif name and pin and words[:2] == ["END", pin]:
                if use not in ("POWER", "GROUND"):
                    macros[name][pin] = direction
                pin = None
    return macros


def read_def(path):
    text = read_text(path)
    design = {"components": {}, "pins": {}, "nets": {}}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*- (\S+) (\S+)([^;]*);", section, re.M):
        place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        design["components"][match.group(1).replace("\\", "")] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "at": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": ORIENTS.get(place.group(4), place.group(4)) if place else None,
        }
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?)(?=^\s*- |\Z)", section, re.M | re.S):
        direction = re.search(r"\+ DIRECTION (\S+)", match.group(3))
        design["pins"][match.group(1)] = direction.group(1) if direction else "INPUT"
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*- (\S+)((?:\s+\( \S+ \S+ \))*)", section, re.M):
        design["nets"][match.group(1).replace("\\", "")] = [
            (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
    return design


def read_table(path):
    rows = []
    header = None
    for line in read_text(path).splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            continue
        rows.append(dict(zip(header, fields)))
    return rows


def read_kit(path):
    cells, units, grid = [], {}, None
    for line in read_text(path).splitlines():
        words = line.split()
        if words and words[0] == "cell":
            cells.append((words[1], words[2], int(words[3])))
        elif words and words[0] == "unit":
            units[words[1]] = words[3]
        elif words and words[0] == "grid":
            grid = (int(words[1]), int(words[2]), words[3])
    clusters = {f"{unit}{side}": clock for unit, clock in units.items() for side in (0, 1)}
    if grid:
        for row in range(grid[1]):
            for column in range(grid[0]):
                clusters[f"grid_r{row}c{column}"] = grid[2]
    return cells, clusters


def cluster_of(name):
    if name.startswith("spare_"):
        return name[len("spare_"):].rsplit("_", 2)[0]
    return "revision"


class Connectivity:
    def __init__(self, design, pins):
        self.design = design
        self.pins = pins
        self.net_of = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, terminals in design["nets"].items():
            for inst, pin in terminals:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    if design["pins"].get(pin, "INPUT") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                direction = self.direction(inst, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def direction(self, inst, pin):
        return self.pins.get(self.master(inst), {}).get(pin, "INPUT")

    def source(self, net):
        """The first driver of a net that is not a buffer or inverter, and the cells passed."""
        passed = []
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN" or not self.master(driver[0]).startswith(REPEATERS):
                return driver, passed
            passed.append(driver[0])
            net = self.net_of.get((driver[0], "A"))
        return None, passed

    def sinks(self, net):
        """Loads reached from a net through buffers and inverters."""
        found, todo, seen = [], [net], {net}
        while todo:
            for inst, pin in self.loads.get(todo.pop(), []):
                output = None
                if inst != "PIN" and self.master(inst).startswith(REPEATERS) and pin == "A":
                    output = self.net_of.get((inst, "Y"))
                if output is None:
                    found.append((inst, pin))
                elif output not in seen:
                    seen.add(output)
                    todo.append(output)
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spares", help="the list written when the spare cells were placed")
    parser.add_argument("--kit", help="the kit, whose count and clocks the list must match")
    parser.add_argument("--write-list", help="write the DEF's spare cells with master and location to this file")
    parser.add_argument("--plan", help="a metal-only change's plan: the pins that it moves are held to it instead")
    args = parser.parse_args()
    if not args.spares and not args.write_list:
        parser.error("nothing to do: give --spares, --write-list or both")

    design = read_def(args.def_file)
    dbu = design["dbu"]
    components = design["components"]
    found = sorted(name for name in components if name.startswith(SPARE_PREFIXES))

    failures = []

    def fail(text):
        failures.append(text)
        print(f"check_spares: FAIL {text}")

    # Pins that a metal-only change moved, and the net that each must be on
    planned = {}
    functions = {}
    if args.plan:
        for row in read_table(args.plan):
            planned[(row["cell"], row["pin"])] = row["joins"]
            if row["cell"].startswith(SPARE_PREFIXES) and row.get("function") and row["cell"] not in functions:
                functions[row["cell"]] = row["function"]
        if not planned:
            fail(f"{args.plan} moves no pin")
    used = {cell for cell, _ in planned if cell.startswith(SPARE_PREFIXES)}

    if args.spares:
        listed = read_table(args.spares)
        if not listed:
            fail(f"{args.spares} lists no spare cell")
        clocks = {}
        if args.kit:
            cells, clocks = read_kit(args.kit)
            expected = Counter({master: count * len(clocks) for _, master, count in cells})
            have = Counter(row["master"] for row in listed if (row.get("cluster") or cluster_of(row["name"])) != "revision")
            if have != expected:
                fail(f"the list holds {dict(have)}, the kit asks for {dict(expected)}")

        # Presence, master, location, orientation
        for row in listed:
            name = row["name"]
            component = components.get(name)
            if component is None:
                fail(f"{name} is missing")
                continue
            at = (round(float(row["x_um"]) * dbu), round(float(row["y_um"]) * dbu))
            if component["master"] != row["master"]:
                fail(f"{name} is a {component['master']}, listed as {row['master']}")
            if component["status"] not in ("FIXED", "FIRM"):
                fail(f"{name} is {component['status']}, not fixed")
            if component["at"] != at:
                fail(f"{name} is at {component['at']}, listed at {at}")
            if component["orient"] != row["orient"]:
                fail(f"{name} is {component['orient']}, listed as {row['orient']}")
        names = {row["name"] for row in listed}
        for name in found:
            if name not in names:
                fail(f"{name} is not on the list")

        # Ties, open outputs, clock, scan enable and scan path
        pins = lef_pins(args.lef)
        net = Connectivity(design, pins)
        for (cell, pin), joins in sorted(planned.items()):
            where = net.net_of.get((cell, pin)) if cell in components else None
            if cell not in components:
                fail(f"{cell} of the plan is missing")
            elif where != joins:
                fail(f"{cell}/{pin} is on {where}, and the plan joins it to {joins}")
        for row in listed:
            name = row["name"]
            if name not in components:
                continue
            cluster = row.get("cluster") or cluster_of(name)
            master = components[name]["master"]
            flop = master.startswith("SDF")
            for pin, direction in sorted(pins.get(master, {}).items()):
                where = net.net_of.get((name, pin))
                if (name, pin) in planned:
                    continue
                if direction == "OUTPUT":
                    others = [t for t in net.design["nets"].get(where, []) if t != (name, pin)]
                    if cluster == "revision":
                        # A metal revision tie-low cell drives its own bit's flop, and the tie-high beside it
                        # nothing, unless a metal-only change moved the flop to the tie-high cell.
                        bit = name.rsplit("_", 1)[1]
                        moved = any(cell.startswith(f"u_regs.metal_revision[{bit}]") and pin_name == "D"
                                    for cell, pin_name in planned)
                        wanted = [] if "_hi_" in name or moved else [f"u_regs.metal_revision[{bit}]"]
                        reached = [t[0].replace("\\", "").split("$")[0] for t in others if t[1] == "D"]
                        if reached != wanted or len(others) != len(wanted):
                            fail(f"{name}/{pin} drives {others[:3]}, not only {wanted or 'nothing'}")
                    elif master.startswith(TIES):
                        strangers = [t for t in others if t[0] == "PIN" or not t[0].startswith(SPARE_PREFIXES)
                                     or cluster_of(t[0]) != cluster or t[1] in ("CLK", "SE", "SI")]
                        if strangers:
                            fail(f"{name}/{pin} also drives {strangers[:3]}")
                    elif flop and pin == "QN":
                        strangers = [t for t in net.sinks(where) if not (t[1] == "SI" or t[0] == "PIN"
                                                                         and t[1].startswith("scan_out"))
                                     and t not in planned]
                        if strangers:
                            fail(f"{name}/{pin} drives {strangers[:3]}, not only the next scan input")
                    elif others:
                        fail(f"{name}/{pin} is connected to {where}, which reaches {others[:3]}")
                    continue
                if where is None:
                    fail(f"{name}/{pin} is unconnected")
                    continue
                driver, passed = net.source(where)
                if flop and pin == "CLK":
                    wanted = clocks.get(cluster)
                    port = driver[1] if driver and driver[0] == "PIN" else None
                    if port not in ("core_clk", "axi_clk") or (wanted and port != wanted):
                        fail(f"{name}/CLK is on {where}, driven from {driver}, not a clock net of "
                             f"{wanted or 'core_clk or axi_clk'}")
                elif flop and pin == "SE":
                    if driver != ("PIN", "scan_en"):
                        fail(f"{name}/SE is on {where}, driven from {driver}, not the scan enable")
                elif flop and pin == "SI":
                    scan_in = driver and driver[0] == "PIN" and driver[1].startswith("scan_in")
                    previous = driver and driver[0] != "PIN" and driver[1] == "QN" \
                        and net.master(driver[0]).startswith("SDF")
                    if not (scan_in or previous):
                        fail(f"{name}/SI is on {where}, driven from {driver}, not a scan path")
                else:
                    tie = driver and driver[0] != "PIN" and not passed and net.master(driver[0]).startswith(TIES) \
                        and driver[0].startswith(SPARE_PREFIXES) and cluster_of(driver[0]) == cluster
                    if not tie:
                        fail(f"{name}/{pin} is on {where}, driven from {driver}, not by the tie cell of {cluster}")

        clusters = len({row.get("cluster") or cluster_of(row["name"]) for row in listed})
        print(f"check_spares: {len(listed)} spare cells in {clusters} clusters on the list, {len(found)} in "
              f"{args.def_file}, {len(used)} of them used by the plan ({len(planned)} pins), {len(failures)} failures")

    if args.write_list:
        with open(args.write_list, "w") as out:
            out.write("name\tmaster\tcluster\tx_um\ty_um\torient\tused\tfunction\n")
            for name in found:
                component = components[name]
                x, y = component["at"] if component["at"] else (0, 0)
                out.write(f"{name}\t{component['master']}\t{cluster_of(name)}\t{x / dbu:.3f}\t{y / dbu:.3f}\t"
                          f"{component['orient']}\t{'yes' if name in used else 'no'}\t{functions.get(name, '')}\n")
        print(f"check_spares: {len(found)} spare cells listed in {args.write_list}")
        if not found:
            fail(f"{args.def_file} holds no spare cell")

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
