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


def main():
    parser = argparse.ArgumentParser(description="Bad copies of a layout or netlist for the self-test.")
    parser.add_argument("fault", choices=["clock-south", "bank-turned", "gate-blocked", "reset-cut"])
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
        else:
            text = reset_cut(text)
        with open(args.target, "w") as handle:
            handle.write(text)
    except (CheckError, OSError, KeyError) as error:
        print(f"mutate: {args.fault}: {error}")
        return 1
    print(f"mutate: {args.fault} written to {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
