source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] tree.tcl]
if {[info exists ::env(BACK_BUILD)]} {
  set back_dir [file normalize $::env(BACK_BUILD)]
} else {
  set back_dir [file join $project_root build back]
}

# ROUTED TREE TRIM
# At placement the core_clk window read 0.18 ns, on global-route wires
# 0.86 ns (tap latests from 2.06 to 2.89 ns at the slow corner, single taps
# spread up to 0.47 ns between their subtrees), and on the routed and
# extracted wires of r14, the first run with this stage, about 0.82 ns (1.90 to
# 2.75 ns over the flop and SRAM clock pins). Global route reads the tree
# later and wider than the routed wires (r11: 0.17 ns later at the latest
# sink, 0.08 ns later at the earliest), so the tree is trimmed here, on the
# routed wires as sign-off extracts them. Early taps, and early subtrees
# below them, get sg13g2_buf_4 stages in front, level by level, each
# subtree aligned to the latest sink of its parent; only the new buffers
# move, and only the nets whose pins changed are routed again. On r14
# 168 stages in front of 86 buffers brought the clock pins within 2.40 to
# 2.75 ns. Trims are made in the database in a session that runs no repair
# (repair in the same session as such cells stopped with EST-0104 on r11).
# It reads the slew and load stage's database, so that the clock nets which
# that stage splits along their routed wires are trimmed as well: the walk
# below takes their sg13g2_buf_16 as one more level of the subtree.

# LIBRARIES
read_corner_libraries
read_db [file join $back_dir 7_2_elec.odb]
set ::clock_tree_built 1
set ::test_ports_free 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_corner_rc
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock Metal3-$signal_layer_top

foreach corner {slow fast} {
  read_spef -corner $corner [file join $back_dir 7_2_elec.$corner.spef]
}

proc arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

# Latest sink below each buffer of a tap, and the buffers below each.
proc walk {inst} {
  global latest children
  set late -1e9
  set below [list]
  foreach iterm [net_loads [[$inst findITerm X] getNet]] {
    set load [$iterm getInst]
    if {[is_buffer $load]} {
      walk $load
      set late [expr {max($late, [dict get $latest [$load getName]])}]
      lappend below $load
    } elseif {![is_diode $load]} {
      set late [expr {max($late, [arrival [pin_name $iterm]])}]
    }
  }
  dict set latest [$inst getName] $late
  dict set children [$inst getName] $below
}

proc core_window {label} {
  global block
  set pins [list]
  dict for {name region} [find_taps] {
    if {$region ni {iq_clk apb_clk}} {
      lappend pins {*}[tree_sinks [[[$block findInst $name] findITerm X] getNet]]
    }
  }
  lassign [arrival_range $pins] low high
  puts [format "trim: %s core_clk %d sinks, earliest %.3f, latest %.3f, window %.3f ns at the slow corner" \
    $label [llength $pins] $low $high [expr {$high - $low}]]
}

core_window "routed"

# The delay of one trim stage is read off the trims that the tree stage
# placed in front of taps.
set delays [list]
foreach inst [$block getInsts] {
  if {[string match clk_trim* [$inst getName]]} {
    set name [$inst getName]
    lappend delays [expr {[arrival $name/X] - [arrival $name/A]}]
  }
}
set trim_delay [expr {max(0.06, [tcl::mathop::+ {*}$delays] / max(1, [llength $delays]))}]
puts [format "trim: one stage reads %.3f ns at the slow corner over %d tree-stage trims" $trim_delay [llength $delays]]

set latest [dict create]
set children [dict create]
set core_taps [list]
dict for {name region} [find_taps] {
  if {$region ni {iq_clk apb_clk}} {
    set tap [$block findInst $name]
    walk $tap
    lappend core_taps $tap
  }
}
set target [tcl::mathfunc::max {*}[lmap tap $core_taps {dict get $latest [$tap getName]}]]

# Trims count from the shortfall, rounded so that no subtree is pushed more
# than 0.4 of a stage past its parent's latest.
proc trim_count {shortfall} {
  global trim_delay
  return [expr {max(0, int(floor($shortfall / $trim_delay + 0.4)))}]
}

set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}

global_route -start_incremental
set plan [list]
foreach tap $core_taps {
  lappend plan [list $tap [trim_count [expr {$target - [dict get $latest [$tap getName]]}]]]
  set parents [list $tap]
  while {[llength $parents] > 0} {
    set next [list]
    foreach parent $parents {
      set parent_late [dict get $latest [$parent getName]]
      foreach child [dict get $children [$parent getName]] {
        lappend plan [list $child [trim_count [expr {$parent_late - [dict get $latest [$child getName]]}]]]
        lappend next $child
      }
    }
    set parents $next
  }
}
set added 0
set trimmed 0
foreach step $plan {
  lassign $step inst count
  if {$count > 0} {
    incr trimmed
  }
  for {set k 0} {$k < $count} {incr k} {
    insert_trim [$inst findITerm A] 4.0 clk_rtrim
    incr added
  }
}
puts "trim: $added stages in front of $trimmed tap and subtree buffers"

# Only the new buffers move in legalisation.
set locked [list]
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $places $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "trim: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc [file join $back_dir 7_2_trim_drc.rpt] -droute_end_iter 64 -verbose 1

check_antennas
for {set round 0} {$round < 3 && [ant::antenna_violation_count] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  detailed_route -output_drc [file join $back_dir 7_2_trim_drc.rpt] \
    -droute_end_iter 64 -verbose 1
  check_antennas
}
connect_supplies
write_db [file join $back_dir 7_2_trim.odb]

# TRIMMED TIMING
read_signoff_parasitics [file join $back_dir 7_2_trim.spef]
core_window "trimmed"
report_corner_slack trim
