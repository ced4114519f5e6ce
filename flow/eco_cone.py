#!/usr/bin/env python3
"""Fan-in cone of named registers in a mapped netlist, written as Tcl lists for the ECO stage.

The cone runs back from each register's D pin through combinational cells and stops at register and
macro outputs, ports and tie cells. Nets and cells are renumbered, because the stage gives them names
of its own; boundary nets keep what finds them in another netlist of the same RTL: a register's
instance name and output pin, a port, or a constant.
"""

import argparse
import re
import sys

IDENTIFIER = r'(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)'
BIT = IDENTIFIER + r'(?:\s*\[\d+\])?'


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def read_directions(lefs):
    directions = {}
    kinds = {}
    for path in lefs:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    master = words[1]
                    directions[master] = {}
                elif words[0] == 'CLASS' and master and pin is None:
                    kinds[master] = words[1]
                elif words[0] == 'PIN' and master:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == 'END' and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return directions, kinds


def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    start = re.search(r'\bmodule\s+' + re.escape(top) + r'\b', text)
    if not start:
        sys.exit(f'eco_cone: no module {top} in {path}')
    body = text[start.end():text.index('endmodule', start.end())]
    ports = set()
    aliases = []
    cells = {}
    for statement in body.split(';'):
        statement = statement.strip()
        if not statement or statement.startswith('('):
            continue
        word = statement.split()[0]
        if word in ('input', 'output', 'inout', 'wire'):
            match = re.match(r'(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$', statement, re.S)
            if word == 'wire':
                continue
            for name in match.group(4).split(','):
                name = unescape(name)
                if match.group(2) is None:
                    ports.add(name)
                else:
                    high, low = int(match.group(2)), int(match.group(3))
                    for index in range(min(high, low), max(high, low) + 1):
                        ports.add(f'{name}[{index}]')
            continue
        if word == 'assign':
            match = re.match(r'assign\s+(' + BIT + r')\s*=\s*(\S.*)$', statement, re.S)
            if not match:
                sys.exit(f'eco_cone: cannot read "{statement[:80]}"')
            aliases.append((net_name(match.group(1)), net_name(match.group(2))))
            continue
        match = re.match(r'(\S+)\s+(' + IDENTIFIER + r')\s*\((.*)\)$', statement, re.S)
        if not match:
            sys.exit(f'eco_cone: cannot read "{statement[:80]}"')
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*((?:\\\S+\s*|[^()\s])*?(?:\s*\[\d+\])?)\s*\)', match.group(3)):
            if net.strip():
                pins[pin] = net_name(net)
        cells[unescape(match.group(2))] = (match.group(1), pins)
    return ports, aliases, cells


def net_name(text):
    text = text.strip()
    constant = re.fullmatch(r"\d*'[bh]([01])", text)
    if constant:
        return 'constant ' + constant.group(1)
    match = re.fullmatch(r'(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(\[\d+\])?', text)
    if not match:
        sys.exit(f'eco_cone: cannot read the net "{text}"')
    return unescape(match.group(1)) + (match.group(2) or '')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--top', required=True)
    parser.add_argument('--registers', nargs='+', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    directions, kinds = read_directions(args.lef)
    ports, aliases, cells = read_netlist(args.netlist, args.top)

    # one name for each group of nets joined by assignments
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        a, b = find(left), find(right)
        if a != b:
            if b.startswith('constant') or b in ports:
                a, b = b, a
            parent[b] = a

    drivers = {}
    for name, (master, pins) in cells.items():
        if master not in directions:
            sys.exit(f'eco_cone: no LEF for {master} ({name})')
        for pin, net in pins.items():
            net = find(net)
            pins[pin] = net
            if directions[master].get(pin) == 'OUTPUT':
                if net in drivers:
                    sys.exit(f'eco_cone: {net} has two drivers')
                drivers[net] = (name, pin)

    def boundary(master):
        pins = directions[master]
        return kinds.get(master) == 'BLOCK' or 'CLK' in pins or master.startswith(('TIEHI', 'TIELO'))

    roots = []
    for register in args.registers:
        found = [name for name in cells if name == register or name.startswith(register + '$')]
        if len(found) != 1:
            sys.exit(f'eco_cone: {register} matches {len(found)} cells')
        master, pins = cells[found[0]]
        if 'D' not in pins:
            sys.exit(f'eco_cone: {found[0]} has no D pin')
        roots.append((found[0], 'D', pins['D']))

    # walk back from the D pins
    cone = []
    inputs = {}
    seen = set()
    pending = [net for _, _, net in roots]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith('constant'):
            inputs[net] = ('constant', net.split()[1], '')
            continue
        if net not in drivers:
            if net not in ports:
                sys.exit(f'eco_cone: {net} has no driver')
            inputs[net] = ('port', net, '')
            continue
        name, pin = drivers[net]
        master, pins = cells[name]
        if boundary(master):
            if master.startswith('TIEHI'):
                inputs[net] = ('constant', '1', '')
            elif master.startswith('TIELO'):
                inputs[net] = ('constant', '0', '')
            else:
                inputs[net] = ('register', name, pin)
            continue
        cone.append(name)
        for other_pin, other in pins.items():
            if directions[master].get(other_pin) == 'INPUT':
                pending.append(other)

    numbers = {}
    for net in sorted(seen):
        numbers[net] = len(numbers)
    with open(args.out, 'w') as out:
        out.write(f'# made by flow/eco_cone.py from {args.netlist}\n')
        out.write('set cone_roots {\n')
        for name, pin, net in roots:
            out.write(f'    {{{{{name}}} {pin} {numbers[net]}}}\n')
        out.write('}\nset cone_inputs {\n')
        for net in sorted(inputs, key=numbers.get):
            kind, ref, pin = inputs[net]
            out.write(f'    {{{numbers[net]} {kind} {{{ref}}} {{{pin}}}}}\n')
        out.write('}\nset cone_cells {\n')
        for name in sorted(cone):
            master, pins = cells[name]
            # a second output that feeds only logic outside the cone stays open in the copy
            connections = ' '.join(f'{pin} {numbers[net]}' for pin, net in sorted(pins.items()) if net in numbers)
            out.write(f'    {{{{{name}}} {master} {{{connections}}}}}\n')
        out.write('}\n')
    kinds_count = {}
    for kind, _, _ in inputs.values():
        kinds_count[kind] = kinds_count.get(kind, 0) + 1
    print(f'eco_cone: {len(cone)} cells, {len(numbers)} nets, inputs ' +
          ', '.join(f'{count} {kind}' for kind, count in sorted(kinds_count.items())))


if __name__ == '__main__':
    main()
