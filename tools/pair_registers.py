#!/usr/bin/env python3
"""Name the flops of a netlist after the register bits of the equivalence reference, for a paired proof."""

import argparse
import re
import sys

WIRE = re.compile(r'^\s*(?:wire|reg|input|output|inout)\s+(?:\[(-?\d+):(-?\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;')
FLOP = re.compile(r'\\\$dff\s+#\((?:[^()]|\([^()]*\))*\)\s+(\\\S+|[\w$]+)\s*\((.*?)\);', re.S)
WIDTH = re.compile(r"\.WIDTH\(32'd(\d+)\)")
Q_PIN = re.compile(r'\.Q\((.*?)\)\s*$', re.S)
TERM = re.compile(r'(\\\S+|[A-Za-z_][\w$.]*)\s*(?:\[(-?\d+)(?::(-?\d+))?\])?')
HEADER = re.compile(r'module\s+(\\\S+|[\w$]+)\s*\(')
TAG = re.compile(r'\$_[A-Z0-9_]+_$')
ENTRY = re.compile(r'(\S+?)(?:\[(\d+)(?::(\d+))?\])?\s+(\S.*)')
FLOP_CELL = re.compile(r'^([ \t]*)([A-Z]*DF\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(\s*(.*?)\)\s*(?:,|$)', re.S)

# The kit's flops store the complement of their data (state IQN), which leaves the checker to guess each
# register's polarity. Each is rewritten as the kit's flop that stores its data (DFFHQx4) and an inverter, with
# the scan multiplexer in gates, which acts as the cell at every pin and after any power-up.
TRUE_FLOP = 'DFFHQx4_ASAP7_75t_L'
INVERTER = 'INVx1_ASAP7_75t_L'
AND_OR = 'AO22x1_ASAP7_75t_L'


def escape(name):
    return name if re.fullmatch(r'[A-Za-z_][\w$]*', name) else f'\\{name} '


def true_polarity(indent, kind, name, pins):
    net = lambda suffix: escape(f'{name}${suffix}')
    pins = {pin: value if value.startswith('\\') else value.strip() for pin, value in pins.items()}
    data = pins['D']
    text = [f'{indent}wire {net("q")};']
    if kind.startswith('SDFH'):
        text.append(f'{indent}wire {net("se_n")};')
        text.append(f'{indent}wire {net("d")};')
        text.append(f'{indent}{INVERTER} {net("se_inv")} (.A({pins["SE"]}), .Y({net("se_n")}));')
        text.append(f'{indent}{AND_OR} {net("scan_mux")} (.A1({pins["SE"]}), .A2({pins["SI"]}), '
                    f'.B1({net("se_n")}), .B2({data}), .Y({net("d")}));')
        data = net('d')
    text.append(f'{indent}{TRUE_FLOP} {escape(name)} (.CLK({pins["CLK"]}), .D({data}), .Q({net("q")}));')
    if pins.get('QN'):
        text.append(f'{indent}{INVERTER} {net("qn")} (.A({net("q")}), .Y({pins["QN"]}));')
    return '\n'.join(text)


def bare(name):
    return name[1:] if name.startswith('\\') else name


def bit_names(expression, ranges):
    """Names of the bits of a port connection, least significant first."""
    expression = expression.strip()
    if expression.startswith('{'):
        terms = [term.strip() for term in expression[1:-1].split(',')]
    else:
        terms = [expression]
    bits = []
    for term in reversed(terms):
        match = TERM.fullmatch(term)
        if not match:
            raise ValueError(f'cannot read the connection {term!r}')
        name = bare(match.group(1))
        msb, lsb = ranges.get(name, (None, None))
        if msb is None:
            bits.append(name)
            continue
        if match.group(2) is None:
            first, second = msb, lsb
        elif match.group(3) is None:
            first = second = int(match.group(2))
        else:
            first, second = int(match.group(2)), int(match.group(3))
        low, high = min(first, second), max(first, second)
        indexes = range(low, high + 1) if msb >= lsb else range(high, low - 1, -1)
        bits.extend(f'{name}[{index}]' for index in indexes)
    return bits


class Reference:
    def __init__(self, path):
        self.text = open(path).read()
        ranges = {}
        for line in self.text.splitlines():
            match = WIRE.match(line)
            if match:
                name = bare(match.group(3))
                ranges[name] = (int(match.group(1)), int(match.group(2))) if match.group(1) else (None, None)
        self.flops = []
        self.names = {}
        for match in FLOP.finditer(self.text):
            cell = bare(match.group(1))
            q_pin = Q_PIN.search(match.group(2))
            bits = bit_names(q_pin.group(1), ranges)
            width = int(WIDTH.search(match.group(0)).group(1))
            if len(bits) != width:
                raise ValueError(f'{cell}: {len(bits)} bits read for a width of {width}')
            self.flops.append((match, cell, q_pin, bits))
            for index, bit in enumerate(bits):
                self.names[bit] = f'{cell}[{index}]'

    def cut(self, paired):
        """Give each register bit without a flop a free input in its place, and return the new ports."""
        pieces, ports, position = [], [], 0
        for match, cell, q_pin, bits in self.flops:
            dead = [index for index, bit in enumerate(bits) if self.names[bit] not in paired]
            if not dead:
                continue
            number = len(ports)
            port, held = f'eq_cut_{number}', f'\\eq_cut_q_{number} '
            ports.append((port, len(bits), cell, [bits[index] for index in dead]))
            q_start = match.start(2) + q_pin.start(1)
            q_end = match.start(2) + q_pin.end(1)
            pieces.append(self.text[position:match.start()])
            pieces.append(f'wire [{len(bits) - 1}:0] {held};\n  ')
            pieces.append(self.text[match.start():q_start] + held + self.text[q_end:match.end()])
            sources = [f'{port}[{index}]' if index in dead else f'{held}[{index}]'
                       for index in reversed(range(len(bits)))]
            pieces.append(f'\n  assign {q_pin.group(1).strip()} = {{ {", ".join(sources)} }};')
            position = match.end()
        pieces.append(self.text[position:])
        self.text = add_ports(''.join(pieces), ports)
        return ports


def add_ports(text, ports):
    if not ports:
        return text
    header = HEADER.search(text)
    end = text.index(');', header.end()) + 2
    names = ''.join(f'{port}, ' for port, _, _, _ in ports)
    declarations = ''.join(f'\n  input [{width - 1}:0] {port};' for port, width, _, _ in ports)
    return text[:header.end()] + names + text[header.end():end] + declarations + text[end:]


def read_allowed(path):
    """Register bits that may be freed, each with its reason, from lines of 'name[msb:lsb] reason'."""
    allowed = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith('#'):
            continue
        match = ENTRY.fullmatch(line)
        if not match:
            raise ValueError(f'{path}:{number}: expected a register, its bits and a reason: {line!r}')
        name, first, second, reason = match.groups()
        if first is None:
            bits = [name]
        else:
            low, high = sorted((int(first), int(second if second is not None else first)))
            bits = [f'{name}[{index}]' for index in range(low, high + 1)]
        for bit in bits:
            allowed[bit] = reason
    return allowed


def ranges(bits):
    """Bits grouped by register, as name[msb:lsb] runs."""
    groups = {}
    for bit in bits:
        match = re.fullmatch(r'(.*)\[(\d+)\]', bit)
        name, index = (match.group(1), int(match.group(2))) if match else (bit, None)
        groups.setdefault(name, []).append(index)
    text = []
    for name, indexes in groups.items():
        if indexes == [None]:
            text.append(name)
            continue
        indexes = sorted(indexes)
        start = previous = indexes[0]
        for index in indexes[1:] + [None]:
            if index is not None and index == previous + 1:
                previous = index
                continue
            text.append(f'{name}[{previous}:{start}]' if previous != start else f'{name}[{start}]')
            if index is not None:
                start = previous = index
    return text


def rename_ladder(path, names):
    lines = []
    for line in open(path):
        fields = line.rstrip('\n').split('\t')
        if len(fields) > 2 and not line.startswith('#'):
            flat = fields[2].replace('/', '.')
            if flat in names:
                fields[2] = names[flat]
        lines.append('\t'.join(fields) + '\n')
    with open(path, 'w') as target:
        target.writelines(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('reference')
    parser.add_argument('netlist')
    parser.add_argument('--reference-out', required=True)
    parser.add_argument('--netlist-out', required=True)
    parser.add_argument('--map', required=True, help='table of reference bit, netlist cell')
    parser.add_argument('--stages', nargs='*', default=[], help='stage netlists that take the new ports too')
    parser.add_argument('--true-polarity', action='store_true',
                        help='rewrite each flop that stores its data inverted as one that stores it true')
    parser.add_argument('--ladder', help='register table of the stages, whose cells are renamed in place')
    parser.add_argument('--allow', help='list of register bits that may be freed, each with its reason; '
                                        'without it no bit may be')
    args = parser.parse_args()
    try:
        allowed = read_allowed(args.allow) if args.allow else {}
    except (OSError, ValueError) as error:
        print(f'pair_registers: error: {error}')
        return 1

    reference = Reference(args.reference)
    renamed = {}

    def rename(match):
        indent, kind, instance, pins = match.group(1), match.group(2), bare(match.group(3)), match.group(4)
        base = TAG.sub('', instance)
        name = instance
        if base != instance and base in reference.names:
            name = reference.names[base]
            renamed[name] = instance
        if not args.true_polarity or not kind.startswith(('DFFHQN', 'SDFH')):
            return f'{indent}{kind} {escape(name)} ({pins});'
        return true_polarity(indent, kind, name, dict(PIN.findall(pins)))

    netlist = FLOP_CELL.sub(rename, open(args.netlist).read())

    ports = reference.cut(renamed)
    with open(args.reference_out, 'w') as target:
        target.write(reference.text)
    with open(args.netlist_out, 'w') as target:
        target.write(add_ports(netlist, ports))
    for stage in args.stages:
        text = open(stage).read()
        with open(stage, 'w') as target:
            target.write(add_ports(text, ports))
    if args.ladder:
        rename_ladder(args.ladder, {instance: golden for golden, instance in renamed.items()})
    with open(args.map, 'w') as table:
        for golden, instance in sorted(renamed.items()):
            table.write(f'{golden}\t{instance}\n')
        for port, _, cell, bits in ports:
            for bit in bits:
                table.write(f'{cell}\t{bit} cut, free input {port}\n')

    cut = [bit for _, _, _, bits in ports for bit in bits]
    print(f'pair_registers: {len(renamed)} of {len(reference.names)} register bits of the reference paired '
          f'by name, {len(cut)} without a flop cut to free inputs')

    # A freed bit hides whatever logic reads it from the proof, so each must be listed with its reason.
    unlisted = [bit for bit in cut if bit not in allowed]
    stale = [bit for bit in allowed if bit not in cut]
    listed = [bit for bit in cut if bit in allowed]
    for text in ranges(listed):
        first = re.sub(r'\[(\d+):\d+\]$', r'[\1]', text)
        print(f'pair_registers: freed as listed: {text} ({allowed[first]})')
    if unlisted:
        print(f'pair_registers: error: {len(unlisted)} register bits without a flop are not on the list of '
              f'bits that may be freed:')
        for text in ranges(unlisted):
            print(f'pair_registers:   {text}')
    if stale:
        print(f'pair_registers: error: {len(stale)} listed bits are not freed (paired or unknown):')
        for text in ranges(stale):
            print(f'pair_registers:   {text}')
    return 1 if unlisted or stale else 0


if __name__ == '__main__':
    sys.exit(main())
