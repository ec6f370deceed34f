#!/bin/bash
set -euo pipefail

build=build/tb/four_state
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

iverilog -g2012 -o "$build/four_state.vvp" -s four_state_tb \
  $rtl \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  tests/four_state/four_state_tb.sv 2> >(grep -v "ifnone with an edge-sensitive path\|constant selects in always_\* processes" >&2)

timeout 600 vvp -n "$build/four_state.vvp" | tee "$build/four_state.log"

# A crash, a time-out or a missing verdict fails as well as an unknown output
grep -q "^FOUR-STATE PASS$" "$build/four_state.log"
! grep -q "FOUR-STATE FAIL" "$build/four_state.log"
