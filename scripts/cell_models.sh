#!/usr/bin/env bash
# ASAP7 cell models for gate-level simulation, one file for each Vt
set -eu

out=$1
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
sources="asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v
         asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v"
mkdir -p "$out"

# Flop and latch outputs get 20 ps, so that in zero-delay simulation a register a few clock buffers
# further down the tree still samples the old value.
# The kit ships RVT only: LVT and SLVT copies take the same function under their own suffix, and leave
# out the UDPs, which the RVT file already defines.
for vt in R L SL; do
    for source in $sources; do
        cat "$kit/$source"
        echo
    done | sed -E -e 's/^([[:space:]]*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.02 (\2, \3);/' \
                  -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
         | if [ $vt = R ]; then cat; else awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}'; fi \
         > "$out/cells_$vt.v"
done
grep -c '^module' "$out"/cells_*.v
