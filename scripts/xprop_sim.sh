#!/bin/bash
# Four-state simulation in Icarus from unknown registers, through reset, idle cycles and a few events.
# Usage: xprop_sim.sh rtl [DESIGN_JSON]           the top's RTL (default design.json)
#        xprop_sim.sh netlist PARTITION_NETLIST   a netlist of the partition
# OUT (default build/own/xprop_rtl or build/own/xprop_netlist) takes the logs.
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

fail() {
    echo "XPROP FAIL: $*"
    exit 1
}

for tool in iverilog vvp python3 timeout; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done

mode=${1:-}
case $mode in
    rtl)
        design=${2:-design.json}
        [ -f "$design" ] || fail "$design is missing"
        sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
            || fail "$design is unreadable"
        read -r -a sources <<< "$sources"
        bench=xprop_top_tb
        ;;
    netlist)
        [ $# -eq 2 ] || fail "usage: $0 netlist PARTITION_NETLIST"
        sources=("$2")
        bench=xprop_partition_tb
        ;;
    *)
        fail "usage: $0 rtl [DESIGN_JSON] | netlist PARTITION_NETLIST"
        ;;
esac
for source in "${sources[@]}"; do
    [ -s "$source" ] || fail "$source is missing"
done
echo "sources: ${sources[*]}"

out=${OUT:-build/own/xprop_$mode}
rm -rf "$out"
mkdir -p "$out"
mapfile -t cells < <(scripts/cell_models.sh build/own/cells) || fail "no cell models"
[ ${#cells[@]} -gt 0 ] || fail "no cell models"

# Compile
# Assertions stay in, as far as Icarus reads them. Icarus says 'sorry' for each ifnone path of the kit's
# models, which it leaves out, and for each constant part-select that makes an always_comb sensitive to
# the whole vector. Neither changes the result; any other message fails the run.
benign="ifnone with an edge-sensitive path|constant selects in always_\* processes are not fully supported"
iverilog -g2012 -gsupported-assertions -o "$out/sim.vvp" -s $bench "${cells[@]}" macros/*.sv "${sources[@]}" \
    scripts/$bench.sv > "$out/compile.log" 2>&1 || {
    grep -Ev "$benign" "$out/compile.log" | head -20
    fail "iverilog stopped"
}
if grep -Ev "$benign" "$out/compile.log" | grep -q .; then
    grep -Ev "$benign" "$out/compile.log" | head -20
    fail "iverilog warned"
fi

# Simulate
start=$(date +%s)
timeout "${TIME_LIMIT:-600}" vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1
status=$?
cat "$out/sim.log"
echo "simulation took $(( $(date +%s) - start )) s"
[ $status -eq 124 ] && fail "simulation timed out"
[ $status -eq 0 ] || fail "vvp exited with $status"
grep -q "^XPROP FAIL" "$out/sim.log" && fail "unknown or wrong control outputs"
grep -Eqi "error|assert" "$out/sim.log" && fail "the simulation reported an error"
grep -q "^XPROP PASS" "$out/sim.log" || fail "simulation ended without a verdict"
echo "XPROP PASS: $mode"
