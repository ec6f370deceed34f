source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
if {[info exists ::env(BACK_BUILD)]} {
  set back_dir [file normalize $::env(BACK_BUILD)]
} else {
  set back_dir [file join $project_root build back]
}

# LIBRARIES
read_corner_libraries
read_db [file join $back_dir 7_2_trim.odb]
set ::clock_tree_built 1
set ::test_ports_free 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_corner_rc
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# ROUTED TIMING
# The routing stage extracted these wires already.
foreach corner {slow fast} {
  read_spef -corner $corner [file join $back_dir 7_2_trim.$corner.spef]
}
report_corner_slack eco

# Shift mode times the sample inputs from 0 ns, where the functional budget
# starts at 1 ns, and on r11 twelve of them missed hold into the sample RAM
# in shift mode alone. Their hold is repaired here against 0 ns.
set outside [at_mean_arrival iq_clk]
set_input_delay {*}$outside -min 0.0 [get_ports {smp_valid smp_data[*]}]

# REPAIR
# Slew and load are repaired on the extracted wires, where r11 read 114
# pins over 300 fF and 16 over 2.5 ns after repair at global route. Setup is
# repaired by sizing and pin swaps alone, since the resizer crashed while
# rebuffering on r08 (RSZ-0075, then a segmentation fault). Port nets keep
# their wires and get no buffer, because a port net repaired on r09 kept its
# old wire and stopped detailed routing with DRT-1010. The supply nets,
# which have ports too, stay free, or global_connect skips them (ODB-0379).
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
repair_design -slew_margin 10 -cap_margin 15
repair_timing -setup -sequence "sizeup,swap" -skip_last_gasp -setup_margin 0.0
repair_timing -hold -hold_margin 0.02
foreach net $port_nets {
  $net setDoNotTouch false
}
set_input_delay {*}$outside -min 1.0 [get_ports {smp_valid smp_data[*]}]

# Only new and resized cells move in legalisation.
set moved [list]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend moved $inst
    }
  }
}
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}

# Every net with a new, resized or moved cell loses its wire and is routed
# again.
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
puts "eco: $changed cells new, resized or moved, [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route -output_drc [file join $back_dir 7_3_eco_drc.rpt] -droute_end_iter 64 -verbose 1

check_antennas
for {set round 0} {$round < 3 && [ant::antenna_violation_count] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  detailed_route -output_drc [file join $back_dir 7_3_eco_drc.rpt] \
    -droute_end_iter 64 -verbose 1
  check_antennas
}
connect_supplies
write_db [file join $back_dir 7_3_eco.odb]

# ECO TIMING
read_signoff_parasitics [file join $back_dir 7_3_eco.spef]
report_corner_slack eco
write_endpoint_slacks [file join $back_dir 7_3_eco_endpoints.tsv]
