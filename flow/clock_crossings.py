#!/usr/bin/env python3
"""Worst setup and hold of the register paths between clk and ctl_clk, and each clock's mean register
arrival, from the timing table of one sign-off run's mode and corner (timing/MODE/CORNER/sta.tsv)."""
import sys
from collections import defaultdict


def instance(pin):
    return pin.rsplit("/", 1)[0]


def main(path):
    clock_of = {}
    arrivals = defaultdict(list)
    slacks = []
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                clock_of[instance(fields[2])] = fields[1]
                arrivals[fields[1]].append(float(fields[3]))
            elif fields[0] == "slack" and fields[3] == "0":
                slacks.append((fields[1], float(fields[4]), fields[5], fields[6]))
    if not arrivals or not slacks:
        sys.exit(f"{path}: no sink or slack lines")

    worst = {}
    for side, slack, end, start in slacks:
        launch = clock_of.get(instance(start))
        capture = clock_of.get(instance(end))
        if launch is None or capture is None or launch == capture:
            continue
        key = (side, launch, capture)
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, start, end)

    means = {clock: sum(values) / len(values) for clock, values in arrivals.items()}
    for clock in sorted(means):
        print(f"{clock}: {len(arrivals[clock])} registers, mean clock arrival {means[clock] * 1000:.1f} ps")
    print(f"ctl_clk ahead of clk by {(means['clk'] - means['ctl_clk']) * 1000:.1f} ps")
    if not worst:
        sys.exit(f"{path}: no register path between the two clocks")
    for (side, launch, capture), (slack, start, end) in sorted(worst.items()):
        check = "setup" if side == "max" else "hold"
        print(f"{check} {launch} -> {capture}: {slack * 1000:+.1f} ps, {start} -> {end}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: clock_crossings.py RUN/timing/MODE/CORNER/sta.tsv")
    main(sys.argv[1])
