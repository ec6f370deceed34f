#!/bin/bash
set -uo pipefail

views=${VIEWS_BUILD:-build/views}
liberty=${1:-$views/cedch_slow_1p08V_125C.lib}
lef=${2:-$views/cedch.lef}
table=${3:-$views/check/flat_slow_1p08V_125C.tsv}
log=$(dirname "$table")/model_$(basename "$liberty" .lib).log

if [ ! -f "$table" ]; then
  echo "FAIL views - flat timing table $table is missing"
  exit 1
fi

CHECK_ROLE=model CHECK_TABLE=$table CHECK_LIBERTY=$liberty CHECK_LEF=$lef VIEWS_BUILD=$views \
  FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
  timeout 900 taskset -c 8-10 openroad -no_init -exit -threads 3 "$(dirname "$0")/check_views.tcl" > "$log" 2>&1
status=$?

lines=$(grep -E '^(PASS|FAIL) views ' "$log")
[ -n "$lines" ] && echo "$lines"
if [ "$(grep -cE '^(PASS|FAIL) views (sample|link|apb) ' <<< "$lines")" -ne 3 ]; then
  echo "FAIL views - openroad stopped with status $status before every group was compared, see $log"
  exit 1
fi
[ "$status" -eq 0 ] && ! grep -q '^FAIL' <<< "$lines"
