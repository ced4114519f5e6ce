#!/usr/bin/env python3
"""Holds a rebuilt release layout to the record of its closing run: the same final layout and netlist,
byte for byte, and the same sign-off figures."""

import argparse
import hashlib
import json
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as data:
        for block in iter(lambda: data.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--record', required=True, help='release record: file hashes and figures')
    parser.add_argument('--files', nargs='+', required=True, help='the rebuilt final.def and final.v')
    parser.add_argument('--report', required=True, help="sign-off report.json of a run on the rebuilt layout")
    parser.add_argument('--figures', nargs='+', required=True, help='recorded figures that the report must match')
    parser.add_argument('--release', required=True, help='name of the recorded release, for the log')
    args = parser.parse_args()

    hashes = {}
    figures = {}
    for number, line in enumerate(open(args.record), 1):
        words = line.split()
        if not words or words[0].startswith('#'):
            continue
        if len(words) == 3 and words[1] == 'sha256':
            hashes[words[0]] = words[2]
        elif len(words) == 2:
            figures[words[0]] = float(words[1])
        else:
            sys.exit(f'check_base: cannot read line {number} of {args.record}')
    report = json.load(open(args.report))['figures']

    failed = 0
    for path in args.files:
        name = path.rsplit('/', 1)[-1]
        if name not in hashes:
            print(f'FAIL  {name}: the record holds no hash for it')
            failed += 1
            continue
        found = sha256(path)
        if found == hashes[name]:
            print(f'PASS  {name} equals release {args.release} ({found[:16]})')
        else:
            print(f'FAIL  {name} differs from release {args.release} ({found[:16]} against {hashes[name][:16]})')
            failed += 1
    for figure in args.figures:
        if figure not in figures or figure not in report:
            where = args.record if figure not in figures else args.report
            print(f'FAIL  {figure}: not in {where}')
            failed += 1
            continue
        value = figures[figure]
        if abs(report[figure] - value) <= 1e-9 * max(1.0, abs(value)) + 5e-7:
            print(f'PASS  {figure} {report[figure]:g} as recorded')
        else:
            print(f'FAIL  {figure} {report[figure]:g} against {value:g} recorded')
            failed += 1
    for figure in sorted(set(figures) - set(args.figures)):
        print(f'note  {figure} not compared: this run does not measure it, and the final layout carries it')
    print(f'check_base: {"FAIL" if failed else "PASS"}, {len(args.files)} files and {len(args.figures)} figures compared')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
