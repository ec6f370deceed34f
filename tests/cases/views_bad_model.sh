#!/bin/bash
set -uo pipefail

views=${VIEWS_BUILD:-build/views}
good=${1:-$views/cedch_slow_1p08V_125C.lib}
lef=${2:-$views/cedch.lef}
table=${3:-$views/check/flat_slow_1p08V_125C.tsv}
out=${VIEWS_CHECK:-$views/check}
mkdir -p "$out"
work=$(mktemp -d "$out/bad.XXXXXX")
trap 'rm -rf "$work"' EXIT

# BAD MODEL
# The clock-to-output arc of ai_valid is made 10% longer, about 0.3 ns at
# the slow corner, against a limit of 0.16 ns on core_clk.
bad=$work/cedch_bad.lib
awk -v factor=1.10 '
  /^ *pin\("/ { pin = ($0 ~ /pin\("ai_valid"\)/); delay = 0 }
  pin && /cell_(rise|fall)\(/ { delay = 1 }
  pin && /(rise|fall)_transition\(/ { delay = 0 }
  pin && delay && /values\("/ {
    match($0, /"[^"]*"/)
    count = split(substr($0, RSTART + 1, RLENGTH - 2), value, ",")
    scaled = sprintf("%.5f", value[1] * factor)
    for (i = 2; i <= count; i++) scaled = scaled "," sprintf("%.5f", value[i] * factor)
    $0 = substr($0, 1, RSTART) scaled substr($0, RSTART + RLENGTH - 1)
    changed++
  }
  { print }
  END { exit changed == 2 ? 0 : 1 }
' "$good" > "$bad"
if [ $? -ne 0 ]; then
  echo "FAIL views_bad - ai_valid has no pair of clock-to-output tables in $good"
  exit 1
fi

# CHECK ON IT
# The check must fail the link group at ai_valid, not stop for another reason.
result=$(VIEWS_BUILD=$views "$(dirname "$0")/../../scripts/check_views.sh" "$bad" "$lef" "$table")
status=$?
echo "$result"
if [ "$status" -eq 0 ] || ! grep -q '^FAIL views link .* at ai_valid late,' <<< "$result"; then
  echo "FAIL views_bad - the check did not fail the lengthened ai_valid arc"
  exit 1
fi
echo "PASS views_bad - the check fails on the bad model as it must"
