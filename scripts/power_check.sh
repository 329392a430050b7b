#!/usr/bin/env bash
# Idle and workload activity of a tsu database's netlist in Icarus, then its standard-cell power in OpenROAD
set -eu

design=$1
work=$2
mkdir -p "$work"

# Netlist of the database, so that the activity names its nets
echo "read_db $design
write_verilog $work/design.v" > "$work/write_verilog.tcl"
openroad -exit -no_init -no_splash "$work/write_verilog.tcl" > "$work/write_verilog.log"
scripts/cell_models.sh "$work/cells" > /dev/null

# Activity, idle and on the workload side by side
# Icarus cannot use the cells' edge-sensitive ifnone paths, which only give delays, so those lines are filtered.
rm -f "$work/power.vvp"
iverilog -g2012 -gno-assertions -s tsu_power_tb -o "$work/power.vvp" \
    "$work/cells/cells_R.v" "$work/cells/cells_L.v" "$work/cells/cells_SL.v" \
    tb/models/fakeregfile_128x64.sv "$work/design.v" tests/power/tsu_power_tb.sv 2>&1 | grep -v 'sorry: ifnone' || true
[ -f "$work/power.vvp" ] || { echo "power-check: FAIL the netlist does not compile"; exit 1; }
vvp -n "$work/power.vvp" +vcd="$work/idle.vcd" > "$work/idle.log" &
idle_pid=$!
vvp -n "$work/power.vvp" +workload +vcd="$work/workload.vcd" > "$work/workload.log"
wait $idle_pid
for run in idle workload; do
    grep '^power bench' "$work/$run.log"
    grep -q '^POWER BENCH PASS' "$work/$run.log" || { echo "power-check: FAIL the $run run"; exit 1; }
done

# Power
CHECK_DESIGN=$design CHECK_IDLE_VCD=$work/idle.vcd CHECK_WORKLOAD_VCD=$work/workload.vcd CHECK_SPEF=$work/typical.spef \
    openroad -exit -no_init -no_splash -log "$work/power.log" scripts/power_check.tcl > /dev/null
grep -e '^vcd' -e '^unannotated' -e '^Group' -e '^Sequential' -e '^Combinational' -e '^Clock' -e '^Macro' -e '^Total' "$work/power.log" || true
grep '^power-check' "$work/power.log"
grep -q '^power-check: PASS' "$work/power.log"
