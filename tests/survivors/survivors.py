# writes the design and each mutant of the table into its own copy of the speed grade's sources, and judges the
# port traces and watches of their runs

import argparse
import gzip
import json
import pathlib
import shutil
import subprocess
import sys
import tomllib

SOURCES = "rtl_1125"
DESIGN = "design"
PREFIX = "grade survivors:"


def load(table):
    rows = tomllib.loads(pathlib.Path(table).read_text())
    survivors = rows.get("survivor", [])
    controls = rows.get("control", [])
    if not survivors:
        sys.exit(f"{PREFIX} no survivor in {table}")
    keys = ("name", "found", "file", "line", "text", "replace")
    names = set()
    for row in survivors + controls:
        missing = [key for key in keys if key not in row]
        if missing:
            sys.exit(f"{PREFIX} {row.get('name', '?')} has no {', '.join(missing)}")
        if row["name"] in names or row["name"] == DESIGN:
            sys.exit(f"{PREFIX} name {row['name']} is used twice")
        names.add(row["name"])
    for row in survivors:
        for key in ("reason", "ports", "watch"):
            if key not in row:
                sys.exit(f"{PREFIX} survivor {row['name']} has no {key}")
    for row in controls:
        if row.get("expect") not in ("ports", "watch"):
            sys.exit(f"{PREFIX} control {row['name']} expects neither ports nor watch")
        if row["expect"] == "watch" and "watch" not in row:
            sys.exit(f"{PREFIX} control {row['name']} names no watch")
    return survivors, controls


# the runs of the sign-off bench, named as sign-off names them, with the first clock's period added last
def runs(design):
    facts = json.loads(pathlib.Path(design).read_text())
    period = facts["clocks"][0]["period_ns"]
    lines = []
    for plusargs in facts["bench"]["plusargs"]:
        name = ",".join(word.lstrip("+") for word in plusargs.split())
        lines.append(f"{name}\t+verilator+seed+1 {plusargs} +period_ns={period}")
    return lines


def write(arguments):
    survivors, controls = load(arguments.table)
    out = pathlib.Path(arguments.out)
    apply = pathlib.Path(__file__).resolve().parent.parent / "mutants" / "apply.py"
    builds = [DESIGN]

    for row in [None] + survivors + controls:
        name = DESIGN if row is None else row["name"]
        src = out / name / "src"
        if src.exists():
            shutil.rmtree(src)
        shutil.copytree(SOURCES, src / "rtl")
        if row is None:
            continue
        if not row["file"].startswith(SOURCES + "/"):
            sys.exit(f"{PREFIX} {name}: {row['file']} is not in {SOURCES}/")

        # the mutants' table holds one row, switched on by +mutant=1
        single = {key: row[key] for key in ("name", "found", "line", "text", "replace")}
        single["file"] = "rtl/" + row["file"][len(SOURCES) + 1:]
        single["plusargs"] = ""
        single["message"] = ""
        table = out / name / "mutant.toml"
        table.write_text("[[mutant]]\n" + "".join(f"{key} = {json.dumps(value)}\n" for key, value in single.items()))
        result = subprocess.run([sys.executable, "-B", str(apply), "--tables", str(table), "--src", str(src)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"{PREFIX} {name} was not written: {(result.stdout + result.stderr).strip()}")
        builds.append(name)

    (out / "builds.txt").write_text("\n".join(builds) + "\n")
    (out / "runs.txt").write_text("\n".join(runs(arguments.design)) + "\n")
    print(f"{PREFIX} design and {len(builds) - 1} mutants written into {out}")


class Run:
    def __init__(self, path):
        self.ports = {}
        self.watches = []
        self.counts = {}
        self.others = []
        self.problem = None
        packed = path.with_suffix(".log.gz")
        if path.exists():
            text = path.read_text(errors="replace")
        elif packed.exists():
            text = gzip.decompress(packed.read_bytes()).decode(errors="replace")
        else:
            self.problem = "no log"
            return
        code = path.with_suffix(".rc")
        status = code.read_text().strip() if code.exists() else "none"
        bench = []
        for line in text.splitlines():
            if line.startswith("PORT "):
                fields = line.split()
                if len(fields) != 4:
                    self.problem = f"unread trace line '{line[:60]}'"
                    continue
                self.ports.setdefault(fields[2], []).append((int(fields[1]), fields[3]))
            elif line.startswith("WATCH "):
                self.watches.append(line)
            elif line.startswith("COUNT "):
                fields = line.split()
                self.counts.setdefault(fields[1], []).append(f"{fields[2]} {fields[3]}")
            elif line.startswith("MUTANT "):
                self.others.append(line)
            elif not line.startswith("- ") and line.strip():
                bench.append(line)
        if self.problem:
            return
        if status != "0":
            self.problem = f"exit {status}"
        elif any(line.startswith("BENCH FAIL") or "%Error" in line for line in bench):
            self.problem = next(line for line in bench if line.startswith("BENCH FAIL") or "%Error" in line)[:100]
        elif not bench or bench[-1] != "BENCH PASS":
            self.problem = "no BENCH PASS at the end"
        elif not self.ports:
            self.problem = "no port trace"

    def watch_names(self):
        return sorted({line.split()[1] for line in self.watches})


# edges at which a port's value differs, from the changes that each trace printed
def differing(design, mutant):
    end = 1 + max(edge for run in (design, mutant) for changes in run.ports.values() for edge, _ in changes)
    ports = {}
    for port in sorted(set(design.ports) | set(mutant.ports)):
        seen = dict(design.ports.get(port, []))
        other = dict(mutant.ports.get(port, []))
        if seen == other:
            continue
        edges = sorted(set(seen) | set(other)) + [end]
        value = [None, None]
        count = 0
        first = None
        for edge, following in zip(edges, edges[1:]):
            value = [seen.get(edge, value[0]), other.get(edge, value[1])]
            if value[0] != value[1]:
                count += following - edge
                first = edge if first is None else first
        ports[port] = (count, first)
    return {port: value for port, value in ports.items() if value[0]}


# reads presented by both at the same edges and address, the mutant's with another tag; a read is a stretch of edges
# over which valid, address and tag stay as they are
def reads_retagged(design, mutant):
    names = ("l2_rd_req_valid", "l2_rd_req_addr", "l2_rd_req_tag")
    changes = {}
    for side, run in enumerate((design, mutant)):
        for name in names:
            for edge, value in run.ports.get(name, []):
                changes.setdefault(edge, {})[(side, name)] = value
    state = {}
    count = 0
    previous = None
    for edge in sorted(changes):
        state.update(changes[edge])
        valid, address, tag, other_valid, other_address, other_tag = (
            state.get((side, name)) for side in (0, 1) for name in names)
        now = (valid, address, tag, other_valid, other_address, other_tag)
        apart = valid == other_valid == "1" and address == other_address and tag != other_tag
        if apart and now != previous:
            count += 1
        previous = now if apart else None
    return count


def describe(ports):
    return ", ".join(f"{port} at {count} edges from edge {first}" for port, (count, first) in ports.items())


def judge(arguments):
    survivors, controls = load(arguments.table)
    out = pathlib.Path(arguments.out)
    runs_file = out / "runs.txt"
    if not runs_file.exists():
        sys.exit(f"{PREFIX} no {runs_file}")
    names = [line.split("\t")[0] for line in runs_file.read_text().splitlines() if line]
    failures = 0

    design = {}
    for index, run in enumerate(names, start=1):
        design[run] = Run(out / DESIGN / "runs" / f"{index}.log")
        result = design[run]
        if result.problem:
            print(f"{PREFIX} design {run}: {result.problem}, FAIL")
            failures += 1
        elif result.watches:
            print(f"{PREFIX} design {run}: watch {', '.join(result.watch_names())} reached, FAIL")
            failures += 1
        else:
            print(f"{PREFIX} design {run}: BENCH PASS, no watch reached")

    for row in survivors:
        allowed = set(row["ports"])
        for index, run in enumerate(names, start=1):
            result = Run(out / row["name"] / "runs" / f"{index}.log")
            reference = design[run]
            counts = "; ".join(result.counts.get(row["watch"], ["no count"]))
            if result.problem or reference.problem:
                print(f"{PREFIX} {row['name']} {run}: {result.problem or 'design run ' + reference.problem}, FAIL")
                failures += 1
                continue
            if "marker" in row and row["marker"] not in result.others:
                print(f"{PREFIX} {row['name']} {run}: no line '{row['marker']}', so the mutant is not in place, FAIL")
                failures += 1
                continue
            ports = differing(reference, result)
            beyond = {port: value for port, value in ports.items() if port not in allowed}
            verdict = []
            if not ports:
                verdict.append("ports equal")
            elif beyond:
                verdict.append(f"{describe(beyond)} beyond the expectation")
            else:
                verdict.append(f"{describe(ports)} as allowed")
            if "l2_rd_req_tag" in ports:
                verdict.append(f"{reads_retagged(reference, result)} reads at the design's edges and addresses "
                               f"with another tag")
            if result.watches:
                verdict.append(f"watch {', '.join(result.watch_names())} reached ({len(result.watches)} lines)")
            else:
                verdict.append(f"watch {row['watch']} silent ({counts})")
            bad = beyond or result.watches
            failures += 1 if bad else 0
            print(f"{PREFIX} {row['name']} {run}: {', '.join(verdict)}{', FAIL' if bad else ''}")

    for row in controls:
        hits = []
        for index, run in enumerate(names, start=1):
            result = Run(out / row["name"] / "runs" / f"{index}.log")
            reference = design[run]
            if reference.problem:
                continue
            if row["expect"] == "ports":
                ports = differing(reference, result) if result.ports else {}
                if ports:
                    hits.append(f"{run} ({len(ports)} ports)")
            elif row["watch"] in result.watch_names():
                lines = sum(line.split()[1] == row["watch"] for line in result.watches)
                hits.append(f"{run} ({lines} line{'s' if lines > 1 else ''})")
        what = "traces" if row["expect"] == "ports" else f"watch {row['watch']}"
        if hits:
            print(f"{PREFIX} control {row['name']} differs as it must: {what} in {len(hits)} of {len(names)} runs: "
                  f"{', '.join(hits)}")
        else:
            print(f"{PREFIX} control {row['name']}: {what} unchanged in every run, FAIL")
            failures += 1

    print(f"{PREFIX} {failures} failures in {len(survivors)} survivors, {len(controls)} controls and {len(names)} runs")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("write", "judge"))
    parser.add_argument("--table", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", default="design_1125.json")
    arguments = parser.parse_args()
    if arguments.step == "write":
        write(arguments)
        return 0
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
