#!/bin/sh
# each bad input must fail its STATUS bit 3 test with the message given, and the unchanged design must pass
set -u
cd "$(dirname "$0")/../.."
out=${SELFTEST_OUT:-build/eco/selftest}
jobs=${CI_THREADS:-4}
change=eco/writeback_pending/change.patch
failures=0

# release 1.0 RTL under the release 1.1 testbench, and the patched RTL with the bad inputs
rm -rf "$out"
for tree in release10 faults; do
  mkdir -p "$out/$tree"
  cp -r rtl tb "$out/$tree/"
  patch -s -d "$out/$tree" -p1 --no-backup-if-mismatch < $change || exit 1
done
cp rtl/*.sv "$out/release10/rtl/"
patch -s -d "$out/faults" -p1 --no-backup-if-mismatch < eco/writeback_pending/selftest.patch || exit 1

build() {
  src=$out/$1
  verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-groups "$jobs" \
    --output-split-cfuncs 1000 --prefix Vbench --top-module ddu_tb -Mdir "$src/obj" -o bench \
    "$src/rtl/ddu_pkg.sv" $(ls "$src"/rtl/*.sv | grep -v _pkg.sv) sim/*.sv \
    "$src/tb/ddu_ref_pkg.sv" "$src/tb/ddu_port_checks.sv" "$src/tb/ddu_tb.sv" > "$src/build.log" 2>&1 &&
  make -s -C "$src/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O0 OPT_GLOBAL=-O0 >> "$src/build.log" 2>&1 ||
    { tail -20 "$src/build.log"; echo "selftest: $1 did not build"; exit 1; }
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

build release10
build faults

expect faults "+test=e1_pending_invalidate,e1_pending_full,pending_after_reset,e2_pending_every_register" \
  design ""
expect release10 "+test=e1_pending_invalidate" release10_invalidate \
  "STATUS with write-backs waiting for their epoch: STATUS reads 00000005, expected 0000000d"
expect release10 "+test=e1_pending_full" release10_full \
  "STATUS with all 16 write-back entries open: STATUS reads 00000005, expected 0000000d"
expect release10 "+test=pending_after_reset" release10_reset \
  "STATUS with write-backs waiting: STATUS reads 00000005, expected 0000000d"
expect release10 "+test=e2_pending_every_register" release10_registers \
  "STATUS with two entries open: STATUS reads 00000005, expected 0000000d"
expect release10 "+test=r1_invalidate_drain" release10_drain "has bit 3 clear while a tracker entry is open"
expect faults "+test=e1_pending_invalidate +bad_input=1" held_late "BUSY clear before bit 3"
expect faults "+test=e1_pending_full +bad_input=2" entryless_counted \
  "STATUS after the 16 write-backs: STATUS reads 0000000d, expected 00000005"
expect faults "+test=pending_after_reset +bad_input=3" wrong_reset \
  "STATUS after ctl_rst_n: STATUS reads 00000005, expected 0000000d"
expect faults "+test=e2_pending_every_register +bad_input=4" every_register \
  "two entries open, bit 3 clear: register 000 reads 00000009, expected 00000001"

echo "selftest: $failures of 10 wrong"
[ "$failures" -eq 0 ]
