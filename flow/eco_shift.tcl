source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
if {[info exists ::env(BACK_BUILD)]} {
  set back_dir [file normalize $::env(BACK_BUILD)]
} else {
  set back_dir [file join $project_root build back]
}

# SHIFT-MODE HOLD AFTER THE ECO
# The routed trim moves early core_clk subtrees later, and in shift the
# crossings from iq_clk and apb_clk into core_clk then lose hold that the
# shift stage repaired on placement wires (+0.018 ns at sign-off on r12).
# This stage times the routed ECO's database against the shift constraints
# on the extracted wires, and repairs hold only where shift-mode hold falls
# below shift_hold_floor, with the same routed ECO steps as the functional
# one.
set shift_hold_floor 0.02               ;# ns

read_corner_libraries
read_db [file join $back_dir 7_3_eco.odb]
set ::clock_tree_built 1
read_sdc [file join $project_root constraints shift.sdc]
set_corner_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock Metal3-$signal_layer_top
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner [file join $back_dir 7_3_eco.$corner.spef]
}
set worst [report_corner_slack shift]
set hold [expr {min([dict get $worst slow,min], [dict get $worst fast,min])}]

if {$hold < $shift_hold_floor} {
  set masters [dict create]
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
  }
  set port_nets [list]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      $net setDoNotTouch true
      lappend port_nets $net
    }
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin 0.05
  foreach net $port_nets {
    $net setDoNotTouch false
  }
  set moved [list]
  foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend moved $inst
    }
  }
  detailed_placement
  foreach inst $moved {
    $inst setPlacementStatus PLACED
  }
  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [dict get $places $name] eq [$inst getLocation]} {
      continue
    }
    incr changed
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
  puts "eco_shift: $changed cells new, resized or moved, [dict size $touched] nets rerouted"
  global_route -end_incremental
  detailed_route -output_drc [file join $back_dir 7_4_shift_drc.rpt] -droute_end_iter 64 -verbose 1
  check_antennas
  for {set round 0} {$round < 3 && [ant::antenna_violation_count] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    detailed_route -output_drc [file join $back_dir 7_4_shift_drc.rpt] -droute_end_iter 64 -verbose 1
    check_antennas
  }
  connect_supplies
  write_db [file join $back_dir 7_4_shift.odb]
  read_signoff_parasitics [file join $back_dir 7_4_shift.spef]
  report_corner_slack shift
} else {
  puts [format "eco_shift: shift-mode hold %.3f ns meets %.2f ns, database unchanged" $hold $shift_hold_floor]
  write_db [file join $back_dir 7_4_shift.odb]
}
