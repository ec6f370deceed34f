#!/bin/bash
set -uo pipefail

good=${1:-build/back/final/cedch.odb}
spef=${2:-}
out=${CLOCK_OUT:-build/checks}/bad
mkdir -p "$out"
work=$(mktemp -d "$out/db.XXXXXX")
trap 'rm -rf "$work"' EXIT

# BAD DATABASE
# One apb_clk leaf buffer, its parent and the parent's parent become
# sg13g2_dlygate4sd3_1 in place, which delays one branch by well over a
# nanosecond. Pins and wires stay as they are, so the good database's SPEF
# still fits.
cat > "$work/bad.tcl" <<'EOF'
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

set leaf ""
set nets [list [[$block findBTerm apb_clk] getNet]]
while {$leaf eq "" && [llength $nets] > 0} {
  set next [list]
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm X] getNet]
      if {$out eq "NULL"} {
        continue
      }
      set masters [lmap load [$out getITerms] {[[$load getInst] getMaster] getName}]
      if {[llength [lsearch -all $masters sg13g2_*df*]] > 0 && $leaf eq ""} {
        set leaf $inst
      }
      lappend next $out
    }
  }
  set nets $next
}

set buffer $leaf
for {set level 0} {$level < 3 && $buffer ne ""} {incr level} {
  puts "swapped [$buffer getName] [[$buffer getMaster] getName]"
  set feed [[$buffer findITerm A] getNet]
  $buffer swapMaster $delay_cell
  set buffer ""
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
}
write_db $::env(BAD_DB)
EOF
GOOD_DB=$good BAD_DB=$work/bad.odb timeout 900 openroad -no_init -exit -threads 1 "$work/bad.tcl" > "$out/make_bad_db.log" 2>&1
if [ ! -f "$work/bad.odb" ]; then
  echo "FAIL clock_tree_bad - bad database not written, see $out/make_bad_db.log"
  exit 1
fi

# CHECK ON IT
# The swapped branch must show as apb_clk insertion and window failures, not
# only as failures of other items.
CLOCK_OUT=$out scripts/clock_tree.sh "$work/bad.odb" "$spef"
status=$?
missing=""
for item in "FAIL apb_clk insertion" "FAIL apb_clk window"; do
  grep -q "^$item " "$out/clock_tree.rpt" 2>/dev/null || missing="$missing, $item"
done
if [ "$status" -eq 0 ] || [ -n "$missing" ]; then
  echo "FAIL clock_tree_bad - the check passed or missed items on the bad database${missing:+: ${missing#, }}"
  exit 1
fi
echo "PASS clock_tree_bad - the check fails on the bad database as it must"
