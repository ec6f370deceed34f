#!/bin/bash
set -uo pipefail

good=${1:-build/back/final/cedch.odb}
out=${BAD_OUT:-build/checks_bad}/spares
mkdir -p "$out"
work=$(mktemp -d "$out/db.XXXXXX")
trap 'rm -rf "$work"' EXIT

# BAD DATABASE
# The first spare inverter drives the input of the first spare NAND2, as a
# careless ECO would leave it: the inverter drives a load from its tie alone,
# and the NAND2 has an input off its tie and no load.
cat > "$work/bad.tcl" <<'EOF'
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set inverter [$block findInst spare_g000_inv_2_0]
set gate [$block findInst spare_g000_nand2_2_0]
if {$inverter eq "NULL" || $gate eq "NULL"} {
  puts "bad: spare_g000 has no inv_2_0 or nand2_2_0"
  exit 1
}
$inverter setDoNotTouch 0
$gate setDoNotTouch 0
[[$gate findITerm A] getNet] setDoNotTouch 0
set net [odb::dbNet_create $block spare_bad_net]
[$inverter findITerm Y] connect $net
[$gate findITerm A] disconnect
[$gate findITerm A] connect $net
write_db $::env(BAD_DB)
EOF
GOOD_DB=$good BAD_DB=$work/bad.odb openroad -no_init -exit "$work/bad.tcl" > "$out/bad_db.log" 2>&1 \
  || { echo "FAIL spare list bad case: the bad database was not written, see $out/bad_db.log"; exit 1; }

# The check must fail on it, and name both faults.
SPARE_DB=$work/bad.odb SPARE_LIST=$work/spares.csv openroad -no_init -exit scripts/spare_list.tcl > "$out/check.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q '^FAIL spares 1 spares in use with every input on its tie' "$out/check.log" \
    && grep -q '^FAIL spares 1 spares or inputs left half connected' "$out/check.log"; then
  echo "PASS spare list bad case: the check failed on the bad database"
  exit 0
fi
echo "FAIL spare list bad case: the check did not fail as expected (status $status), see $out/check.log"
exit 1
