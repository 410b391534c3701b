#!/bin/bash
# The final revision's scrub round at each accepted SUBSCRIBERS setting: the intake of the final
# sources under tb/scrub_round_tb.sv (which eco/bench.patch adds), in Verilator.
# Usage: scrub_round.sh SOURCES OUT   (SOURCES as scripts/final_sources.sh writes them)
set -uo pipefail
src=${1:?sources folder}
out=${2:?output folder}
mkdir -p "$out" || exit 1
failed=0
for subscribers in 512 1024 1536 2048; do
    dir="$out/s$subscribers"
    rm -rf "$dir"
    if ! timeout 600 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module scrub_round_tb \
            -GSUBSCRIBERS=$subscribers --Mdir "$dir" -o sim \
            "$src/tb/scrub_round_tb.sv" "$src/rtl/partition/wred_intake.sv" > "$out/build_$subscribers.log" 2>&1; then
        echo "SUBSCRIBERS $subscribers: the bench did not build ($out/build_$subscribers.log)"
        failed=1
        continue
    fi
    timeout 300 "$dir/sim" > "$out/run_$subscribers.log" 2>&1
    status=$?
    grep -E "^(SUBSCRIBERS|scrub )" "$out/run_$subscribers.log" | head -6
    # Only the bench's own PASS line, from a run that ended normally, passes
    if [ $status -ne 0 ] || ! grep -qx "scrub_round PASS" "$out/run_$subscribers.log"; then
        echo "SUBSCRIBERS $subscribers: FAIL (exit $status, $out/run_$subscribers.log)"
        failed=1
    else
        echo "SUBSCRIBERS $subscribers: pass"
    fi
done
[ $failed -eq 0 ]
