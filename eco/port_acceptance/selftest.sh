#!/bin/sh
# every new test must pass on the patched RTL, and those that release 1.2's RTL fails must fail there with the message given
set -u
cd "$(dirname "$0")/../.."
out=${SELFTEST_OUT:-build/eco3/selftest}
jobs=${CI_THREADS:-4}
earlier="eco/writeback_pending/change.patch eco/writeback_disable/change.patch"
change=eco/port_acceptance/change.patch
failures=0

# the testbench hunks of the change alone, for the tree with release 1.2's RTL
tb_part() {
  awk '/^--- / { header = $0; next }
       /^[+][+][+] / { keep = $2 ~ /^b\/tb\//; if (keep) print header }
       keep' "$1"
}

rm -rf "$out"
for tree in release12 patched faults; do
  mkdir -p "$out/$tree"
  cp -r rtl tb "$out/$tree/"
  for patch in $earlier; do
    patch -s -d "$out/$tree" -p1 --no-backup-if-mismatch < $patch || exit 1
  done
done
tb_part $change > "$out/tb.patch"
patch -s -d "$out/release12" -p1 --no-backup-if-mismatch < "$out/tb.patch" || exit 1
patch -s -d "$out/patched" -p1 --no-backup-if-mismatch < $change || exit 1
patch -s -d "$out/faults" -p1 --no-backup-if-mismatch < $change || exit 1
patch -s -d "$out/faults" -p1 --no-backup-if-mismatch < eco/port_acceptance/selftest.patch || exit 1

# the three trees build side by side, each with a third of the threads
half=$((jobs > 2 ? jobs / 3 : 1))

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
      echo "selftest: $3 did not pass: $(grep -m 1 '^BENCH FAIL' "$log")"
      failures=$((failures + 1))
    fi
  elif grep -q '^BENCH PASS' "$log"; then
    echo "selftest: $3 passed its bad input, see $log"
    failures=$((failures + 1))
  elif grep -m 1 '^BENCH FAIL' "$log" | grep -q "$4"; then
    echo "selftest: $3 failed on its bad input: $(grep -m 1 '^BENCH FAIL' "$log")"
  else
    echo "selftest: $3 failed first without '$4', see $log"
    failures=$((failures + 1))
  fi
}

build release12 & first=$!
build patched & second=$!
build faults & third=$!
built=0
wait $first && built=$((built + 1)) || { tail -20 "$out/release12/build.log"; echo "selftest: release12 did not build"; }
wait $second && built=$((built + 1)) || { tail -20 "$out/patched/build.log"; echo "selftest: patched did not build"; }
wait $third && built=$((built + 1)) || { tail -20 "$out/faults/build.log"; echo "selftest: faults did not build"; }
[ "$built" -eq 3 ] || exit 1

stale="accepted with tag [0-9a-f]* while the read of line [0-9a-f]* with the same tag, accepted at cycle [0-9]*, has not returned"
expect release12 "+test=stray_return_tags" release12_tags "$stale"
expect release12 "+test=stray_return_random +seed=1" release12_random "$stale"
expect release12 "+test=axi_ready_in_reset" release12_axi "write address accepted while rst_n holds the unit in reset"
expect patched "+test=stray_return_tags" tags ""
expect patched "+test=stray_return_repeated" repeated ""
expect patched "+test=stray_return_random +seed=1" random ""
expect patched "+test=axi_ready_in_reset" axi ""

expect faults "+test=stray_return_repeated +bad_input=1" judged_by_allocation "$stale"
expect faults "+test=stray_return_random +seed=1 +bad_input=1" judged_by_allocation_random "$stale"
expect faults "+test=stray_return_tags +bad_input=2" judged_again_from_skid "returned wrong data"
expect faults "+test=axi_ready_in_reset +bad_input=3" reset_off_phase "rst_n changed in the second clk cycle of a ctl_clk cycle"

echo "selftest: $failures of 11 wrong"
[ "$failures" -eq 0 ]
