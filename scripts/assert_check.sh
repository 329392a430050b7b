#!/usr/bin/env bash
# The bench with the RTL's assertions on, in Verilator, optionally with a fault patched into a copy of the RTL.
# The sign-off bench builds without assertions, so this run is what checks them.
set -eu

work=$1
fault=${2:-}
mkdir -p "$work"
tests=${ASSERT_TESTS:-"workload reset_core reset_pmc config backpressure latency_random bank_pairs phases rename"}

# Sources
rtl_root=.
if [ -n "$fault" ]; then
    rm -rf "$work/copy"
    mkdir -p "$work/copy"
    cp -r rtl "$work/copy/"
    patch -s -p1 -d "$work/copy" < "$fault"
    rtl_root=$work/copy
fi
sources="$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"
sources=$(for file in $sources; do echo "$rtl_root/$file"; done)

# Build
rm -rf "$work/obj"
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --Mdir "$work/obj" --top-module tsu_tb -o bench -Itb \
    tb/models/fakeregfile_128x64.sv tb/models/clock_gate_cell.sv $sources tb/tsu_tb.sv > "$work/build.log" 2>&1 || {
    tail -n 20 "$work/build.log"
    echo "ASSERT FAIL: the bench did not build"
    exit 1
}

# Runs
failed=0
for test in $tests; do
    log="$work/$test.log"
    if "$work/obj/bench" +verilator+seed+1 +test=$test +period_ns=1.29 > "$log" 2>&1 \
        && grep -q "^BENCH PASS" "$log" && ! grep -q "Assertion failed" "$log"; then
        echo "assert-check: $test passed"
    else
        grep -m 3 -E "Assertion failed|BENCH FAIL|Error" "$log" || tail -n 3 "$log"
        echo "assert-check: $test FAILED"
        failed=$((failed + 1))
    fi
done
if [ "$failed" -ne 0 ]; then
    echo "ASSERT FAIL: $failed runs failed"
    exit 1
fi
echo "ASSERT PASS"
