source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
if {[info exists ::env(BACK_BUILD)]} {
  set back_dir [file normalize $::env(BACK_BUILD)]
} else {
  set back_dir [file join $project_root build back]
}

# SLEW AND LOAD ON THE EXTRACTED WIRES
# Repair at global route holds loads a quarter under the SDC's 250 fF on
# estimated wires, but the extracted loads of r14 still left 208 pins over
# it at sign-off (worst 404.8 fF) and 50 pins over its 2.0 ns slew, most of
# them sg13g2_buf_1 long-wire buffers from that repair, driving Metal5 runs
# whose capacitance the platform's layer figures read at half. This stage
# repairs slew and load once more on the trimmed database, timed on its
# extracted wires, and routes again the nets that it changed; the setup ECO
# then sizes on this stage's own extraction, so a buffer inserted here is
# timed with its routed wire. On r14 such buffers, inserted in the setup ECO
# itself, carried no parasitics in its session and setup fell to -0.761 ns.
# Port nets keep their wires and get no buffer (DRT-1010 on r09); clock
# nets are left to the tree stages.
set elec_cap_margin 25                  ;# percent under the load limit
set elec_slew_margin 20                 ;# percent under the slew limit

read_corner_libraries
read_db [file join $back_dir 7_2_trim.odb]
set ::clock_tree_built 1
set ::test_ports_free 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_corner_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock Metal3-$signal_layer_top
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner [file join $back_dir 7_2_trim.$corner.spef]
}

# Pins over the slew and load limits at any corner, as report_check_types
# lists them.
proc electrical_violations {stage} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set slew 0
  set load 0
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^max slew} $line]} {
      set section slew
    } elseif {[regexp {^max capacitance} $line]} {
      set section load
    } elseif {[regexp {^max } $line]} {
      set section other
    } elseif {[regexp {VIOLATED} $line]} {
      switch $section {
        slew { incr slew }
        load { incr load }
        other {}
        default { error "eco_elec: violation outside a section: $line" }
      }
    }
  }
  puts "eco_elec: $stage: $slew slew and $load load violations"
  return [expr {$slew + $load}]
}
report_corner_slack elec
set before [electrical_violations "extracted wires before repair"]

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
repair_design -slew_margin $elec_slew_margin -cap_margin $elec_cap_margin
foreach net $port_nets {
  $net setDoNotTouch false
}

# Only new and resized cells move in legalisation.
set locked [list]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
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
puts "eco_elec: $changed cells new, resized or moved, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc [file join $back_dir 7_2_elec_drc.rpt] -droute_end_iter 64 -verbose 1

check_antennas
for {set round 0} {$round < 3 && [ant::antenna_violation_count] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  detailed_route -output_drc [file join $back_dir 7_2_elec_drc.rpt] -droute_end_iter 64 -verbose 1
  check_antennas
}
connect_supplies
write_db [file join $back_dir 7_2_elec.odb]

# REPAIRED TIMING
read_signoff_parasitics [file join $back_dir 7_2_elec.spef]
report_corner_slack elec
electrical_violations "extracted wires after repair"
