#!/usr/bin/env python3
"""Failing registers of a stage's timing by kind of end, from the layout stage's table of failing
paths (one line a register: slack, skew, wire and distance in ps and um)."""
import csv
import sys


def kind(row):
    if row["end"].endswith("/ENA"):
        return "clock gate enable"
    if row["check"] == "output_delay":
        return "output port"
    return "register"


def main(path):
    with open(path) as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows:
        print(f"{path}: no failing register")
        return
    kinds = {}
    for row in rows:
        entry = kinds.setdefault(kind(row), [0, 0.0, 0.0])
        slack = float(row["slack"])
        entry[0] += 1
        entry[1] += slack
        entry[2] = min(entry[2], slack)
    total = sum(float(row["slack"]) for row in rows)
    print(f"{len(rows)} failing registers, worst {min(float(row['slack']) for row in rows):.1f} ps, sum {total:.1f} ps")
    for name, (count, slack_sum, worst) in sorted(kinds.items(), key=lambda item: item[1][1]):
        print(f"  {name}: {count}, worst {worst:.1f} ps, sum {slack_sum:.1f} ps")
    for row in rows:
        print(f"  {float(row['slack']):7.1f} {row['register']} from {row['start']}: skew {float(row['skew']):.1f}, "
              f"wire {float(row['wire']):.1f} ps, {float(row['distance']):.0f} um, setup {float(row['setup']):.1f} ps")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: failing_summary.py STAGE_failing.tsv")
    main(sys.argv[1])
