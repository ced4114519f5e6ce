#!/usr/bin/env python3
import argparse
import re
import sys


def remove_ports(text, top, ports):
    header = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        raise ValueError(f"no header of module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"module {top} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in ports]
    body = text[header.end():]

    # each port stays as a wire, since the cells that drive it are kept
    for port in ports:
        declaration = re.compile(r"^(\s*)(?:input|output|inout)(\s+(?:\[\d+:\d+\]\s+)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body, count=1)
        if count != 1:
            raise ValueError(f"no declaration of port {port}")

    return text[:header.start(1)] + ",\n    ".join(kept) + ");" + body


def invert_data(text, register, inverter):
    # the flop keeps the RTL name of its register, with the cell kind after a $
    name = re.escape(register) + r"(?:\$\S*)?"
    flops = list(re.finditer(r"^\s*\w+\s+\\" + name + r"\s+\((.*?)\);", text, re.M | re.S))
    if len(flops) != 1:
        raise ValueError(f"{len(flops)} flops for register {register}")
    flop = flops[0]
    data = re.search(r"\.D\(([^()]*)\)", flop.group(1))
    if not data:
        raise ValueError(f"register {register} has no D pin")

    net = data.group(1).strip()
    pins = flop.group(1)[:data.start()] + ".D(selftest_inverted)" + flop.group(1)[data.end():]
    cell = f" {inverter} selftest_inverter (.A({net}),\n    .Y(selftest_inverted));\n"
    changed = text[:flop.start(1)] + pins + text[flop.end(1):]
    end = changed.rindex("endmodule")
    changed = changed[:end] + cell + changed[end:]
    start = changed.index(";", changed.index("module")) + 1
    return changed[:start] + "\n wire selftest_inverted;" + changed[start:]


def rename_instance(text, old, new):
    # a spare cell that became a register keeps its layout name, so the proof copy takes the register's name
    pattern = re.compile(r"^(\s*\w+\s+)\\?" + re.escape(old) + r"(\s+\()", re.M)
    text, count = pattern.subn(lambda match: f"{match.group(1)}\\{new} {match.group(2).lstrip()}", text)
    if count != 1:
        raise ValueError(f"{count} instances named {old}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist for an equivalence proof.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[], metavar="PORT")
    parser.add_argument("--invert-data", metavar="REGISTER", help="put an inverter in front of the register's D pin")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--rename", nargs=2, metavar=("INSTANCE", "REGISTER"), help="give an instance a register's name")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    try:
        if len(re.findall(r"^module\s", text, re.M)) != 1:
            raise ValueError("not a flat netlist of one module")
        if args.remove_port:
            text = remove_ports(text, args.top, args.remove_port)
        if args.rename:
            text = rename_instance(text, *args.rename)
        if args.invert_data:
            text = invert_data(text, args.invert_data, args.inverter)
    except ValueError as error:
        print(f"proof_netlist: {args.netlist}: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
