"""Flat mapped netlists with cell functions from Liberty, evaluated on random words for the ECO stages."""

import gzip
import random
import re
from pathlib import Path

IDENTIFIER = r'(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)'


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


class Cell:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


class Netlist:
    def __init__(self, path, top):
        text = Path(path).read_text()
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
        text = re.sub(r'//[^\n]*', ' ', text)
        start = re.search(r'\bmodule\s+' + re.escape(top) + r'\b', text)
        if not start:
            raise ValueError(f'no module {top} in {path}')
        body = text[start.end():text.index('endmodule', start.end())]
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.aliases = []
        for statement in body.split(';'):
            statement = statement.strip()
            if not statement or statement.startswith('('):
                continue
            word = statement.split()[0]
            if word in ('input', 'output', 'inout'):
                match = re.match(r'\w+\s*(?:\[(\d+):(\d+)\])?\s*(.*)$', statement, re.S)
                names = set()
                for name in match.group(3).split(','):
                    name = unescape(name)
                    if match.group(1) is None:
                        names.add(name)
                    else:
                        high, low = int(match.group(1)), int(match.group(2))
                        names.update(f'{name}[{index}]' for index in range(min(high, low), max(high, low) + 1))
                (self.inputs if word == 'input' else self.outputs).update(names)
                continue
            if word == 'wire':
                continue
            if word == 'assign':
                left, right = statement[len('assign'):].split('=')
                self.aliases.append((self.net(left), self.net(right)))
                continue
            match = re.match(r'(' + IDENTIFIER + r')\s+(' + IDENTIFIER + r')\s*\((.*)\)$', statement, re.S)
            if not match:
                raise ValueError(f'unread statement: {statement[:80]}')
            pins = {}
            for pin, net in re.findall(r'\.(\w+)\s*\(([^()]*)\)', match.group(3)):
                if net.strip():
                    pins[pin] = self.net(net)
            name = unescape(match.group(2))
            self.cells[name] = Cell(name, match.group(1), pins)

    @staticmethod
    def net(text):
        text = text.strip()
        bit = re.match(r'(\\\S+|[^\s\[]+)\s*\[(\d+)\]$', text)
        if bit:
            return f'{unescape(bit.group(1))}[{bit.group(2)}]'
        return unescape(text)


def read_functions(lib_folder, masters):
    """Output pin functions of the masters, from the typical Liberty of every Vt."""
    wanted = set(masters)
    functions = {}
    for path in sorted(Path(lib_folder).glob('asap7sc7p5t_*_TT_nldm_*.lib*')):
        if 'FAKE' in path.name:
            continue
        opener = gzip.open if path.suffix == '.gz' else open
        with opener(path, 'rt') as lib:
            text = lib.read()
        for match in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M):
            master = match.group(1)
            if master not in wanted or master in functions:
                continue
            end = text.find('\n  cell (', match.end())
            block = text[match.end():end if end > 0 else len(text)]
            if re.search(r'\b(ff|latch|statetable|clock_gating_integrated_cell)\s*[(:]', block):
                continue
            pins = {}
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', block, re.S):
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin.group(2))
                direction = re.search(r'direction\s*:\s*(\w+)', pin.group(2))
                if function and direction and direction.group(1) == 'output':
                    pins[pin.group(1)] = function.group(1)
            functions[master] = pins
    return functions


def python_expression(function):
    if function.strip() in ('0', '1'):
        return 'mask' if function.strip() == '1' else '0'
    text = function.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ').replace('^', ' ^ ')
    return re.sub(r"\b([A-Z][A-Z0-9]*)\b", r"v['\1']", text).strip()


class Evaluator:
    """Signals of every net as words of random patterns, sources given or random."""

    def __init__(self, netlist, functions, width=1024, seed=1):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.random = random.Random(seed)
        self.compiled = {}
        for master, pins in functions.items():
            self.compiled[master] = {pin: compile(python_expression(f), master, 'eval') for pin, f in pins.items()}
        self.drivers = {}
        for cell in netlist.cells.values():
            for pin, net in cell.pins.items():
                if pin in self.compiled.get(cell.master, {}):
                    self.drivers[net] = (cell, pin)
        self.values = {}

    def word(self):
        return self.random.getrandbits(self.width)

    def value(self, net, sources):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in sources:
                self.values[current] = sources[current] & self.mask
                stack.pop()
                continue
            if current not in self.drivers:
                self.values[current] = self.word()
                stack.pop()
                continue
            cell, pin = self.drivers[current]
            waiting = [n for p, n in cell.pins.items() if p not in self.compiled[cell.master] and n not in self.values
                       and n not in sources]
            if waiting:
                stack.extend(waiting)
                continue
            inputs = {p: self.values.get(n, sources.get(n)) for p, n in cell.pins.items() if p not in self.compiled[cell.master]}
            inputs = {p: value for p, value in inputs.items()}
            result = eval(self.compiled[cell.master][pin], {}, {'v': inputs, 'mask': self.mask}) & self.mask
            self.values[current] = result
            stack.pop()
        return self.values[net]
