#!/usr/bin/env bash
# Landing checks: the sources through signoff, the partition through global placement,
# early constraint checks on both levels, the floorplan and scan targets, and the final
# revision's scrub round.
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
        echo "ok: $1"
    else
        failed=$((failed + 1))
        failures+=("$1")
        echo "not ok: $1 (exit $2, log $out/$1.log)"
    fi
}

# Sources of both levels, side by side with the flow
sources="lock,design,bench,mutants,coverage"
signoff run signoff/wred_partition.toml --only "$sources" --out "$out/sources_wred_partition" -j 3 \
    > "$out/sources_wred_partition.log" 2>&1 &
partition_sources=$!
signoff run signoff/wred_top.toml --only "$sources" --out "$out/sources_wred_top" -j 3 \
    > "$out/sources_wred_top.log" 2>&1 &
top_sources=$!

# Partition through global placement, then its targets and early constraints
make global_place LEVEL=wred_partition THREADS=4 > "$out/flow_wred_partition.log" 2>&1
record flow_wred_partition $?
CHECK_STAGE=3_1_global_place make check_floorplan_ci > "$out/floorplan_wred_partition.log" 2>&1
record floorplan_wred_partition $?
signoff run signoff/wred_partition.toml --early build/wred_partition/3_1_global_place.odb \
    --out "$out/early_wred_partition" > "$out/early_wred_partition.log" 2>&1
record early_wred_partition $?

# The top is not placed in CI: its early check reads the synthesized netlist
make synth LEVEL=wred_top THREADS=4 BLOCK_VIEWS=placed_views > "$out/synth_wred_top.log" 2>&1
record synth_wred_top $?
signoff run signoff/wred_top.toml --early build/wred_top/1_synth.v \
    --out "$out/early_wred_top" > "$out/early_wred_top.log" 2>&1
record early_wred_top $?

# The final revision's scrub round at every accepted subscriber count, on its own copy of the final sources
{ scripts/final_sources.sh "$out/final_src" && scripts/scrub_round.sh "$out/final_src" "$out/scrub_round"; } \
    > "$out/scrub_round.log" 2>&1
record scrub_round $?
grep -E "^SUBSCRIBERS" "$out/scrub_round.log"

wait $partition_sources
record sources_wred_partition $?
wait $top_sources
record sources_wred_top $?

for name in sources_wred_partition sources_wred_top early_wred_partition early_wred_top; do
    echo "== $name"
    grep -E '^(PASS|FAIL|ERROR|OPEN|N/A) |^ +(fail|error|open|note)|^figures|^SIGNOFF' "$out/$name.log" | cut -c1-300
done
for name in "${failures[@]}"; do
    echo "== $name (failed), last lines"
    tail -n 30 "$out/$name.log"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
