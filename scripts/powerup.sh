#!/usr/bin/env bash
# Core reset from power-up states with closed root clock gates, in Icarus, optionally with a fault patched into a copy of the RTL
set -eu

work=$1
fault=${2:-}
mkdir -p "$work"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell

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
echo "powerup: rtl${fault:+ with $fault}"

# Simulation
# Icarus cannot use the cells' edge-sensitive ifnone paths, which only give delays, so those lines are filtered.
rm -f "$work/powerup.vvp"
iverilog -g2012 -gno-assertions -s tsu_powerup_tb -o "$work/powerup.vvp" $sources $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    tb/models/fakeregfile_128x64.sv tests/powerup/tsu_powerup_tb.sv 2>&1 | grep -v -e 'sorry: ifnone' -e 'sorry: constant selects' || true
[ -f "$work/powerup.vvp" ] || { echo "POWERUP FAIL the design does not compile"; exit 1; }
vvp -n "$work/powerup.vvp" > "$work/powerup.log"
grep '^POWERUP FAIL [a-z0-9]* [0-9]* ' "$work/powerup.log" | head -n 12 || true
grep -v '^POWERUP FAIL [a-z0-9]* [0-9]* ' "$work/powerup.log"
[ "$(grep -c '^POWERUP PASS' "$work/powerup.log")" -eq 1 ] && ! grep -q 'POWERUP FAIL' "$work/powerup.log"
