#!/bin/bash
# Passes only on SIGNOFF PASS, both as the run's last printed line and in its report.json
# Usage: signoff_verdict.sh NAME LOG REPORT
set -uo pipefail
name=${1:?configuration name}
log=${2:?log of the run}
report=${3:?report.json of the run}

# signoff exits 0 on SIGNOFF OPEN and SIGNOFF PARTIAL too, so its exit status alone does not tell.
printed=$(tail -n 1 "$log" 2>/dev/null)
written=$(python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); print(report["name"], report["verdict"])' \
    "$report" 2>/dev/null)
echo "$name: printed '${printed:-nothing}', report.json '${written:-nothing}'"

[[ $printed =~ ^SIGNOFF\ PASS\ $name(:|$) ]] || exit 1
[ "$written" = "$name PASS" ] || exit 1
