#!/bin/bash
# Runs a stage when the content of its inputs has changed since its last run.
# Usage: stage.sh STAMP LOG INPUT... -- COMMAND...
set -o pipefail
stamp=$1
log=$2
shift 2
inputs=()
while [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
shift

for input in "${inputs[@]}"; do
    if [ ! -f "$input" ]; then
        echo "stage input $input is missing" >&2
        exit 1
    fi
done
hash=$( { for input in "${inputs[@]}"; do echo "$input"; cat "$input"; done; echo "$STAGE_KEY"; } | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    echo "$(basename "$stamp" .stamp) is up to date"
    exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$log")"
start=$(date +%s)
"$@" 2>&1 | tee "$log" || exit 1
echo "$(basename "$stamp" .stamp) took $(( $(date +%s) - start )) s" | tee -a "$log"
echo "$hash" > "$stamp"
