#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

from layout import BUFFER, PLAIN_FLOP, SCAN_FLOP, CheckError, matches, read_def, read_lef, trace_chains


class Report:
    def __init__(self):
        self.rows = []
        self.notes = []

    def add(self, rule, passed, detail):
        self.rows.append((rule, passed, detail))

    def note(self, rule, detail):
        self.notes.append((rule, detail))

    def failed(self):
        return [row for row in self.rows if not row[1]]

    def print(self):
        width = max(len(rule) for rule, _, _ in self.rows + [(rule, None, None) for rule, _ in self.notes])
        for rule, passed, detail in self.rows:
            print(f"{'pass' if passed else 'FAIL'}  {rule:<{width}}  {detail}")
        for rule, detail in self.notes:
            print(f"note  {rule:<{width}}  {detail}")


def box(component, macros):
    macro = macros[component.master]
    width, height = macro.width, macro.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height


def side(pin, die):
    distances = {
        "west": pin.x - die[0],
        "east": die[2] - pin.x,
        "south": pin.y - die[1],
        "north": die[3] - pin.y,
    }
    return min(distances, key=distances.get)


def check_core(layout, macros, targets, report, final):
    physical = targets["core"]["physical_cells"]
    blocks = [c for c in layout.components.values() if macros[c.master].kind.startswith("BLOCK")]
    cells = [c for c in layout.components.values()
             if not macros[c.master].kind.startswith("BLOCK") and not matches(c.master, physical)]
    unplaced = [c.name for c in layout.components.values() if c.status == "UNPLACED"]
    report.add("placed", not unplaced, f"{len(unplaced)} unplaced" + (f", such as {unplaced[0]}" if unplaced else ""))

    if not layout.rows:
        raise CheckError("the DEF has no rows")
    heights = {macros[c.master].height for c in cells}
    row_height = min(heights) if heights else 0
    core = (min(r[1] for r in layout.rows), min(r[2] for r in layout.rows),
            max(r[1] + r[3] * r[5] for r in layout.rows), max(r[2] for r in layout.rows) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = sum(macros[c.master].width * macros[c.master].height for c in cells)
    block_area = sum(macros[c.master].width * macros[c.master].height for c in blocks)
    utilisation = (cell_area + block_area) / core_area
    low, high = targets["core"]["utilisation"]
    detail = (f"{utilisation:.3f} ({cell_area:.0f} um2 cells + {block_area:.0f} um2 macros over "
              f"{core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um), target {low} to {high}")
    if final:
        # the target is the placed design's, and a routed layout carries the tree, repair and spare cells on top
        report.note("utilisation", detail + " at placement, not judged on a final layout")
    else:
        report.add("utilisation", low <= utilisation <= high, detail)

    slvt = sum(1 for c in cells if c.master.endswith("_SL"))
    share = slvt / len(cells) if cells else 1.0
    limit = targets["core"]["slvt_share"]
    report.add("slvt share", share <= limit, f"{share:.3f} of {len(cells)} cells, at most {limit}")

    keepout = targets["core"]["macro_keepout_um"]
    unfixed = [b.name for b in blocks if b.status != "FIXED"]
    report.add("macros fixed", not unfixed, f"{len(blocks)} macros" + (f", not fixed: {', '.join(unfixed)}" if unfixed else ""))
    worst = (float("inf"), "", "")
    for block in blocks:
        bx = box(block, macros)
        for cell in cells:
            cx = box(cell, macros)
            gap = max(bx[0] - cx[2], cx[0] - bx[2], bx[1] - cx[3], cx[1] - bx[3])
            if gap < worst[0]:
                worst = (gap, block.name, cell.name)
    if blocks:
        report.add("macro keep-out", worst[0] >= keepout - 1e-6,
                   f"closest {worst[0]:.3f} um ({worst[2]} to {worst[1]}), at least {keepout} um")


def check_macros(layout, targets, report):
    bank_master, metadata_master = targets["macros"]["bank"], targets["macros"]["metadata"]
    banks = {}
    for component in layout.components.values():
        if component.master == bank_master:
            number = re.search(r"bank[^0-9]*([0-9]+)", component.name)
            if not number:
                raise CheckError(f"no bank number in {component.name}")
            banks[int(number.group(1))] = component
    metadata = [c for c in layout.components.values() if c.master == metadata_master]
    if sorted(banks) != list(range(8)) or len(metadata) != 1:
        report.add("macro set", False, f"banks {sorted(banks)}, {len(metadata)} metadata SRAMs")
        return

    row = {round(b.y, 3) for b in banks.values()}
    report.add("bank row", len(row) == 1, f"banks at y = {', '.join(f'{y:.3f}' for y in sorted(row))}")

    ordered = sorted(banks.items(), key=lambda item: item[1].x)
    west = {n for n, _ in ordered[:4]}
    report.add("even banks west", west == {0, 2, 4, 6},
               "west to east: " + " ".join(f"{n}" for n, _ in ordered))

    wrong = []
    for position in range(0, 8, 2):
        (left_number, left), (right_number, right) = ordered[position], ordered[position + 1]
        if left.orient != "FN" or right.orient != "N":
            wrong.append(f"{left_number}/{right_number} {left.orient}/{right.orient}")
    report.add("facing pairs", not wrong, "MY then R0 in each pair" + (f", found {', '.join(wrong)}" if wrong else ""))

    east = max(b.x for b in banks.values())
    report.add("metadata east", metadata[0].x > east, f"metadata SRAM at x = {metadata[0].x:.2f}, last bank at {east:.2f}")


def check_pins(layout, targets, south_order, report):
    die = layout.die
    pins = layout.pins
    unplaced = [p.name for p in pins.values() if p.x is None]
    report.add("pins placed", not unplaced, f"{len(pins)} pins" + (f", unplaced {unplaced[:3]}" if unplaced else ""))
    if unplaced:
        return
    for edge in ("south", "west", "north"):
        patterns = targets["pins"][edge]
        wanted = [p for p in pins.values() if matches(p.name, patterns)]
        wrong = [p.name for p in wanted if side(p, die) != edge]
        report.add(f"pins {edge}", bool(wanted) and not wrong,
                   f"{len(wanted)} pins" + (f", {len(wrong)} elsewhere, such as {wrong[0]}" if wrong else ""))

    middle = (die[0] + die[2]) / 2
    allowed = targets["pins"]["north_centre_um"]
    clocks = [pins[name] for name in targets["pins"]["north"] if name in pins]
    spread = max((abs(p.x - middle) for p in clocks), default=float("inf"))
    report.add("clocks at middle", spread <= allowed, f"{spread:.1f} um from the middle, at most {allowed}")

    names = []
    with open(south_order) as order:
        for line in order:
            words = line.split("#", 1)[0].split()
            if words:
                names.append(words[-1])
    missing = [n for n in names if n not in pins or side(pins[n], die) != "south"]
    backwards = [(a, b) for a, b in zip(names, names[1:])
                 if a in pins and b in pins and pins[b].x < pins[a].x - 1e-6]
    detail = f"{len(names)} pins in {south_order}"
    if missing:
        detail += f", {len(missing)} not on the south edge, such as {missing[0]}"
    if backwards:
        detail += f", {len(backwards)} out of order, such as {backwards[0][1]} west of {backwards[0][0]}"
    report.add("south order", bool(names) and not missing and not backwards, detail)


def check_layers(layout, targets, settings, report):
    signal = targets["routing"]["signal_layers"]
    low, high = signal[0], signal[-1]
    found = []
    for path in settings:
        text = Path(path).read_text()
        for match in re.finditer(r"set_routing_layers\b([^\n]*)", text):
            for kind, first, last in re.findall(r"-(signal|clock)\s+\{?\s*(\S+?)\s*-\s*(\S+?)\s*\}?(?=\s|$)", match.group(1)):
                if kind == "signal":
                    found.append((path, first, last))
                elif first not in signal or last not in signal:
                    found.append((path, first, last))
        for match in re.finditer(r"\b(MIN|MAX)_ROUTING_LAYER\b\s*\??=\s*(\S+)", text):
            found.append((path, match.group(2), high) if match.group(1) == "MIN" else (path, low, match.group(2)))
    # a metal-only change keeps M5 to M7, so its scratch session routes signals up to M4 only
    metal_only = targets["routing"].get("metal_only", {})
    expected = {path: tuple(metal_only["signal_layers"]) for path in metal_only.get("settings", [])}
    wrong = [f for f in found if (f[1], f[2]) != expected.get(str(f[0]), (low, high))]
    report.add("routing layers", bool(found) and not wrong,
               (f"{len(found)} settings, " if found else "no routing layer setting found, ")
               + (f"wrong: {wrong[0][0]} {wrong[0][1]}-{wrong[0][2]}" if wrong else f"signals on {low}-{high}"))

    allowed = set(signal) | {"M1"}
    high_tracks = sorted({layer for _, layer in layout.tracks if layer not in allowed})
    report.add("seven layers", not high_tracks, "tracks above M7: " + (", ".join(high_tracks) or "none"))
    pin_layers = sorted({layer for p in layout.pins.values() for layer in p.layers if layer not in signal})
    report.add("pin layers", not pin_layers, "pins outside the signal layers: " + (", ".join(pin_layers) or "none"))


def check_scan(layout, macros, targets, report, spares):
    scan = targets["scan"]
    design = layout.design
    tracer, chains = trace_chains(design, macros, scan["chains"], scan["clock_ports"])
    # a spare flop that a change has put on a chain is a scan flop like any other
    on_chains = {flop for c in chains for flop in c.flops}
    spare = {name for name in design.instances if spares and matches(name, [spares]) and name not in on_chains}
    problems = [f"chain {c.index}: {p}" for c in chains for p in c.problems]
    report.add("chains traced", not problems, f"{len(chains)} chains" + (f", {problems[0]}" if problems else ""))

    lengths = [len(c.flops) for c in chains]
    balance = max(lengths) - min(lengths)
    report.add("chains balanced", balance <= scan["balance"],
               f"{min(lengths)} to {max(lengths)} flops, at most {scan['balance']} apart")

    scan_flops = {name for name, master in design.instances.items() if SCAN_FLOP.match(master) and name not in spare}
    plain = [name for name, master in design.instances.items() if PLAIN_FLOP.match(master)]
    spare_flops = sum(1 for name in spare if SCAN_FLOP.match(design.instances[name]))
    if spares:
        report.note("spare flops", f"{spare_flops} scan flops named {spares} left out of the scan rules, since they "
                    "stay off the chains until a change uses them")
    chained = [flop for c in chains for flop in c.flops]
    lost = scan_flops - set(chained)
    report.add("full scan", not plain and not lost and len(chained) == len(set(chained)),
               f"{len(chained)} of {len(scan_flops)} scan flops chained, {len(plain)} flops without scan")

    unlocked = []
    unknown = []
    for chain in chains:
        for position, domain in enumerate(chain.domains):
            if domain is None:
                unknown.append(chain.flops[position])
            elif position > 0 and domain != chain.domains[position - 1] and position not in chain.lockups:
                unlocked.append(f"chain {chain.index} at {chain.flops[position]}")
    report.add("lockup latches", not unlocked and not unknown,
               f"{sum(len(c.lockups) for c in chains)} latches"
               + (f", missing {unlocked[0]}" if unlocked else "")
               + (f", no clock found for {unknown[0]}" if unknown else ""))

    ends = [c.flops[-1] for c in chains if c.flops and matches(c.flops[-1], scan["synchronizer"])]
    report.add("chain ends", not ends, "no chain ends on a synchronizer" if not ends else f"chain ends on {ends[0]}")

    reached = set()
    if "scan_en" in design.port_nets:
        pending = [design.port_nets["scan_en"]]
        while pending:
            for instance, pin in tracer.loads(pending.pop()):
                if instance is None:
                    continue
                master = design.instances[instance]
                if BUFFER.match(master) and pin == "A":
                    pending.append(design.connections.get((instance, "Y")))
                else:
                    reached.add((instance, pin))
    pins = [(flop, "SE") for flop in scan_flops]
    pins += [(name, "SE") for name, master in design.instances.items() if master.startswith("ICG")]
    cut = [f"{i}/{p}" for i, p in pins if (i, p) not in reached]
    report.add("scan_en", bool(pins) and not cut,
               f"reaches {len(pins) - len(cut)} of {len(pins)} scan and clock-gate enables"
               + (f", not {cut[0]}" if cut else ""))
    return chains


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--targets", default=str(Path(__file__).with_name("targets.toml")))
    parser.add_argument("--south-order")
    parser.add_argument("--final", action="store_true", help="a routed layout: the placed utilisation is only noted")
    parser.add_argument("--spares", help="name pattern of spare cells, kept out of the scan rules")
    args = parser.parse_args()

    try:
        with open(args.targets, "rb") as handle:
            targets = tomllib.load(handle)
        macros = read_lef(args.lef)
        layout = read_def(args.def_file)
        missing = sorted({c.master for c in layout.components.values() if c.master not in macros})
        if missing:
            raise CheckError(f"no LEF view of {', '.join(missing[:5])}")
        report = Report()
        check_core(layout, macros, targets, report, args.final)
        check_macros(layout, targets, report)
        check_pins(layout, targets, args.south_order or targets["pins"]["south_order"], report)
        check_layers(layout, targets, args.settings, report)
        chains = check_scan(layout, macros, targets, report, args.spares)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"FAIL  floorplan check could not run: {error}")
        return 1

    print("chain  flops  lockups  domains")
    for chain in chains:
        domains = " .. ".join(dict.fromkeys(d.split()[0] for d in chain.domains if d))
        print(f"{chain.index:5d}  {len(chain.flops):5d}  {len(chain.lockups):7d}  {domains}")
    report.print()
    failed = report.failed()
    print(f"floorplan: {len(report.rows) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
