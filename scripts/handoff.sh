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
        DATABASE=$build/7_final.odb PINS=$out/${level}_pins.csv \
            openroad -no_init -no_splash -exit scripts/pin_list.tcl

        # Constraints by mode and corner, as signoff read them in its run of make signoff
        # The flow's 7_final_MODE.sdc comes from one session with both corners loaded, in which at_mean_arrival
        # takes one reference register for both. signoff reads the SDC in a session a corner and takes the
        # register nearest the mean at that corner, so only its copies are the constraints that were judged.
        # They are taken only from a run of the database and constraint files handed off. signoff writes them
        # in ns and fF with no units command, so the units are declared on a first line.
        run=build/signoff/$level$suffix
        if scripts/signoff_current.py "$run/report.json" "$build/7_final.odb"; then
            for mode in func shift; do
                for corner in SS:slow TT:typical FF:fast; do
                    sdc=$run/timing/$mode/${corner%:*}/effective.sdc
                    if grep -Eq '^create_clock .*-period (1|10)\.000000 ' "$sdc"; then
                        { echo "set_units -time ns -capacitance fF"; cat "$sdc"; } > "$out/${level}_${mode}_${corner#*:}.sdc"
                    else
                        echo "$sdc is missing or not in ns" >&2
                    fi
                done
            done
        fi
    done

    # Every view present and not empty
    for level in wred_partition wred_top; do
        for view in .gds .lef _slow.lib _typical.lib _fast.lib .v .spef _pins.csv \
                _func_slow.sdc _func_typical.sdc _func_fast.sdc _shift_slow.sdc _shift_typical.sdc _shift_fast.sdc; do
            if [ ! -s "$out/$level$view" ]; then
                echo "hand-off view $revision/$level$view is missing or empty" >&2
                missing=1
            fi
        done
    done
done
exit $missing
