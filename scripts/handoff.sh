#!/bin/bash
# Hand-off views of both levels of each revision, from their routed databases, into build/handoff/REVISION
set -euo pipefail
rm -rf build/handoff
missing=0
for revision in base final; do
    suffix=$([ $revision = final ] && echo _final || true)
    out=build/handoff/$revision
    mkdir -p "$out"
    for level in wred_partition wred_top; do
        build=build/$level$suffix
        cp "$build/7_final.gds" "$out/$level.gds"
        cp "$build/$level.lef" "$out/$level.lef"
        for corner in slow typical fast; do
            cp "$build/${level}_$corner.lib" "$out/${level}_$corner.lib"
        done
        cp "$build/7_final.v" "$out/$level.v"
        cp "$build/7_final.spef" "$out/$level.spef"
        for mode in func shift; do
            cp "$build/7_final_$mode.sdc" "$out/${level}_$mode.sdc"
        done
        DATABASE=$build/7_final.odb PINS=$out/${level}_pins.csv \
            openroad -no_init -no_splash -exit scripts/pin_list.tcl
    done

    # Every view present and not empty
    for level in wred_partition wred_top; do
        for view in .gds .lef _slow.lib _typical.lib _fast.lib .v .spef _func.sdc _shift.sdc _pins.csv; do
            if [ ! -s "$out/$level$view" ]; then
                echo "hand-off view $revision/$level$view is missing or empty" >&2
                missing=1
            fi
        done
    done
done
exit $missing
