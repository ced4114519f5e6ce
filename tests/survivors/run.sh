#!/bin/sh
# the design and every mutant of the table, each in its own copy of rtl_1125/, built with the port trace and the
# watches and run over the twelve runs of the sign-off bench; the traces and watches are then judged
set -u
cd "$(dirname "$0")/../.."
out=${GRADE_SURVIVORS_OUT:-build/grade_survivors}
jobs=${THREADS:-4}
table=tests/survivors/grade.toml
tb=build/eco3/src/tb

# one build, named by its folder
build() {
  src=$out/$1/src
  verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --output-split-cfuncs 1000 --prefix Vbench --top-module ddu_tb -Mdir "$src/obj" -o bench \
    sim/*.sv "$src/rtl/ddu_pkg.sv" $(ls "$src"/rtl/*.sv | grep -v _pkg.sv) \
    "$tb/ddu_ref_pkg.sv" "$tb/ddu_port_checks.sv" "$tb/ddu_tb.sv" tests/survivors/ports.sv tests/survivors/watches.sv \
    > "$out/$1/build.log" 2>&1 &&
  make -s -C "$src/obj" -f Vbench.mk OPT_FAST=-O0 OPT_GLOBAL=-O0 >> "$out/$1/build.log" 2>&1 &&
  mv "$src/obj/bench" "$out/$1/bench"
  status=$?
  # the objects of one build take about 250 MB
  rm -rf "$src/obj"
  echo "$status" > "$out/$1/build.rc"
  if [ "$status" -eq 0 ]; then
    echo "grade survivors: $1 built"
  else
    echo "grade survivors: $1 did not build, see $out/$1/build.log"
  fi
}

# one run of one build; the mutants are switched on by +mutant=1
run() {
  index=$2
  plusargs=$(sed -n "${index}p" "$out/runs.txt" | cut -f 2)
  [ "$1" = design ] || plusargs="$plusargs +mutant=1"
  mkdir -p "$out/$1/runs"
  log=$out/$1/runs/$index.log
  # a run that hangs is stopped and fails
  timeout 300 "$out/$1/bench" $plusargs > "$log" 2>&1
  echo $? > "$out/$1/runs/$index.rc"
}

case ${1:-all} in
  build) build "$2"; exit 0 ;;
  run) run "$2" "$3"; exit 0 ;;
esac

for file in "$tb/ddu_ref_pkg.sv" "$tb/ddu_port_checks.sv" "$tb/ddu_tb.sv"; do
  [ -f "$file" ] || { echo "grade survivors: no $file, the patched testbench is not built"; exit 1; }
done
command -v verilator > /dev/null || { echo "grade survivors: no verilator"; exit 1; }

rm -rf "$out"
mkdir -p "$out"
start=$(date +%s)
python3 -B tests/survivors/survivors.py write --table $table --out "$out" || exit 1

# builds, then runs, each in as many processes as jobs allows
xargs -P "$jobs" -I NAME sh tests/survivors/run.sh build NAME < "$out/builds.txt"
count=$(wc -l < "$out/runs.txt")
while read -r name; do
  if [ "$(cat "$out/$name/build.rc" 2>/dev/null)" = 0 ]; then
    seq "$count" | sed "s/^/$name /"
  fi
done < "$out/builds.txt" | xargs -P "$jobs" -L 1 sh tests/survivors/run.sh run

python3 -B tests/survivors/survivors.py judge --table $table --out "$out"
status=$?
# the traces take about 11 MB a build
gzip -f "$out"/*/runs/*.log
echo "grade survivors: $(($(date +%s) - start)) s with $jobs jobs"
exit $status
