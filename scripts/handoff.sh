#!/usr/bin/env bash
# Hand-off folder of one tsu revision from its build and its last sign-off run
set -eu
cd "$(dirname "$0")/.."

revision=$1
build=$2
out=$3
signoff_dir=build/signoff/$revision
rm -rf "$out"
mkdir -p "$out/views" "$out/reports" "$out/runs"

# Every file must be there, or the hand-off fails
take() {
    [ -s "$1" ] || { echo "handoff: $revision misses $1"; exit 1; }
    cp "$1" "$2"
}

take "$build/final.gds" "$out/views/tsu.gds"
take "$build/views/tsu.lef" "$out/views/tsu.lef"
for corner in slow typical fast; do
    take "$build/views/tsu_$corner.lib" "$out/views/tsu_$corner.lib"
done
take "$build/final.v" "$out/views/tsu.v"
take "$build/final.spef" "$out/views/tsu.spef"
for mode in func shift; do
    take "$build/views/tsu_$mode.sdc" "$out/views/tsu_$mode.sdc"
done
take "$build/views/tsu_pin_order.tsv" "$out/views/tsu_pin_order.tsv"

take "$signoff_dir/report.json" "$out/reports/signoff_report.json"
for net in VDD VSS; do
    take "$signoff_dir/ir/$net.voltage.csv" "$out/reports/ir_$net.voltage.csv"
    take "$signoff_dir/ir/$net.log" "$out/reports/ir_$net.log"
done
take "$signoff_dir/power/power.log" "$out/reports/power.log"
take "$signoff_dir/power/instances.tsv" "$out/reports/power_instances.tsv"
cp runs/*.rst runs/signoff.csv "$out/runs/"

echo "handoff: $revision in $out, $(find "$out" -type f | wc -l) files"
