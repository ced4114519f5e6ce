import fnmatch
import re
from dataclasses import dataclass, field


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


@dataclass
class Macro:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)


def read_lef(paths):
    macros = {}
    for path in paths:
        current = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    current = macros.setdefault(words[1], Macro(words[1]))
                elif current is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    current.kind = words[1]
                elif words[0] == "SIZE":
                    current.width, current.height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    current.pins[pin] = "INOUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    current.pins[pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == current.name:
                        current = None
    return macros


@dataclass
class Design:
    instances: dict = field(default_factory=dict)
    connections: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    ports: dict = field(default_factory=dict)
    port_nets: dict = field(default_factory=dict)

    def connect(self, instance, pin, net):
        self.connections[(instance, pin)] = net
        self.nets.setdefault(net, []).append((instance, pin))

    def connect_port(self, port, net):
        self.port_nets[port] = net
        self.nets.setdefault(net, []).append((None, port))


@dataclass
class Placed:
    name: str
    master: str
    x: float
    y: float
    orient: str
    status: str
    halo: tuple = ()


@dataclass
class Pin:
    name: str
    net: str
    direction: str
    layers: list
    x: float
    y: float


@dataclass
class Layout:
    design: Design
    units: int = 1000
    die: tuple = (0, 0, 0, 0)
    rows: list = field(default_factory=list)
    tracks: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    blockages: list = field(default_factory=list)


def _section(text, name):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    layout = Layout(Design())
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    layout.units = int(units.group(1)) if units else 1000
    scale = 1.0 / layout.units

    die = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    if not die:
        raise CheckError(f"{path}: no DIEAREA")
    points = [(int(x) * scale, int(y) * scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    xs, ys = [p[0] for p in points], [p[1] for p in points]
    layout.die = (min(xs), min(ys), max(xs), max(ys))

    for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        layout.rows.append((site, int(x) * scale, int(y) * scale, int(count_x), int(count_y), int(step_x) * scale, int(step_y) * scale))
    for track in re.finditer(r"^\s*TRACKS\s+([XY])\s+-?\d+\s+DO\s+\d+\s+STEP\s+\d+\s+LAYER\s+([^;]+);", text, re.M):
        for layer in track.group(2).split():
            layout.tracks.append((track.group(1), layer))

    for statement in _section(text, "COMPONENTS").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = plain(words[1]), words[2]
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        halo = re.search(r"\+\s*HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", statement)
        if placed:
            status, x, y, orient = placed.group(1), int(placed.group(2)) * scale, int(placed.group(3)) * scale, placed.group(4)
        else:
            status, x, y, orient = "UNPLACED", 0.0, 0.0, "N"
        layout.components[name] = Placed(name, master, x, y, orient, status,
                                         tuple(int(v) * scale for v in halo.groups()) if halo else ())
        layout.design.instances[name] = master

    for statement in _section(text, "PINS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = plain(words[1])
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", statement)
        layers = re.findall(r"\+\s*LAYER\s+(\S+)", statement)
        placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        x, y = (int(placed.group(1)) * scale, int(placed.group(2)) * scale) if placed else (None, None)
        pin = Pin(name, plain(net.group(1)) if net else name, direction.group(1) if direction else "", layers, x, y)
        layout.pins[name] = pin
        layout.design.ports[name] = pin.direction
        layout.design.connect_port(name, pin.net)

    for statement in _section(text, "BLOCKAGES").split(";"):
        if "PLACEMENT" not in statement:
            continue
        for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            layout.blockages.append(tuple(int(v) * scale for v in rect))

    for statement in _section(text, "NETS").split(";"):
        words = statement.split(None, 2)
        if len(words) < 2 or words[0] != "-":
            continue
        net = plain(words[1])
        body = statement.split("+", 1)[0]
        for first, second in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
            if first == "PIN":
                continue
            layout.design.connect(plain(first), plain(second), net)
    return layout


_token = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def read_netlist(path, top=None):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text)
    modules = re.findall(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S)
    if not modules:
        raise CheckError(f"{path}: no module")
    chosen = [body for name, body in modules if top is None or plain(name) == top]
    if len(chosen) != 1:
        raise CheckError(f"{path}: top module {top} not found once")
    tokens = _token.findall(chosen[0])
    design = Design()
    aliases = {}

    def net_name(words, position):
        name = plain(words[position])
        position += 1
        if position < len(words) and words[position] == "[":
            name += "[" + words[position + 1] + "]"
            position += 3
        return name, position

    position = 0
    statements = []
    while position < len(tokens):
        end = position
        depth = 0
        while end < len(tokens) and not (tokens[end] == ";" and depth == 0):
            depth += {"(": 1, ")": -1}.get(tokens[end], 0)
            end += 1
        statements.append(tokens[position:end])
        position = end + 1

    for words in statements:
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[words[0]]
            rest = [w for w in words[1:] if w not in ("wire", "logic", "reg", "signed")]
            width = None
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in [plain(w) for w in rest if w != ","]:
                if width is None:
                    bits = [name]
                else:
                    low, high = min(width), max(width)
                    bits = [f"{name}[{i}]" for i in range(low, high + 1)]
                for bit in bits:
                    design.ports[bit] = direction
                    design.connect_port(bit, bit)
        elif words[0] == "assign":
            target, next_position = net_name(words, 1)
            source, _ = net_name(words, next_position + 1)
            aliases[target] = source
        elif words[0] in ("wire", "supply0", "supply1", "tri", "reg"):
            continue
        elif len(words) > 2 and words[2] == "(" or (len(words) > 2 and words[1] == "#"):
            master = plain(words[0])
            position = 1
            if words[position] == "#":
                depth = 0
                position += 1
                while True:
                    depth += {"(": 1, ")": -1}.get(words[position], 0)
                    position += 1
                    if depth == 0:
                        break
            instance = plain(words[position])
            design.instances[instance] = master
            position += 2
            while position < len(words):
                if words[position] == ".":
                    pin = plain(words[position + 1])
                    if words[position + 3] == ")":
                        position += 4
                        continue
                    net, position = net_name(words, position + 3)
                    design.connect(instance, pin, net)
                position += 1

    def resolve(name):
        seen = set()
        while name in aliases and name not in seen:
            seen.add(name)
            name = aliases[name]
        return name

    if aliases:
        merged = Design(ports=design.ports)
        for (instance, pin), net in design.connections.items():
            merged.connect(instance, pin, resolve(net))
        for port in design.ports:
            merged.connect_port(port, resolve(port))
        merged.instances = design.instances
        design = merged
    return design


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


SCAN_FLOP = re.compile(r"^SDF[HL]x")
PLAIN_FLOP = re.compile(r"^DFF")
LATCH = re.compile(r"^D[HL]Lx")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
INVERTING = re.compile(r"^(INV|NAND|NOR)")


@dataclass
class Chain:
    index: int
    flops: list
    lockups: list
    inverted: bool
    domains: list
    problems: list


class Tracer:
    def __init__(self, design, macros, clock_ports):
        self.design = design
        self.macros = macros
        self.clock_ports = clock_ports
        self.roots = {}

    def direction(self, instance, pin):
        if instance is None:
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.design.ports.get(pin), "INOUT")
        macro = self.macros.get(self.design.instances[instance])
        if macro is None:
            raise CheckError(f"no LEF view of {self.design.instances[instance]}")
        return macro.pins.get(pin, "INOUT")

    def driver(self, net):
        for instance, pin in self.design.nets.get(net, []):
            if self.direction(instance, pin) == "OUTPUT":
                return instance, pin
        return None

    def loads(self, net):
        return [(i, p) for i, p in self.design.nets.get(net, []) if self.direction(i, p) == "INPUT"]

    def output_net(self, instance, pin):
        return self.design.connections.get((instance, pin))

    def clock_root(self, net, depth=0):
        if net in self.roots:
            return self.roots[net]
        root = None
        for instance, pin in self.design.nets.get(net, []):
            if instance is None and pin in self.clock_ports:
                root = (pin, False)
        driver = self.driver(net)
        if root is None and driver and driver[0] is not None and depth < 64:
            instance = driver[0]
            master = self.design.instances[instance]
            if (instance, "CLK") in self.design.connections:
                inputs = ["CLK"]
            else:
                inputs = [p for p, d in self.macros[master].pins.items() if d == "INPUT"]
            for pin in inputs:
                source = self.design.connections.get((instance, pin))
                if source is None:
                    continue
                found = self.clock_root(source, depth + 1)
                if found:
                    root = (found[0], found[1] != bool(INVERTING.match(master)))
                    break
        self.roots[net] = root
        return root

    def domain(self, instance):
        master = self.design.instances[instance]
        root = self.clock_root(self.design.connections.get((instance, "CLK")))
        if root is None:
            return None
        rising = master.startswith("SDFH") != root[1]
        return f"{root[0]} {'rise' if rising else 'fall'}"

    def feeds_chain(self, net, chain_out):
        """A lockup latch drives a scan input or the chain's output; a clock gate's latch does not."""
        pending = [net]
        while pending:
            current = pending.pop()
            for instance, pin in self.loads(current):
                if instance is None:
                    if pin == chain_out:
                        return True
                    continue
                master = self.design.instances[instance]
                if SCAN_FLOP.match(master) and pin == "SI":
                    return True
                if BUFFER.match(master) and pin == "A":
                    pending.append(self.output_net(instance, "Y"))
        return False

    def next_element(self, net, chain_out):
        """Chain elements reached from a net through buffers and inverters, with the parity of each."""
        found = []
        pending = [(net, False)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads(current):
                if instance is None:
                    if pin == chain_out:
                        found.append((None, pin, inverted))
                    continue
                master = self.design.instances[instance]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append((instance, pin, inverted))
                elif LATCH.match(master) and pin == "D" and self.feeds_chain(self.output_net(instance, "Q"), chain_out):
                    found.append((instance, pin, inverted))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    output = self.output_net(instance, "Y")
                    if output:
                        pending.append((output, inverted != bool(INVERTER.match(master))))
        return found

    def trace(self, index, limit):
        chain_in, chain_out = f"scan_in[{index}]", f"scan_out[{index}]"
        problems = []
        flops, domains = [], []
        lockups = []
        inverted = False
        if chain_in not in self.design.port_nets or chain_out not in self.design.port_nets:
            return Chain(index, [], [], False, [], [f"ports {chain_in} and {chain_out} missing"])
        net = self.design.port_nets[chain_in]
        while True:
            found = self.next_element(net, chain_out)
            if len(found) != 1:
                where = flops[-1] if flops else chain_in
                names = ", ".join(f"{i or p}" for i, p, _ in found) or "nothing"
                problems.append(f"after {where} the chain reaches {names}")
                break
            instance, pin, flipped = found[0]
            inverted ^= flipped
            if instance is None:
                break
            master = self.design.instances[instance]
            if LATCH.match(master):
                lockups.append(len(flops))
                net = self.output_net(instance, "Q")
            else:
                flops.append(instance)
                domains.append(self.domain(instance))
                inverted = not inverted
                net = self.output_net(instance, "QN")
            if net is None or len(flops) > limit:
                problems.append(f"chain stops at {instance}")
                break
        return Chain(index, flops, lockups, inverted, domains, problems)


def trace_chains(design, macros, chain_count, clock_ports):
    tracer = Tracer(design, macros, clock_ports)
    limit = len(design.instances)
    chains = [tracer.trace(index, limit) for index in range(chain_count)]
    return tracer, chains
