#!/bin/bash
set -uo pipefail

# The cases played are those named on the command line, or else those listed in
# tests/open/cases.txt.
list=tests/open/cases.txt
if [ "$#" -gt 0 ]; then
  cases=("$@")
else
  if [ ! -r "$list" ]; then
    echo "open: $list is missing" >&2
    exit 1
  fi
  mapfile -t cases < <(sed -e 's/#.*//' -e 's/[[:space:]]//g' "$list" | grep -v '^$')
fi
if [ "${#cases[@]}" -eq 0 ]; then
  echo "open: no open case"
  exit 0
fi
echo "open: playing ${cases[*]}"
build=build/open
mkdir -p "$build"

verdict() {
  echo "OPEN $1 $2"
  [ "$2" = passed ]
}

# BENCH
# Open cases are played outside the sign-off bench, so they have their own build of it.
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
read -ra design < <(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
rm -rf "$build/obj"
timeout 1800 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --top-module cedch_tb -Mdir "$build/obj" -o bench \
  "${design[@]}" scripts/sg13g2_slgcp_1.v \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tb/cedch_tb.sv > "$build/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$build/obj/bench" ]; then
  echo "open: the bench did not build, see $build/build.log" >&2
  for name in "${cases[@]}"; do
    verdict "$name" failed
  done
  exit 1
fi

# CASES
# A case passes only on a clean exit whose last bench line is BENCH PASS, so a crash, a time-out or
# missing case files fail it.
failed=0
for name in "${cases[@]}"; do
  log=$build/$name.log
  timeout 600 "$build/obj/bench" +test="$name" > "$log" 2>&1
  status=$?
  last=$(grep '^BENCH' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    verdict "$name" passed
  else
    grep -m 3 'BENCH FAIL\|%Error\|Assertion failed' "$log" >&2
    [ "$status" -eq 0 ] || echo "open: $name stopped with status $status, see $log" >&2
    verdict "$name" failed
    failed=$((failed + 1))
  fi
done
[ "$failed" -eq 0 ]
