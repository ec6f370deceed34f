#!/bin/bash
set -uo pipefail

netlist=${1:-build/flow/final/cedch.v}
spef=${2-build/flow/final/cedch.spef}
limit=0.15
build=build/checks/power
mkdir -p "$build"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "FAIL idle_power - $1"
  exit 1
}

[ -f "$netlist" ] || fail "netlist $netlist is missing"
if [ -n "$spef" ]; then
  [ -f "$spef" ] || fail "SPEF $spef is missing"
  basis="${netlist#"$PWD"/} with ${spef#"$PWD"/}"
else
  basis="${netlist#"$PWD"/} without parasitics"
fi

# Activity files of an earlier run may be given as the third and fourth
# arguments (idle, then workload), which skips the simulation.
declare -A saif
if [ $# -ge 4 ]; then
  saif[idle]=$3
  saif[workload]=$4
  for run in idle workload; do
    [ -f "${saif[$run]}" ] || fail "activity ${saif[$run]} is missing"
  done
  length=$(awk '$1 == "(DURATION" { sub(/\)/, "", $2); print int($2 / 1000) }' "${saif[idle]}")
else

  # CELL MODELS
  liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $build/sg13g2_cells.v" \
    > "$build/cells.log" 2>&1 || fail "yosys could not make cell models, see $build/cells.log"
  sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
  models=("$build/sg13g2_cells.v" scripts/sg13g2_slgcp_1.v
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
  verilate() {
    local name=$1
    shift
    rm -rf "$build/$name"
    timeout 3600 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
      -Mdir "$build/$name" -o bench "$@" > "$build/$name.log" 2>&1 ||
      fail "verilator could not build the $name bench, see $build/$name.log"
  }

  # WINDOWS
  # The bench marks its steady-state window in each run. The RTL gives the
  # marks quickly, and both runs are then measured over the shorter length.
  rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
  verilate rtl --top-module cedch_tb $rtl "${models[@]}" tb/cedch_tb.sv
  declare -A from to
  for run in idle workload; do
    timeout 900 "$build/rtl/bench" +test=$run > "$build/rtl_$run.log" 2>&1
    grep -q '^BENCH PASS' "$build/rtl_$run.log" || fail "the RTL $run run did not pass, see $build/rtl_$run.log"
    from[$run]=$(awk '$2 == "power_from_ns" { print $3 }' "$build/rtl_$run.log")
    to[$run]=$(awk '$2 == "power_to_ns" { print $3 }' "$build/rtl_$run.log")
    [[ ${from[$run]} =~ ^[0-9]+$ && ${to[$run]} =~ ^[0-9]+$ ]] || fail "the $run run marks no power window"
  done
  length=$(( to[idle] - from[idle] ))
  (( to[workload] - from[workload] < length )) && length=$(( to[workload] - from[workload] ))
  (( length > 0 )) || fail "the power window is empty"

  # ACTIVITY
  # Cell internals are left out of the trace, and nets named by the netlist
  # writer start with an underscore, which Verilator skips unless told.
  verilate netlist --top-module power_window --trace-saif --trace-underscore --trace-depth 3 \
    "$netlist" "${models[@]}" tb/cedch_tb.sv scripts/power_window.sv
  for run in idle workload; do
    saif[$run]=$build/$run.saif
    rm -f "${saif[$run]}"
    timeout 7200 "$build/netlist/bench" +test=$run +window_from=${from[$run]} +window_length=$length \
      +saif=${saif[$run]} > "$build/netlist_$run.log" 2>&1
    grep -q "^POWER window closed at $(( from[$run] + length )) ns" "$build/netlist_$run.log" ||
      fail "the $run window did not close on time, see $build/netlist_$run.log"
    ! grep -q '^BENCH FAIL' "$build/netlist_$run.log" ||
      fail "the netlist $run run fails its bench, see $build/netlist_$run.log"
    marked=$(awk '$2 == "power_from_ns" { print $3 }' "$build/netlist_$run.log")
    [ "$marked" = "${from[$run]}" ] ||
      fail "the netlist marks the $run window at ${marked:-no time}, the RTL at ${from[$run]}"

    # Toggle counts and high times start with the dump, the duration and low
    # times at zero, so the latter two are cut back to the window.
    offset=$(( from[$run] * 1000 ))
    grep -q "^(DURATION $(( (from[$run] + length) * 1000 )))" "${saif[$run]}" ||
      fail "${saif[$run]} does not end at the window"
    perl -pi -e "s/^\(DURATION \d+\)/(DURATION $(( length * 1000 )))/; s/\(T0 (\d+)\)/'(T0 '.(\$1 - $offset).')'/ge" \
      "${saif[$run]}"
  done
fi

# POWER
declare -A power
for run in idle workload; do
  POWER_DESIGN=$netlist POWER_SPEF=$spef POWER_SAIF=${saif[$run]} POWER_RUN=$run \
    timeout 1800 openroad -no_init -exit scripts/idle_power.tcl > "$build/power_$run.log" 2>&1
  status=$?
  line=$(grep -E "^power: $run " "$build/power_$run.log")
  if [ "$status" -ne 0 ] || [ -z "$line" ]; then
    reason=$(grep -m1 '^FAIL power' "$build/power_$run.log" | sed 's/^FAIL power //')
    fail "${reason:-openroad stopped with status $status} in the $run run, see $build/power_$run.log"
  fi
  power[$run]=$(echo "$line" | awk '{ print $5 }')
done

ratio=$(awk -v idle="${power[idle]}" -v load="${power[workload]}" 'BEGIN { if (load > 0) printf "%.4f", idle / load }')
[ -n "$ratio" ] || fail "the workload power is zero"
summary=$(awk -v r="$ratio" -v i="${power[idle]}" -v w="${power[workload]}" -v n="$length" \
  'BEGIN { printf "%.1f%% (idle %.3f mW, workload %.3f mW, %d ns windows", 100 * r, 1000 * i, 1000 * w, n }')
if awk -v r="$ratio" -v l=$limit 'BEGIN { exit !(r <= l) }'; then
  echo "PASS idle_power $summary, $basis)"
else
  echo "FAIL idle_power $summary, $basis) above 15%"
  exit 1
fi
