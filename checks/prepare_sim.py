#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

from cell_models import write_models
from layout import CheckError, read_lef, read_netlist, trace_chains

CHECKS = Path(__file__).resolve().parent
BENCHES = {"xprop": "xprop_tb.sv", "ctrl-bit": "ctrl_bit_tb.sv"}


def module_names(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    return names


def netlist_files(netlist, design, args, out):
    others = write_models(set(design.instances.values()), args.kit_models, out / "cells.v")
    missing = sorted(set(others) - module_names(args.macro_models))
    if missing:
        raise CheckError(f"no model of {', '.join(missing)}")
    return [out / "cells.v", *args.macro_models, netlist]


def prepare_scan(args, out):
    design = read_netlist(args.netlist, args.top)
    with open(args.targets, "rb") as handle:
        scan = tomllib.load(handle)["scan"]
    _, chains = trace_chains(design, read_lef(args.lef), scan["chains"], scan["clock_ports"])
    problems = [f"chain {c.index}: {p}" for c in chains for p in c.problems]
    if problems:
        raise CheckError("; ".join(problems[:3]))
    lengths = [len(c.flops) for c in chains]
    (out / "chains.svh").write_text(
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int SHIFTS = {max(lengths) + 64};\n"
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(n) for n in lengths)}}};\n"
        f"localparam bit INVERTED [CHAINS] = '{{{', '.join(str(int(c.inverted)) for c in chains)}}};\n")
    files = netlist_files(args.netlist, design, args, out) + [CHECKS / "scan_shift_tb.sv"]
    print(f"scan: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops traced in {args.netlist}")
    return files


def prepare_bench(args, out):
    if args.netlist:
        design = read_netlist(args.netlist, args.top)
        files = netlist_files(args.netlist, design, args, out)
    else:
        if not args.rtl:
            raise CheckError("no RTL given")
        packages_first = sorted(args.rtl, key=lambda path: not path.endswith("_pkg.sv"))
        files = [*args.macro_models, *packages_first]
    return files + [CHECKS / BENCHES[args.kind]]


def main():
    parser = argparse.ArgumentParser(description="File lists for the scan shift, reset and register simulations.")
    parser.add_argument("kind", choices=["scan", *BENCHES])
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--rtl", nargs="*", default=[])
    parser.add_argument("--top", default="ddu")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--targets", default=str(CHECKS / "targets.toml"))
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        if args.kind == "scan":
            if not args.netlist:
                raise CheckError("no netlist given")
            files = prepare_scan(args, out)
        else:
            files = prepare_bench(args, out)
        for path in files:
            if not Path(path).is_file():
                raise CheckError(f"{path} is missing")
    except (CheckError, OSError, KeyError) as error:
        print(f"{args.kind}: could not prepare the simulation: {error}")
        return 1
    lines = [f"+incdir+{out.resolve()}"] + [str(Path(p).resolve()) for p in files]
    (out / "files.f").write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
