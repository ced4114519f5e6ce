#!/usr/bin/env python3
import argparse
import re
import sys

from layout import BUFFER, SCAN_FLOP, CheckError, read_def, read_netlist


def clock_south(text):
    """Move the clk pin onto the south edge."""
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    pin = re.search(r"(-\s+clk\s+\+\s+NET\s+clk\b.*?\+\s*(?:PLACED|FIXED)\s+\(\s*)(-?\d+)\s+(-?\d+)(\s*\)\s*)(\w+)", text, re.S)
    if not die or not pin:
        raise CheckError("no die area or clk pin")
    return text[:pin.start()] + f"{pin.group(1)}{pin.group(2)} {die.group(2)}{pin.group(4)}S" + text[pin.end():]


def bank_turned(text, path):
    """Turn the west bank of the first facing pair from MY to R0."""
    layout = read_def(path)
    banks = sorted((c for c in layout.components.values() if re.search(r"bank[^0-9]*[0-9]+", c.name)
                    and c.master.startswith("fakeram_256x64")), key=lambda c: c.x)
    if not banks:
        raise CheckError("no staging bank")
    name = re.escape(banks[0].name).replace(r"\[", r"\\?\[").replace(r"\]", r"\\?\]")
    pattern = re.compile(r"(-\s+%s\s+\S+.*?\+\s*(?:PLACED|FIXED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s*)FN" % name, re.S)
    changed, count = pattern.subn(r"\1N", text, count=1)
    if count != 1:
        raise CheckError(f"{banks[0].name} is not placed MY")
    return changed


def instance_pattern(name):
    return re.compile(r"(\\%s\s|\b%s\b)\s*\(" % (re.escape(name), re.escape(name)))


def tie_pin(text, instance, pin, value):
    start = instance_pattern(instance).search(text)
    if not start:
        raise CheckError(f"instance {instance} not found in the netlist")
    end = text.index(";", start.end())
    body, count = re.subn(r"\.%s\s*\(\s*[^()]*?\s*\)" % re.escape(pin), f".{pin}({value})", text[start.end():end], count=1)
    if count != 1:
        raise CheckError(f"{instance} has no pin {pin}")
    return text[:start.end()] + body + text[end:]


def gate_blocked(text, path):
    """Tie the test enable of one clock gate low, so its registers never shift."""
    design = read_netlist(path)
    pending = [design.port_nets["scan_en"]]
    while pending:
        for instance, pin in design.nets.get(pending.pop(), []):
            if instance is None:
                continue
            master = design.instances[instance]
            if BUFFER.match(master) and pin == "A":
                pending.append(design.connections.get((instance, "Y")))
            elif not SCAN_FLOP.match(master) and not BUFFER.match(master):
                return tie_pin(text, instance, pin, "1'b0")
    raise CheckError("no clock gate on scan_en")


def reset_cut(text):
    """Hold the design's side of rst_n inactive, so nothing is ever reset."""
    changed, count = re.subn(r"\(\s*rst_n\s*\)", "(1'b1)", text)
    if count == 0:
        raise CheckError("rst_n reaches no pin")
    return changed


def spare_moved(text):
    """Move the first spare cell of a spare list by one site, so the list no longer matches its layout."""
    lines = text.splitlines(keepends=True)
    if len(lines) < 2 or not lines[0].startswith("instance,cell,x_um,y_um,cluster"):
        raise CheckError("not a spare list")
    fields = lines[1].rstrip("\n").split(",")
    fields[2] = f"{float(fields[2]) + 0.054:.3f}"
    lines[1] = ",".join(fields) + "\n"
    return "".join(lines)


def spare_cluster_gone(text):
    """Delete the spare cluster nearest the north-west corner from a layout or from a spare list."""
    if text.startswith("instance,cell,x_um,y_um,cluster"):
        rows = [line.split(",") for line in text.splitlines()[1:]]
        placed = [(float(row[2]) - float(row[3]), row[4]) for row in rows]
    else:
        placed = [(int(x) - int(y), cluster) for cluster, x, y in
                  re.findall(r"^\s*-\s+spare_(\d+)_\S+\s+\S+[^;]*?\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)", text, re.M)]
    if not placed:
        raise CheckError("no spare cell found")
    cluster = min(placed)[1]
    if text.startswith("instance,cell"):
        lines = text.splitlines(keepends=True)
        return lines[0] + "".join(line for line in lines[1:] if line.rstrip("\n").split(",")[4] != cluster)
    statement = re.compile(r"^\s*-\s+spare_%s_[^;]*;\n" % cluster, re.M)

    def drop(section):
        kept, count = statement.subn("", section.group(3))
        return f"{section.group(1)} {int(section.group(2)) - count} ;{kept}END {section.group(1)}"

    text, sections = re.subn(r"^(COMPONENTS|NETS)\s+(\d+)\s*;(.*?)^END \1", drop, text, flags=re.M | re.S)
    if sections != 2:
        raise CheckError("no COMPONENTS or NETS section")
    return text


SPARE_NAND2 = re.compile(r"^spare_(\d+)_nand2_(\d+)$")


def first_free_nand2(names):
    found = sorted((int(m.group(1)), int(m.group(2)), m.string) for m in map(SPARE_NAND2.match, names) if m)
    if not found:
        raise CheckError("no free spare NAND2")
    return found[0][2]


def spare_used_list(text):
    """List the first free spare NAND2 as used on a net of its own."""
    lines = text.splitlines()
    widen = lines[0] == "instance,cell,x_um,y_um,cluster"
    if widen:
        lines = [lines[0] + ",use"] + [line + ",free" for line in lines[1:]]
    rows = [line.split(",") for line in lines[1:]]
    name = first_free_nand2(row[0] for row in rows if row[5] == "free")
    return "\n".join([lines[0]] + [",".join(row[:5] + [f"eco_selftest_{name}" if row[0] == name else row[5]])
                                    for row in rows]) + "\n"


def spare_used_def(text, variant):
    """Connect the first free spare NAND2 into the design, as a change in metal would.

    Its two inputs move from the tie net onto a register's output net, and its output takes one load of that net on a
    new net. The open variant leaves the output open, and the tied variant leaves the inputs on the tie."""
    nets = re.search(r"^NETS\s+(\d+)\s*;\n(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        raise CheckError("no NETS section")
    body = nets.group(2)
    statements = re.findall(r"^\s*- .*?;\n", body, re.M | re.S)
    used = {name for statement in statements for name in re.findall(r"\(\s*(spare_\d+_nand2_\d+)\s+Y\s*\)", statement)}
    spares = re.findall(r"^\s*-\s+(spare_\d+_nand2_\d+)\s", text, re.M)
    spare = first_free_nand2(set(spares) - used)
    inputs = [f"( {spare} A )", f"( {spare} B )"]
    tie = next((st for st in statements if all(pin in st for pin in inputs)), None)
    if tie is None:
        raise CheckError(f"{spare} has its inputs on no one net")
    register = next((st for st in statements if re.search(r"\(\s*\S+\s+QN\s*\)", st)
                     and not st.split()[1].startswith("spare_") and "spare_" not in st.split("+")[0]
                     and len(re.findall(r"\(\s*(?!PIN\s)\S+\s+\S+\s*\)", st.split("+")[0])) >= 2), None)
    if register is None:
        raise CheckError("no register output net with a load")
    head = register.split("+")[0]
    load = next(c for c in re.findall(r"\(\s*\S+\s+\S+\s*\)", head) if not re.search(r"\sQN\s*\)$", c)
                and not c.startswith("( PIN "))
    new_tie, new_register, added = tie, register, ""
    if variant != "tied":
        for pin in inputs:
            new_tie = new_tie.replace(pin + " ", "").replace(pin, "")
        new_register = new_register.replace(head, head.rstrip() + " " + " ".join(inputs) + " ", 1)
    if variant != "open":
        new_register = new_register.replace(load + " ", "", 1)
        added = f"    - eco_selftest_{spare} ( {spare} Y ) {load} + USE SIGNAL ;\n"
    body = body.replace(tie, new_tie, 1).replace(register, new_register, 1) + added
    count = int(nets.group(1)) + (1 if added else 0)
    return text[:nets.start()] + f"NETS {count} ;\n{body}END NETS" + text[nets.end():]


def main():
    parser = argparse.ArgumentParser(description="Bad copies of a layout or netlist for the self-test.")
    parser.add_argument("fault", choices=["clock-south", "bank-turned", "gate-blocked", "reset-cut", "spare-moved",
                                          "spare-cluster-gone", "spare-used", "spare-used-open", "spare-used-tied"])
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    try:
        with open(args.source) as handle:
            text = handle.read()
        if args.fault == "clock-south":
            text = clock_south(text)
        elif args.fault == "bank-turned":
            text = bank_turned(text, args.source)
        elif args.fault == "gate-blocked":
            text = gate_blocked(text, args.source)
        elif args.fault == "spare-moved":
            text = spare_moved(text)
        elif args.fault == "spare-cluster-gone":
            text = spare_cluster_gone(text)
        elif args.fault == "spare-used" and text.startswith("instance,cell"):
            text = spare_used_list(text)
        elif args.fault.startswith("spare-used"):
            text = spare_used_def(text, args.fault.removeprefix("spare-used").lstrip("-") or "used")
        else:
            text = reset_cut(text)
        with open(args.target, "w") as handle:
            handle.write(text)
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"mutate: {args.fault}: {error}")
        return 1
    print(f"mutate: {args.fault} written to {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
