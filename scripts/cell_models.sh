#!/bin/bash
# Writes simulation models of the kit's cells in every threshold flavor into OUT and prints their paths.
# Usage: cell_models.sh OUT
# The kit ships Verilog models for the RVT cells only. The LVT and SLVT cells have the same function, so
# their models are run-time copies with the flavor renamed, and the physical cells get empty modules.
# Flops and latches get 10 ps from clock to output in the copies. Every other cell has no delay, so a clock
# edge then reaches every register through any depth of buffers and gates before the first output moves.
# Each file is written beside its place and renamed, so simulations running side by side never read half a file.
set -euo pipefail
out=$1
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"

sources=("$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$models"/asap7sc7p5t_SEQ_RVT_TT_220101.v)
for source in "${sources[@]}" "$models/empty.v"; do
    if [ ! -f "$source" ]; then
        echo "cell_models.sh: $source is missing" >&2
        exit 1
    fi
done

for flavor in R L SL; do
    for source in "${sources[@]}" "$models/empty.v"; do
        target=$out/$(basename "$source" .v)_$flavor.v
        sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" \
            -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' "$source" > "$target.$$"
        mv "$target.$$" "$target"
        echo "$target"
    done

    # Physical cells that the kit's empty.v leaves out
    target=$out/physical_$flavor.v
    for cell in DECAPx2b TAPCELL_WITH_FILLER; do
        printf "module %s_ASAP7_75t_%s;\nendmodule\n" $cell $flavor
    done > "$target.$$"
    mv "$target.$$" "$target"
    echo "$target"
done
