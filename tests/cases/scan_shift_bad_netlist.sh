#!/bin/bash
set -uo pipefail

good=${1:-build/back/final/cedch.v}
out=${BAD_OUT:-build/checks_bad}/scan
mkdir -p "$out"
work=$(mktemp -d "$out/netlist.XXXXXX")
trap 'rm -rf "$work"' EXIT

# BAD NETLIST
# The scan enable of the apb_pready flop is tied low. Its D input is tied
# high, so in shift it loads ones instead of passing the chain on. The links
# through SCD stay as they are, so only the shift simulation can see it.
bad=$work/cedch.v
awk -v flop='u_apb_regs.apb_pready$_DFF_PN0_' -v inactive="1'b0" '
  /^ sg13g2_/ { inside = 1; text = "" }
  inside {
    text = text $0 "\n"
    if ($0 ~ /\);$/) {
      split(text, word, " ")
      if (word[2] == "\\" flop && sub(/\.SCE\([^)]*\)/, ".SCE(" inactive ")", text)) {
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
  echo "FAIL scan_shift_bad - no scan flop u_apb_regs.apb_pready in $good"
  exit 1
fi
sed 's/^/changed: /' "$out/changed.txt"

# CHECK ON IT
# The chains must still trace, and exactly one chain must fail to shift.
result=$(SCAN_BUILD=$out scripts/scan_shift.sh "$bad")
status=$?
echo "$result"
grep '^SCAN' "$out/sim.log" 2>/dev/null
if [ "$status" -eq 0 ] || ! grep -q '^FAIL scan_shift - chain [0-9]* bit .*, 7 of 8 chains shifted' <<< "$result"; then
  echo "FAIL scan_shift_bad - the check did not fail on the flop that does not shift"
  exit 1
fi
echo "PASS scan_shift_bad - the check fails on the bad netlist as it must"
