# writes the mutants of the tables into a copy of the RTL, each behind a test of selftest_mutant, so that one build
# carries them all and +mutant=N picks one

import argparse
import pathlib
import re
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", nargs="+", required=True)
    parser.add_argument("--src", required=True, help="copy of the sources, holding rtl/")
    parser.add_argument("--list", help="file that receives one line per mutant: number, name, plusargs, message")
    arguments = parser.parse_args()

    mutants = []
    for table in sorted(arguments.tables):
        mutants += tomllib.loads(pathlib.Path(table).read_text()).get("mutant", [])
    if not mutants:
        sys.exit("apply: no mutant in the table")
    source = pathlib.Path(arguments.src)
    files = {}
    rows = []
    names = set()
    errors = 0

    for number, mutant in enumerate(mutants, start=1):
        for key in ("name", "found", "file", "line", "text", "replace", "plusargs", "message"):
            if key not in mutant:
                print(f"apply: mutant {number} has no '{key}'")
                errors += 1
        if errors:
            continue
        if mutant["name"] in names:
            print(f"apply: mutant name {mutant['name']} is used twice")
            errors += 1
        names.add(mutant["name"])
        if "{on}" not in mutant["replace"]:
            print(f"apply: the replacement of {mutant['name']} has no {{on}}")
            errors += 1
            continue
        path = source / mutant["file"]
        if path not in files:
            if not path.exists():
                print(f"apply: {mutant['name']}: no file {mutant['file']}")
                errors += 1
                continue
            files[path] = path.read_text().split("\n")
        lines = files[path]
        index = mutant["line"] - 1
        if index < 0 or index >= len(lines) or lines[index].count(mutant["text"]) != 1:
            print(f"apply: {mutant['name']}: '{mutant['text']}' is not on line {mutant['line']} of {mutant['file']} "
                  "exactly once")
            errors += 1
            continue
        guard = f"(ddu_pkg::selftest_mutant == {number})"
        lines[index] = lines[index].replace(mutant["text"], mutant["replace"].replace("{on}", guard))
        rows.append(f"{number}\t{mutant['name']}\t{mutant['plusargs']}\t{mutant['message']}")

    if errors:
        sys.exit(f"apply: {errors} errors")

    # the selector, in the package and at the top
    package = source / "rtl/ddu_pkg.sv"
    top = source / "rtl/ddu.sv"
    for path in (package, top):
        if path not in files:
            files[path] = path.read_text().split("\n")
    end = [i for i, line in enumerate(files[package]) if line.strip() == "endpackage"]
    if len(end) != 1:
        sys.exit("apply: ddu_pkg.sv has no single endpackage line")
    files[package].insert(end[0], "  int selftest_mutant = 0;")
    end = [i for i, line in enumerate(files[top]) if line.strip() == "endmodule"]
    if len(end) != 1:
        sys.exit("apply: ddu.sv has no single endmodule line")
    files[top].insert(end[0], '  initial if (!$value$plusargs("mutant=%d", ddu_pkg::selftest_mutant)) '
                               'ddu_pkg::selftest_mutant = 0;')

    for path, lines in files.items():
        path.write_text("\n".join(lines))
    if arguments.list:
        pathlib.Path(arguments.list).write_text("\n".join(rows) + "\n")
    print(f"apply: {len(rows)} mutants written into {source}")


if __name__ == "__main__":
    main()
