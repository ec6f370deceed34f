#!/bin/bash
set -uo pipefail

database=${1:-build/back/final/cedch.odb}
spef=${2:-}
out=${CLOCK_OUT:-build/checks}
threads=${CLOCK_THREADS:-4}
log=$out/clock_tree.log
mkdir -p "$out"
rm -f "$out"/clock_tree_*.data "$out"/clock_tree.rpt "$out"/clock_tree_excerpt.txt
: > "$log"

fail() {
  reason=$(grep -E '^FAIL clock_tree - ' "$log" | tail -1 | sed 's/^FAIL clock_tree - //')
  echo "FAIL clock_tree - $1${reason:+ ($reason)}, see $log"
  exit 1
}

run_step() {
  CLOCK_STEP=$1 CLOCK_SPEF=$2 CLOCK_SOURCE=$parasitics CLOCK_DB=$database CLOCK_OUT=$out FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
    timeout 1800 openroad -no_init -exit -threads "$threads" scripts/clock_tree.tcl >> "$log" 2>&1
}

# EXTRACTION
parasitics=$spef
if [ -z "$spef" ]; then
  spef=$out/clock_tree.spef
  parasitics="extraction with sign-off's cut resistances"
  run_step extract "$spef" || fail "extraction stopped with status $?"
fi
[ -f "$spef" ] || fail "SPEF $spef is missing"

# CORNERS
# One SPEF serves every corner with its capacitance unit scaled, as sign-off
# reads it. The slow corner runs last because it judges all three.
for corner in typ fast slow; do
  case $corner in
    slow) scale=1.12 ;;
    typ) scale=1.0 ;;
    fast) scale=0.88 ;;
  esac
  corner_spef=$out/clock_tree_$corner.spef
  awk -v scale=$scale 'NR <= 40 && $1 == "*C_UNIT" { $2 = $2 * scale } { print }' "$spef" > "$corner_spef" \
    || fail "SPEF for the $corner corner not written"
  run_step $corner "$corner_spef"
  status=$?
  rm -f "$corner_spef"
  if [ "$corner" != slow ] && [ "$status" -ne 0 ]; then
    fail "$corner corner stopped with status $status"
  fi
done

line=$(grep -E '^(PASS|FAIL) clock_tree ' "$log" | tail -1)
if [ -z "$line" ]; then
  fail "openroad stopped with status $status before a result"
fi
grep -E '^clock_tree: (PASS|FAIL) ' "$log" | sed 's/^clock_tree: /  /'
echo "$line"
[ "$status" -eq 0 ] && [[ $line == PASS* ]]
