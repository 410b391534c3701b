#!/bin/bash
# Table of the targets that signoff does not judge, from the databases of both levels.
# Usage: targets.sh PARTITION_FLOORPLAN_ODB PARTITION_ODB TOP_ODB
# PARTITION_SPEF_DIR and TOP_SPEF_DIR may name folders with SS.spef and FF.spef, as signoff writes them.
# OUT (default build/own/targets) takes the logs, and THREADS (default 4) is each session's thread count.
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

if [ $# -ne 3 ]; then
    echo "usage: $0 PARTITION_FLOORPLAN_ODB PARTITION_ODB TOP_ODB"
    exit 1
fi
export OUT=${OUT:-build/own/targets}
rm -rf "$OUT"
mkdir -p "$OUT"
rows=$OUT/rows.txt
: > "$rows"
failed=0

session() {
    local name=$1
    shift
    env "$@" timeout 1800 openroad -no_init -no_splash -threads "${THREADS:-4}" -exit scripts/targets.tcl \
        > "$OUT/$name.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] || ! grep -q "^TARGET|" "$OUT/$name.log"; then
        echo "session $name failed (exit $status), last lines of $OUT/$name.log:"
        grep -v "STA-1212" "$OUT/$name.log" | tail -n 5
        failed=1
    fi
    grep "^TARGET|" "$OUT/$name.log" >> "$rows"
}

spef() {
    local folder=$1 corner=$2
    if [ -n "$folder" ]; then
        echo "SPEF=$folder/$corner.spef"
    else
        echo "SPEF="
    fi
}

session partition_start START=1 LEVEL=wred_partition DB="$1" CORNER=slow
session partition_slow LEVEL=wred_partition DB="$2" CORNER=slow "$(spef "${PARTITION_SPEF_DIR:-}" SS)"
session partition_fast LEVEL=wred_partition DB="$2" CORNER=fast "$(spef "${PARTITION_SPEF_DIR:-}" FF)"
session top_slow LEVEL=wred_top DB="$3" CORNER=slow "$(spef "${TOP_SPEF_DIR:-}" SS)"
session top_fast LEVEL=wred_top DB="$3" CORNER=fast "$(spef "${TOP_SPEF_DIR:-}" FF)"

printf "%-46s %-14s %-44s %s\n" target limit measured verdict
while IFS="|" read -r _ name limit measured verdict; do
    printf "%-46s %-14s %-44s %s\n" "$name" "$limit" "$measured" "$verdict"
    if [ "$verdict" = fail ]; then
        failed=1
    fi
done < "$rows"
echo "Static IR drop (1.5% a level) and event-to-decision latency (bench_max_latency_cycles) are signoff's."

if [ $failed -ne 0 ]; then
    echo "TARGETS FAIL"
    exit 1
fi
echo "TARGETS PASS"
