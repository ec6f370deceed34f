#!/bin/bash
set -uo pipefail

database=${1:-build/flow/final/cedch.odb}
spef=${2:-}
log=build/checks/clock_tree.log
mkdir -p build/checks

CLOCK_DB=$database CLOCK_SPEF=$spef FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
  timeout 1800 openroad -no_init -exit -threads 4 scripts/clock_tree.tcl > "$log" 2>&1
status=$?

line=$(grep -E '^(PASS|FAIL) clock_tree ' "$log" | tail -1)
if [ -z "$line" ]; then
  echo "FAIL clock_tree - openroad stopped with status $status before a result, see $log"
  exit 1
fi
echo "$line"
[ "$status" -eq 0 ] && [[ $line == PASS* ]]
