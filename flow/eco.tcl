source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(BACK_BUILD)]} {
  set back_dir [file normalize $::env(BACK_BUILD)]
} else {
  set back_dir [file join $project_root build back]
}

# ROUTED ECO
# The last setup and hold misses are repaired on the routed database with
# parasitics extracted from its wires. Only cells that the repair adds,
# resizes or moves get new wires; everything else keeps its routing. When
# nothing misses, the routed database passes through unchanged.

# LIBRARIES
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
set fast_libs [list [file join $platform_dir lib sg13g2_stdcell_fast_1p32V_m40C.lib]]
foreach master $sram_masters {
  lappend fast_libs [file join $sram_dir lib ${master}_fast_1p32V_m55C.lib]
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db [file join $back_dir 7_2_route.odb]
set ::clock_tree_built 1
set ::test_ports_free 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source [file join $platform_dir setRC.tcl]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock Metal3-$signal_layer_top

proc report_corner_slack {stage} {
  set worst [dict create]
  foreach corner {slow fast} {
    foreach check {max min} {
      set path [lindex [find_timing_paths -path_delay $check -scenes $corner -group_path_count 1 -sort_by_slack] 0]
      set slack [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
      puts [format "%s: %s %s %.3f" $stage $corner [expr {$check eq "max" ? "setup" : "hold"}] $slack]
      dict set worst $corner,$check $slack
    }
  }
  report_tns -digits 3
  return $worst
}

# Both corners read the same extracted wires, since the kit's extraction rules
# hold one process corner.
proc extract_both {} {
  global platform_dir back_dir
  extract_parasitics -ext_model_file [file join $platform_dir IHP_rcx_patterns.rules]
  set spef [file join $back_dir 7_3_eco.spef]
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set state [$inst getName] [list $x $y [[$inst getMaster] getName] [$inst getOrient]]
  }
  return $state
}

extract_both
set worst [report_corner_slack eco_before]
set misses 0
foreach key [dict keys $worst] {
  if {[dict get $worst $key] < 0.0} {
    incr misses
  }
}

if {$misses > 0} {
  set before [cell_state]
  global_route -start_incremental
  source [file join [file dirname [info script]] upsize.tcl]
  puts "eco: [upsize_slow_drivers $max_signal_slew] slow drivers upsized"
  # Hold first with a small margin at both corners, then setup, which does not
  # undo the hold cells.
  repair_design
  repair_timing -hold -hold_margin 0.02 -max_buffer_percent 5
  # Rebuffering crashed the resizer on r08's routed database (RSZ-0075, then
  # a segmentation fault), so setup is repaired by sizing and swaps only.
  repair_timing -setup -skip_last_gasp -skip_buffering -skip_gate_cloning -repair_tns 100
  detailed_placement
  connect_supplies

  # Every net on a new, resized or moved cell is rerouted.
  set after [cell_state]
  set touched [dict create]
  set block [ord::get_db_block]
  dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
      continue
    }
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      dict set touched [$net getName] $net
    }
  }
  set changed_cells [expr {[dict size $after] - [dict size $before]}]
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets rerouted, $changed_cells cells added"
  global_route -end_incremental
  detailed_route -output_drc [file join $back_dir 7_3_eco_drc.rpt] \
    -droute_end_iter 64 -verbose 1
  check_antennas
  if {[ant::antenna_violation_count] > 0} {
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
    detailed_route -output_drc [file join $back_dir 7_3_eco_drc.rpt] \
      -droute_end_iter 64 -verbose 1
    check_antennas
  }
  connect_supplies
  write_db [file join $back_dir 7_3_eco.odb]
  extract_both
  report_corner_slack eco_after
} else {
  puts "eco: no misses, routed database kept"
  write_db [file join $back_dir 7_3_eco.odb]
}
