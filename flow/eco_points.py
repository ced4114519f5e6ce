#!/usr/bin/env python3
"""Metal-only patch plan: start nets found by name or function, new gates on free spare cells.

The change's patch.py names the start nets that its logic reads, the start pins that move to new nets and the
new gates. Nets that synthesis left without a name are found by their function, evaluated on biased random
register values; the equivalence proof of the patched netlist then decides. Each new gate takes the free spare of
its type with the least total wire, the register joins a scan chain of the shortest length between two clk flops,
and new nets longer than the reach get spare buffers.
"""

import argparse
import csv
import importlib.util
import json
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))

from eco_netlist import Evaluator, Netlist, read_functions  # noqa: E402

REACH_UM = 20.0
SPARE_PINS = {
    "dff": ({"CLK", "D", "SE", "SI"}, "QN"),
    "nor2": ({"A", "B"}, "Y"),
    "nand2": ({"A", "B"}, "Y"),
    "aoi21": ({"A1", "A2", "B"}, "Y"),
    "oai21": ({"A1", "A2", "B"}, "Y"),
    "xor2": ({"A", "B"}, "Y"),
    "inv": ({"A"}, "Y"),
    "buf": ({"A"}, "Y"),
}


class PlanError(Exception):
    pass


# start nets, as patch.py names them
class Function:
    def __init__(self, function, bias=None):
        self.function = function
        self.bias = bias or {}


class AnyOf:
    """The first net that carries the OR of the terms into the sinks, with other conditions ANDed in."""

    def __init__(self, terms, sinks, bias=None):
        self.terms = terms
        self.sinks = sinks
        self.bias = bias or {}


class Port:
    def __init__(self, name):
        self.name = name
        self.bias = {}


class RegisterOutput:
    def __init__(self, register, pin):
        self.register = register
        self.pin = pin
        self.bias = {}


class RegisterInput:
    def __init__(self, register, pin):
        self.register = register
        self.pin = pin
        self.bias = {}


class Complement:
    def __init__(self, of):
        self.of = of
        self.bias = {}


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def read_places(def_path):
    text = Path(def_path).read_text()
    start = text.index("\nCOMPONENTS")
    section = text[start:text.index("END COMPONENTS", start)]
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    pattern = r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)"
    for match in re.finditer(pattern, section, re.M):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


class Design:
    def __init__(self, args):
        self.netlist = Netlist(args.netlist, args.top)
        masters = {cell.master for cell in self.netlist.cells.values()}
        self.functions = read_functions(args.liberty, masters)
        self.places = read_places(args.def_file)
        self.registers = {}
        for cell in self.netlist.cells.values():
            if cell.master.startswith(("SDFH", "DFF")) and not cell.name.startswith("spare_"):
                self.registers[cell.name.split("$")[0]] = cell
        self.pins = {}
        for cell in self.netlist.cells.values():
            for pin, net in cell.pins.items():
                self.pins.setdefault(net, []).append((cell, pin))
        self.drivers = {}
        for cell in self.netlist.cells.values():
            outputs = set(self.functions.get(cell.master, {})) | {"QN", "Q", "GCLK"}
            for pin, net in cell.pins.items():
                if pin in outputs:
                    self.drivers[net] = (cell, pin)

    def register(self, name):
        if name not in self.registers:
            raise PlanError(f"the start netlist has no register {name}")
        return self.registers[name]

    def place(self, cell_name):
        if cell_name not in self.places:
            raise PlanError(f"{cell_name} is not placed in the start layout")
        return self.places[cell_name]

    def loads(self, net):
        return [(cell, pin) for cell, pin in self.pins.get(net, []) if self.drivers.get(net) != (cell, pin)]

    def net_points(self, net):
        return [self.place(cell.name) for cell, _ in self.pins.get(net, []) if cell.name in self.places]


def signatures(design, bias, width=1024, seed=1):
    evaluator = Evaluator(design.netlist, design.functions, width=width, seed=seed)
    mask = evaluator.mask
    draw = random.Random(seed + 1)

    def biased(probability):
        value = 0
        for index in range(width):
            if draw.random() < probability:
                value |= 1 << index
        return value

    sources = {}
    values = {}
    for name, cell in sorted(design.registers.items()):
        output = cell.pins.get("QN")
        if output is None:
            continue
        probability = next((p for prefix, p in bias.items() if name.startswith(prefix)), None)
        value = biased(probability) if probability is not None else evaluator.word()
        values[name] = value
        sources[output] = mask ^ value
    for port in sorted(design.netlist.inputs):
        sources[port] = evaluator.word()
    for net in sorted(design.pins):
        evaluator.value(net, sources)
    return evaluator, values, mask


def register_value(values, mask):
    def value(name):
        if name not in values:
            raise PlanError(f"the start netlist has no register {name}")
        return values[name] & mask
    return value


def cone_nets(design, start_nets, forward=True):
    seen = set(start_nets)
    stack = list(start_nets)
    while stack:
        net = stack.pop()
        neighbours = []
        if forward:
            for cell, pin in design.loads(net):
                if cell.master.startswith(("SDFH", "ICG", "DLL", "fakeram")):
                    continue
                neighbours += [n for p, n in cell.pins.items() if p in design.functions.get(cell.master, {})]
        else:
            driver = design.drivers.get(net)
            if driver and driver[0].master in design.functions:
                cell = driver[0]
                neighbours = [n for p, n in cell.pins.items() if p not in design.functions[cell.master]]
        for other in neighbours:
            if other not in seen:
                seen.add(other)
                stack.append(other)
    return seen


def resolve_reads(design, reads):
    bias = {}
    for read in reads.values():
        bias.update(read.bias)
    evaluator, values, mask = signatures(design, bias)
    value = register_value(values, mask)
    by_signature = {}
    for net, signature in evaluator.values.items():
        by_signature.setdefault(signature, []).append(net)
    found = {}
    for role, read in reads.items():
        if isinstance(read, Function):
            target = read.function(value) & mask
            if target in (0, mask):
                raise PlanError(f"{role}: the function is constant on the patterns; change its bias")
            nets = sorted(n for n in by_signature.get(target, []) if n in design.drivers or n in design.netlist.inputs)
            if not nets:
                raise PlanError(f"{role}: no start net has the function")
            found[role] = {"kind": "function", "nets": nets}
        elif isinstance(read, Port):
            nets = sorted(n for n in by_signature.get(evaluator.values[read.name], []))
            found[role] = {"kind": "port", "nets": nets}
        elif isinstance(read, RegisterOutput):
            cell = design.register(read.register)
            if read.pin not in cell.pins:
                raise PlanError(f"{role}: {cell.name} has no net on {read.pin}")
            found[role] = {"kind": "register output", "nets": [cell.pins[read.pin]]}
        elif isinstance(read, RegisterInput):
            cell = design.register(read.register)
            found[role] = {"kind": "register input", "nets": [cell.pins[read.pin]], "pins": [[cell.name, read.pin]]}
        elif isinstance(read, AnyOf):
            found[role] = any_of(design, read, evaluator, value, mask)
    for role, read in reads.items():
        if isinstance(read, Complement):
            found[role] = complement(design, found[read.of]["nets"][0], evaluator, mask)
    return found


def any_of(design, read, evaluator, value, mask):
    terms = [term(value) & mask for term in read.terms]
    target = 0
    for term in terms:
        target |= term
    smaller = []
    for left_out in range(len(terms)):
        other = 0
        for index, term in enumerate(terms):
            if index != left_out:
                other |= term
        smaller.append(other)
    sinks = {cell.pins["D"] for name, cell in design.registers.items() if name.startswith(read.sinks)}
    if not sinks:
        raise PlanError(f"no registers {read.sinks}")
    before_sinks = cone_nets(design, sinks, forward=False)
    candidates = []
    for net in before_sinks:
        signature = evaluator.values.get(net, 0)
        if not signature or signature & ~target & mask or net not in design.drivers:
            continue
        if any(signature & ~other & mask == 0 for other in smaller):
            continue
        candidates.append(net)
    if not candidates:
        raise PlanError(f"no start net carries the OR of the {len(terms)} terms to {read.sinks}")
    depth = {net: len(cone_nets(design, [net], forward=False)) for net in candidates}
    first = min(candidates, key=lambda net: (depth[net], net))
    pins = [[cell.name, pin] for cell, pin in design.loads(first)]
    return {"kind": "function", "nets": [first], "pins": pins, "others": sorted(candidates, key=lambda n: depth[n])[:8]}


def complement(design, net, evaluator, mask):
    target = mask ^ evaluator.values[net]
    driver = design.drivers.get(net)
    if driver and driver[0].master.startswith("INV"):
        return {"kind": "complement", "nets": [driver[0].pins["A"]]}
    nets = sorted(n for n, v in evaluator.values.items() if v == target and n in design.drivers)
    if not nets:
        raise PlanError(f"no start net is the complement of {net}")
    return {"kind": "complement", "nets": nets}


class Spares:
    def __init__(self, path):
        self.rows = list(csv.DictReader(open(path)))
        self.free = {}
        for row in self.rows:
            kind = row["instance"].split("_")[2]
            if row.get("use", "free") in ("", "free"):
                self.free.setdefault(kind, []).append(row)

    def take(self, kind, point_cost):
        if not self.free.get(kind):
            raise PlanError(f"no free spare {kind} is left")
        best = min(self.free[kind], key=lambda row: (point_cost((float(row["x_um"]), float(row["y_um"]))), row["instance"]))
        self.free[kind].remove(best)
        return best

    def give_back(self, row):
        kind = row["instance"].split("_")[2]
        self.free[kind].append(row)


def trace(design, args):
    from layout import read_lef, read_netlist, trace_chains
    netlist = read_netlist(args.netlist, args.top)
    tracer, chains = trace_chains(netlist, read_lef(args.lef), args.chains, ["clk", "ctl_clk"])
    return tracer, chains


def ungated_leaves(design):
    leaves = {}
    for cell in design.netlist.cells.values():
        if cell.master.startswith("SDFH") and not cell.name.startswith("spare_") and "CLK" in cell.pins:
            leaves.setdefault(cell.pins["CLK"], []).append(cell.name)
    ungated = {}
    for net, sinks in leaves.items():
        current = net
        while current not in ("clk", "ctl_clk"):
            driver = design.drivers.get(current)
            if not driver or not driver[0].master.startswith(("BUF", "CKBUF", "HB")):
                current = None
                break
            current = driver[0].pins.get("A")
        if current == "clk":
            ungated[net] = sinks
    return ungated


def plan(args):
    spec = importlib.util.spec_from_file_location("patch", args.patch)
    patch = importlib.util.module_from_spec(spec)
    sys.modules["eco_points"] = sys.modules[__name__]
    spec.loader.exec_module(patch)
    change = args.change

    design = Design(args)
    reads = resolve_reads(design, patch.READS)
    spares = Spares(args.spares)

    new_nets = {}
    for kind, role, pins in patch.GATES:
        for pin, net in pins.items():
            if net not in reads:
                new_nets.setdefault(net, f"{change}_{net}")
    for read_role, new in patch.MOVES:
        new_nets.setdefault(new, f"{change}_{new}")

    # points that each new net or start net reaches, for the wire estimate
    moved_pins = {}
    for read_role, new in patch.MOVES:
        pins = reads[read_role].get("pins")
        if not pins:
            raise PlanError(f"{read_role} names no pins to move")
        moved_pins[new] = pins

    gates = {}
    register = patch.REGISTER

    def fixed_points(net_role):
        if net_role in reads:
            return [p for net in reads[net_role]["nets"][:1] for p in design.net_points(net)]
        points = [design.place(cell) for cell, _ in moved_pins.get(net_role, [])]
        return points

    def read_cost(role, point):
        return min(min((manhattan(point, p) for p in design.net_points(net)), default=1e9) for net in reads[role]["nets"])

    def gate_cost(role, point):
        cost = 0.0
        for kind, other_role, pins in patch.GATES:
            if other_role != role:
                continue
            for pin, net in pins.items():
                if net in reads:
                    cost += read_cost(net, point)
                else:
                    for point_other in fixed_points(net):
                        cost += manhattan(point, point_other)
                    for kind2, role2, pins2 in patch.GATES:
                        if role2 != role and role2 in gates and net in pins2.values():
                            row = gates[role2]
                            cost += manhattan(point, (float(row["x_um"]), float(row["y_um"])))
        return cost

    # the register first, beside its named point
    near = [p for cell, _ in reads[register["near"]]["pins"] for p in [design.place(cell)]]
    kinds = {role: kind for kind, role, _ in patch.GATES}

    def register_cost(point):
        distance = min(manhattan(point, p) for p in near)
        return gate_cost(register["gate"], point) + (0 if distance <= register["reach_um"] else 1e6)

    # gates held beside a start pin, as the change asks
    near_points = {}
    for role, (read_role, reach) in getattr(patch, "NEAR", {}).items():
        points = [design.place(cell) for cell, _ in reads[read_role].get("pins", [])]
        if not points:
            points = design.net_points(reads[read_role]["nets"][0])
        if not points:
            raise PlanError(f"{role} is held beside {read_role}, which names no pin")
        near_points[role] = (points, reach)

    def placed_cost(role):
        def cost(point):
            extra = 0
            if role in near_points:
                points, reach = near_points[role]
                extra = 0 if min(manhattan(point, p) for p in points) <= reach else 1e6
            return gate_cost(role, point) + extra
        return cost

    gates[register["gate"]] = spares.take("dff", register_cost)
    order = [role for _, role, _ in patch.GATES if role != register["gate"]]
    for role in order:
        gates[role] = spares.take(kinds[role], placed_cost(role))
    for _ in range(3):
        for role in [register["gate"]] + order:
            spares.give_back(gates[role])
            cost = register_cost if role == register["gate"] else placed_cost(role)
            gates[role] = spares.take(kinds[role], cost)

    connections = []
    for kind, role, pins in patch.GATES:
        for pin, net in pins.items():
            if net in reads:
                target = min(reads[net]["nets"], key=lambda n: read_cost_net(design, n, gates[role]))
            else:
                target = new_nets[net]
            connections.append([gates[role]["instance"], pin, target])

    moves = []
    for read_role, new in patch.MOVES:
        old = reads[read_role]["nets"][0]
        for cell_name, pin in reads[read_role]["pins"]:
            moves.append([cell_name, pin, old, new_nets[new]])

    # the register in a chain of the shortest length, between two clk flops
    flop = gates[register["gate"]]
    flop_point = (float(flop["x_um"]), float(flop["y_um"]))
    tracer, chains = trace(design, args)
    shortest = min(len(chain.flops) for chain in chains)
    leaves = ungated_leaves(design)
    pairs = []
    for chain in chains:
        if len(chain.flops) != shortest:
            continue
        for first, second in zip(chain.flops, chain.flops[1:]):
            if tracer.domain(first) != "clk rise" or tracer.domain(second) != "clk rise":
                continue
            first_cell = design.netlist.cells[first]
            second_cell = design.netlist.cells[second]
            if second_cell.pins.get("SI") != first_cell.pins.get("QN"):
                continue
            # the flop before shares the register's ungated leaf, so that the shift path into it sees no skew
            if first_cell.pins.get("CLK") not in leaves:
                continue
            cost = manhattan(flop_point, design.place(first)) + manhattan(flop_point, design.place(second))
            pairs.append((cost, chain.index, first, second))
    if not pairs:
        raise PlanError(f"no two adjacent clk flops in a chain of {shortest}")
    cost, chain_index, first, second = min(pairs)
    first_cell = design.netlist.cells[first]
    second_cell = design.netlist.cells[second]
    register_net = new_nets[dict((r, p) for _, r, p in patch.GATES)[register["gate"]]["QN"]]
    connections.append([flop["instance"], "SI", first_cell.pins["QN"]])
    connections.append([flop["instance"], "SE", second_cell.pins["SE"]])
    moves.append([second, "SI", first_cell.pins["QN"], register_net])

    # an ungated clk leaf, so that the register sees every CTRL write and every reset cycle
    leaf = first_cell.pins["CLK"]
    connections.append([flop["instance"], "CLK", leaf])

    # spare buffers on new nets that reach past the limit
    buffers = []
    positions = {row["instance"]: (float(row["x_um"]), float(row["y_um"])) for row in gates.values()}

    def point_of(cell_name):
        return positions.get(cell_name) or design.place(cell_name)

    def net_sinks(net):
        sinks = [(c, p) for c, p, n in connections if n == net and p not in ("Y", "QN")]
        sinks += [(c, p) for c, p, _, n in moves if n == net]
        return sinks

    def net_driver(net):
        for c, p, n in connections:
            if n == net and p in ("Y", "QN"):
                return c
        return None

    pending = sorted(set(new_nets.values()))
    number = 0
    while pending:
        net = pending.pop(0)
        driver = net_driver(net)
        if driver is None:
            raise PlanError(f"new net {net} has no driver")
        origin = point_of(driver)
        far = [(c, p) for c, p in net_sinks(net) if manhattan(origin, point_of(c)) > args.reach]
        if not far:
            continue
        centre = (sum(point_of(c)[0] for c, _ in far) / len(far), sum(point_of(c)[1] for c, _ in far) / len(far))
        length = manhattan(origin, centre)
        step = min(args.reach, length / 2) / length
        target = (origin[0] + (centre[0] - origin[0]) * step, origin[1] + (centre[1] - origin[1]) * step)
        row = spares.take("buf", lambda point: manhattan(point, target))
        if manhattan((float(row["x_um"]), float(row["y_um"])), centre) > length - args.reach / 2:
            spares.give_back(row)
            continue
        number += 1
        branch = f"{net}_buffered{number}"
        positions[row["instance"]] = (float(row["x_um"]), float(row["y_um"]))
        buffers.append(row)
        connections.append([row["instance"], "A", net])
        connections.append([row["instance"], "Y", branch])
        for index, (c, p, n) in enumerate(connections):
            if n == net and (c, p) in far:
                connections[index] = [c, p, branch]
        for index, (c, p, old, n) in enumerate(moves):
            if n == net and (c, p) in far:
                moves[index] = [c, p, old, branch]
        pending.append(branch)

    used = []
    for kind, role, pins in patch.GATES:
        row = gates[role]
        output = [n for c, p, n in connections if c == row["instance"] and p in ("Y", "QN")]
        used.append({"instance": row["instance"], "cell": row["cell"], "cluster": row["cluster"], "role": role,
                     "net": output[0] if output else ""})
    for row in buffers:
        output = [n for c, p, n in connections if c == row["instance"] and p == "Y"]
        used.append({"instance": row["instance"], "cell": row["cell"], "cluster": row["cluster"], "role": "buffer",
                     "net": output[0]})

    # start gates that drive nothing once their loads move
    moved = {(c, p) for c, p, _, _ in moves}
    dead = []
    for read_role, _ in patch.MOVES:
        old = reads[read_role]["nets"][0]
        remaining = [(c.name, p) for c, p in design.loads(old) if (c.name, p) not in moved]
        added = [c for c, p, n in connections if n == old]
        if not remaining and not added and old in design.drivers:
            dead.append(design.drivers[old][0].name)

    return {
        "change": change,
        "reads": reads,
        "gates": used,
        "connections": connections,
        "moves": moves,
        "new_nets": sorted({n for _, _, n in connections if n.startswith(change)} | {m[3] for m in moves}),
        "chain": {"index": chain_index, "length": shortest, "after": first, "before": second},
        "clock_leaf": leaf,
        "register": {"instance": flop["instance"], "name": register["rtl"] + "$_DFF_P_"},
        "dead": dead,
    }


def read_cost_net(design, net, row):
    point = (float(row["x_um"]), float(row["y_um"]))
    return min((manhattan(point, p) for p in design.net_points(net)), default=1e9)


def main():
    parser = argparse.ArgumentParser(description="Plan a metal-only patch on spare cells.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top", default="ddu")
    parser.add_argument("--chains", type=int, default=20)
    parser.add_argument("--reach", type=float, default=REACH_UM)
    parser.add_argument("--out", required=True)
    parser.add_argument("--spare-list", required=True, help="the spare list with the use of each spare")
    args = parser.parse_args()
    try:
        result = plan(args)
    except PlanError as error:
        sys.exit(f"eco_points: {error}")
    Path(args.out).write_text(json.dumps(result, indent=1) + "\n")

    # pins whose timing the change alters: the spares' outputs and the moved pins
    pins = [f"{gate['instance']}/{'QN' if gate['cell'].startswith('SDF') else 'Y'}" for gate in result["gates"]]
    pins += [f"{gate['instance']}/{pin}" for gate in result["gates"] if gate["cell"].startswith("SDF") for pin in ("D", "SI")]
    pins += [f"{move[0]}/{move[1]}" for move in result["moves"]]
    Path(args.out).with_suffix(".tcl").write_text("set changed_pins {\n" + "\n".join(f"    {{{p}}}" for p in pins) + "\n}\n")

    # the spare flop and the register that it becomes
    Path(args.out).with_name("register.txt").write_text(f"{result['register']['instance']} {result['register']['name']}\n")

    # the spare list with each spare's use: free, or the net that its output drives
    used = {gate["instance"]: gate["net"] for gate in result["gates"]}
    rows = list(csv.DictReader(open(args.spares)))
    with open(args.spare_list, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["instance", "cell", "x_um", "y_um", "cluster", "use"])
        for row in rows:
            use = used.get(row["instance"], row.get("use") or "free")
            writer.writerow([row["instance"], row["cell"], row["x_um"], row["y_um"], row["cluster"], use])
    for role, read in result["reads"].items():
        print(f"eco_points: {role}: {read['kind']} {' '.join(read['nets'][:4])}{' ...' if len(read['nets']) > 4 else ''}")
    for gate in result["gates"]:
        print(f"eco_points: {gate['role']}: {gate['instance']} ({gate['cell']}, cluster {gate['cluster']}) drives {gate['net']}")
    for move in result["moves"]:
        print(f"eco_points: {move[0]}/{move[1]} moves from {move[2]} to {move[3]}")
    chain = result["chain"]
    print(f"eco_points: chain {chain['index']} of {chain['length']} takes the register between {chain['after']} and {chain['before']}")
    print(f"eco_points: clock leaf {result['clock_leaf']}; start gates left driving nothing: {' '.join(result['dead']) or 'none'}")


if __name__ == "__main__":
    main()
