#!/bin/bash
set -euo pipefail

netlist=${1:-}
build=${FOUR_STATE_BUILD:-build/tb/four_state}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

# DESIGN
# A netlist is run with the PDK cell models. The scan flop models are read
# under another name through sed and wrapped in tests/four_state/sg13g2_sdfrbpq.v,
# which delays Q by 10 ps. Icarus otherwise lets a flop on a short branch of
# the zero-delay clock tree update before a flop on a longer branch samples it.
if [ -n "$netlist" ]; then
  if [ ! -f "$netlist" ]; then
    echo "FOUR-STATE FAIL $netlist is missing"
    exit 1
  fi
  design=("$netlist" tests/four_state/sg13g2_sdfrbpq.v)
  rename='s/^module sg13g2_(sdfrbpq_[12]) /module ihp_\1 /'
else
  read -ra design < <(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
  rename=''
fi

iverilog -g2012 -o "$build/four_state.vvp" -s four_state_tb \
  "${design[@]}" \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  <(sed -E "$rename" "$cells/sg13g2_stdcell.v") "$cells/sg13g2_udp.v" \
  tests/four_state/four_state_tb.sv 2> >(grep -v "ifnone with an edge-sensitive path\|constant selects in always_\* processes" >&2)

timeout 1200 vvp -n "$build/four_state.vvp" | tee "$build/four_state.log"

# A crash, a time-out or a missing verdict fails as well as an unknown output
grep -q "^FOUR-STATE PASS$" "$build/four_state.log"
! grep -q "FOUR-STATE FAIL" "$build/four_state.log"
