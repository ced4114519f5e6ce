#!/bin/sh
# builds the smoke bench and runs its tests, from the project's root
set -e
build=${BUILD:-build/ctl/smoke}
mkdir -p "$build"
verilator --binary --timing -j ${JOBS:-4} -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module ddu_smoke_tb \
  -Mdir "$build" -o smoke rtl/ddu_pkg.sv $(ls rtl/*.sv | grep -v ddu_pkg) sim/*.sv tests/smoke/ddu_smoke_tb.sv \
  > "$build/build.log"
for test in ${TESTS:-basic stress reset conflict workload}; do
  "$build/smoke" +test=$test +verilator+seed+${SEED:-1} | tee "$build/$test.log"
  grep -q "SMOKE PASS" "$build/$test.log"
done
