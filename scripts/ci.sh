#!/usr/bin/env bash
# Landing checks of both revisions: the sources through signoff, the partition through global placement,
# early constraint checks on both levels, the floorplan and scan targets, and the final revision's scrub round.
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
out=build/ci
mkdir -p "$out"

passed=0
failed=0
failures=()

record() {
    if [ "$2" -eq 0 ]; then
        passed=$((passed + 1))
        echo "ok: $1 ($SECONDS s)"
    else
        failed=$((failed + 1))
        failures+=("$1")
        echo "not ok: $1 (exit $2, log $out/$1.log, $SECONDS s)"
    fi
}

# Final revision's sources
# Written once here. Each make run with REVISION=final writes build/final_src afresh, and its sign-off runs
# read that folder beside the flow, so the flow below is given SOURCES= to leave it be.
scripts/final_sources.sh build/final_src > "$out/final_sources.log" 2>&1
record final_sources $?

# Sources of both levels of both revisions, side by side with the flow
# Each run gets cores in fifteenths of the machine, after its CPU time. The final revision's benches run about
# twice as long as the base's, so its mutants take the longest, and the top's draw takes longer than the
# partition's.
sources="lock,design,bench,mutants,coverage"
pids=()
names=()
for config in wred_partition_final:4 wred_top_final:4 wred_top:3 wred_partition:2; do
    jobs=$(( $(nproc) * ${config#*:} / 15 ))
    [ "$jobs" -ge 1 ] || jobs=1
    config=${config%:*}
    signoff run signoff/$config.toml --only "$sources" --out "$out/sources_$config" -j "$jobs" \
        > "$out/sources_$config.log" 2>&1 &
    pids+=($!)
    names+=("sources_$config")
done

# Base partition through global placement, then its targets and early constraints
make global_place LEVEL=wred_partition THREADS=4 > "$out/flow_wred_partition.log" 2>&1
record flow_wred_partition $?
CHECK_STAGE=3_1_global_place make check_floorplan_ci > "$out/floorplan_wred_partition.log" 2>&1
record floorplan_wred_partition $?
signoff run signoff/wred_partition.toml --early build/wred_partition/3_1_global_place.odb \
    --out "$out/early_wred_partition" > "$out/early_wred_partition.log" 2>&1
record early_wred_partition $?

# The top is not placed in CI: its early check reads the netlist on the placed partition's views
make synth LEVEL=wred_top THREADS=4 BLOCK_VIEWS=placed_views > "$out/synth_wred_top.log" 2>&1
record synth_wred_top $?
signoff run signoff/wred_top.toml --early build/wred_top/1_synth.v \
    --out "$out/early_wred_top" > "$out/early_wred_top.log" 2>&1
record early_wred_top $?

# Final partition through global placement, and the final top on its views
make global_place LEVEL=wred_partition REVISION=final SOURCES= THREADS=4 > "$out/flow_wred_partition_final.log" 2>&1
record flow_wred_partition_final $?
signoff run signoff/wred_partition_final.toml --early build/wred_partition_final/3_1_global_place.odb \
    --out "$out/early_wred_partition_final" > "$out/early_wred_partition_final.log" 2>&1
record early_wred_partition_final $?
make synth LEVEL=wred_top REVISION=final SOURCES= THREADS=4 BLOCK_VIEWS=placed_views \
    > "$out/synth_wred_top_final.log" 2>&1
record synth_wred_top_final $?
signoff run signoff/wred_top_final.toml --early build/wred_top_final/1_synth.v \
    --out "$out/early_wred_top_final" > "$out/early_wred_top_final.log" 2>&1
record early_wred_top_final $?

# The final revision's scrub round at every accepted subscriber count, on its own copy of the final sources
{ scripts/final_sources.sh "$out/final_src" && scripts/scrub_round.sh "$out/final_src" "$out/scrub_round"; } \
    > "$out/scrub_round.log" 2>&1
record scrub_round $?
grep -E "^SUBSCRIBERS" "$out/scrub_round.log"

for index in "${!pids[@]}"; do
    wait "${pids[$index]}"
    record "${names[$index]}" $?
done

for name in "${names[@]}" early_wred_partition early_wred_top early_wred_partition_final early_wred_top_final; do
    echo "== $name"
    grep -E '^(PASS|FAIL|ERROR|OPEN|N/A) |^ +(fail|error|open|note)|^figures|^SIGNOFF' "$out/$name.log" | cut -c1-300
done
for name in "${failures[@]}"; do
    echo "== $name (failed), last lines"
    tail -n 30 "$out/$name.log"
done

echo "$passed passed, $failed failed, $SECONDS s"
[ "$failed" -eq 0 ]
