#!/bin/bash
set -uo pipefail

input=${1:-build/flow/final/cedch.v}
build=${SCAN_BUILD:-build/checks/scan}
mkdir -p "$build"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "FAIL scan_shift - $1"
  exit 1
}

# NETLIST
# A database is written out as a netlist first, so the stitched stage can be
# checked before the final netlist exists.
if [ ! -f "$input" ]; then
  fail "$input is missing"
fi
case $input in
  *.odb)
    netlist=$build/cedch.v
    echo "read_db $input
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $netlist" > "$build/write_netlist.tcl"
    openroad -no_init -exit "$build/write_netlist.tcl" > "$build/write_netlist.log" 2>&1 ||
      fail "openroad could not write a netlist from $input"
    ;;
  *)
    netlist=$input
    ;;
esac

# CHAINS
SCAN_NETLIST=$netlist SCAN_CHAINS=$build/chains.txt \
  timeout 900 openroad -no_init -exit scripts/scan_chains.tcl > "$build/chains.log" 2>&1
status=$?
line=$(grep -E '^(PASS|FAIL) scan_chains ' "$build/chains.log" | tail -1)
if [ "$status" -ne 0 ] || [[ $line != PASS* ]]; then
  fail "${line#FAIL scan_chains }${line:+, }tracing stopped with status $status, see $build/chains.log"
fi
plusargs=$(awk '{ printf " +length%d=%d", $1, $2; if ($3 == 1) printf " +invert%d", $1 }' "$build/chains.txt")
longest=$(awk '$2 > m { m = $2 } END { print m }' "$build/chains.txt")

# CELL MODELS
# Flops and combinational cells come from the typical Liberty. The clock gate
# has a statetable that read_liberty skips, so its model is kept beside this
# script.
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $build/sg13g2_cells.v" \
  > "$build/cells.log" 2>&1 || fail "yosys could not make cell models, see $build/cells.log"
grep -q '^module sg13g2_sdfrbpq_1' "$build/sg13g2_cells.v" || fail "the scan flop has no model"

# SIMULATION
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rm -rf "$build/obj"
timeout 3600 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --top-module scan_tb -Mdir "$build/obj" -o scan_tb \
  "$netlist" "$build/sg13g2_cells.v" scripts/sg13g2_slgcp_1.v \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tests/scan/scan_tb.sv > "$build/verilator.log" 2>&1 ||
  fail "verilator could not build the bench ($(grep -m1 '^%Error' "$build/verilator.log")), see $build/verilator.log"

timeout 1800 "$build/obj/scan_tb" $plusargs > "$build/sim.log" 2>&1
status=$?
passed=$(grep -c '^SCAN chain' "$build/sim.log")
failed=$(grep -c '^SCAN FAIL' "$build/sim.log")
flops=$(awk '{ s += $2 } END { print s }' "$build/chains.txt")
if [ "$status" -ne 0 ] || [ "$passed" -ne 8 ] || [ "$failed" -ne 0 ]; then
  first=$(grep -m1 '^SCAN FAIL' "$build/sim.log" | sed 's/^SCAN FAIL //')
  fail "${first:-the simulation ended with status $status}, $passed of 8 chains shifted, see $build/sim.log"
fi
echo "PASS scan_shift $flops flops on 8 chains, longest $longest, every chain shifted its pattern at 40 ns"
