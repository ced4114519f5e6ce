#!/usr/bin/env python3
import argparse
import bisect
import csv
import math
import re
import sys
import tomllib
from dataclasses import dataclass, field
from pathlib import Path

from layout import CheckError, plain, read_lef

NAME = re.compile(r"^spare_(\d+)_([a-z][a-z0-9]*)_(\d+)$")
TUPLE = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACED = re.compile(r"\+\s*(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def counted(number, word):
    return f"{number} {word}{'' if number == 1 else 's'}"


class Report:
    def __init__(self):
        self.rows = []

    def add(self, rule, passed, detail):
        self.rows.append((rule, passed, detail))

    def failed(self):
        return [row for row in self.rows if not row[1]]

    def print(self):
        width = max(len(rule) for rule, _, _ in self.rows)
        for rule, passed, detail in self.rows:
            print(f"{'PASS' if passed else 'FAIL'}  {rule:<{width}}  {detail}")


@dataclass
class Spare:
    name: str
    master: str
    x: float
    y: float
    cluster: str
    kind: str = ""
    use: str = "free"


@dataclass
class Layout:
    units: int = 0
    rows: list = field(default_factory=list)
    spares: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    cells: dict = field(default_factory=dict)
    ports: dict = field(default_factory=dict)


HEADER = ["instance", "cell", "x_um", "y_um", "cluster"]


def read_list(path):
    """A list without the use column, as release 1.1 writes it, lists every spare as free."""
    spares = {}
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] not in (HEADER, HEADER + ["use"]):
        raise CheckError(f"{path}: the first line is not the header {','.join(HEADER)}[,use]")
    width = len(rows[0])
    for number, row in enumerate(rows[1:], 2):
        if len(row) != width:
            raise CheckError(f"{path}:{number}: {len(row)} fields, not {width}")
        name, master, x, y, cluster = row[:5]
        use = row[5] if width == 6 else "free"
        if name in spares:
            raise CheckError(f"{path}:{number}: {name} is listed twice")
        if not use or use != use.strip():
            raise CheckError(f"{path}:{number}: use {use!r} is neither free nor a net name")
        spares[name] = Spare(name, master, float(x), float(y), cluster, use=use)
    if not spares:
        raise CheckError(f"{path}: lists no spare cell")
    return spares


def read_marks(path):
    """Untouchable marks as the layout database holds them: kind, name and 0 or 1 on each line."""
    marks = {"cell": {}, "net": {}}
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != ["kind", "name", "untouchable"]:
        raise CheckError(f"{path}: the first line is not the header kind,name,untouchable")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != 3 or row[0] not in marks or row[2] not in ("0", "1"):
            raise CheckError(f"{path}:{number}: line not understood: {','.join(row)}")
        if row[1] in marks[row[0]]:
            raise CheckError(f"{path}:{number}: {row[0]} {row[1]} is listed twice")
        marks[row[0]][row[1]] = row[2] == "1"
    return marks


def check_marks(spares, layout, marks, report):
    """Every listed spare cell and every spare net of the layout carries the untouchable mark."""
    nets = sorted(name for name in layout.nets if name.startswith("spare_"))
    unmarked = [f"cell {name}" for name in sorted(spares) if not marks["cell"].get(name, False)]
    unmarked += [f"net {name}" for name in nets if not marks["net"].get(name, False)]
    report.add("untouchable", bool(spares) and bool(nets) and not unmarked,
               f"{len(spares)} listed cells and {len(nets)} spare nets of the layout, each marked untouchable in the "
               f"database" + (f"; {len(unmarked)} not marked, such as {unmarked[0]}" if unmarked else ""))


def net_head(lines, first):
    """The net's name and connections, which end where its first property begins."""
    text = first
    while "+" not in text and ";" not in text:
        text += " " + next(lines)
    return re.split(r"[+;]", text, maxsplit=1)[0]


def read_def(path):
    layout = Layout()
    section = None
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section is None:
                if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                    section = words[0]
                elif words[0] == "UNITS":
                    layout.units = int(words[3])
                elif words[0] == "ROW":
                    if len(words) < 13 or words[6] != "DO" or words[9] != "1" or words[10] != "STEP":
                        raise CheckError(f"{path}: row line not understood: {line.strip()}")
                    layout.rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif section == "COMPONENTS" and words[0] == "-":
                while ";" not in line:
                    line += " " + next(lines)
                placed = PLACED.search(line)
                name = plain(words[1])
                layout.cells[name] = (words[2], (int(placed.group(2)), int(placed.group(3))) if placed else None)
                if name.startswith("spare_"):
                    if not placed:
                        raise CheckError(f"{path}: {name} is not placed")
                    layout.spares[name] = Spare(name, words[2], int(placed.group(2)), int(placed.group(3)), "")
            elif section == "PINS" and words[0] == "-" and "DIRECTION" in words:
                layout.ports[plain(words[1])] = words[words.index("DIRECTION") + 1]
            elif section == "NETS" and words[0] == "-":
                head = net_head(lines, line)
                connections = [(plain(first), plain(second)) for first, second in TUPLE.findall(head)]
                name = plain(head.split()[1])
                if name.startswith("spare_") or any(first.startswith("spare_") for first, _ in connections):
                    layout.nets[name] = connections
    if not layout.units:
        raise CheckError(f"{path}: no UNITS line")
    if not layout.rows:
        raise CheckError(f"{path}: no rows")
    if not layout.spares:
        raise CheckError(f"{path}: holds no spare_* component")
    scale = 1.0 / layout.units
    for spare in layout.spares.values():
        spare.x, spare.y = spare.x * scale, spare.y * scale
    layout.rows = [(x * scale, y * scale, count, step * scale) for x, y, count, step in layout.rows]
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            if instance.startswith("spare_"):
                layout.pins[(instance, pin)] = net
    return layout


def farthest(rows, boxes, height, step, reach):
    """Bound on the Manhattan distance from any point of the rows to the nearest box, and where it is worst.

    Samples lie on each row's centre line every step and at its ends, so any point of a row is within half a
    step and half a row of a sample, and the bound adds both."""
    limit = 2.0 * reach
    boxes = sorted(boxes, key=lambda box: box[1])
    lows = [box[1] for box in boxes]
    worst, where = -1.0, None
    for x0, y0, count, site in rows:
        y = y0 + height / 2
        x1 = x0 + count * site
        samples = max(1, math.ceil((x1 - x0) / step - 1e-9))
        xs = [min(x0 + k * step, x1) for k in range(samples + 1)]
        distance = [limit] * (samples + 1)
        for left, low, right, high in boxes[bisect.bisect_left(lows, y - limit - height):
                                            bisect.bisect_right(lows, y + limit)]:
            dy = max(0.0, low - y, y - high)
            if dy >= limit:
                continue
            first = min(samples, max(0, math.floor((left - x0) / step)))
            last = min(samples, max(0, math.ceil((right - x0) / step)))
            for k in range(first, last + 1):
                value = dy + max(0.0, left - xs[k], xs[k] - right)
                if value < distance[k]:
                    distance[k] = value
        for k in range(1, samples + 1):
            distance[k] = min(distance[k], distance[k - 1] + xs[k] - xs[k - 1])
        for k in range(samples - 1, -1, -1):
            distance[k] = min(distance[k], distance[k + 1] + xs[k + 1] - xs[k])
        for k, value in enumerate(distance):
            if value > worst:
                worst, where = value, (xs[k], y)
    return worst + step / 2 + height / 2, where


def pin_direction(layout, macros, instance, pin):
    if instance == "PIN":
        port = layout.ports.get(pin)
        return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port, port)
    master = layout.cells.get(instance, (None,))[0]
    if master not in macros:
        raise CheckError(f"no LEF view of {master or 'the cell'} of {instance}")
    return macros[master].pins.get(pin)


def drivers(layout, macros, net):
    """Pins that drive a net: cell outputs and the design's input ports."""
    return [(i, p) for i, p in layout.nets.get(net, []) if pin_direction(layout, macros, i, p) == "OUTPUT"]


def is_tie(layout, macros, instance):
    """A cell with an output and no input is a tie cell."""
    if instance == "PIN":
        return False
    pins = macros[layout.cells[instance][0]].pins.values()
    return "OUTPUT" in pins and "INPUT" not in pins


def check_used(spares, layout, macros, ties, report):
    used = [name for name in sorted(layout.spares) if name in spares and spares[name].use != "free"]

    # outputs of the used spares
    wrong = []
    for name in used:
        spare, net = layout.spares[name], spares[name].use
        outputs = [p for p, d in macros[spare.master].pins.items() if d == "OUTPUT"]
        if spare.kind in ties or len(outputs) != 1:
            wrong.append(f"{name} is listed on {net}, but only a logic cell with one output can be used")
            continue
        found = layout.pins.get((name, outputs[0]))
        if found != net:
            wrong.append(f"{name}/{outputs[0]} is on {found or 'no net'}, listed on {net}")
            continue
        others = [(i, p) for i, p in layout.nets[net] if (i, p) != (name, outputs[0])]
        loads = [c for c in others if pin_direction(layout, macros, *c) == "INPUT"]
        driving = [c for c in others if pin_direction(layout, macros, *c) == "OUTPUT"]
        if not loads:
            wrong.append(f"{net}, driven by {name}/{outputs[0]}, has no load")
        elif driving:
            wrong.append(f"{net} is also driven by {driving[0][0]}/{driving[0][1]}")
    report.add("used outputs", not wrong,
               f"{counted(len(used), 'used spare')}, each output on its listed net, with loads and no other driver"
               + (f"; {counted(len(wrong), 'fault')}, such as: {wrong[0]}" if wrong else ""))

    # inputs of the used spares
    wrong = []
    inputs = 0
    for name in used:
        spare = layout.spares[name]
        if spare.kind in ties:
            continue
        for pin, kind in macros[spare.master].pins.items():
            if kind != "INPUT":
                continue
            inputs += 1
            net = layout.pins.get((name, pin))
            sources = drivers(layout, macros, net) if net else []
            if not sources:
                wrong.append(f"{name}/{pin} is on {net or 'no net'}, which nothing drives")
            elif any(is_tie(layout, macros, i) for i, _ in sources):
                wrong.append(f"{name}/{pin} is left on the tie net {net}")
    report.add("used inputs", not wrong,
               f"{inputs} inputs of used spares on driven nets, none on a tie cell"
               + (f"; {counted(len(wrong), 'fault')}, such as: {wrong[0]}" if wrong else ""))
    return set(used)


def check_start(layout, start, report):
    """A change in metal alone keeps every cell of the start layout, of its cell and at its place."""
    missing, changed = [], []
    for name, (master, place) in start.cells.items():
        if name not in layout.cells:
            missing.append(name)
            continue
        now, where = layout.cells[name]
        same_place = place is None and where is None or place is not None and where is not None \
            and place[0] * layout.units == where[0] * start.units and place[1] * layout.units == where[1] * start.units
        if now != master or not same_place:
            changed.append(name)
    report.add("start cells", not missing and not changed,
               f"{len(start.cells)} cells in the start layout, {len(layout.cells)} in this one"
               + (f", {len(missing)} missing, such as {missing[0]}" if missing else "")
               + (f", {len(changed)} of another cell or place, such as {changed[0]}" if changed else ""))


def check(spares, layout, macros, targets, report, start=None):
    kinds = {kind: (master, count) for kind, (master, count) in targets["cluster"].items()}
    ties = targets["ties"]
    flop = targets["flop"]

    # the list against the layout
    missing = sorted(set(layout.spares) - set(spares))
    extra = sorted(set(spares) - set(layout.spares))
    moved = sorted(name for name in set(spares) & set(layout.spares)
                   if spares[name].master != layout.spares[name].master
                   or abs(spares[name].x - layout.spares[name].x) > 5e-4
                   or abs(spares[name].y - layout.spares[name].y) > 5e-4)
    report.add("listed", not missing and not extra and not moved,
               f"{len(layout.spares)} spare components, {len(spares)} listed"
               + (f", {len(missing)} not listed, such as {missing[0]}" if missing else "")
               + (f", {len(extra)} not in the layout, such as {extra[0]}" if extra else "")
               + (f", {len(moved)} with another cell or place, such as {moved[0]}"
                  f" (listed {spares[moved[0]].master} at {spares[moved[0]].x:.3f} {spares[moved[0]].y:.3f},"
                  f" laid {layout.spares[moved[0]].master} at {layout.spares[moved[0]].x:.3f} {layout.spares[moved[0]].y:.3f})"
                  if moved else ""))

    # names and clusters
    clusters = {}
    badly_named = []
    for spare in layout.spares.values():
        match = NAME.match(spare.name)
        listed = spares.get(spare.name)
        if not match or match.group(2) not in kinds and match.group(2) not in ties \
                or (listed and listed.cluster != match.group(1)):
            badly_named.append(spare.name)
            continue
        spare.cluster, spare.kind = match.group(1), match.group(2)
        clusters.setdefault(spare.cluster, []).append(spare)
    report.add("names", not badly_named,
               f"{len(clusters)} clusters named spare_<cluster>_<kind>_<index>"
               + (f", {len(badly_named)} names out of that form or off their listed cluster, such as {badly_named[0]}"
                  if badly_named else ""))

    unknown = sorted({s.master for s in layout.spares.values() if s.master not in macros})
    if unknown:
        raise CheckError(f"no LEF view of {', '.join(unknown[:5])}")

    # composition
    wrong = []
    for cluster, members in sorted(clusters.items()):
        for kind, (master, count) in kinds.items():
            found = [s for s in members if s.kind == kind]
            if len(found) != count or any(s.master != master for s in found):
                cells = ", ".join(sorted({s.master for s in found})) or "none"
                wrong.append(f"cluster {cluster} holds {len(found)} {kind} ({cells}), not {count} {master}")
        for kind, master in ties.items():
            if any(s.master != master for s in members if s.kind == kind):
                wrong.append(f"cluster {cluster} has a {kind} that is not {master}")
        if not any(s.kind in ties for s in members):
            wrong.append(f"cluster {cluster} has no tie cell")
        indices = {}
        for spare in members:
            indices.setdefault(spare.kind, []).append(int(NAME.match(spare.name).group(3)))
        for kind, numbers in indices.items():
            if sorted(numbers) != list(range(len(numbers))):
                wrong.append(f"cluster {cluster} numbers its {kind} cells {sorted(numbers)}")
    total = sum(count for _, count in kinds.values())
    report.add("composition", bool(clusters) and not wrong,
               f"{total} logic cells a cluster ({', '.join(f'{c} {k}' for k, (_, c) in kinds.items())}) and its ties"
               + (f"; {counted(len(wrong), 'fault')}, such as: {wrong[0]}" if wrong else ""))

    suffix = targets["threshold_suffix"]
    other = sorted(s.name for s in layout.spares.values() if not s.master.endswith(suffix))
    report.add("threshold", not other,
               f"every spare cell ends in {suffix}" if not other else f"{counted(len(other), 'cell')} of another threshold, such as {other[0]}")

    # used spares
    used = check_used(spares, layout, macros, ties, report)
    free = {name: spare for name, spare in layout.spares.items() if name not in used}
    if start is not None:
        check_start(layout, start, report)

    # ties of the free spares
    untied = []
    tie_nets = {}
    for name, spare in free.items():
        if spare.kind in ties or not spare.cluster:
            continue
        for pin, direction in macros[spare.master].pins.items():
            if direction != "INPUT":
                continue
            net = layout.pins.get((name, pin))
            drivers = [(i, p) for i, p in layout.nets.get(net, [])
                       if layout.spares.get(i) and layout.spares[i].kind in ties
                       and macros[layout.spares[i].master].pins.get(p) == "OUTPUT"]
            foreign = [(i, p) for i, p in layout.nets.get(net, [])
                       if i == "PIN" or i not in layout.spares or layout.spares[i].cluster != spare.cluster]
            if net is None or len(drivers) != 1 or layout.spares[drivers[0][0]].cluster != spare.cluster or foreign \
                    or not net.startswith(f"spare_{spare.cluster}_"):
                untied.append((name, pin, net))
            else:
                tie_nets.setdefault(drivers[0][0], set()).add(net)
    inputs = sum(1 for s in free.values() if s.kind not in ties
                 for d in macros[s.master].pins.values() if d == "INPUT")
    report.add("inputs tied", not untied,
               f"{inputs - len(untied)} of {inputs} inputs of free spares on a net of their own cluster's tie cell"
               + (f", not {untied[0][0]}/{untied[0][1]} on {untied[0][2] or 'no net'}" if untied else ""))

    fanout = targets["tie_fanout"]
    loads = {}
    for tie in (s for s in layout.spares.values() if s.kind in ties):
        output = next(p for p, d in macros[tie.master].pins.items() if d == "OUTPUT")
        net = layout.pins.get((tie.name, output))
        loads[tie.name] = len(layout.nets.get(net, [])) - 1 if net else 0
    crowded = sorted(name for name, count in loads.items() if not 1 <= count <= fanout)
    report.add("tie fanout", bool(loads) and not crowded,
               f"{len(loads)} tie cells, each with 1 to {fanout} loads, at most {max(loads.values(), default=0)}"
               + (f"; {crowded[0]} has {loads[crowded[0]]}" if crowded else ""))

    driven = []
    for name, spare in free.items():
        if spare.kind in ties:
            continue
        for pin, kind in macros[spare.master].pins.items():
            if kind == "OUTPUT" and (name, pin) in layout.pins:
                driven.append(f"{name}/{pin} on {layout.pins[(name, pin)]}")
    report.add("outputs open", not driven,
               "no output of a free spare logic cell is on a net" if not driven
               else f"{len(driven)} outputs of free spares on nets, such as {driven[0]}")

    flops = [s for s in free.values() if s.kind == flop]
    pins = targets["flop_pins"]
    cut = {(name, pin) for name, pin, _ in untied}
    loose = [f"{s.name}/{p}" for s in flops for p in pins if (s.name, p) in cut or (s.name, p) not in layout.pins]
    report.add("flops tied off", any(s.kind == flop for s in layout.spares.values()) and not loose,
               f"{', '.join(pins)} of {len(flops)} free spare flops on tie nets, off the scan chains and the clock tree"
               + (f", not {loose[0]}" if loose else ""))

    # reach of the clusters that still hold a free cell of every kind
    complete = {cluster for cluster, members in clusters.items()
                if set(kinds) <= {s.kind for s in members if s.name in free}}
    boxes = []
    for spare in free.values():
        if spare.kind in ties or not spare.kind or spare.cluster not in complete:
            continue
        macro = macros[spare.master]
        boxes.append((spare.x, spare.y, spare.x + macro.width, spare.y + macro.height))
    heights = {macros[s.master].height for s in layout.spares.values()}
    if len(heights) != 1:
        raise CheckError(f"spare cells of several heights: {sorted(heights)}")
    reach, step = targets["reach_um"], targets["step_um"]
    worst, where = farthest(layout.rows, boxes, heights.pop(), step, reach)
    report.add("distance", bool(boxes) and worst <= reach,
               f"the farthest point of the {len(layout.rows)} rows lies {worst:.2f} um (Manhattan) from a free spare "
               f"logic cell of the {len(complete)} of {len(clusters)} clusters with a free cell of every kind, "
               f"near ({where[0]:.2f}, {where[1]:.2f}) um, at most {reach} um")
    return clusters, worst, used


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a layout against their list view.")
    parser.add_argument("list_file")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--targets", default=str(Path(__file__).with_name("targets.toml")))
    parser.add_argument("--start", help="DEF of the start layout, whose every cell must stay in place")
    parser.add_argument("--marks", help="untouchable marks read from the layout database")
    args = parser.parse_args()

    try:
        with open(args.targets, "rb") as handle:
            targets = tomllib.load(handle)["spares"]
        macros = read_lef(args.lef)
        spares = read_list(args.list_file)
        layout = read_def(args.def_file)
        start = read_def(args.start) if args.start else None
        report = Report()
        clusters, worst, used = check(spares, layout, macros, targets, report, start)
        if args.marks:
            check_marks(spares, layout, read_marks(args.marks), report)
    except (CheckError, OSError, KeyError, ValueError, StopIteration) as error:
        print(f"FAIL  spare check could not run: {error!r}" if isinstance(error, (KeyError, StopIteration))
              else f"FAIL  spare check could not run: {error}")
        return 1

    report.print()
    failed = report.failed()
    print(f"spares: {len(clusters)} clusters, {len(layout.spares)} cells, {len(used)} used, farthest point of the rows "
          f"{worst:.2f} um from a free spare logic cell; {len(report.rows) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
