#!/usr/bin/env python3
"""Trace the scan chains of a flat gate netlist and write their lengths and inversions for the shift bench."""
import argparse
import fnmatch
import gzip
import re
import sys
from collections import defaultdict

# Netlist reading
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


class Tokens:
    def __init__(self, text):
        self.items = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise SyntaxError(f"expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            token = token[1:]
        if self.peek() == "[":
            self.take("[")
            index = self.take()
            if self.peek() == ":":
                self.take(":")
                index += ":" + self.take()
            self.take("]")
            return f"{token}[{index}]"
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass


def parse_range(tokens):
    if tokens.peek() != "[":
        return None
    tokens.take("[")
    high = int(tokens.take())
    tokens.take(":")
    low = int(tokens.take())
    tokens.take("]")
    return high, low


def parse_expression(tokens):
    """A connection: a net, a constant, a concatenation or nothing, as a list of net names (None for constants)."""
    token = tokens.peek()
    if token == ")":
        return []
    if token == "{":
        tokens.take("{")
        nets = []
        while True:
            nets += parse_expression(tokens)
            if tokens.peek() == ",":
                tokens.take(",")
                continue
            tokens.take("}")
            return nets
    if re.match(r"\d", token):
        tokens.take()
        return [None]
    return [tokens.name()]


def read_netlist(path, top):
    tokens = Tokens(strip_comments(read_text(path)))
    netlist = None
    while tokens.peek() is not None:
        if tokens.take() != "module":
            continue
        name = tokens.name()
        if top is None or name == top:
            netlist = Netlist()
            tokens.skip_statement()
            parse_body(tokens, netlist)
            break
    if netlist is None:
        raise SystemExit(f"scan_chains: no module {top} in {path}")
    return netlist


def parse_body(tokens, netlist):
    while True:
        token = tokens.peek()
        if token == "endmodule":
            return
        if token in DECLARATIONS:
            kind = tokens.take()
            bits = parse_range(tokens)
            while True:
                name = tokens.name()
                if kind in ("input", "output", "inout"):
                    if bits:
                        high, low = bits
                        for index in range(min(high, low), max(high, low) + 1):
                            netlist.ports[f"{name}[{index}]"] = kind
                    else:
                        netlist.ports[name] = kind
                if tokens.peek() == ",":
                    tokens.take(",")
                    continue
                tokens.skip_statement()
                break
            continue
        if token == "assign":
            tokens.take()
            left = parse_expression(tokens)
            tokens.take("=")
            right = parse_expression(tokens)
            tokens.take(";")
            for target, source in zip(left, right):
                if target is not None and source is not None and target != source:
                    if target in netlist.ports:
                        netlist.aliases[source] = target
                    else:
                        netlist.aliases[target] = source
            continue
        cell = tokens.name()
        if tokens.peek() == "#":
            raise SyntaxError(f"parameterised instance of {cell} is not a gate netlist")
        instance = tokens.name()
        tokens.take("(")
        pins = {}
        while tokens.peek() != ")":
            tokens.take(".")
            pin = tokens.name()
            tokens.take("(")
            pins[pin] = parse_expression(tokens)
            tokens.take(")")
            if tokens.peek() == ",":
                tokens.take(",")
        tokens.take(")")
        tokens.take(";")
        netlist.instances[instance] = (cell, pins)


# Liberty reading: pin directions, functions, flops and clock gates of the cells in use
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.flop = None
        self.clock_gate = False
        self.gate_clock = None
        self.gate_output = None

    @property
    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


LIB_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_][\w.\[\]!]*|[-+]?\d[\w.+-]*|\\\n|\S', re.S)


def group_end(text, start):
    depth = 0
    position = start
    while True:
        opening = text.find("{", position)
        closing = text.find("}", position)
        if closing < 0:
            raise SyntaxError("unbalanced Liberty group")
        if 0 <= opening < closing:
            depth += 1
            position = opening + 1
        else:
            depth -= 1
            position = closing + 1
            if depth == 0:
                return position


def parse_cell(name, text):
    cell = Cell(name)
    stack = []
    tokens = LIB_TOKEN.findall(text)
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            arguments = [word.strip('"') for word in tokens[index + 2:close] if word != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                stack.append((token, arguments))
                if token in ("ff", "latch") and len(stack) == 2:
                    cell.flop = {"kind": token, "states": arguments}
                index = close + 2
            else:
                index = close + 1
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
            continue
        if index + 2 < len(tokens) and tokens[index + 1] == ":":
            value = tokens[index + 2].strip('"')
            owner = stack[-1] if stack else None
            if owner and len(stack) == 2 and owner[0] == "pin":
                pin = owner[1][0]
                if token == "direction":
                    cell.pins[pin] = value
                elif token in ("function", "state_function"):
                    cell.functions[pin] = value
                elif token == "clock_gate_clock_pin" and value == "true":
                    cell.gate_clock = pin
                elif token == "clock_gate_out_pin" and value == "true":
                    cell.gate_output = pin
            elif owner and len(stack) == 2 and owner[0] in ("ff", "latch"):
                cell.flop[token] = value
            elif len(stack) == 1 and token == "clock_gating_integrated_cell":
                cell.clock_gate = True
            index += 3
            continue
        index += 1
    return cell


def read_liberty(paths, wanted):
    cells = {}
    header = re.compile(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{')
    for path in paths:
        text = read_text(path)
        for match in header.finditer(text):
            name = match.group(1)
            if name in wanted and name not in cells:
                cells[name] = parse_cell(name, text[match.start():group_end(text, match.start())])
    return cells


# Boolean functions of Liberty, for the inversion of buffers and scan flops
def evaluate(expression, values):
    text = expression.replace("'", " ' ")
    words = re.findall(r"[A-Za-z_]\w*|[01]|[!()*&+|^']", text)
    position = 0

    def primary():
        nonlocal position
        word = words[position]
        position += 1
        if word == "!":
            result = not primary()
        elif word == "(":
            result = disjunction()
            position += 1
        elif word in "01":
            result = word == "1"
        else:
            result = values[word]
        while position < len(words) and words[position] == "'":
            position += 1
            result = not result
        return result

    def conjunction():
        nonlocal position
        result = primary()
        while position < len(words) and (words[position] in "*&" or words[position] == "!"
                                         or words[position] == "(" or re.match(r"\w", words[position])):
            if words[position] in "*&":
                position += 1
            result = primary() and result
        return result

    def exclusive():
        nonlocal position
        result = conjunction()
        while position < len(words) and words[position] == "^":
            position += 1
            result = conjunction() != result
        return result

    def disjunction():
        nonlocal position
        result = exclusive()
        while position < len(words) and words[position] in "+|":
            position += 1
            result = exclusive() or result
        return result

    return disjunction()


def single_input_kind(cell):
    """'buffer', 'inverter' or None for a cell of one input and one output."""
    if len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return None
    function = cell.functions.get(cell.outputs[0])
    if not function:
        return None
    pin = cell.inputs[0]
    try:
        low = evaluate(function, {pin: False})
        high = evaluate(function, {pin: True})
    except (KeyError, IndexError):
        return None
    if not low and high:
        return "buffer"
    if low and not high:
        return "inverter"
    return None


def scan_inversion(cell, scan_in, scan_enable, output):
    """Whether the output shows the complement of the scan input that the flop took, or None if the
    scan input does not reach it."""
    flop = cell.flop
    states = flop["states"]
    results = set()
    others = [pin for pin in cell.inputs if pin not in (scan_in, scan_enable) and pin != clock_pin(cell)]
    for value in (False, True):
        for other in (False, True):
            inputs = {pin: other for pin in others}
            inputs[scan_in] = value
            inputs[scan_enable] = True
            state = evaluate(flop["next_state"], inputs)
            stored = {states[0]: state, states[1]: not state}
            shown = evaluate(cell.functions[output], stored)
            results.add(shown != value)
    if len(results) != 1:
        return None
    return results.pop()


def clock_pin(cell):
    if cell.flop is None:
        return cell.gate_clock
    clocked = cell.flop.get("clocked_on", "")
    names = re.findall(r"[A-Za-z_]\w*", clocked)
    return names[0] if names else None


def falling_edge(cell):
    return cell.flop.get("clocked_on", "").strip().startswith("!")


# Connectivity
class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.sinks = defaultdict(list)
        self.drivers = {}
        self.unknown = set()
        for instance, (cell_name, pins) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                self.unknown.add(cell_name)
                continue
            for pin, nets in pins.items():
                if len(nets) != 1 or nets[0] is None:
                    continue
                net = netlist.net(nets[0])
                direction = cell.pins.get(pin)
                if direction == "input":
                    self.sinks[net].append((instance, pin))
                elif direction == "output":
                    self.drivers[net] = (instance, pin)
        self.port_of = {}
        for port, direction in netlist.ports.items():
            net = netlist.net(port)
            if direction == "input":
                self.drivers.setdefault(net, (None, port))
            else:
                self.port_of.setdefault(net, []).append(port)

    def pin_net(self, instance, pin):
        nets = self.netlist.instances[instance][1].get(pin, [])
        if len(nets) != 1 or nets[0] is None:
            return None
        return self.netlist.net(nets[0])

    def cell(self, instance):
        return self.cells.get(self.netlist.instances[instance][0])


def trace_clock(graph, net, cache):
    """The clock port behind a clock pin, through buffers, inverters and clock gates, with its inversion."""
    path = []
    inverted = False
    result = None
    seen = set()
    while result is None:
        if net in cache:
            port, more = cache[net]
            result = (port, more != inverted) if port else (None, False)
            break
        if net is None or net in seen:
            result = (None, False)
            break
        seen.add(net)
        path.append((net, inverted))
        driver = graph.drivers.get(net)
        if driver is None:
            result = (None, False)
            break
        instance, pin = driver
        if instance is None:
            result = (pin, inverted)
            break
        cell = graph.cell(instance)
        kind = single_input_kind(cell)
        if kind:
            inverted ^= kind == "inverter"
            net = graph.pin_net(instance, cell.inputs[0])
        elif cell.clock_gate and pin == cell.gate_output:
            net = graph.pin_net(instance, cell.gate_clock)
        else:
            result = (None, False)
    port, total = result
    for step_net, step_inverted in path:
        cache[step_net] = (port, total != step_inverted) if port else (None, False)
    return result


def next_links(graph, net, scan_in, scan_flops, scan_out):
    """Scan inputs and scan output ports that a net reaches through buffers and inverters, each with the
    inverters and buffers on the way."""
    found = []
    stack = [(net, 0, 0)]
    seen = set()
    while stack:
        current, inverters, buffers = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for port in graph.port_of.get(current, []):
            if port.startswith(scan_out + "["):
                found.append(("port", port, inverters, buffers))
        for instance, pin in graph.sinks.get(current, []):
            if instance in scan_flops and pin == scan_in:
                found.append(("flop", instance, inverters, buffers))
                continue
            cell = graph.cell(instance)
            kind = single_input_kind(cell)
            if kind:
                output = graph.pin_net(instance, cell.outputs[0])
                if output is not None:
                    stack.append((output, inverters + (kind == "inverter"), buffers + (kind == "buffer")))
    return found


def range_list(text):
    chains = []
    for part in text.split(","):
        if "-" in part:
            low, high = part.split("-")
            chains += range(int(low), int(high) + 1)
        else:
            chains.append(int(part))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default=None)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--scan-in", default="scan_in", help="scan input port bus")
    parser.add_argument("--scan-out", default="scan_out", help="scan output port bus")
    parser.add_argument("--si-pin", default="SI")
    parser.add_argument("--se-pin", default="SE")
    parser.add_argument("--synchronizer", action="append", default=[],
                        help="instance pattern of reset synchronizer flops (fnmatch)")
    parser.add_argument("--unscanned", action="append", default=[],
                        help="instance pattern of a flop that may stay off the chains (fnmatch), with its reason "
                             "given where the option is set")
    parser.add_argument("--expect-clock", action="append", default=[],
                        help="CHAINS=PORT, for example 0-14=core_clk")
    parser.add_argument("--svh", help="write the chain parameters for the shift bench")
    args = parser.parse_args()

    netlist = read_netlist(args.netlist, args.top)
    wanted = {cell for cell, _ in netlist.instances.values()}
    cells = read_liberty(args.liberty, wanted)
    graph = Graph(netlist, cells)
    faults = []
    if graph.unknown:
        print(f"scan_chains: cells without Liberty, left out: {' '.join(sorted(graph.unknown))}")

    def is_synchronizer(instance):
        return any(fnmatch.fnmatchcase(instance, pattern) for pattern in args.synchronizer)

    # Flops of the netlist
    scan_flops = {}
    plain_flops = []
    for instance, (cell_name, _) in netlist.instances.items():
        cell = cells.get(cell_name)
        if cell is None or cell.flop is None or cell.flop["kind"] != "ff":
            continue
        if args.si_pin in cell.pins and args.se_pin in cell.pins:
            outputs = cell.outputs
            if len(outputs) != 1:
                raise SystemExit(f"scan_chains: {cell_name} has {len(outputs)} outputs")
            inversion = scan_inversion(cell, args.si_pin, args.se_pin, outputs[0])
            if inversion is None:
                raise SystemExit(f"scan_chains: the scan input of {cell_name} does not reach its output")
            scan_flops[instance] = (cell, outputs[0], inversion)
        elif any(fnmatch.fnmatchcase(instance, pattern) for pattern in args.unscanned):
            print(f"scan_chains: {instance} ({cell_name}) stays off the chains, as listed")
        elif not is_synchronizer(instance):
            plain_flops.append(instance)
    for instance in plain_flops[:10]:
        faults.append(f"{instance} ({netlist.instances[instance][0]}) is no scan flop")
    if len(plain_flops) > 10:
        faults.append(f"{len(plain_flops) - 10} more flops are no scan flops")

    expected_clock = {}
    for rule in args.expect_clock:
        chains, port = rule.split("=")
        for chain in range_list(chains):
            expected_clock[chain] = port

    # Chains from each scan input to its scan output
    clock_cache = {}
    on_chain = {}
    report = []
    for chain in range(args.chains):
        start = f"{args.scan_in}[{chain}]"
        end = f"{args.scan_out}[{chain}]"
        if start not in netlist.ports or end not in netlist.ports:
            faults.append(f"chain {chain}: no port {start} or {end}")
            continue
        net = netlist.net(start)
        flops = []
        inverted = False
        inverters = 0
        buffers = 0
        clocks = set()
        status = None
        while status is None:
            links = next_links(graph, net, args.si_pin, scan_flops, args.scan_out)
            if not links:
                where = f"after {flops[-1]}" if flops else f"at {start}"
                status = f"broken {where}: net {net} reaches no scan input or output"
            elif len(links) > 1:
                targets = ", ".join(name for _, name, _, _ in links[:4])
                status = f"forks at net {net} into {targets}"
            else:
                kind, name, link_inverters, link_buffers = links[0]
                inverted ^= link_inverters % 2 == 1
                inverters += link_inverters
                buffers += link_buffers
                if kind == "port":
                    if name != end:
                        status = f"ends at {name} instead of {end}"
                    else:
                        status = "ok"
                elif name in on_chain:
                    status = f"reaches {name} a second time (already on chain {on_chain[name]})"
                else:
                    on_chain[name] = chain
                    flops.append(name)
                    cell, output, flop_inverted = scan_flops[name]
                    inverted ^= flop_inverted
                    port, clock_inverted = trace_clock(graph, graph.pin_net(name, clock_pin(cell)), clock_cache)
                    edge = "falling" if falling_edge(cell) != clock_inverted else "rising"
                    clocks.add((port, edge))
                    net = graph.pin_net(name, output)
                    if net is None:
                        status = f"broken after {name}: its output is open"
        if status == "ok":
            if not flops:
                status = "holds no flop"
            elif len(clocks) > 1:
                names = ", ".join(f"{port or 'logic'} {edge}" for port, edge in sorted(clocks, key=str))
                status = f"mixes clocks: {names}"
            elif None in {port for port, _ in clocks}:
                status = "has a flop whose clock comes from logic, not a port"
            elif is_synchronizer(flops[-1]):
                status = f"ends on the reset synchronizer flop {flops[-1]}"
            elif chain in expected_clock and next(iter(clocks))[0] != expected_clock[chain]:
                status = f"runs on {next(iter(clocks))[0]}, not {expected_clock[chain]}"
        if status != "ok":
            faults.append(f"chain {chain} {status}")
        for flop in flops[:-1]:
            if is_synchronizer(flop):
                faults.append(f"chain {chain} holds the reset synchronizer flop {flop}")
        clock = ", ".join(f"{port} {edge}" for port, edge in sorted(clocks, key=str)) or "-"
        report.append((chain, len(flops), clock, int(inverted), inverters, buffers, status))

    orphans = [instance for instance in scan_flops if instance not in on_chain]
    if orphans:
        faults.append(f"{len(orphans)} scan flops are on no chain, for example {orphans[0]}")

    # Report
    print(f"scan_chains: {args.netlist}")
    print(f"{'chain':>5} {'flops':>6} {'clock':<16} {'inverted':>8} {'inverters':>9} {'buffers':>7}  status")
    for chain, length, clock, inverted, inverters, buffers, status in report:
        print(f"{chain:>5} {length:>6} {clock:<16} {inverted:>8} {inverters:>9} {buffers:>7}  {status}")
    lengths = [row[1] for row in report]
    print(f"scan_chains: {len(scan_flops)} scan flops, {len(on_chain)} on chains, "
          f"longest chain {max(lengths, default=0)}")

    if faults:
        for fault in faults:
            print(f"scan_chains: FAIL {fault}")
        return 1

    if args.svh:
        with open(args.svh, "w") as handle:
            handle.write(f"// Generated by tests/scan/scan_chains.py from {args.netlist}\n")
            handle.write(f"localparam int CHAINS = {args.chains};\n")
            handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(str(n) for n in lengths)}}};\n")
            handle.write("localparam bit CHAIN_INVERTED [CHAINS] = "
                         f"'{{{', '.join(str(row[3]) for row in report)}}};\n")
            handle.write(f"localparam int LONGEST_CHAIN = {max(lengths)};\n")
    print("scan_chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
