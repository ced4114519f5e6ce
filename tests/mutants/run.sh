#!/bin/sh
# every mutant of the table must fail its run with the message given, and the unchanged design must pass every run
set -u
cd "$(dirname "$0")/../.."
out=${SELFTEST_OUT:-build/bench_mutants}
jobs=${CI_THREADS:-4}
changes="eco/writeback_pending/change.patch eco/writeback_disable/change.patch"
failures=0

# release 1.2's sources, with the mutants behind their selector
rm -rf "$out"
mkdir -p "$out/src"
cp -r rtl tb "$out/src/"
for change in $changes; do
  patch -s -d "$out/src" -p1 --no-backup-if-mismatch < $change || exit 1
done
python3 -B tests/mutants/apply.py --tables tests/mutants/*.toml --src "$out/src" --list "$out/mutants.txt" || exit 1

# without optimisation the build takes about a minute instead of several, and each run stays within seconds
src=$out/src
verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-groups "$jobs" \
  --output-split-cfuncs 1000 --prefix Vbench --top-module ddu_tb -Mdir "$src/obj" -o bench \
  "$src/rtl/ddu_pkg.sv" $(ls "$src"/rtl/*.sv | grep -v _pkg.sv) sim/*.sv \
  "$src/tb/ddu_ref_pkg.sv" "$src/tb/ddu_port_checks.sv" "$src/tb/ddu_tb.sv" > "$out/build.log" 2>&1 &&
make -s -C "$src/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O0 OPT_GLOBAL=-O0 >> "$out/build.log" 2>&1 ||
  { tail -20 "$out/build.log"; echo "bench mutants: the bench did not build"; exit 1; }

# the unchanged design passes each run that the table names
cut -f 3 "$out/mutants.txt" | sort -u > "$out/runs.txt"
run=0
while read -r plusargs; do
  run=$((run + 1))
  log=$out/design_$run.log
  "$src/obj/bench" $plusargs > "$log" 2>&1
  if grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
    echo "bench mutants: design passed $plusargs"
  else
    echo "bench mutants: design did not pass $plusargs, see $log"
    failures=$((failures + 1))
  fi
done < "$out/runs.txt"

# each mutant fails its run with its message
count=0
while IFS="$(printf '\t')" read -r number name plusargs message; do
  count=$((count + 1))
  log=$out/$name.log
  "$src/obj/bench" $plusargs +mutant=$number > "$log" 2>&1
  if grep -q '^BENCH PASS' "$log"; then
    echo "bench mutants: $name passed, see $log"
    failures=$((failures + 1))
  elif grep -q "^BENCH FAIL.*$message" "$log"; then
    echo "bench mutants: $name failed: $(grep -m 1 "^BENCH FAIL.*$message" "$log")"
  else
    echo "bench mutants: $name failed without '$message', see $log"
    failures=$((failures + 1))
  fi
done < "$out/mutants.txt"

echo "bench mutants: $failures wrong of $count mutants and $run runs of the design"
[ "$failures" -eq 0 ]
