#!/bin/sh
# each bad input must fail its CTRL bit 2 test with the message given, and the unchanged design must pass
set -u
cd "$(dirname "$0")/../.."
out=${SELFTEST_OUT:-build/eco2/selftest}
jobs=${CI_THREADS:-4}
changes="eco/writeback_pending/change.patch eco/writeback_disable/change.patch"
failures=0

# release 1.1 RTL under the release 1.2 testbench, and the patched RTL with the bad inputs
rm -rf "$out"
for tree in release11 faults; do
  mkdir -p "$out/$tree"
  cp -r rtl tb "$out/$tree/"
  for change in $changes; do
    patch -s -d "$out/$tree" -p1 --no-backup-if-mismatch < $change || exit 1
  done
done
mkdir -p "$out/base"
cp -r rtl tb "$out/base/"
patch -s -d "$out/base" -p1 --no-backup-if-mismatch < eco/writeback_pending/change.patch || exit 1
cp "$out"/base/rtl/*.sv "$out/release11/rtl/"
patch -s -d "$out/faults" -p1 --no-backup-if-mismatch < eco/writeback_disable/selftest.patch || exit 1

# the two trees build side by side, each with half of the threads
half=$((jobs > 1 ? jobs / 2 : 1))

build() {
  src=$out/$1
  verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-groups "$half" \
    --output-split-cfuncs 1000 --prefix Vbench --top-module ddu_tb -Mdir "$src/obj" -o bench \
    "$src/rtl/ddu_pkg.sv" $(ls "$src"/rtl/*.sv | grep -v _pkg.sv) sim/*.sv \
    "$src/tb/ddu_ref_pkg.sv" "$src/tb/ddu_port_checks.sv" "$src/tb/ddu_tb.sv" > "$src/build.log" 2>&1 &&
  make -s -C "$src/obj" -f Vbench.mk -j "$half" OPT_FAST=-O0 OPT_GLOBAL=-O0 >> "$src/build.log" 2>&1
}

# tree, plusargs, log name, and the message of the failure, or nothing where the run must pass
expect() {
  log=$out/$3.log
  "$out/$1/obj/bench" $2 > "$log" 2>&1
  if [ -z "$4" ]; then
    if grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log"; then
      echo "selftest: $3 passed"
    else
      echo "selftest: $3 did not pass, see $log"
      failures=$((failures + 1))
    fi
  elif grep -q '^BENCH PASS' "$log"; then
    echo "selftest: $3 passed its bad input, see $log"
    failures=$((failures + 1))
  elif grep -q "^BENCH FAIL.*$4" "$log"; then
    echo "selftest: $3 failed on its bad input: $(grep -m 1 "^BENCH FAIL.*$4" "$log")"
  else
    echo "selftest: $3 failed without '$4', see $log"
    failures=$((failures + 1))
  fi
}

build release11 & first=$!
build faults & second=$!
built=0
wait $first && built=$((built + 1)) || { tail -20 "$out/release11/build.log"; echo "selftest: release11 did not build"; }
wait $second && built=$((built + 1)) || { tail -20 "$out/faults/build.log"; echo "selftest: faults did not build"; }
[ "$built" -eq 2 ] || exit 1

expect faults "+test=disable_register,disable_after_reset,disable_planes,disable_open_entries,disable_cleared" \
  design ""
expect release11 "+test=disable_register" release11_register \
  "CTRL after writing 00000004: register 000 reads 00000000, expected 00000004"
expect release11 "+test=disable_after_reset" release11_reset \
  "CTRL with bit 2 set: register 000 reads 00000001, expected 00000005"
expect release11 "+test=disable_planes" release11_planes \
  "planes tiles expanded with bit 2 set: STATUS 0000000d has bit 3 set"
expect release11 "+test=disable_open_entries" release11_open_entries "whose expansion took no tracker entry"
expect release11 "+test=disable_cleared" release11_cleared "whose expansion took no tracker entry"
expect faults "+test=disable_after_reset +bad_input=1" kept_by_rst_n \
  "CTRL after rst_n: register 000 reads 00000004, expected 00000000"
expect faults "+test=disable_after_reset +bad_input=2" cleared_by_ctl_rst_n \
  "CTRL after ctl_rst_n: register 000 reads 00000001, expected 00000005"
expect faults "+test=disable_register +bad_input=3" not_read_back \
  "CTRL after writing 00000004: register 000 reads 00000000, expected 00000004"
expect faults "+test=disable_open_entries +bad_input=4" writebacks_held \
  "entry opened before bit 2 was set: tile [0-9a-f]* is still planes in memory"
expect faults "+test=disable_planes +bad_input=5" sector_tiles_held "has not returned"
expect faults "+test=disable_planes +bad_input=6" fills_uncounted \
  "FILLS with bit 2 set: register 028 reads 00000000, expected 0000000a"
expect faults "+test=disable_planes +bad_input=7" ignored \
  "planes tiles expanded with bit 2 set: STATUS 0000000d has bit 3 set"
expect faults "+test=random +seed=1 +bad_input=7" ignored_random "whose expansion took no tracker entry"
expect faults "+test=disable_cleared +bad_input=8" kept_when_cleared \
  "expanded after bit 2 was cleared: tile [0-9a-f]* is still planes in memory"
expect faults "+test=disable_register +bad_input=9" every_write \
  "CTRL after writes with bit 2 clear to other registers: register 000 reads 00000001, expected 00000005"

echo "selftest: $failures of 15 wrong"
[ "$failures" -eq 0 ]
