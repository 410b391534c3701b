#!/bin/bash
# Scan shift simulation of a level's netlist in Icarus, through every chain.
# Usage: scan_shift_sim.sh wred_partition PARTITION_NETLIST
#        scan_shift_sim.sh wred_top TOP_NETLIST PARTITION_NETLIST
# OUT (default build/own/scan_LEVEL) takes the logs. CHAINS names a chain file to use in place of the
# level's own trace, and TIME_LIMIT bounds the simulation in seconds (default 3600).
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

fail() {
    echo "SCAN FAIL: $*"
    exit 1
}

level=${1:-}
case $level in
    wred_partition)
        [ $# -eq 2 ] || fail "usage: $0 wred_partition PARTITION_NETLIST"
        partition_netlist=$2
        netlists=("$2")
        chains=4
        ;;
    wred_top)
        [ $# -eq 3 ] || fail "usage: $0 wred_top TOP_NETLIST PARTITION_NETLIST"
        partition_netlist=$3
        netlists=("$2" "$3")
        chains=8
        ;;
    *)
        fail "usage: $0 wred_partition|wred_top NETLIST..."
        ;;
esac
for netlist in "${netlists[@]}"; do
    [ -s "$netlist" ] || fail "netlist $netlist is missing"
done
for tool in iverilog vvp python3 timeout; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done

out=${OUT:-build/own/scan_$level}
rm -rf "$out"
mkdir -p "$out"
echo "netlists: ${netlists[*]}"

# Cell models
mapfile -t cells < <(scripts/cell_models.sh build/own/cells) || fail "no cell models"
[ ${#cells[@]} -gt 0 ] || fail "no cell models"

# Chains from the netlists
# A problem found in the trace fails the run, but the simulation still runs when every chain has a length.
traced=0
python3 scripts/scan_chains.py "$partition_netlist" --top wred_partition --cells "${cells[@]}" macros/*.sv \
    > "$out/wred_partition.chains" 2> "$out/wred_partition.trace.log" || traced=1
if [ "$level" = wred_top ]; then
    python3 scripts/scan_chains.py "${netlists[0]}" --top wred_top --cells "${cells[@]}" macros/*.sv \
        --block-netlist "$partition_netlist" --block "wred_partition=$out/wred_partition.chains" \
        --block-instance 'u_partition_%d' > "$out/wred_top.chains" 2> "$out/wred_top.trace.log" || traced=1
fi
cat "$out"/*.trace.log
chain_file=${CHAINS:-$out/$level.chains}
[ -f "$chain_file" ] || fail "chain file $chain_file is missing"
cat "$chain_file"
plusargs=()
while read -r word chain length inversions _; do
    [ "$word" = chain ] || continue
    plusargs+=("+length$chain=$length" "+inversions$chain=$inversions")
done < "$chain_file"
[ ${#plusargs[@]} -eq $((2 * chains)) ] || fail "$chain_file gives $(( ${#plusargs[@]} / 2 )) of $chains chains"

# Compile
# The kit's models give one 'sorry' for each ifnone path in a specify block, which Icarus leaves out
# and which has no part in a simulation without delays. Any other message fails the run.
bench=scan_shift_${level#wred_}_tb
iverilog -g2012 -o "$out/sim.vvp" -s $bench "${cells[@]}" macros/*.sv "${netlists[@]}" \
    scripts/scan_shift_checker.sv scripts/$bench.sv > "$out/compile.log" 2>&1 || {
    grep -v "ifnone with an edge-sensitive path" "$out/compile.log" | head -20
    fail "iverilog stopped"
}
if grep -v "ifnone with an edge-sensitive path" "$out/compile.log" | grep -q .; then
    grep -v "ifnone with an edge-sensitive path" "$out/compile.log" | head -20
    fail "iverilog warned"
fi

# Simulate
start=$(date +%s)
timeout "${TIME_LIMIT:-3600}" vvp -n "$out/sim.vvp" "${plusargs[@]}" +seed=1 > "$out/sim.log" 2>&1
status=$?
cat "$out/sim.log"
echo "simulation took $(( $(date +%s) - start )) s"
[ $status -eq 124 ] && fail "simulation timed out"
[ $status -eq 0 ] || fail "vvp exited with $status"
grep -q "^SCAN FAIL" "$out/sim.log" && fail "bits were wrong"
grep -q "^SCAN PASS" "$out/sim.log" || fail "simulation ended without a verdict"
[ $traced -eq 0 ] || fail "the trace found problems"
echo "SCAN PASS: $level"
