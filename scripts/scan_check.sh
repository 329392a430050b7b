#!/usr/bin/env bash
# Scan shift simulation of every chain of a tsu netlist (or placed database) in Icarus
set -eu

design=$1
work=$2
cut=${3:-}
mkdir -p "$work"

# Netlist
case "$design" in
    *.odb)
        netlist=$work/design.v
        echo "read_db $design
write_verilog $netlist" > "$work/write_verilog.tcl"
        openroad -exit -no_init -no_splash "$work/write_verilog.tcl" > "$work/write_verilog.log"
        ;;
    *)
        netlist=$design
        ;;
esac
echo "scan check: $design"

# Chains from the netlist
scripts/cell_models.sh "$work/cells" > /dev/null
trace_status=0
if [ -n "$cut" ]; then
    python3 scripts/scan_chains.py "$netlist" --models "$work/cells" --cut "$cut" --cut-netlist "$work/cut.v" > "$work/cut.log" || true
    grep '^cut' "$work/cut.log"
    netlist=$work/cut.v
fi
python3 scripts/scan_chains.py "$netlist" --models "$work/cells" --json "$work/chains.json" \
    --plusargs "$work/chains.args" || trace_status=$?

# Shift simulation
# Icarus cannot use the cells' edge-sensitive ifnone paths, which only give delays, so those lines are filtered.
rm -f "$work/scan.vvp"
iverilog -g2012 -o "$work/scan.vvp" -s tsu_scan_tb \
    "$work/cells/cells_R.v" "$work/cells/cells_L.v" "$work/cells/cells_SL.v" \
    tb/models/fakeregfile_128x64.sv "$netlist" tests/scan/tsu_scan_tb.sv 2>&1 | grep -v 'sorry: ifnone' || true
[ -f "$work/scan.vvp" ] || { echo "SCAN FAIL the netlist does not compile"; exit 1; }
vvp -n "$work/scan.vvp" $(cat "$work/chains.args") | tee "$work/scan.log"

if [ "$trace_status" -ne 0 ]; then
    echo "SCAN FAIL the chains do not trace from scan_in to scan_out"
    exit 1
fi
[ "$(grep -c '^SCAN PASS' "$work/scan.log")" -eq 1 ] && ! grep -q 'SCAN FAIL' "$work/scan.log"
