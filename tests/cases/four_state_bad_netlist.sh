#!/bin/bash
set -uo pipefail

good=${1:-build/back/final/cedch.v}
out=${BAD_OUT:-build/checks_bad}/four_state
mkdir -p "$out"
work=$(mktemp -d "$out/netlist.XXXXXX")
trap 'rm -rf "$work"' EXIT

# BAD NETLIST
# The flop that drives ai_valid takes its own output as D, so its clear never
# reaches it and the port stays unknown in reset.
bad=$work/cedch.v
awk -v port=ai_valid '
  /^ sg13g2_/ { inside = 1; text = "" }
  inside {
    text = text $0 "\n"
    if ($0 ~ /\);$/) {
      if (text ~ "\\.Q\\(" port "\\)" && sub(/\.D\([^)]*\)/, ".D(" port ")", text)) {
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
  echo "FAIL four_state_bad - no single flop drives ai_valid in $good"
  exit 1
fi
sed 's/^/changed: /' "$out/changed.txt"

# CHECK ON IT
# The check must see ai_valid unknown while reset is asserted, not stop for
# another reason.
FOUR_STATE_BUILD=$out bash tests/four_state/run.sh "$bad" > "$out/run.log" 2>&1
status=$?
grep '^FOUR-STATE' "$out/run.log"
if [ "$status" -eq 0 ] ||
   ! grep -q '^FOUR-STATE FAIL in reset after four clock edges: .*ai_valid x' "$out/run.log"; then
  echo "FAIL four_state_bad - the check did not fail on the uncleared ai_valid flop, see $out/run.log"
  exit 1
fi
echo "PASS four_state_bad - the check fails on the bad netlist as it must"
