#!/usr/bin/env python3
"""Wiring of a metal-only patch, on the DEF text.

patch:  moves pins between nets as the plan says, cuts each moved pin's wiring back to the rest of its net on
        M1 to M4 and V1 to V3, and lists the branches to route: each new net whole, and each start net that gains
        pins from its existing segment nearest to them.
splice: appends the branches' wiring, routed in a scratch session, to the patched DEF's nets.
"""

import argparse
import json
import re
import sys
from pathlib import Path

CUT_LAYERS = {"M1", "M2", "M3", "M4"}
ANCHOR_LAYERS = ("M3", "M4", "M2")


class WireError(Exception):
    pass


def metal_layers(via_text):
    return sorted(set(re.findall(r"\b(M\d)\b", via_text)), key=lambda name: int(name[1:]))


def read_vias(tech_lef, def_text):
    vias = {}
    for match in re.finditer(r"^VIA (\S+).*?^END \1", Path(tech_lef).read_text(), re.M | re.S):
        vias[match.group(1)] = metal_layers(match.group(0))
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.M | re.S)
    if section:
        for match in re.finditer(r"^\s*- (\S+)(.*?);", section.group(1), re.M | re.S):
            vias[match.group(1)] = metal_layers(match.group(2))
    return vias


def transform(rect, origin, orient, size):
    x1, y1, x2, y2 = rect
    width, height = size
    if orient == "N":
        box = (x1, y1, x2, y2)
    elif orient == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FN":
        box = (width - x2, y1, width - x1, y2)
    elif orient == "FS":
        box = (x1, height - y2, x2, height - y1)
    else:
        raise WireError(f"orientation {orient} is not handled")
    return (origin[0] + box[0], origin[1] + box[1], origin[0] + box[2], origin[1] + box[3])


def read_pin_shapes(lefs, units):
    masters = {}
    for path in lefs:
        text = Path(path).read_text()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", macro.group(2), re.M | re.S):
                rects = []
                layer = None
                for line in pin.group(2).splitlines():
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer and layer.startswith("M"):
                        rects.append((layer, tuple(round(float(v) * units) for v in words[1:5])))
                pins[pin.group(1)] = rects
            if size:
                masters[macro.group(1)] = ((round(float(size.group(1)) * units), round(float(size.group(2)) * units)), pins)
    return masters


class Element:
    """One piece of a net's routing: a segment, a via or a patch, with its DEF text."""

    def __init__(self, text, layer, points, via=None, rect=None):
        self.text = text
        self.layer = layer
        self.points = points
        self.via = via
        self.rect = rect

    def layers(self, vias):
        if self.via:
            return vias[self.via]
        return [self.layer]

    def removable(self, vias):
        return all(layer in CUT_LAYERS for layer in self.layers(vias))

    def box(self):
        xs = [p[0] for p in self.points]
        ys = [p[1] for p in self.points]
        if self.rect:
            x, y = self.points[0]
            return (x + self.rect[0], y + self.rect[1], x + self.rect[2], y + self.rect[3])
        return (min(xs), min(ys), max(xs), max(ys))


def parse_routing(text):
    """Routing of one net: the elements of its ROUTED statement, which the layout tool writes one a line."""
    elements = []
    body = re.sub(r"\s+", " ", text).strip()
    parts = re.split(r"(?:\+ ROUTED|NEW) ", body)
    for part in parts[1:]:
        part = part.strip()
        match = re.match(r"(\w+) (.*)$", part)
        if not match:
            raise WireError(f"unread routing: {part[:60]}")
        layer, rest = match.group(1), match.group(2)
        points = []
        previous = None
        for point in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)", rest):
            x = previous[0] if point.group(1) == "*" else int(point.group(1))
            y = previous[1] if point.group(2) == "*" else int(point.group(2))
            previous = (x, y)
            points.append((x, y))
        tail = re.sub(r"\( [^)]*\)", "", rest).strip()
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", rest)
        if rect:
            elements.append(Element(part, layer, points[:1], rect=tuple(int(v) for v in rect.groups())))
        elif tail and len(points) == 1:
            elements.append(Element(part, layer, points, via=tail.split()[0]))
        elif len(points) == 2 and not tail:
            elements.append(Element(part, layer, points))
        else:
            raise WireError(f"unread routing element: {part[:80]}")
    return elements


def on_segment(point, segment):
    (x1, y1), (x2, y2) = segment
    x, y = point
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) and (x1 == x2 or y1 == y2)


def inside(point, rect, margin=1):
    return rect[0] - margin <= point[0] <= rect[2] + margin and rect[1] - margin <= point[1] <= rect[3] + margin


def touching(a, b, vias):
    shared = set(a.layers(vias)) & set(b.layers(vias))
    if not shared:
        return False
    if a.rect or b.rect:
        patch, other = (a, b) if a.rect else (b, a)
        box = patch.box()
        if other.rect:
            other_box = other.box()
            return not (box[2] < other_box[0] or other_box[2] < box[0] or box[3] < other_box[1] or other_box[3] < box[1])
        if len(other.points) == 1:
            return inside(other.points[0], box, 60 if other.via else 1)
        (x1, y1), (x2, y2) = other.points
        return not (max(x1, x2) < box[0] - 1 or min(x1, x2) > box[2] + 1 or max(y1, y2) < box[1] - 1 or min(y1, y2) > box[3] + 1)
    if len(a.points) == 1 and len(b.points) == 1:
        return a.points[0] == b.points[0]
    if len(a.points) == 1:
        return on_segment(a.points[0], b.points)
    if len(b.points) == 1:
        return on_segment(b.points[0], a.points)
    return any(on_segment(p, b.points) for p in a.points) or any(on_segment(p, a.points) for p in b.points)


def touches_pin(element, shapes, vias):
    layers = element.layers(vias)
    for layer, r in shapes:
        if layer not in layers:
            continue
        if element.rect:
            box = element.box()
            if not (box[2] < r[0] or r[2] < box[0] or box[3] < r[1] or r[3] < box[1]):
                return True
        elif len(element.points) == 1:
            if inside(element.points[0], r):
                return True
        else:
            (x1, y1), (x2, y2) = element.points
            if not (max(x1, x2) < r[0] or min(x1, x2) > r[2] or max(y1, y2) < r[1] or min(y1, y2) > r[3]):
                return True
    return False


class Def:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", self.text).group(1))
        start = self.text.index("\nNETS ")
        end = self.text.index("\nEND NETS", start)
        self.head = self.text[:start + 1]
        self.tail = self.text[end + 1:]
        section = self.text[start + 1:end + 1]
        self.nets = {}
        self.order = []
        for match in re.finditer(r"^    - (\S+)(.*?);\s*$", section[section.index("\n") + 1:], re.M | re.S):
            name = match.group(1)
            body = match.group(2)
            routed = body.find("+ ROUTED")
            connection_text = body if routed < 0 else body[:routed]
            pins = re.findall(r"\( (\S+) (\S+) \)", connection_text.split("+")[0])
            options = "+" + "+".join(connection_text.split("+")[1:]) if "+" in connection_text else ""
            self.nets[name] = {"pins": [tuple(p) for p in pins], "options": options.strip(),
                               "routing": body[routed:] if routed >= 0 else ""}
            self.order.append(name)
        self.places = {}
        components = self.text[self.text.index("\nCOMPONENTS"):self.text.index("END COMPONENTS")]
        pattern = r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)"
        for match in re.finditer(pattern, components, re.M):
            self.places[match.group(1)] = (match.group(2), (int(match.group(3)), int(match.group(4))), match.group(5))

    def pin_rects(self, masters, instance, pin):
        name = instance.replace("\\", "")
        key = instance if instance in self.places else name
        if key not in self.places:
            raise WireError(f"no placed instance {instance}")
        master, origin, orient = self.places[key]
        size, pins = masters[master]
        return [(layer, transform(rect, origin, orient, size)) for layer, rect in pins.get(pin, [])]

    def write(self, path, routing=None):
        routing = routing or {}
        lines = [f"NETS {len(self.order)} ;"]
        for name in self.order:
            net = self.nets[name]
            text = f"    - {name}"
            for instance, pin in net["pins"]:
                text += f" ( {instance} {pin} )"
            if net["options"]:
                text += f" {net['options']}"
            body = net["routing"].strip()
            extra = routing.get(name, [])
            if body and extra:
                body += "\n      " + "\n      ".join("NEW " + e for e in extra)
            elif extra:
                body = "+ ROUTED " + "\n      ".join(("NEW " if i else "") + e for i, e in enumerate(extra))
            if body:
                text += "\n      " + body
            lines.append(text + " ;")
        Path(path).write_text(self.head + "\n".join(lines) + "\n" + self.tail)


def escaped(def_file, name):
    """Instance name as the DEF writes it."""
    if not hasattr(def_file, "plain"):
        def_file.plain = {key.replace("\\", ""): key for key in def_file.places}
    if name in def_file.places:
        return name
    if name in def_file.plain:
        return def_file.plain[name]
    raise WireError(f"no instance {name} in the DEF")


def cut(net_name, routing, cut_pins, kept_pins, vias):
    """Elements kept after the cut pins' branches are taken back to the rest of the net."""
    elements = parse_routing(routing)
    alive = [True] * len(elements)
    for index, element in enumerate(elements):
        if any(touches_pin(element, rects, vias) for rects in cut_pins) and element.removable(vias):
            if not any(touches_pin(element, rects, vias) for rects in kept_pins):
                alive[index] = False
    neighbours = [[j for j, other in enumerate(elements) if j != i and touching(element, other, vias)]
                  for i, element in enumerate(elements)]

    # metal under a via that stays is kept with it, so that the via keeps its landing
    held = [not e.removable(vias) for e in elements]
    for index, element in enumerate(elements):
        if element.removable(vias) and not element.via:
            if any(held[j] and elements[j].via for j in neighbours[index]):
                held[index] = True

    def prune(fixed):
        changed = True
        while changed:
            changed = False
            for index, element in enumerate(elements):
                if not alive[index] or fixed[index]:
                    continue
                if any(touches_pin(element, rects, vias) for rects in kept_pins):
                    continue
                degree = sum(1 for j in neighbours[index] if alive[j] and not elements[j].rect)
                if element.rect:
                    if degree == 0:
                        alive[index] = False
                        changed = True
                elif degree <= 1:
                    alive[index] = False
                    changed = True

    prune(held)
    kept_alive = list(alive)
    prune([False] * len(elements))
    stubs = [e.text for e, before, after in zip(elements, kept_alive, alive) if before and not after]
    alive = kept_alive
    kept = [e for e, a in zip(elements, alive) if a]
    removed = [e for e, a in zip(elements, alive) if not a]

    return kept, removed, stubs


def patch(args):
    plan = json.loads(Path(args.plan).read_text())
    design = Def(args.def_file)
    vias = read_vias(args.tech_lef, design.text)
    masters = read_pin_shapes(args.lef, design.units)

    location = {}
    for net_name in design.order:
        for pin in design.nets[net_name]["pins"]:
            location[pin] = net_name

    # pins off their old nets, onto their new ones
    moved = []
    for instance, pin, target in plan["connections"]:
        key = (escaped(design, instance), pin)
        old = location.get(key)
        moved.append((key, old, target))
    for instance, pin, old, target in plan["moves"]:
        key = (escaped(design, instance), pin)
        if location.get(key) != old:
            raise WireError(f"{instance}/{pin} is on {location.get(key)}, not {old}")
        moved.append((key, old, target))

    cuts = {}
    gains = {}
    for key, old, target in moved:
        if old == target:
            continue
        if old is not None:
            design.nets[old]["pins"].remove(key)
            cuts.setdefault(old, []).append(key)
        if target not in design.nets:
            design.nets[target] = {"pins": [], "options": "+ USE SIGNAL", "routing": ""}
            design.order.append(target)
        design.nets[target]["pins"].append(key)
        gains.setdefault(target, []).append(key)
        location[key] = target

    report = {"cut": {}, "stubs": {}, "branches": [], "whole": []}

    # a changed net with no shape above M4 is routed again whole, since its masks are cut again anyway
    whole = set()
    for net_name in sorted(set(cuts) | set(gains)):
        net = design.nets[net_name]
        if net["routing"] and all(e.removable(vias) for e in parse_routing(net["routing"])):
            whole.add(net_name)
            net["routing"] = ""
            report["whole"].append(net_name)

    cut_centres = {}
    for net_name, keys in sorted(cuts.items()):
        net = design.nets[net_name]
        cut_centres[net_name] = []
        for instance, pin in keys:
            rect = design.pin_rects(masters, instance, pin)[0][1]
            cut_centres[net_name].append(((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2))
        if not net["routing"]:
            continue
        cut_rects = [design.pin_rects(masters, i, p) for i, p in keys]
        kept_rects = [design.pin_rects(masters, i, p) for i, p in net["pins"] if i != "PIN"]
        kept, removed, stubs = cut(net_name, net["routing"], cut_rects, kept_rects, vias)
        if kept:
            net["routing"] = "+ ROUTED " + "\n      NEW ".join(e.text for e in kept)
        else:
            net["routing"] = ""
        report["cut"][net_name] = {"pins": [" ".join(k) for k in keys], "removed": len(removed),
                                   "layers": sorted({l for e in removed for l in e.layers(vias)})}
        if stubs:
            report["stubs"][net_name] = stubs

    # branches to route: new nets whole, start nets from their nearest segment
    for net_name in sorted(whole | set(gains)):
        net = design.nets[net_name]
        keys = gains.get(net_name, [])
        new_pins = [" ".join(k) for k in keys]
        if not net["routing"]:
            if len(net["pins"]) > 1:
                report["branches"].append({"net": net_name, "pins": [" ".join(k) for k in net["pins"]], "anchor": None})
            continue
        centres = []
        for instance, pin in keys:
            rect = design.pin_rects(masters, instance, pin)[0][1]
            centres.append(((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2))
        best = None
        stub = set(report["stubs"].get(net_name, []))
        for element in parse_routing(net["routing"]):
            if element.via or element.rect or element.layer not in ANCHOR_LAYERS:
                continue
            if stub and element.text not in stub:
                continue
            (x1, y1), (x2, y2) = element.points
            distance = 0.0
            for cx, cy in centres:
                nx = min(max(cx, min(x1, x2)), max(x1, x2))
                ny = min(max(cy, min(y1, y2)), max(y1, y2))
                distance += abs(cx - nx) + abs(cy - ny)
            if stub:
                distance = sum(min(abs(x1 - cx) + abs(y1 - cy), abs(x2 - cx) + abs(y2 - cy)) for cx, cy in cut_centres[net_name])
            short = abs(x2 - x1) + abs(y2 - y1) < 300 and not stub
            rank = (short, distance, ANCHOR_LAYERS.index(element.layer))
            if best is None or rank < best[0]:
                best = (rank, element)
        if best is None:
            raise WireError(f"{net_name} has no segment on {', '.join(ANCHOR_LAYERS)} to join")
        element = best[1]
        report["branches"].append({"net": net_name, "pins": new_pins,
                                   "anchor": {"layer": element.layer, "points": element.points}})
    design.write(args.out)
    Path(args.report).write_text(json.dumps(report, indent=1) + "\n")
    lines = []
    for branch in report["branches"]:
        anchor = branch["anchor"]
        anchor_text = f"{anchor['layer']} {' '.join(str(v) for p in anchor['points'] for v in p)}" if anchor else ""
        lines.append(f"    {{{branch['net']} {{{anchor_text}}} {{{' '.join(branch['pins'])}}}}}")
    Path(args.branches).write_text("set branches {\n" + "\n".join(lines) + "\n}\n")
    for net_name, entry in report["cut"].items():
        print(f"eco_wires: {net_name}: {len(entry['pins'])} pins cut, {entry['removed']} shapes removed on {' '.join(entry['layers']) or 'no layer'}")
    for net_name in report["whole"]:
        print(f"eco_wires: {net_name} lies on M1 to M4 and is routed again whole")
    for net_name, stubs in report["stubs"].items():
        layers = sorted({e.split()[0] for e in stubs})
        print(f"eco_wires: {net_name} keeps a stub of {len(stubs)} shapes on {' '.join(layers)} that reaches no pin")
    for branch in report["branches"]:
        anchor = branch["anchor"]
        where = f"from its {anchor['layer']} segment {anchor['points']}" if anchor else "whole"
        print(f"eco_wires: route {branch['net']} {where} to {len(branch['pins'])} pins")


def splice(args):
    report = json.loads(Path(args.report).read_text())
    routed = Def(args.routed)
    design = Def(args.def_file)
    extra = {}
    for branch in report["branches"]:
        name = branch["net"]
        if name not in routed.nets or not routed.nets[name]["routing"]:
            raise WireError(f"the scratch session left {name} unrouted")
        elements = parse_routing(routed.nets[name]["routing"])
        layers = {l for e in elements for l in (e.layers(read_vias(args.tech_lef, routed.text)) if e.via else [e.layer])}
        if layers - CUT_LAYERS:
            raise WireError(f"{name} was routed on {' '.join(sorted(layers - CUT_LAYERS))}")
        anchor = branch["anchor"]
        if anchor:
            (ax1, ay1), (ax2, ay2) = anchor["points"]
            on_anchor = []
            for e in elements:
                if e.via or e.layer != anchor["layer"]:
                    continue
                points = e.points if not e.rect else e.points[:1]
                if ay1 == ay2 and all(y == ay1 and min(ax1, ax2) - 60 <= x <= max(ax1, ax2) + 60 for x, y in points):
                    on_anchor.append(e)
                elif ax1 == ax2 and all(x == ax1 and min(ay1, ay2) - 60 <= y <= max(ay1, ay2) + 60 for x, y in points):
                    on_anchor.append(e)
            elements = [e for e in elements if e not in on_anchor]
        extra[name] = [e.text for e in elements]
        print(f"eco_wires: {name}: {len(elements)} shapes on {' '.join(sorted(layers))}")
    design.write(args.out, extra)


def main():
    parser = argparse.ArgumentParser(description="Wiring of a metal-only patch.")
    parser.add_argument("step", choices=["patch", "splice"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan")
    parser.add_argument("--routed")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--report", required=True)
    parser.add_argument("--branches", help="Tcl list of the branches to route")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        patch(args) if args.step == "patch" else splice(args)
    except WireError as error:
        sys.exit(f"eco_wires: {error}")


if __name__ == "__main__":
    main()
