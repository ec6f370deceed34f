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
#
# It also steps up, by one size, the driver of every pin still over the
# slew limit: on r18 the slew and load stage left two pins of one net at
# 2.03 ns against 2.0 (_171766_/Y driving _171791_/B), whose driver keeps
# the nearer loads and the wire to the first buffer of its split. Both
# modes share the slew and load limits. A resized cell keeps its nets, which
# are routed again like those of the hold repair.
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

# The pins over the slew limit in the functional mode, from a session of
# its own (flow/slew_violators.tcl), since shift mode leaves slews off much
# of the logic: on r14's routed ECO it listed 2 pins, sign-off 50.
set slew_script [file join [file dirname [info script]] slew_violators.tcl]
proc slew_violators {} {
  global back_dir slew_script
  exec openroad -no_init -exit -threads 8 $slew_script >@ stdout 2>@ stderr
  set file [open [file join $back_dir 7_3_eco_slew.txt]]
  set pins [split [string trim [read $file]] "\n"]
  close $file
  return [lmap pin $pins {expr {$pin eq "" ? [continue] : $pin}}]
}

proc db_iterm {name} {
  global block
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
  }
  if {$iterm eq "NULL"} {
    error "eco_shift: no pin $name in the database"
  }
  return $iterm
}

set db [ord::get_db]
set slow_drivers [dict create]
foreach name [slew_violators] {
  set net [[db_iterm $name] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set slow_drivers [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}
puts "eco_shift: [dict size $slow_drivers] drivers of pins over the slew limit"

if {$hold < $shift_hold_floor || [dict size $slow_drivers] > 0} {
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
  dict for {name inst} $slow_drivers {
    set master [[$inst getMaster] getName]
    set bigger ""
    if {[regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> base size]} {
      foreach step {1 2 4 8 16} {
        if {$step > $size && [$db findMaster ${base}_$step] ne "NULL"} {
          set bigger ${base}_$step
          break
        }
      }
    }
    if {$bigger ne ""} {
      $inst swapMaster [$db findMaster $bigger]
      puts "eco_shift: slew, driver $name from $master to $bigger"
    } else {
      # No larger cell in the kit (r18: _171766_, sg13g2_a221oi_1): an
      # sg13g2_buf_4 beside the driver takes over the whole net.
      set net ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          set pin $iterm
        }
      }
      if {$net eq ""} {
        error "eco_shift: driver $name drives no net"
      }
      set index 0
      while {[$block findInst eslew$index] ne "NULL"} {
        incr index
      }
      set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] eslew$index]
      lassign [$pin getAvgXY] found x y
      if {!$found} {
        lassign [$inst getLocation] x y
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set out [odb::dbNet_create $block eslew${index}_net]
      $out setSigType SIGNAL
      foreach iterm [$net getITerms] {
        if {$iterm ne $pin} {
          $iterm disconnect
          $iterm connect $out
        }
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $out
      puts "eco_shift: slew, driver $name ($master) has no bigger size, eslew$index in front of its loads"
    }
  }
  if {$hold < $shift_hold_floor} {
    repair_timing -hold -hold_margin 0.05
  }
  foreach net $port_nets {
    $net setDoNotTouch false
  }
  set moved [list]
  foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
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
  puts [format "eco_shift: shift-mode hold %.3f ns meets %.2f ns and no pin is over the slew limit, database unchanged" $hold $shift_hold_floor]
  write_db [file join $back_dir 7_4_shift.odb]
}
