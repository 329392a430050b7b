#!/usr/bin/env bash
# Four-state reset check in Icarus, on the RTL or on a netlist, optionally with a fault patched into a copy of the RTL
set -eu

work=$1
design=${2:-rtl}
fault=${3:-}
mkdir -p "$work"
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell

# Sources
case "$design" in
    rtl)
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
        sources="$sources $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
        ;;
    *.odb)
        echo "read_db $design
write_verilog $work/design.v" > "$work/write_verilog.tcl"
        openroad -exit -no_init -no_splash "$work/write_verilog.tcl" > "$work/write_verilog.log"
        scripts/cell_models.sh "$work/cells" > /dev/null
        sources="$work/cells/cells_R.v $work/cells/cells_L.v $work/cells/cells_SL.v $work/design.v"
        ;;
    *)
        scripts/cell_models.sh "$work/cells" > /dev/null
        sources="$work/cells/cells_R.v $work/cells/cells_L.v $work/cells/cells_SL.v $design"
        ;;
esac
echo "xcheck: $design${fault:+ with $fault}"

# Simulation
# Icarus cannot use the cells' edge-sensitive ifnone paths, which only give delays, so those lines are filtered.
rm -f "$work/xcheck.vvp"
iverilog -g2012 -gno-assertions -s tsu_xcheck_tb -o "$work/xcheck.vvp" $sources \
    tb/models/fakeregfile_128x64.sv tests/xcheck/tsu_xcheck_tb.sv 2>&1 | grep -v -e 'sorry: ifnone' -e 'sorry: constant selects' || true
[ -f "$work/xcheck.vvp" ] || { echo "XCHECK FAIL the design does not compile"; exit 1; }
vvp -n "$work/xcheck.vvp" > "$work/xcheck.log"
grep '^XCHECK FAIL .* t=' "$work/xcheck.log" | head -n 5 || true
grep -v '^XCHECK FAIL .* t=' "$work/xcheck.log"
[ "$(grep -c '^XCHECK PASS' "$work/xcheck.log")" -eq 1 ] && ! grep -q 'XCHECK FAIL' "$work/xcheck.log"
