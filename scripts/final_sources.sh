#!/bin/bash
# Sources of the final revision: a copy of the frozen RTL, model, bench and flow with every patch in eco/ applied.
# Usage: final_sources.sh [OUT]   (default build/final_src)
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "final_sources: $*" >&2
    rm -rf "$out"
    exit 1
}

out=${1:-build/final_src}
[ -n "$out" ] && [ "$out" != "." ] && [ "$out" != "/" ] || { echo "final_sources: bad folder '$out'" >&2; exit 1; }
rm -rf "$out"
mkdir -p "$out" || fail "cannot make $out"
cp -r rtl model tb designs design.json flow "$out/" || fail "copy into $out failed"

mapfile -t patches < <(LC_ALL=C ls eco/*.patch 2>/dev/null)
[ ${#patches[@]} -gt 0 ] || fail "no patch in eco/"

# A hunk that needs fuzz or does not apply stops the run, and no reject file is left behind
for patch in "${patches[@]}"; do
    echo "applying $patch"
    patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- -d "$out" -i "$PWD/$patch" \
        || fail "$patch does not apply cleanly"
done
echo "final sources in $out"
