#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
good=$(realpath "${1:-build/back/final/cedch.v}")
spef=${2-build/back/final/cedch.spef}
[ -n "$spef" ] && spef=$(realpath "$spef")
out=${BAD_OUT:-build/checks_bad}/power
mkdir -p "$out"
out=$(realpath "$out")
work=$(mktemp -d "$out/tree.XXXXXX")
trap 'rm -rf "$work"' EXIT

# BAD NETLIST
# The enable of the lane clock gate, the largest region, is tied high, so
# the lanes are clocked through the idle run.
bad=$work/cedch.v
awk -v gate='u_gate_lanes.u_cell' -v active="1'b1" '
  /^ sg13g2_/ { inside = 1; text = "" }
  inside {
    text = text $0 "\n"
    if ($0 ~ /\);$/) {
      split(text, word, " ")
      if (word[2] == "\\" gate && sub(/\.GATE\([^)]*\)/, ".GATE(" active ")", text)) {
        changed++
        printf "%s", text > "/dev/stderr"
      }
      printf "%s", text
      inside = 0
    }
    next
  }
  { print }
  END { exit changed == 1 ? 0 : 1 }
' "$good" > "$bad" 2> "$out/changed.txt"
if [ $? -ne 0 ]; then
  echo "FAIL idle_power_bad - no clock gate u_gate_lanes.u_cell in $good"
  exit 1
fi
sed 's/^/changed: /' "$out/changed.txt"

# WORK TREE
# The check writes to build/checks/power under its working directory, so it
# runs in a tree of links to the repository whose build folder is this one.
for entry in "$root"/*; do
  [ "$(basename "$entry")" = build ] || ln -s "$entry" "$work/"
done
ln -s "$out" "$work/build"

# CHECK ON IT
# The check must run both windows and fail on the ratio, not stop earlier.
result=$(cd "$work" && scripts/idle_power.sh "$bad" "$spef")
status=$?
echo "$result"
if [ "$status" -eq 0 ] || ! grep -q '^FAIL idle_power [0-9.]*% (idle .*) above 15%$' <<< "$result"; then
  echo "FAIL idle_power_bad - the check did not fail on the free-running lane clock"
  exit 1
fi
echo "PASS idle_power_bad - the check fails on the bad netlist as it must"
