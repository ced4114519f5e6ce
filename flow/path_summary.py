"""Endpoints under a slack margin, by unit and by cause, and the worst paths with their stages, from path_report.tcl."""
import argparse
import collections
import re

NUMBER = r"-?\d+(?:\.\d+)?"
PIN_LINE = re.compile(rf"^\s*((?:{NUMBER}\s+)+)([v^])\s+(\S+)\s+\((\S+)\)")


ENDPOINT_LINE = re.compile(rf"^(\S+) \(\S+\)\s+{NUMBER}\s+{NUMBER}\s+({NUMBER}) \((?:MET|VIOLATED)\)")


def read_endpoints(text):
    """(endpoint, slack) of the one-line listings, the unit listing first, then the ports' worst paths."""
    listing, ports = text.split("\nports\n")[0], text.split("\nports\n")[1].split("Startpoint: ")[0]
    def rows(part):
        return [(match.group(1), float(match.group(2))) for match in map(ENDPOINT_LINE.match, part.splitlines()) if match]
    port_rows = []
    for part in ports.split("from ")[1:]:
        found = rows(part)
        if not found:
            raise SystemExit(f"path_summary: no path from {part.split()[0]}")
        port_rows.append((part.split()[0],) + min(found, key=lambda row: row[1]))
    return rows(listing), port_rows


def read_paths(text):
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = float(re.search(rf"({NUMBER})\s+slack", block).group(1))
        arrival = block.split("data arrival time")[0]
        stages = []
        wire = 0.0
        cell = 0.0
        for line in arrival.splitlines():
            match = PIN_LINE.match(line)
            if not match:
                continue
            numbers = [float(value) for value in match.group(1).split()]
            pin = match.group(3)
            if len(numbers) == 5:
                fanout, delay = int(numbers[0]), numbers[3]
                stages.append((pin, fanout, delay))
                cell += delay
            elif len(numbers) == 3:
                wire += numbers[1]
        paths.append(dict(start=start, end=end, slack=slack, stages=stages, wire=wire, cell=cell))
    return paths


def unit(name):
    parts = name.replace("/", ".").split(".")
    if len(parts) == 1:
        return "ports"
    if parts[0] in ("u_expand", "u_staging") and len(parts) > 2:
        return ".".join(parts[:2]).split("[")[0]
    return parts[0]


def is_port(name):
    return not any(mark in name for mark in "./$")


def cause(path):
    if is_port(path["start"]) or is_port(path["end"]):
        return "port"
    if "u_ram" in path["start"] + " " + path["end"]:
        return "SRAM pin"
    if any(fanout >= 16 for _, fanout, _ in path["stages"][1:]):
        return "fanout"
    if path["wire"] >= 0.25 * (path["wire"] + path["cell"]):
        return "wire"
    return "logic depth"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()
    text = open(args.report).read()
    endpoints, port_rows = read_endpoints(text)
    paths = read_paths(text.split("\nports\n")[1])
    if not paths:
        raise SystemExit(f"path_summary: no path in {args.report}")
    print(text.split("\n\n")[0].strip())
    print(f"endpoints listed: {len(paths)}, failing: {sum(path['slack'] < 0 for path in paths)}")
    print()
    by_unit = collections.Counter(unit(path["end"]) for path in paths)
    by_cause = collections.Counter(cause(path) for path in paths)
    print("by unit of the endpoint: " + ", ".join(f"{name} {count}" for name, count in by_unit.most_common()))
    print("by cause: " + ", ".join(f"{name} {count}" for name, count in by_cause.most_common()))
    print()
    worst = {}
    for name, slack in endpoints:
        worst[unit(name)] = min(slack, worst.get(unit(name), slack))
    print("worst slack by unit, of the endpoints within 200 ps: " +
          ", ".join(f"{name} {slack:.1f}" for name, slack in sorted(worst.items(), key=lambda item: item[1])))
    print("worst slack from ports: " + ", ".join(f"{port} {slack:.1f} (at {name})" for port, name, slack in port_rows))
    if len(port_rows) != 4:
        raise SystemExit(f"path_summary: {len(port_rows)} port paths read, not 4")
    print()
    print(f"{'slack ps':>9} {'stages':>6} {'wire ps':>7} {'fanout':>6}  cause        start -> end")
    for path in sorted(paths, key=lambda path: path["slack"])[:args.worst]:
        fanout = max((stage[1] for stage in path["stages"][1:]), default=0)
        print(f"{path['slack']:9.1f} {len(path['stages']):6d} {path['wire']:7.1f} {fanout:6d}  {cause(path):12s} "
              f"{path['start']} -> {path['end']}")


if __name__ == "__main__":
    main()
